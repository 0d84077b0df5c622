# Floorplan and scan check

set failures 0
proc check {condition message} {
  if {$condition} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}
proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [file tail $::env(CHECK_ODB)]"

# Outline and utilization
puts "Outline"
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check [near [expr {$core_width / $core_height}] 1.2 0.01] [format "core %.2f x %.2f um, width %.3f times height" $core_width $core_height [expr {$core_width / $core_height}]]
set expected_core [lmap value $::env(CORE_AREA) {expr {double($value)}}]
set actual_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
check [expr {[lmap a $actual_core {format %.3f $a}] eq [lmap e $expected_core {format %.3f $e}]}] "core area as set ($::env(CORE_AREA))"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check [near $utilization $::env(CHECK_UTILIZATION) $::env(CHECK_UTILIZATION_TOLERANCE)] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %s +- %s" $utilization $cell_area $macro_area $::env(CHECK_UTILIZATION) $::env(CHECK_UTILIZATION_TOLERANCE)]
set planned_height [expr {sqrt(($cell_area + $macro_area) / ($::env(CHECK_UTILIZATION) / 100.0) / 1.2)}]
puts [format "  note  %s%% of these cells and macros needs a core of %.1f x %.1f um" $::env(CHECK_UTILIZATION) [expr {1.2 * $planned_height}] $planned_height]

# Macros by master
proc of_master {insts name} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Side of a macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set left 0
  set right 0
  set top 0
  set bottom 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { incr left }
    if {[$pin xMax] == [$box xMax]} { incr right }
  }
  if {$left > 0 && $right == 0} {
    return west
  }
  if {$right > 0 && $left == 0} {
    return east
  }
  return mixed
}

# Mean height of the read-data pins within a macro, 0 at its bottom and 1 at its top
proc read_pin_height {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin yMin] - [$box yMin]) / double([$box getDY])}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0}]
}

puts "Key-store row"
set key_slices [of_master $macros fakeram7_2048x39]
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $key_slices]
check [expr {[llength $key_slices] == 8}] "eight key-store slices"
set row_bottom [expr {[um [$core yMin]] + $::env(KEY_ROW_SOUTH_BAND)}]
set channel $::env(KEY_PAIR_CHANNEL)
set previous ""
set position 0
foreach inst $by_x {
  set box [$inst getBBox]
  set name [$inst getName]
  set expected_side [expr {$position % 2 ? "west" : "east"}]
  set expected_orient [expr {$position % 2 ? "MX" : "R180"}]
  check [expr {[$inst getOrient] eq $expected_orient && [pin_side $inst] eq $expected_side}] "$name is $expected_orient with pins facing $expected_side"
  check [expr {[read_pin_height $inst] > 0.5}] "$name has its read-data pins at the north end"
  check [near [um [$box yMin]] $row_bottom 0.05] [format "%s stands on the south band (%.3f um)" $name [um [$box yMin]]]
  if {[regexp {(\d+)\D*$} [regsub {[./]u_ram$} $name {}] -> index]} {
    if {[string match *high* $name]} {
      set index [expr {2 * $index + 1}]
    } elseif {[string match *low* $name]} {
      set index [expr {2 * $index}]
    }
    check [expr {$index == $position}] "$name is slice $index at position $position from the west"
  }
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$position % 2} {
      check [near $gap $channel 0.05] [format "pin channel of %.3f um before %s" $gap $name]
    } else {
      check [near $gap 0 0.001] [format "back abuts its neighbour before %s (gap %.3f um)" $name $gap]
    }
  }
  set previous $inst
  incr position
}
if {$previous ne ""} {
  check [expr {[[$previous getBBox] xMax] == [$core xMax]}] "row flush with the east edge of the core"
}

puts "Bucket banks and free bitmap"
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [of_master $macros fakeram7_256x256]]
set bitmaps [of_master $macros fakeregfile_64x64]
check [expr {[llength $banks] == 2 && [llength $bitmaps] == 1}] "two bucket banks and one bitmap"
foreach inst $banks {
  check [expr {[[$inst getBBox] xMin] == [$core xMin] && [pin_side $inst] eq "east"}] "[$inst getName] against the west edge with pins facing east"
}

