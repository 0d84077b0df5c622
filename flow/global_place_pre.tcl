# Before global placement

# Cap the cell density over the backend table. Its 768 registers and two
# 128-to-1 read selects were packed into about 40 x 40 um, under the densest
# router markers of run r16. Global placement reads the cap as a partial
# blockage, which global_place_post.tcl removes again before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(BACKEND_TABLE_BOX) x_min y_min x_max y_max
set ::density_cap [odb::dbBlockage_create $block [expr {int($x_min * $dbu)}] [expr {int($y_min * $dbu)}] \
  [expr {int($x_max * $dbu)}] [expr {int($y_max * $dbu)}]]
$::density_cap setMaxDensity $::env(BACKEND_TABLE_DENSITY)
utl::info FLW 720 "Capped placement density at $::env(BACKEND_TABLE_DENSITY)% in ($x_min, $y_min) to ($x_max, $y_max) um"
