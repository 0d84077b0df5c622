# Glassfish-FT functional mode

set core_period 840
set axi_period 1680
source [file join [file dirname [info script]] common.sdc]

# Functional use holds scan off
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]
