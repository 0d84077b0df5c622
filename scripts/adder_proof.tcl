# Equivalence of the kit-cell prefix adder with a + b
#
# Run by yosys -c. The cells take their functions from the kit's Liberty, the
# reference is the RTL operator, and SAT proves the miter's outputs equal for
# every input. ADDER_REFERENCE names the reference module's file.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach name {AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
              INVBUF_RVT_SS_nldm_220122.lib.gz} {
  yosys read_liberty -ignore_miss_func [file join $lib_dir asap7sc7p5t_$name]
}
yosys read_verilog rtl/prefix_adder.v $::env(ADDER_REFERENCE)
yosys hierarchy -check
yosys proc
yosys flatten
yosys opt_clean
yosys miter -equiv -flatten -make_assert prefix_adder reference_adder adder_miter
yosys hierarchy -top adder_miter
# A failed proof stops yosys here with "proof did fail" and a nonzero exit
yosys sat -verify -prove-asserts adder_miter
puts "ADDER-PROOF PASS: prefix_adder equals a + b for all 2^128 inputs"
