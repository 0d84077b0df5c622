# Glassfish-FT implementation constraints

set core_period 840
set axi_period 1680
# Read from the checkout, since the flow works on a copy of this file
source [file join $::env(PROJECT_DIR) constraints common.sdc]

# Scan control inputs, left free so that shift paths are built and repaired with
# the functional ones, and counted from the mean clock arrival as the other ports
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en}]

# Shift enable settles once before each scan shift at the 10 ns shift clock, so
# its paths get ten core periods here and keep their hold check at the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
# At the AXI registers the window is five AXI periods, with hold counted in AXI
# periods too. One exception for both clocks counted setup in AXI periods and hold
# in core periods there, which put the hold check 7.56 ns after launch.
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
