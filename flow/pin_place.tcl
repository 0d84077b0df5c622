# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Collect the ports of each interface
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bus_in_order {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Locate the key-store row as the macro placement will build it
set key_master [[ord::get_db] findMaster fakeram7_2048x39]
set key_width [expr {[$key_master getWidth] / double($dbu)}]
set key_height [expr {[$key_master getHeight] / double($dbu)}]
set row_width [expr {8 * $key_width + 4 * $::env(KEY_PAIR_CHANNEL)}]
set row_centre [expr {$core_right - $row_width / 2.0}]
set north_band_bottom [expr {$core_bottom + $::env(KEY_ROW_SOUTH_BAND) + $key_height + 2.0}]

# Keep side pins in the north band, clear of the corners
set band [format "%.2f-%.2f" [expr {$north_band_bottom + 2.0}] [expr {$die_top - 3.0}]]

# Lookup link on the west edge
set lookup_pins [ports_like {lookup_*}]
set_io_pin_constraint -pin_names $lookup_pins -region left:$band

# Result link, AXI, TAP, clocks, resets and scan on the east edge
set east_pins [ports_like {result_* s_axi_* jtag_* clk rst_n axi_aclk axi_aresetn scan_*}]
set_io_pin_constraint -pin_names $east_pins -region right:$band

# Pass-through bus over the middle two thirds of the key-store row, bits in order
set half_span [expr {$row_width / 3.0}]
set span [format "%.2f-%.2f" [expr {$row_centre - $half_span}] [expr {$row_centre + $half_span}]]
set_io_pin_constraint -group -order -pin_names [bus_in_order pass_in 522] -region top:$span
set_io_pin_constraint -group -order -pin_names [bus_in_order pass_out 522] -region bottom:$span

# Place every pin
set placed [expr {[llength $lookup_pins] + [llength $east_pins] + 2 * 522}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 711 "Pin sides cover $placed of [llength [$block getBTerms]] ports"
}
place_pins -hor_layers M4 -ver_layers M5
utl::info FLW 712 "Placed $placed pins: lookup west, pass_in north, pass_out south, the rest east ($band)"
