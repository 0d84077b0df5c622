# Glassfish-FT constraints after the clock tree

source [file join $::env(PROJECT_DIR) constraints flow.sdc]

# Count the scan control inputs from the mean clock arrival, as the other ports
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.1 * $core_period}] [get_ports {scan_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_mode scan_en}]

# Give shift enable five AXI periods at the AXI registers. The ten-cycle
# exception from the port alone counts the hold edge in core periods there,
# which put the hold check 7.56 ns after launch.
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
