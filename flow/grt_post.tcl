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

# Repair slew to GRT_SLEW_MARGIN percent under the limit, since detailed
# routing adds the coupling that global-route parasitics leave out. The
# crossings are left alone: they have their strong driver and no room for a
# repeater over the key store.
set crossing_nets [get_nets pass_cross_net_*]
set_dont_touch $crossing_nets
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
repair_design_helper
unset ::env(SLEW_MARGIN)
unset_dont_touch $crossing_nets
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

# The crossing nets keep the default spacing in detailed routing. On the
# routed layout of release run r40, 194 crossing loads broke the 320 ps slew
# limit at SS, on M7 as on M5: the detailed router had laid crossings of
# nearby bits on neighbouring tracks, and their 253 um runs carried up to
# 50.7 fF of coupling capacitance to each other, up to three times their
# capacitance to ground (run record Release run r40). Double spacing for the
# crossing nets (a non-default rule, as the clock trunk has) was tried three
# ways and dropped:
# - given before the global route (trial r42), the global router took the
#   crossings at two tracks each: usage rose from 18.9% to 22.0%, hold at FF
#   fell from +9.5 to +2.3 ps, and the crossings moved from M7 to M5;
# - given after the global route on M2 to M7, the detailed router's first
#   pass on r40's ECO database ran at about 2.6 times the pace of r40's own
#   routing (60% after 77 min against 29 min, 15,948 markers against 11,546),
#   about eight hours for the whole routing;
# - on M5 to M7 only, that pass was slower still (not at 20% after 21 min,
#   against 20 min 32 s on M2 to M7 and 9 min 57 s without the rule).
# A routing of eight hours does not fit the flow, so the crossings' slew stays
# open in signoff/pending.
