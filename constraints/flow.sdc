# Glassfish-FT implementation constraints

set core_period 840
set axi_period 1680
# Read from the checkout, since the flow works on a copy of this file
source [file join $::env(PROJECT_DIR) constraints common.sdc]

# Scan control inputs, left free so that shift paths are built and repaired with the functional ones
set_input_delay -clock core_clk -max [expr {0.1 * $core_period}] [get_ports {scan_mode scan_en}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_mode scan_en}]

# Shift enable settles once before each scan shift at the 10 ns shift clock, so
# its paths get ten core periods here and keep their hold check at the first edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
# Hold stays on the launch edge of the ten-cycle setup window
set_multicycle_path 9 -hold -from [get_ports scan_en]
