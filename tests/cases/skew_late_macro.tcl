# Clock skew case with one late SRAM clock pin

read_db $::env(SKEW_SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Find the first key-store macro
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_key_store.* [$inst getName]]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  puts "skew_late_macro: no key-store macro found"
  exit 1
}
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
if {$clock_pin eq "NULL" || $net eq "NULL"} {
  puts "skew_late_macro: [$macro getName] has no connected clk pin"
  exit 1
}

# Put sixteen buffers in series before its clock pin
lassign [$macro getLocation] x y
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
puts "skew_late_macro: sixteen buffers before [string map {\\ {}} [$macro getName]]/clk"
write_db $::env(SKEW_BAD_ODB)
