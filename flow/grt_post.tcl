# After global routing

# Repair on global-route parasitics, bounded. The stock incremental repair
# (SKIP_INCREMENTAL_REPAIR = 0) has no bound on its setup passes: in run r17
# repair_design took the worst slack from -764.5 to -487.6 ps with 899
# buffers on 470 nets whose routed wires had outgrown their placed estimate,
# and repair_timing reached -144.1 ps after 248 passes and then stalled at
# that figure for another thousand. Here the setup passes stop at
# GRT_REPAIR_PASSES, hold is repaired to the flow's margin within a buffer
# share, and each repair is followed by a legal placement and a reroute of the
# changed nets only.

# The crossing nets were marked as clock nets for the global route alone
# (flow/grt_pre.tcl); they are signal nets again from here on
set restored 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match "pass_cross_net_*" [$net getName]]} {
    if {[$net getSigType] ne "CLOCK"} {
      utl::error FLW 744 "crossing net [$net getName] was not routed as a clock net"
    }
    $net setSigType SIGNAL
    incr restored
  }
}
utl::info FLW 745 "$restored crossing nets are signal nets again"

proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_design_helper
reroute_changed
report_worst_slack -max -digits 1
repair_timing_helper -setup -skip_last_gasp -repair_tns 20 -max_passes $::env(GRT_REPAIR_PASSES)
reroute_changed
report_worst_slack -max -digits 1
# Hold is repaired here to a wider margin than at the tree: in run r16 the
# routed layout missed hold by up to 17.4 ps at the fast corner on input
# ports that the tree step had repaired to its 10 ps margin
set tree_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)} message]} {
  # Only the buffer bound may stop it; any other error stops the flow
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "Hold repair stopped: $message"
}
set ::env(HOLD_SLACK_MARGIN) $tree_hold_margin
reroute_changed
check_placement -verbose

# Report the tree and the slack at each corner on global-route parasitics
report_clock_skew -digits 1
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    puts [format "Corner %s %s slack %.1f at %s" $corner $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1

# The crossing nets route in detail at double spacing, as the clock trunk
# does. On the routed layout of release run r40, 194 crossing loads broke the
# 320 ps slew limit at SS, on M7 as on M5: the detailed router had laid
# crossings of nearby bits on neighbouring tracks, and their 253 um runs
# carried up to 50.7 fF of coupling capacitance to each other, up to three
# times their capacitance to ground, while a crossing with little coupling met
# the limit even on M5 at 5 kohm (run record Release run r40). The rule is
# given here, after every global route of this stage. Given before the global
# route (trial r42), the router took the crossings at two tracks each: usage
# rose from 18.9% to 22.0%, 1,055 endpoints missed setup at the start of the
# setup repair against 640 (-23.7 ps at its end against -23.1), hold at FF
# fell from +9.5 to +2.3 ps, and the crossings moved from M7 to M5 (guides
# 22.2 M dbu on M7 and 112.4 M on M5, against 38.4 M and 94.9 M). Within the
# crossings' own global routes over the key-store row the detailed router has
# room for the spacing; whether it routes them clean has not been run. Double width is not used: every layer from M2 up
# is rect-only (flow/clock_trunk.tcl). flow/eco_route.tcl gives the same rule
# to a database routed without it.
# The rule spaces M5 to M7 only, the layers of the crossings' long runs over
# the row. On M2 to M4 the crossings reach their driver and load pins among the
# strips' cells, and there they keep the default spacing: with the rule on M2
# to M7, the ECO's full reroute of r40 ran its first pass at about 2.6 times
# the pace of r40's own detailed routing (60% after 77 min against 29 min,
# 15,948 markers against 11,546) and was stopped. Whether the lower layers
# caused that is decided by the next reroute's pace.
set block [ord::get_db_block]
if {[$block findNonDefaultRule pass_cross] eq "NULL"} {
  create_ndr -name pass_cross -spacing {M5:M7 *2}
}
set spaced 0
foreach net [$block getNets] {
  if {[string match "pass_cross_net_*" [$net getName]]} {
    assign_ndr -ndr pass_cross -net [$net getName]
    incr spaced
  }
}
if {$spaced == 0} {
  utl::error FLW 750 "no pass_cross_net_* net to route at double spacing"
}
utl::info FLW 749 "$spaced crossing nets at double spacing for detailed routing (rule pass_cross)"