# The register file is centred under the first bump column (50 um pitch, centred on the die)
set die_width [um [$die dx]]
set bump_column [expr {$die_width / 2.0 - (floor($die_width / 50.0) - 1) * 25.0}]
foreach inst $bitmaps {
  set box [$inst getBBox]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  check [expr {[near $centre $bump_column 0.06] && [pin_side $inst] eq "east"}] \
    [format "%s centred under the first bump column (x %.3f um, column %.3f um) with pins facing east" [$inst getName] $centre $bump_column]
  if {[llength $banks] == 2} {
    check [expr {[$box yMin] >= [[[lindex $banks 1] getBBox] yMax]}] "[$inst getName] above the bucket banks"
  }
}
if {[llength $banks] == 2} {
  set bank_gap [um [expr {[[[lindex $banks 1] getBBox] yMin] - [[[lindex $banks 0] getBBox] yMax]}]]
  check [expr {$bank_gap >= $::env(BUCKET_BANK_GAP) - 0.001 && $bank_gap < $::env(BUCKET_BANK_GAP) + 0.048}] \
    [format "bucket banks stacked %.3f um apart (at least %s um)" $bank_gap $::env(BUCKET_BANK_GAP)]
}

# Keep-outs: no row and no cell within the halo of a macro
puts "Keep-outs"
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
proc intrudes {box macros halo_x halo_y} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      return [$macro getName]
    }
  }
  return ""
}
set bad_rows 0
foreach row [$block getRows] {
  if {[intrudes [$row getBBox] $macros $halo_x $halo_y] ne ""} {
    incr bad_rows
  }
}
check [expr {$bad_rows == 0}] "no row within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro ($bad_rows found)"
set unblocked 0
foreach macro $macros {
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$keep xMin] - $halo_x && [$box yMin] <= [$keep yMin] - $halo_y &&
        [$box xMax] >= [$keep xMax] + $halo_x && [$box yMax] >= [$keep yMax] + $halo_y} {
      set covered 1
    }
  }
  if {!$covered} {
    incr unblocked
  }
}
check [expr {$unblocked == 0}] "a hard placement blockage over every macro and its halo ($unblocked missing)"

# Cells clear of the keep-outs, once detailed placement has made them legal
if {$::env(CHECK_LEGAL)} {
  set bad_cells 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    if {[intrudes [$inst getBBox] $macros $halo_x $halo_y] ne ""} {
      incr bad_cells
    }
  }
  check [expr {$bad_cells == 0}] "no cell within the macro keep-outs ($bad_cells found)"
}

# Pass-through stages beside their pins: stage one in the north band or the top
# quarter of a pin channel, stage two in the south band or the bottom quarter
set row_top [expr {$row_bottom + 166.6}]
set reach [expr {166.6 / 4.0}]
set stage_one_far 0
set stage_two_far 0
set stage_count 0
foreach inst $cells {
  set name [$inst getName]
  set y [um [lindex [$inst getLocation] 1]]
  if {[string match *stage_one* $name]} {
    incr stage_count
    if {$y < $row_top - $reach} { incr stage_one_far }
  } elseif {[string match *stage_two* $name]} {
    incr stage_count
    if {$y > $row_bottom + $reach} { incr stage_two_far }
  }
}
check [expr {$stage_count == 1044 && $stage_one_far == 0 && $stage_two_far == 0}] "pass-through stage one at the north pins and stage two at the south pins ($stage_count flip-flops, $stage_one_far and $stage_two_far away from them)"

