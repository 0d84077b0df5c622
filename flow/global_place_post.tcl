# After global placement

# Place the pass-through stages at their pins
source $::env(FLOW_DIR)/pass_stages.tcl

# Put the crossings' inverters beside stage two
source $::env(FLOW_DIR)/pass_cross_loads.tcl

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Join the supplies of the cells added since the grid was built
source $::env(FLOW_DIR)/global_connect.tcl
