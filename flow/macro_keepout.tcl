# Macro keep-outs

# Keep cells out of a halo around every macro, as a hard blockage that global
# placement respects as well as the row cuts do. This runs after the macro
# placer, which would count the blockages against the cells' room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
  incr count
}
utl::info FLW 705 "Blocked placement within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of $count macros"