# Pins by side
puts "Pins"
set sides {
  lookup_* west pass_in* north pass_out* south result_* east s_axi_* east jtag_* east
  clk east rst_n east axi_aclk east axi_aresetn east scan_* east
}
set wrong {}
set unplaced 0
set high_pins 0
set pass_in_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set expected ""
  foreach {pattern pattern_side} $sides {
    if {[string match $pattern $name]} {
      set expected $pattern_side
      break
    }
  }
  if {$expected ne $side} {
    lappend wrong "$name ($side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
  if {[string match pass_in* $name]} {
    lappend pass_in_x [um [$box xMin]]
  }
}
check [expr {$unplaced == 0}] "every pin placed ($unplaced not)"
check [expr {[llength $wrong] == 0}] "pins on their sides by prefix[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"
check [expr {$high_pins == 0}] "no pin above M7"
if {[llength $pass_in_x] && [llength $key_slices]} {
  set pass_centre [expr {([tcl::mathfunc::min {*}$pass_in_x] + [tcl::mathfunc::max {*}$pass_in_x]) / 2.0}]
  set row_centre [expr {([um [[[lindex $by_x 0] getBBox] xMin]] + [um [[[lindex $by_x end] getBBox] xMax]]) / 2.0}]
  check [near $pass_centre $row_centre 5.0] [format "pass_in centred over the key-store row (%.1f against %.1f um)" $pass_centre $row_centre]
}

# Routing layers: signals on M1 to M7, M8 and M9 for the supplies only
puts "Layers"
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check [expr {$top_signal <= 7}] "signal routing ends at $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$type in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > 7} {
        check 0 "signal net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  if {$type ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    foreach level [lsort -unique [lmap shape [[$net getWire] getShapes] {expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel]}}]] {
      if {$level > 7} {
        check 0 "signal net [$net getName] is routed on level $level"
      }
    }
  }
}
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply straps on M8 and M9 ([lsort [dict keys $supply_layers]])"

# Scan chains traced from scan_in to scan_out
puts "Scan chains"
proc next_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[next_sinks [[$inst getFirstOutput] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver getFirstInput] getNet]
    }
  }
  return ""
}
set chained {}
set chain_count 0
set chain_lengths {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    check 0 "scan_in\[$index\] exists"
    continue
  }
  set sinks [next_sinks [$bterm getNet]]
  set length 0
  set clocks {}
  set ending ""
  while {[llength $sinks] == 1 && [string match *dbInst* [lindex $sinks 0]]} {
    set inst [lindex $sinks 0]
    if {[dict exists $chained $inst]} {
      break
    }
    dict set chained $inst $index
    dict set clocks [clock_port $inst] 1
    incr length
    set sinks [next_sinks [[$inst findITerm QN] getNet]]
  }
  if {[llength $sinks] == 1 && [string match *dbBTerm* [lindex $sinks 0]]} {
    set ending [[lindex $sinks 0] getName]
  }
  set expected_clock [expr {$index == 15 ? "axi_aclk" : "clk"}]
  check [expr {$ending eq "scan_out\[$index\]" && [dict keys $clocks] eq $expected_clock}] "chain $index: $length flip-flops on [dict keys $clocks] from scan_in\[$index\] to '$ending'"
  if {$ending ne ""} {
    incr chain_count
    lappend chain_lengths $length
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check [expr {$chain_count == 16}] "16 chains, 15 on core_clk and 1 on axi_clk"
check [expr {[dict size $chained] == $scan_flops}] "every scan flip-flop on one chain ([dict size $chained] of $scan_flops)"

# Chain list written by the flow agrees with the netlist
if {[file exists $::env(SCAN_CHAIN_FILE)]} {
  set listed {}
  set handle [open $::env(SCAN_CHAIN_FILE)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+)} $line -> current]} {
      continue
    }
    if {[regexp {^  (\S+)$} $line -> name]} {
      dict set listed $name $current
    }
  }
  close $handle
  set mismatched 0
  dict for {inst index} $chained {
    set name [$inst getName]
    if {![dict exists $listed $name] || [dict get $listed $name] != $index} {
      incr mismatched
    }
  }
  check [expr {$mismatched == 0 && [dict size $listed] == [dict size $chained]}] "chain list file matches the netlist ($mismatched differ)"
} else {
  check 0 "chain list file $::env(SCAN_CHAIN_FILE) exists"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
