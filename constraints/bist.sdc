# Glassfish-FT memory BIST mode

set core_period 840
set axi_period 1680
source [file join [file dirname [info script]] common.sdc]

# Memory BIST runs with scan off
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low while BIST runs
set_case_analysis 0 [get_ports scan_en]
