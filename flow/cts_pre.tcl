# Before the clock tree

# Estimate clock wires on M5 instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder does not
# put the SRAMs on a macro tree of their own
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"

# Build the trunk and give the tree builder its taps
source $::env(FLOW_DIR)/clock_trunk.tcl
