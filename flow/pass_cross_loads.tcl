# Crossing loads beside stage two

# Each pass-through crossing runs from its stage-one flip-flop through the
# crossing buffer (flow/pass_stages.tcl) and an inverter to the stage-two
# flip-flop's D pin, since the scan flip-flop has only QN. Global placement
# puts that inverter anywhere on the crossing's line, since both of its nets
# have two pins. In run r31 it put all 522 in the south band, so the strong
# buffer drove the long wire; in run r33 it left 494 of them north of
# y = 27 um, where each INVx1 drove up to 250 um. Placement repair then found
# 629 slew violations (78 in r31) and added 1,555 buffers (222 in r31), 1,192
# of them on the inverters' nets and many in the key-store channels, which
# took 19 extra global-route iterations (10 in r31) and left -172.7 ps of
# setup after the repair at global route (-16.7 ps in r31).
#
# Here every cell between a crossing net and its stage-two flip-flop is put
# one row north of the stage-two fence, at the flip-flop's x, so that the
# crossing buffer always drives the long wire. The legalizer then spreads them
# along that row.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region [$block findRegion pass_stage_two]
if {$region eq "NULL"} {
  utl::error FLW 736 "No region pass_stage_two: the crossing loads cannot be placed"
}
set fence [lindex [$region getBoundaries] 0]

proc signal_pins {cell direction} {
  set pins {}
  foreach pin [$cell getITerms] {
    if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
      lappend pins $pin
    }
  }
  return $pins
}

set crossings 0
set moved 0
foreach net [$block getNets] {
  if {![string match "pass_cross_net_*" [$net getName]]} {
    continue
  }
  incr crossings
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    # Walk cells of one input and one output, over nets of two pins, to the flip-flop
    set chain {}
    set cell [$load getInst]
    while {![[$cell getMaster] isSequential]} {
      set outputs [signal_pins $cell out]
      if {[llength [signal_pins $cell in]] != 1 || [llength $outputs] != 1 || [$cell isDoNotTouch]} {
        utl::error FLW 737 "Crossing [$net getName] reaches [$cell getName], which is not a single-input cell on the way to stage two"
      }
      lappend chain $cell
      set next [[lindex $outputs 0] getNet]
      if {$next eq "NULL" || [llength [$next getITerms]] != 2} {
        utl::error FLW 738 "Crossing [$net getName] branches after [$cell getName]"
      }
      set following ""
      foreach pin [$next getITerms] {
        if {[$pin getInst] ne $cell} {
          set following [$pin getInst]
        }
      }
      set cell $following
    }
    if {![string match "u_pass_through.stage_two*" [$cell getName]]} {
      utl::error FLW 739 "Crossing [$net getName] ends on [$cell getName], not on a stage-two flip-flop"
    }
    set x [lindex [$cell getLocation] 0]
    foreach inst $chain {
      $inst setLocation $x [expr {[$fence yMax] + $row_height}]
      incr moved
    }
  }
}
utl::info FLW 740 "Placed $moved cells of $crossings pass-through crossings one row north of the stage-two fence"
