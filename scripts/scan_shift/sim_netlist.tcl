# Gate-level simulation netlist

lassign $argv netlist_file sim_netlist_file wrappers_file
if {$wrappers_file eq ""} {
  puts stderr "usage: tclsh sim_netlist.tcl NETLIST SIM_NETLIST WRAPPERS"
  exit 2
}
set model_file [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell asap7sc7p5t_SEQ_RVT_TT_220101.v]

# Write a delayed wrapper for each flip-flop model
# Each flip-flop output is delayed by 50 ps. Without it the zero-delay clock
# buffers and clock gates let a flip-flop late in the tree take the value that
# an earlier flip-flop loaded on the same edge.
# A flip-flop also shows a start value until it first holds a known one, as a
# powered-up flip-flop would. Without it, logic such as a hold multiplexer that
# the netlist builds from XORs keeps an unreset register unknown for ever, where
# the RTL loads it. The start value is random, or all ones or zeros with
# +start_ones or +start_zeros.
set stream [open $model_file]
set models [read $stream]
close $stream
set flops {}
set wrappers "`timescale 1ps/1ps\n"
foreach {match base pins} [regexp -all -inline {module ((?:DFF|SDF)\w+)_ASAP7_75t_R \(([^)]*)\);} $models] {
  set pins [lmap pin [split $pins ,] {string trim $pin}]
  set output [lindex $pins 0]
  set inputs [lrange $pins 1 end]
  set connections [list ".$output\(cell_output\)"]
  foreach pin $inputs {
    lappend connections ".$pin\($pin\)"
  }
  append wrappers "\nmodule ${base}_ASAP7_75t_sim ([join $pins {, }]);\n"
  append wrappers "  output $output;\n"
  append wrappers "  input [join $inputs {, }];\n"
  append wrappers "  wire cell_output;\n"
  append wrappers "  reg start_value;\n"
  append wrappers "  reg known = 1'b0;\n"
  append wrappers "  ${base}_ASAP7_75t_R model ([join $connections {, }]);\n"
  append wrappers "  initial start_value = \$test\$plusargs(\"start_ones\") ? 1'b1 : \$test\$plusargs(\"start_zeros\") ? 1'b0 : \$random;\n"
  append wrappers "  always @(cell_output) known = known | (cell_output === 1'b0) | (cell_output === 1'b1);\n"
  append wrappers "  assign #50 $output = known ? cell_output : start_value;\n"
  append wrappers "endmodule\n"
  lappend flops $base
}
if {[llength $flops] < 10} {
  puts stderr "sim_netlist: found only [llength $flops] flip-flop models in $model_file"
  exit 1
}
set stream [open $wrappers_file w]
puts -nonewline $stream $wrappers
close $stream

# Map flip-flops to the wrappers and other cells to RVT
# The kit ships Verilog models for its RVT cells only, so every LVT and SLVT
# cell is simulated with the RVT model of the same function.
set stream [open $netlist_file]
set text [read $stream]
close $stream
set flop_types [regsub -all -line {^(\s*)((?:DFF|SDF)\w+)_ASAP7_75t_(?:R|L|SL)(\s)} $text {\1\2_ASAP7_75t_sim\3} text]
set other_types [regsub -all -line {^(\s*)(\w+)_ASAP7_75t_(?:L|SL)(\s)} $text {\1\2_ASAP7_75t_R\3} text]
set unknown [lsort -unique [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(?!R\s|sim\s)\w*} $text]]
if {$unknown ne ""} {
  puts stderr "sim_netlist: cells without a model: [lrange $unknown 0 9]"
  exit 1
}
set stream [open $sim_netlist_file w]
puts -nonewline $stream $text
close $stream
puts "sim_netlist: [file tail $netlist_file]: $flop_types flip-flops through delayed wrappers, $other_types LVT and SLVT cells on RVT models"
