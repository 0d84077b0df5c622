# SipHash stages on SLVT

# Move the logic of the SipHash rounds to SLVT ahead of setup repair. The cells
# are found as the fan-in cone of the stage registers, because flattening
# leaves most gates of the cone without their module's name. Every Vt flavour
# of an ASAP7 cell has the same footprint, so the swap moves nothing.
set siphash_registers [get_cells -quiet u_cookie_unit.mac_engine.state_*]
if {[llength $siphash_registers] == 0} {
  error "No SipHash stage registers match u_cookie_unit.mac_engine.state_*"
}
set siphash_cone [get_fanin -flat -only_cells -to [get_pins u_cookie_unit.mac_engine.state_*/D]]

# Swap each low-leakage cell for its SLVT twin
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach cell $siphash_cone {
  # The timer's names of cells in kept modules (the adders) differ from the
  # database's, which escapes their brackets: take the instance from the timer
  set inst [sta::sta_to_db_inst $cell]
  if {$inst == "NULL"} {
    error "SipHash cone: no database instance for [get_full_name $cell]"
  }
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavour]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin == "NULL"} {
    incr kept
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "SipHash cone: [llength $siphash_cone] cells, $swapped moved to SLVT, $kept already SLVT or kept"

# Report the share of SLVT cells in the block
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT share: %d of %d core cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
