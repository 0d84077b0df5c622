# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Order by the index in the instance path; where a path holds a low and a high
# slice under one index, the pair counts as two slices, low first
proc path_index {inst} {
  set path [regsub {[./]u_ram$} [$inst getName] {}]
  if {![regexp {(\d+)\D*$} $path -> index]} {
    utl::error FLW 701 "No index in the macro path [$inst getName]"
  }
  if {[string match *high* $path]} {
    return [expr {2 * $index + 1}]
  }
  if {[string match *low* $path]} {
    return [expr {2 * $index}]
  }
  return $index
}

proc sort_by_index {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [path_index $inst] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set indices [lmap pair $sorted {lindex $pair 0}]
  if {[llength [lsort -unique $indices]] != [llength $indices]} {
    utl::error FLW 704 "Macro indices repeat: $indices"
  }
  return [lmap pair $sorted {lindex $pair 1}]
}

# M4 pins land on the track grid (pitch 0.048 um from the die origin), so a macro
# flipped about x needs its origin 0.032 um above a multiple of the pitch.
proc on_track {y orientation} {
  set pitch 0.048
  set base [expr {floor($y / $pitch + 1e-6) * $pitch}]
  if {$orientation in {MX R180}} {
    set base [expr {$base + 0.032}]
    if {$base < $y - 1e-6} {
      set base [expr {$base + $pitch}]
    }
  } elseif {$base < $y - 1e-6} {
    set base [expr {$base + $pitch}]
  }
  return [format %.3f $base]
}

proc put {inst x y orientation} {
  set y [on_track $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 702 "Placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

set key_slices [sort_by_index [macros_of fakeram7_2048x39]]
set bucket_banks [sort_by_index [macros_of fakeram7_256x256]]
set bitmaps [macros_of fakeregfile_64x64]
if {[llength $key_slices] != 8 || [llength $bucket_banks] != 2 || [llength $bitmaps] != 1} {
  utl::error FLW 703 "Expected 8 key-store slices, 2 bucket banks and 1 bitmap, found [llength $key_slices], [llength $bucket_banks] and [llength $bitmaps]"
}

# Key-store row, flush with the east edge above the south band
# Pairs face each other across a pin channel, and the backs of neighbouring pairs abut.
# Mirrored about x, the read-data pins sit at the north end of the row.
set key_master [[lindex $key_slices 0] getMaster]
set key_width [expr {[$key_master getWidth] / double($dbu)}]
set channel $::env(KEY_PAIR_CHANNEL)
set pair_width [expr {2 * $key_width + $channel}]
set row_left [expr {$core_right - 4 * $pair_width}]
set row_bottom [expr {$core_bottom + $::env(KEY_ROW_SOUTH_BAND)}]
foreach {west east} $key_slices pair {0 1 2 3} {
  set x [expr {$row_left + $pair * $pair_width}]
  put $west [format %.3f $x] $row_bottom R180
  put $east [format %.3f [expr {$x + $key_width + $channel}]] $row_bottom MX
}

# Bucket banks stacked against the west edge, pins facing east, a small gap apart
set bank_master [[lindex $bucket_banks 0] getMaster]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set y $core_bottom
foreach bank $bucket_banks {
  set y [on_track $y MY]
  put $bank $core_left $y MY
  set y [expr {$y + $bank_height + $::env(BUCKET_BANK_GAP)}]
}

# Free bitmap on top of the banks, pins facing east, centred under the first
# bump column (bumps at 50 um pitch, centred on the die, as in flow/pdn.tcl).
# At the west edge it stood 30 um from that column, and the drop analysis,
# which lumps a macro's current at its centre, found its worst point there
# (run r16).
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set bump_column [expr {$die_width / 2.0 - (floor($die_width / 50.0) - 1) * 25.0}]
set bitmap [lindex $bitmaps 0]
set bitmap_width [expr {[[$bitmap getMaster] getWidth] / double($dbu)}]
set site 0.054
set bitmap_x [expr {$core_left + round(($bump_column - $bitmap_width / 2.0 - $core_left) / $site) * $site}]
set bitmap_gap [lindex $::env(MACRO_PLACE_HALO) 1]
put $bitmap [format %.3f $bitmap_x] [expr {$y + 2 * $bitmap_gap}] MY
