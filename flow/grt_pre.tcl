# Before global routing: the pass-through crossings as clock nets
#
# The global router gives clock nets the layers from MIN_CLK_ROUTING_LAYER
# (M4 in the platform) up, and other nets those from M2 up; it has no layer
# range of its own for one net. Left as signal nets, the 522 crossing nets
# took M3 down through the north band: in release run r35, 195 crossings had
# a slew miss at their inverter's input and carried 121 um of M3 on average,
# against 40 um on the others (run record Release runs r31 to r35). Marked as
# clock nets for the global route alone, they keep to M4 to M7 outside the
# gcells of their pins. flow/grt_post.tcl marks them as signal nets again
# at its start, before its repair, so the detailed router and sign-off see plain signal
# nets that follow these guides.
set block [ord::get_db_block]
set crossings 0
foreach net [$block getNets] {
  if {[string match "pass_cross_net_*" [$net getName]]} {
    if {[$net getSigType] ne "SIGNAL"} {
      utl::error FLW 741 "crossing net [$net getName] has signal type [$net getSigType], not SIGNAL"
    }
    $net setSigType CLOCK
    incr crossings
  }
}
if {$crossings == 0} {
  utl::error FLW 742 "no pass_cross_net_* net to route as a clock net"
}
utl::info FLW 743 "$crossings crossing nets routed globally on the clock layers"

# Move the clock-tree cells that stand among the crossing drivers 15 um
# south. The drivers' rows carry the block's worst supply drop under the
# power-virus workload, and in release run r51 clkbuf_leaf_57_lookup_clk
# stood there at (105.8, 262.2) um and dropped 1.768% against the tree's
# 1.67%.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set driver_low {}
set driver_high {}
foreach inst [$block getInsts] {
  if {[string match "pass_cross_*" [$inst getName]]} {
    set y [lindex [$inst getLocation] 1]
    if {$driver_low eq "" || $y < $driver_low} {
      set driver_low $y
    }
    if {$driver_high eq "" || $y > $driver_high} {
      set driver_high $y
    }
  }
}
if {$driver_low eq ""} {
  utl::error FLW 746 "no crossing driver pass_cross_*"
}
set band_low [expr {$driver_low - $row_height}]
set band_high [expr {$driver_high + $row_height}]
set target_y [expr {$driver_low - 15 * [$block getDbUnitsPerMicron]}]
set target_y [expr {$target_y - $target_y % $row_height}]

# Trace the tree from each clock port, as the clock-tree IR check does
set tree {}
foreach port {clk axi_aclk jtag_tck} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $tree [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst getFirstOutput]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      dict set tree [$inst getName] $inst
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set moved 0
dict for {name inst} $tree {
  lassign [$inst getLocation] x y
  if {$y >= $band_low && $y <= $band_high} {
    $inst setLocation $x $target_y
    incr moved
    utl::info FLW 747 [format "clock-tree cell %s moved from y %.2f to %.2f um" $name \
      [expr {$y / double([$block getDbUnitsPerMicron])}] [expr {$target_y / double([$block getDbUnitsPerMicron])}]]
  }
}
utl::info FLW 748 "$moved of [dict size $tree] clock-tree cells moved out of the crossing drivers' rows"
if {$moved > 0} {
  detailed_placement
  check_placement -verbose
}
