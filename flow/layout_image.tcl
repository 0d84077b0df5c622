# Layout picture, shapes

# List the die, the macros and every standard cell with the unit it belongs
# to, for flow/layout_image.py to draw.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(LAYOUT_SHAPES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  } else {
    set name [$inst getName]
    switch -glob -- $name {
      u_pass_through* { set group pass }
      u_cookie_unit* { set group cookie }
      u_key_store* { set group key }
      u_table_update* - u_slot_match* - u_free_list* - u_bucket_store* { set group table }
      default { set group other }
    }
  }
  puts $handle "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
puts "Listed the shapes of [file tail $::env(LAYOUT_ODB)] in $::env(LAYOUT_SHAPES)"
