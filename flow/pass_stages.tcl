# Pass-through stage placement

# Put each pass-through flip-flop right beside its own pin, stage one under
# pass_in at the north edge and stage two over pass_out at the south edge, in
# six staggered rows inside the stage's fence. Global placement does not keep
# the fences, and once put both stages at the south pins; detailed placement
# then legalizes each flip-flop inside its fence.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The buffers and inverters that chain a port to its flip-flop, in either
# direction: from the port's net through cells of one input and one output,
# over nets of at most two cell pins, so that a net that also feeds a scan
# input or other logic ends the search
proc pass_chain {net flop} {
  set chain {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getITerms]] > 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell eq $flop || [$cell isFixed] || [lsearch -exact $chain $cell] >= 0} {
        continue
      }
      set signals {}
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} {
          lappend signals $pin
        }
      }
      if {[llength $signals] != 2} {
        continue
      }
      lappend chain $cell
      foreach pin $signals {
        set other [$pin getNet]
        if {$other ne "NULL" && $other ne $net} {
          lappend nets $other
        }
      }
    }
  }
  return $chain
}

foreach {stage port} {stage_one pass_in stage_two pass_out} {
  set region [$block findRegion pass_$stage]
  set fence [lindex [$region getBoundaries] 0]
  set moved 0
  set buffers 0
  foreach inst [$region getRegionInsts] {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$fence xMin], min([$fence xMax] - $width, ([$pin xMin] + [$pin xMax] - $width) / 2))}]
    set row [expr {$bit % 6}]
    if {$stage eq "stage_one"} {
      set y [expr {[$fence yMax] - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$fence yMin] + $row * $row_height}]
    }
    $inst setLocation $x $y
    incr moved
    # Bring every buffer and inverter between pin and flip-flop along. Global
    # placement left some port buffers 60 to 100 um inland, and the long wires
    # out and back cost pass_in paths up to 74 ps after placement (run v2).
    # Timing-driven global placement also buffers nets while the stages still
    # stand at the south pins, and one such buffer, left in the south band
    # between a north pin and its stage-one flip-flop, cost 55 ps (run r19).
    foreach buffer [pass_chain [[$block findBTerm "$port\[$bit\]"] getNet] $inst] {
      # Just outside the fence, on the core side
      $buffer setLocation $x [expr {$stage eq "stage_one" ? [$fence yMin] - $row_height : [$fence yMax]}]
      incr buffers
    }
  }
  utl::info FLW 707 "Placed $moved flip-flops of pass-through $stage beside their $port pins, with $buffers port buffers"
}

# Drive each crossing with one strong buffer just south of the stage-one fence,
# and keep repair off the crossing net. Left to repair, the 522 crossing nets
# took 2,824 buffers at placement (run r25, stopped), which legalization could
# only put into the key-store channels, so that every bit jogged sideways into
# a channel. One BUFx16f drives about 260 um of M5 or M7 and the stage-two pin
# within the slew limit at SS.
set region [$block findRegion pass_stage_one]
set fence [lindex [$region getBoundaries] 0]
set drivers 0
set crossings {}
foreach inst [$region getRegionInsts] {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    utl::error FLW 716 "Pass-through flip-flop [$inst getName] drives no net"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PASS_CROSS_BUFFER)] pass_cross_$bit]
  set driven [$output getNet]
  set cross_net [odb::dbNet_create $block pass_cross_net_$bit]
  foreach load [$driven getITerms] {
    if {$load ne $output} {
      $load disconnect
      $load connect $cross_net
    }
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $cross_net
  $buffer setLocation [lindex [$inst getLocation] 0] [expr {[$fence yMin] - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  lappend crossings $buffer $cross_net
  incr drivers
}

# Join their supplies first, since global_connect skips dont-touch cells
global_connect
foreach {buffer cross_net} $crossings {
  $buffer setDoNotTouch 1
  $cross_net setDoNotTouch 1
}
utl::info FLW 718 "Drove $drivers pass-through crossings with $::env(PASS_CROSS_BUFFER)"

