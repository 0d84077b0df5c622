# Before global routing: the pass-through crossings as clock nets
#
# The global router gives clock nets the layers from MIN_CLK_ROUTING_LAYER
# (M4 in the platform) up, and other nets those from M2 up; it has no layer
# range of its own for one net. Left as signal nets, the 522 crossing nets
# took M3 down through the north band: in release run r35, 195 crossings had
# a slew miss at their inverter's input and carried 121 um of M3 on average,
# against 40 um on the others (run record Release runs r31 to r35). Marked as
# clock nets for the global route alone, they keep to the clock layers outside
# the gcells of their pins. flow/grt_post.tcl marks them as signal nets again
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

# The clock layers for this global route are GRT_CLOCK_LAYERS (M6 to M7), not
# the platform's M4 to M7. On M4 to M7 the crossings still took M5 for about
# two thirds of their vertical run (guides of trial r36: 90.1 M dbu on M5
# against 43.7 M on M7), and M5 has 19.3 ohm/um against M7's 12.5 in the
# platform's RC table, so 28 crossing loads stayed over the 320 ps slew limit
# on global-route parasitics at SS, worst 442.6 ps. On M6 and M7 the vertical
# run is on M7. The clock tree's nets take the same layers, with a via stack
# in the gcell of each pin; flow/grt_post.tcl sets the platform's range again.
set_routing_layers -clock $::env(GRT_CLOCK_LAYERS)
utl::info FLW 746 "clock nets and crossings routed globally on $::env(GRT_CLOCK_LAYERS)"
