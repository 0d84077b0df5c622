# SLVT overuse case

read_db $::env(SLVT_SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap logic cells to their SLVT twins until 40% are SLVT
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(0.40 * [llength $logic]) + 1}]
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slvt_overuse: $slvt of [llength $logic] logic cells are SLVT"
write_db $::env(SLVT_BAD_ODB)
