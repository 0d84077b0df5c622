# Scan chain with one link cut

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Find the middle flip-flop of chain 7
set stream [open $::env(SCAN_CHAINS)]
set members {}
set chain ""
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain eq "7" && [string trim $line] ne ""} {
    lappend members [string trim $line]
  }
}
close $stream
set name [lindex $members [expr {[llength $members] / 2}]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "scan_cut_link: no instance $name"
  exit 1
}

# Leave its scan input open
[$inst findITerm SI] disconnect
puts "scan_cut_link: cut the scan input of $name, flip-flop [expr {[llength $members] / 2 + 1}] of [llength $members] in chain 7"
write_verilog $::env(SCAN_NETLIST)
