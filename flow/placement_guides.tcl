# Placement guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep cells out of a halo around every macro, as a hard blockage that global
# placement respects as well as the row cuts do. This runs after the macro
# placer, which would count the blockages against the cells' room.
set keepout_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}
utl::info FLW 705 "Blocked placement within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of [llength $macros] macros"

# Fence each pass-through stage in a strip beside its pins, over the width of
# the key-store row like the pins, so that the crossing falls between the
# stages and never into the input or output budget. Left to itself, global
# placement put both stages in the south band once.
set row_left [$core xMax]
set row_right [$core xMin]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax])}]
  }
}
set strip [expr {int($::env(PASS_STAGE_STRIP) * $dbu)}]
set fences [list \
  stage_one [list $row_left [expr {[$core yMax] - $strip}] $row_right [$core yMax]] \
  stage_two [list $row_left [$core yMin] $row_right [expr {[$core yMin] + $strip}]]]
foreach {stage box} $fences {
  set region [odb::dbRegion_create $block pass_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_pass_through.$stage* [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  utl::info FLW 706 "Fenced $members flip-flops of pass-through $stage in [lmap value $box {expr {$value / double($dbu)}}]"
}
