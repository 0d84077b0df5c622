# Glassfish-FT clocks and port budgets

# Clocks
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_aclk]
create_clock -name tck -period 20000 [get_ports jtag_tck]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Apply 10% to the SRAMs, which have only a typical view
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port groups
set lookup_inputs [get_ports -filter "direction == input" lookup_*]
set lookup_outputs [get_ports -filter "direction == output" lookup_*]
set result_inputs [get_ports -filter "direction == input" result_*]
set result_outputs [get_ports -filter "direction == output" result_*]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set reset_inputs [get_ports {rst_n axi_aresetn jtag_trst_n}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pass_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set tck_outside [at_mean_arrival tck]

# Lookup link
set_input_delay {*}$core_outside -max 380 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 380 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Result link
set_input_delay {*}$core_outside -max 340 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 340 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Pass-through bus
set_input_delay {*}$core_outside -max 420 [get_ports {pass_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_outside -max 420 [get_ports {pass_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_out[*]}]

# AXI4-Lite
set_input_delay {*}$axi_outside -max 670 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 670 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Test access port
set_input_delay {*}$tck_outside -max 8000 $jtag_inputs
set_input_delay {*}$tck_outside -min 0 $jtag_inputs
set_output_delay {*}$tck_outside -max 8000 $jtag_outputs
set_output_delay {*}$tck_outside -min 0 $jtag_outputs

# Scan ports, 10% of the clock period at either side; chain 15 shifts on axi_clk
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.1 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max [expr {0.1 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max [expr {0.1 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_aresetn]
set_input_delay 0 -clock tck [get_ports jtag_trst_n]
# The three resets are asserted asynchronously and released through two-stage synchronizers in their own domains, so only a bound on the wire to the first stages is needed.
set_max_delay 840 -ignore_clock_latency -from $reset_inputs
# A reset edge is never sampled against the clock that it releases into, so it has no hold requirement.
set_false_path -hold -from $reset_inputs

# TCK crossings
# The RUNBIST start toggle enters the core through a two-stage synchronizer, so only its wire is bounded, to one core period.
set_max_delay 840 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# The synchronizer resolves the start toggle whatever its arrival, so no hold check applies.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# The 13 BIST result bits enter the TCK domain through two-stage synchronizers and are static while BIST is not running, so only their wires are bounded.
set_max_delay 840 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# The result synchronizers resolve any arrival, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
