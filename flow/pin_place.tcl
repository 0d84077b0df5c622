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

# Pass-through bus: pass_in[i] on the north edge and pass_out[i] on the south
# edge at the same x, so that the chip's bus runs straight through, spread
# evenly over the key-store row's width, bit 0 at the west, each on an M5 track
# clear of the core grid's M5 straps. Placed as one contiguous group, the 522
# pins took 50 um at the minimum pitch and the bus's column overflowed in
# global routing (run r21).
set bus_width 522
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.084
set core_left [expr {[$core xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set row_left [expr {$core_right - $row_width}]
set strap_pitch $::env(PDN_M5_PITCH)
set strap_offset $::env(PDN_M5_OFFSET)
set strap_pair [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
# A pin centre this close to a strap edge would leave no spacing on its track
set clearance [expr {0.012 + 0.024}]
proc clear_of_straps {x} {
  upvar core_left core_left strap_pitch strap_pitch strap_offset strap_offset strap_pair strap_pair clearance clearance
  set phase [expr {fmod($x - $core_left - $strap_offset, $strap_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
  return [expr {$phase > $strap_pair + $clearance && $phase < $strap_pitch - $clearance}]
}
set bus_pitch [expr {$row_width / double($bus_width)}]
set last_x -1
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set target [expr {$row_left + ($bit + 0.5) * $bus_pitch}]
  set track [expr {round(($target - $track_offset) / $track_pitch)}]
  # Step to the nearest free track, east or west
  for {set step 0} {$step < 20} {incr step} {
    set found ""
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set x [expr {$track_offset + $candidate * $track_pitch}]
      if {$x > $last_x + $track_pitch / 2 && [clear_of_straps $x]} {
        set found $x
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 713 "No free M5 track near $target um for pass-through bit $bit"
  }
  set last_x $found
  set x [format %.3f $found]
  place_pin -pin_name "pass_in\[$bit\]" -layer M5 -location [list $x [expr {$die_top - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  place_pin -pin_name "pass_out\[$bit\]" -layer M5 -location [list $x [expr {$die_bottom + $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  if {$bit == 0 || $bit == $bus_width - 1} {
    utl::info FLW 714 "Pass-through bit $bit at x $x um"
  }
}
utl::info FLW 715 "Placed $bus_width pass-through pin pairs over [format %.2f $row_width] um, [format %.3f $bus_pitch] um apart on M5"

# Place every pin
set placed [expr {[llength $lookup_pins] + [llength $east_pins] + 2 * $bus_width}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 711 "Pin sides cover $placed of [llength [$block getBTerms]] ports"
}
place_pins -hor_layers M4 -ver_layers M5
utl::info FLW 712 "Placed $placed pins: lookup west, pass_in north, pass_out south, the rest east ($band)"
