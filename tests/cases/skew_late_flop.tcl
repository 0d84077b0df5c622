# Clock skew case with one late flip-flop

read_db $::env(SKEW_SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Find the first scan flip-flop on a core clock net
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne "NULL" && ![string match *axi* [$net getName]]} {
      set flop $inst
      break
    }
  }
}
if {$flop eq ""} {
  puts "skew_late_flop: no scan flip-flop found"
  exit 1
}

# Put sixteen buffers in series before its clock pin
lassign [$flop getLocation] x y
$clock_pin disconnect
set previous $net
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master "skew_case_delay_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "skew_case_delay_net_$index"]
  [$buffer findITerm Y] connect $previous
}
$clock_pin connect $previous
puts "skew_late_flop: sixteen buffers before [string map {\\ {}} [$flop getName]]/CLK"
write_db $::env(SKEW_BAD_ODB)
