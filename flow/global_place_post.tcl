# After global placement

# Lift the density cap of global_place_pre.tcl
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Place the pass-through stages at their pins
source $::env(FLOW_DIR)/pass_stages.tcl

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Join the supplies of the cells added since the grid was built
source $::env(FLOW_DIR)/global_connect.tcl
