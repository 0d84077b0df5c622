# Table pipeline cut out of glassfish_ft

# Keep as black boxes the units that advance_even does not reach, the
# synchronizers and the macros
set boxes {flow_hash cookie_unit backend_table result_egress control_registers mbist_controller
           tap_controller tap_core_sync axi_slave pass_through reset_sync clock_gate}
set macros {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64}

# Read the RTL, with the macros' ports from their models
yosys read_verilog -lib sim/fakeram7_256x256.v sim/fakeram7_2048x39.v sim/fakeregfile_64x64.v
yosys read_verilog {*}$::env(CUT_FILES)
yosys blackbox {*}$boxes
yosys hierarchy -top glassfish_ft
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean

# Fold synchronous clears into the registers and leave enables as muxes
# Without -keepdc a register whose input is constant would become an undriven
# net, which the solver takes as free in each copy.
yosys opt_dff -nodffe -keepdc

# Cut the boxes out, so that each pin becomes a port of the pipeline
set types {}
foreach box [concat $boxes $macros] {
  lappend types t:$box
}
yosys select -set boxes {*}$types
yosys expose -evert @boxes
yosys select -clear

# Map the logic to gates once for all the bounded runs
# The registers stay whole for reset_harness.py. The don't-care values of the
# processes and of out-of-range selects, for example a memory's write data
# when it is not written, become 0 in both copies, because the AIGER writer
# takes no x.
yosys select -set logic t:* t:\$dff %d t:\$sdff %d
yosys techmap @logic
yosys select -clear
yosys opt -fast -nodffe -nosdff -keepdc
yosys setundef -zero
yosys opt_clean
yosys stat
yosys write_json $::env(CUT_OUT)
