# Glassfish-FT scan shift mode

set core_period 10000
set axi_period 10000
source [file join [file dirname [info script]] common.sdc]

# Scan shift selects the test paths
set_case_analysis 1 [get_ports scan_mode]
# Every scan flip-flop shifts
set_case_analysis 1 [get_ports scan_en]
