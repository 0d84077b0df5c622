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
