# SLVT share check

set limit_pct 35.0
set odb_file $::env(SLVT_ODB)
if {![file exists $odb_file]} {
  puts "CHECK-SLVT FAIL: no database $odb_file"
  exit 1
}
puts "check-slvt: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count logic instances by threshold voltage
set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![string match CORE* $type]} {
    puts "CHECK-SLVT FAIL: [$inst getName] is a $name of class $type, which the count does not cover"
    exit 1
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts "check-slvt: left out $physical tap, fill and decap cells and $macros macros"
if {$cells == 0} {
  puts "CHECK-SLVT FAIL: no standard cells in $odb_file"
  exit 1
}

# Judge the share
set share [expr {100.0 * $slvt / $cells}]
set figure [format "%d SLVT of %d standard cells, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "CHECK-SLVT FAIL: $figure"
  exit 1
}
puts "CHECK-SLVT PASS: $figure"
