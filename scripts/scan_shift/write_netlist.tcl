# Scan netlist of a database

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Check that the chain list belongs to this database
set stream [open $::env(SCAN_CHAINS)]
set listed 0
set missing {}
while {[gets $stream line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name] || [string match "chain *" $name]} {
    continue
  }
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    lappend missing $name
  }
}
close $stream
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "write_netlist: [file tail $::env(SCAN_CHAINS)] lists $listed flip-flops, [file tail $::env(SCAN_ODB)] has $scan_flops scan flip-flops"
if {[llength $missing] > 0 || $listed != $scan_flops} {
  puts "SCAN-SHIFT FAIL: the chain list does not match the database ([llength $missing] listed names are no scan flip-flop there, such as [lindex $missing 0])"
  exit 1
}

puts "write_netlist: writing $::env(SCAN_NETLIST)"
write_verilog $::env(SCAN_NETLIST)
