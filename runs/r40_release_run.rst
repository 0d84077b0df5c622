Release run r40: commit 1729792, global route of d1fc3b7, in progress
=====================================================================

Release run r40 is ``make signoff THREADS=8`` in a clean clone of commit
1729792, started at 19:51:32 with an empty ``build/`` and an empty HOME on a
machine that had just started (no database of an earlier run was on it).
Commit 1729792 routed the clock nets and the pass-through crossings globally
on M6 and M7 only. That global route did not converge, and the run went on
from the global route of the flow without that change (commit d1fc3b7),
made in parallel on a copy of the run's own tree database (below). This record
holds what the run has reached; it is not finished.

A clone of 01f2b89 had been started at 19:48:59 and was stopped in synthesis
at about 19:51 to take commit 1729792; no stage of it is used.

Synthesis to the tree
---------------------

The flow's own stage table (elapsed seconds, peak MB):

.. code-block:: text

   3_3_place_gp                     690           2214 05ee5bfb9dedb76f8de9
   3_4_place_resized                175           1355 b3fa54be8978197e4bd8
   3_5_place_dp                     126           1430 019fc1fdc7e880225396
   4_1_cts                         2830           3864 73e0e77b70c0f03e68b3

Placement repair ended at ``worst slack max -0.8`` and the tree step with
``Tap balance: 42 pad buffers on 12 taps, tap means spread over 15.8 ps at
the slow corner and 12.8 ps at the fast one``: the figures of release runs
r35 and r38, as they must be, since no stage before global routing changed
(run record Release run r38). The tree step's hold repair stopped at
``RSZ-0060`` after 3,062 buffers, and the hold fix at the load pins then
added 3,722 buffers (2,940 pins under the 10 ps margin, worst -27.4 ps, 83
left for want of setup margin). Synthesis to the end of the tree step took
69 minutes.

Global route on M6 and M7 (commit 1729792), stopped
---------------------------------------------------

Commit 1729792 set ``set_routing_layers -clock M6-M7`` in the global route's
first hook (``GRT_CLOCK_LAYERS``), so that the 522 crossing nets, which are
clock nets for the global route alone, would run vertically on M7 (12.5
ohm/um in the platform's RC table) rather than M5 (19.3 ohm/um), where trial
r36 had put about two thirds of their vertical length. This OpenROAD has one
layer range for all clock nets, so the tree's nets took M6 and M7 too.

.. code-block:: text

   [INFO FLW-0743] 522 crossing nets routed globally on the clock layers
   [INFO FLW-0746] clock nets and crossings routed globally on M6-M7
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_trunk_north_edge_0

The router ran its extra iterations at 1.5 to 2.5 minutes each (read from the iteration count at 21:22, 21:33, 21:38 and 21:45) and had not
removed its overflow after the 30th; it then began to take the tree trunk's
non-default rule off to make room. With the platform's clock layers (M4 to
M7) the same router finishes in 413 s after 12 extra iterations. The step
was stopped at 21:56, after 55 minutes. The lines above were read from its
log while it ran; the log itself was not kept when the step was stopped, so
the overflow by layer at the end was not read. Commit d1fc3b7 reverts the
change.

The cause is not traced gcell by gcell. The likely one: every leaf net of
the tree, 13,212 register clock pins, must climb from M1 to M6 in the gcell
of each pin and run on M6 and M7, whose resources the grid already reduces by
32% (the router's own table: M6 1,419,776 of 2,092,381, M7 1,431,392 of
2,120,895), and the register strips of the pass-through stages put 522 clock
pins and 522 crossings into 6.48 um of height each.

Global route of d1fc3b7 (the platform's clock layers)
-----------------------------------------------------

The flow's global-route stage of commit 72dbf39, whose flow files equal
d1fc3b7's, ran on six threads in a trial clone from a copy of r40's
``4_cts.odb`` and ``4_cts.sdc``, started at 21:01:53 beside r40's own global
route:

.. code-block:: text

   [INFO FLW-0743] 522 crossing nets routed globally on the clock layers
   Took 546 seconds: pin_access
   Total          9262870       1751546           18.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1180153 um
   [INFO FLW-0745] 522 crossing nets are signal nets again
   worst slack max -190.0
   worst slack max -72.2
   worst slack max -23.1
   [INFO RSZ-0046] Found 10416 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1093 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   5_1_grt                         2654           5166 ea99d7534db7e93a878b

No overflow after 12 extra iterations, and every figure above equal to those
of trial r36 and release run r38, whose global routes started from r35's
tree database, which r40's tree step reproduced in its figures. A probe on the
result (global-route parasitics, slow corner, ``5_1_grt.sdc``; script outside
the repository):

.. code-block:: text

   CROSS loads 522 mean 254.7 worst 442.6 at _071498_/A over320 28
   CROSS guides: M1 1190160 M2 1242030 M3 2061120 M4 5020488 M5 94906692 M6 3079140 M7 38443080
   CLKPIN worst slow slew 79.7 at u_pass_through.stage_one[29]$_DFF_P_/CLK; over 60 ps: 125
   worst slack max -23.1
   worst slack min 9.5

The crossings thus keep r36's 28 loads over the 320 ps slew limit on this
estimate. The clock-pin figure is the slow corner on global-route
parasitics; sign-off's clock slew limit is 60 ps at TT, and the ECO splits
leaves at 60 ps at the slow corner on extracted parasitics.

Where the 28 crossings lie
~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes on this global-route database (its guides and its instances, read
with ``read_db`` alone; scripts outside the repository) show where the 28
crossing loads over the limit come from. 24 of them stand at x 158 to 197
um (bits 146 to 234), under key-store channel 1 (x 172.2 to 188.4 um between
``channel[1]``'s two slices) and the slices on each side of it; two (bits 83
and 85) stand at x 131 to 132 um, at the east edge of channel 0, and two
(bits 16 and 33) at the west end. The guide lengths by layer of every
fourth bit there (in um, the long side of each guide box summed):

.. code-block:: text

   148 pass_cross_net_148 drv 159.1 262.2 M2=1 M3=1 M4=1 M5=23 M6=3 M7=234
   164 pass_cross_net_164 drv 166.1 262.2 M2=1 M3=1 M4=1 M5=55 M6=12 M7=201
   176 pass_cross_net_176 drv 171.2 262.2 M2=1 M3=1 M4=42 M5=221 M6=2 M7=37
   180 pass_cross_net_180 drv 173.0 261.9 M2=1 M3=1 M4=43 M5=212 M6=3 M7=45
   196 pass_cross_net_196 drv 180.0 261.6 M2=1 M3=1 M4=40 M5=256 M6=1 M7=0
   208 pass_cross_net_208 drv 185.1 261.6 M2=1 M3=1 M4=27 M5=256 M6=26 M7=0
   228 pass_cross_net_228 drv 193.8 261.9 M2=1 M3=1 M4=11 M5=255 M6=10 M7=0
   232 pass_cross_net_232 drv 195.6 262.2 M2=1 M3=1 M4=1 M5=2 M6=19 M7=254

A crossing with its 255 um on M7 stays within the limit; one with 200 um or
more on M5 and 20 to 40 um of M4 jogs does not. At y = 100 um, the middle
of the row, 183 signal nets other than the crossings hold M7 guides between
x 170 and 198 um, and one crossing does. They are the nets of channel 1's
cells, which fill the channel far beyond its own logic. The cells standing
in each channel (x between the slices' facing edges, y over the row):

.. code-block:: text

   ch0 cells 3415 area 533 um2: synthesis gates 1980, place* 505, u_table_update 319, u_key_store 177, hold* 146, u_lookup_stages 120, ...
   ch1 cells 6831 area 1015 um2: synthesis gates 4320, place* 985, u_table_update 961, hold* 214, u_key_store 85, u_lookup_stages 78, ...
   ch2 cells 2221 area 353 um2: synthesis gates 1282, place* 311, u_key_store 249, hold* 124, u_table_update 118, ...
   ch3 cells 143 area 24 um2: place* 36, synthesis gates 35, hold* 25, u_key_store 12, ...

Of channel 1's 961 ``u_table_update`` cells, 781 are registers of
``history_tuple`` (of 1,480) and 180 of ``f_tuple`` (of 296): the table
update's tuple history, which the placer drew into the channel. Channel 3,
with only its own logic, holds 24 um2 of cells. The remaining electrical
miss of the crossings thus comes from logic other than the channel's own in
key-store channel 1, which no stage of the flow keeps out of the channels.

Commit d1fc3b7 was then pulled into r40's clone, so that its flow files are
those of d1fc3b7. The trial's ``5_1_grt.odb`` and ``5_1_grt.sdc``, its log
and its congestion reports were copied into r40's build and given a new
date; make's question mode (``-q``) on the global-route database then
answered up to date, and ``make signoff THREADS=8`` was started again at
22:12 and went on with detailed routing. From the global route on, r40 is
therefore the flow of d1fc3b7, with its global route made on six threads.

Before that restart, a ``make -n signoff`` in the clone, meant only to print
what make would run, ran the recipe lines that call make and ``signoff``
themselves, as make does for such lines under ``-n``; sign-off found no
final database and reported errors, and wrote nothing but its own output
folder, which was removed before the restart.

Detailed route
--------------

Detailed routing started at about 22:12 on eight threads. Pin access took
9 min 16 s. The first pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 19920 violations.
   [INFO DRT-0267] cpu time = 06:52:09, elapsed time = 00:54:23, memory = 37761.21 (MB), peak = 39470.34 (MB)

19,920 markers after the first pass, against 29,979 in r38 and 30,311 in
r35, whose global routes had the same overflow, wire length and slack;
why this pass ended with a third fewer was not read.

The passes after it, each line the tool's own at the end of the pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at its end
     - Elapsed
     - r35
   * - 1
     - 3,670
     - 1 h 1 min 32 s (peak 41.9 GB)
     - 4,368 after 75 min
   * - 2
     - 2,743
     - 29 min 19 s
     - 3,191 after 42 min
   * - 3
     - 94
     - 14 min 52 s
     - 77 after 18 min
   * - 4
     - 12
     - 1 min 59 s
     - 4
   * - 5 and 6
     - a few each, about 4.5 minutes a pass on about one thread
     - 4 min 27 s, 4 min 41 s
     - 3, 3, then 0

Detailed routing then ended without a marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1012132 um.
   Total number of vias = 1059936.
   [INFO DRT-0267] cpu time = 20:59:34, elapsed time = 02:58:52, memory = 36386.96 (MB), peak = 41868.33 (MB)
   5_2_route                      11470          41868 eb297d4dd227b4e994f6
   6_report                         544           5992                  N/A

The step took 3 h 11 min in all (r35: 3 h 48 min), and fill and the final
report 10 min.

The routed layout before the ECO
--------------------------------

The ECO stage began at about 01:36 and extracts the routed layout with the
kit's rules first:

.. code-block:: text

   ECO before: slow max slack -58.1 ps at u_table_update.match_early[2]$_DFF_P_/D
   ECO before: slow min slack 3.2 ps at u_key_store.channel[3].write_data[38]$_DFFE_PP_/SI
   ECO before: fast max slack 91.6 ps at u_lookup_ingress.ingress_tuple[24]$_DFFE_PP_/D
   ECO before: fast min slack -5.6 ps at u_key_store.channel[1].write_data[77]$_DFFE_PP_/SI
   ECO before: electrical report of 268 lines in eco_before_electrical.rpt

Setup at the slow corner is -58.1 ps on the key-store join (r35 before its
ECO: -78.2 ps, the same join) and hold at the fast corner -5.6 ps (r35:
-10.7 ps, also a key-store write-data scan input). The electrical report
lists 262 pins over the slew limit at the slow corner: 194 crossing loads,
64 pins on other nets, and 4 register pins whose nets the script did not
resolve (their escaped names). r35's sign-off had 195 crossing
loads over the limit, so routing the crossings globally as clock nets, which
took the global-route estimate from 200 to 28, did not change the routed
count.

Why the crossings break the limit after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed wire of every crossing by layer (``report_wire_length
-detailed_route``) against its load's slew in the ECO's report (a script
outside the repository):

.. code-block:: text

   crossings 522 over 194
   M7>200: 122 nets, 30 over
   M5>200: 338 nets, 143 over
   mixed: 62 nets, 21 over
   over by x band [(75, 6), (100, 26), (125, 22), (150, 13), (175, 26), (200, 7), (225, 29), (250, 14), (275, 20), (300, 31)]

The misses are spread over the whole row, and a crossing on M7 misses as
well as one on M5. The extracted nets (``eco_before.spef``, capacitance in
fF, resistance in ohm; ``cg`` to ground, ``cc`` coupling):

.. code-block:: text

   bit 125  M7 253 um  total 67.0  cg 16.4  cc 50.7  r 3350  load slew 459.5 ps
   bit 300  M5 253 um  total 56.5  cg 11.8  cc 44.6  r 5080  load slew 530.0 ps
   bit 232  M7 253 um  total 55.8  cg 21.8  cc 34.0  r 3536  load slew 357.7 ps
   bit 140  M7 253 um  total 48.0  cg 19.3  cc 28.7  r 3346  under the limit
   bit 196  M5 253 um  total 38.8  cg 21.3  cc 17.5  r 5697  under the limit
   bit 400  M5 253 um  total 25.4  cg 25.3  cc  0.1  r 4960  under the limit

The coupling capacitance decides it, up to three times the wire's
capacitance to ground, and it is coupling between neighbouring crossings.
The largest coupling partners of four of them in the same file (fF):

.. code-block:: text

   pass_cross_net_125 50.7 [('pass_cross_net_122', 28.8), ('pass_cross_net_125', 21.9), ...]
   pass_cross_net_300 44.6 [('pass_cross_net_296', 19.5), ('pass_cross_net_302', 19.2), ('pass_cross_net_284', 5.6), ...]
   pass_cross_net_232 34.0 [('pass_cross_net_236', 28.4), ('pass_cross_net_250', 4.8), ...]
   pass_cross_net_140 28.6 [('pass_cross_net_137', 24.6), ('pass_cross_net_140', 2.6), ('net28649', 1.4), ...]

The detailed router laid crossings of nearby bits on neighbouring tracks for
most of their length, although their pins are 0.436 um apart on average. A crossing with little coupling meets the limit even on M5 with
5 kohm. The global-route estimate has no coupling, which is why it read 28
misses where the routed layout has 194. The fix that follows from this is a
wider spacing for the crossing nets (the double spacing that the clock trunk
already routes with), not a layer: the layer changes above address the
resistance, which is not the cause.

The ECO's repair step
~~~~~~~~~~~~~~~~~~~~~

The repair step of ``flow/eco.tcl`` then ran on this extraction (about 16
minutes):

.. code-block:: text

   ECO clock split: clkbuf_leaf_1_clk_tap_south (BUFx24_ASAP7_75t_L, 43 register clock pins, 61.4 ps at the slow corner) and eco_clock_split_0, both BUFx12_ASAP7_75t_L, take 21 and 22
   ECO clock split: clkbuf_leaf_6_clk_tap_south (BUFx24_ASAP7_75t_L, 40 register clock pins, 77.5 ps at the slow corner) and eco_clock_split_1, both BUFx12_ASAP7_75t_L, take 20 and 20
   ECO clock split: clkbuf_leaf_7_clk_tap_south (BUFx24_ASAP7_75t_L, 44 register clock pins, 71.5 ps at the slow corner) and eco_clock_split_2, both BUFx12_ASAP7_75t_L, take 22 and 22
   ECO clock split: clkbuf_leaf_7_clk_tap_north_edge (BUFx24_ASAP7_75t_L, 44 register clock pins, 60.7 ps at the slow corner) and eco_clock_split_3, both BUFx12_ASAP7_75t_L, take 22 and 22
   ECO clock split: clkbuf_leaf_11_clk_tap_north_edge (BUFx24_ASAP7_75t_L, 42 register clock pins, 60.1 ps at the slow corner) and eco_clock_split_4, both BUFx12_ASAP7_75t_L, take 21 and 21
   [INFO RSZ-0046] Found 492 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 497 hold buffers.
   [INFO RSZ-0094] Found 408 endpoints with setup violations.
       final |       0 |     269 |        0 |      0 |     8 |    +0.0% |    9.976 |    -4763.0 |        0.0 |      1 | u_lookup_ingress.ingress_tuple\[294\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 269 instances: 62 up, 0 up match, 0 down, 207 VT
   [INFO RSZ-0033] No hold violations found.
   max displacement           12.0 u
   ECO: 1722 nets touched, 1208 wires removed
   ECO route: 1735 nets changed by the ECO, 100377 other nets routed again from their global routes

The same five leaves as in trial r39 on r35's layout were split, hold took
497 buffers and setup ended at +10.0 ps in the repairer's view, which takes
new and split nets as wires of no length; the second hold pass found
nothing, and legalization moved a cell at most 12.0 um. The repaired
database ``7_1_eco_repaired.odb`` and its input checksum were written, and
the full reroute began at 01:52.

The run was stopped there, at the start of the ECO's detailed routing, to
give the machine to the global-route trial r42 below; ``make eco`` resumes
at that routing. Stopping make let the sign-off recipe go on to ``signoff
run``, since it records the ECO's failure and continues; that run was
stopped within seconds and its output folder removed.

Trial r41: the channels kept free of other logic
------------------------------------------------

To test whether the channel logic is the cause, a trial clone placed r40's
floorplan again (from ``2_1_floorplan.odb``, six threads) with a hard
placement blockage over the middle of each key-store pin channel, added to
``flow/placement_guides.tcl`` by a local change that was not committed: only
a strip of 3.0 um beside each slice's pin edge, inside the 1.08 um halo,
stayed open for the channel's own logic.

.. code-block:: text

   [INFO FLW-0748] Channel between u_key_store.channel\[1\].u_slice_low.u_ram and u_key_store.channel\[1\].u_slice_high.u_ram: cells kept out of x 176.318 to 184.358
   3_3_place_gp                     613           2215 30d12c2e98911fceca20
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -116.590 |    -2818.5 |   -14426.2 |    352 | u_table_update.occupancy\[9\]$_SDFFE_PP0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -88.4
   Tap balance: 45 pad buffers on 11 taps, tap means spread over 11.7 ps at the slow corner and 19.2 ps at the fast one

The channels emptied as meant (cells in each channel after detailed
placement, against r40's global-route database above):

.. code-block:: text

   ch0 cells 711 area 112 um2: synthesis gates 369, place* 171, u_key_store 93, u_table_update 46, ...
   ch1 cells 1193 area 185 um2: synthesis gates 619, place* 301, u_key_store 131, u_table_update 93, ...
   ch2 cells 646 area 103 um2: synthesis gates 363, place* 146, u_key_store 88, ...
   ch3 cells 44 area 12 um2: wire* 33, place* 7, load_slew* 4

but placement repair ended at -88.4 ps against r40's -0.8 ps, on the age
scrubber's ``expired`` and the table update's ``occupancy`` registers,
whose logic the placer had kept in the channels beside the key-store read
data. The trial was stopped in its tree step at 23:23, when r40's detailed
routing held 37.8 GB and less than 4 GB of the machine's memory was free, so
its global route, which would show the crossings, was not reached. A hard
keep-out over the whole middle of every channel is therefore not the fix; a
partial one, or one that keeps out only the table update's tuple history,
was not tried.

Trial r42: the crossings at double spacing in the global route
--------------------------------------------------------------

The flow's global-route stage of d1fc3b7 with a local change (not committed)
that gave the 522 crossing nets the non-default rule ``pass_cross``, double
spacing on M2 to M7 (``create_ndr -spacing {M2:M7 *2}``, as the clock trunk
has), before the global route, on a copy of r40's tree database (six
threads, 01:41 to 02:33, beside the ECO's repair step and a CI check):

.. code-block:: text

   [INFO FLW-0749] crossing nets at double spacing
   [INFO GRT-0102] Start extra iteration 11/30
   Total          9262870       2037139           21.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1209850 um
   worst slack max -411.1
   [INFO RSZ-0038] Inserted 374 buffers in 192 nets.
   worst slack max -152.6
   [INFO RSZ-0099] Repairing 211 out of 1055 (20.00%) violating endpoints...
   worst slack max -23.7
   [INFO RSZ-0032] Inserted 1096 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Corner slow max slack -23.7 at u_cookie_unit.mac_engine.state_2[58]$_DFF_P_/D
   Corner fast min slack 2.3 at u_flow_hash.lower_share_q[14]$_DFF_P_/SI
   5_1_grt                         3094           5207 c58e2ef3e60f677e7fa5

and, from the probe on its result:

.. code-block:: text

   CROSS loads 522 mean 282.7 worst 626.0 at _071327_/A over320 68
   CROSS guides: M1 1190160 M2 1190160 M3 1190160 M4 10177686 M5 112412916 M6 2339658 M7 22233420

No overflow after 11 extra iterations (d1fc3b7: 12), but usage 22.0%
against 18.9%, 2.5% more wire, 374 slew buffers against 136, 1,055 setup
endpoints at the start of the setup repair against 640, the same slack at
its end (-23.7 against -23.1 ps) and less hold slack at FF (+2.3 against
+9.5 ps). The router moved the crossings from M7 to M5 (guides 22.2 M dbu
against 38.4 M on M7), and the estimate, which has no coupling, reads 68
crossing loads over the limit against 28. The flow therefore gives the
rule after the global route instead (commit cf6a51d, at the end of
``flow/grt_post.tcl``), so that the global route and its repair stay as in
d1fc3b7 and the detailed router spaces the crossings within their global
routes; ``flow/eco_route.tcl`` gives the rule to a database routed without
it, such as r40's, before the ECO's full reroute. Neither has been routed.
The new guard (FLW-0750, no crossing net to space) stopped on r40's
floorplan database, which has no crossing nets, and passed on its tree
database:

.. code-block:: text

   [ERROR FLW-0750] no pass_cross_net_* net to route at double spacing
   [INFO FLW-0749] 522 crossing nets at double spacing for detailed routing (rule pass_cross)

The ECO's full reroute with the crossings spaced
------------------------------------------------

At 02:37 the clone was brought to commit df39702 and ``make signoff
THREADS=8`` started again. No stage before the ECO's routing reads the
change, make found every flow stage up to date, and the ECO's checksum
matched, so the repair did not run again:

.. code-block:: text

   eco: 7_1_eco_repaired.odb was made from this 6_1_fill.odb, eco.tcl and config.mk, so the repair does not run again
   ECO route: 1735 nets changed by the ECO, 100377 other nets routed again from their global routes
   ECO route: 522 crossing nets given the double-spacing rule pass_cross here
       Completing 10% with 0 violations.
       elapsed time = 00:05:32, memory = 18890.97 (MB).
       Completing 20% with 7481 violations.
       elapsed time = 00:20:09, memory = 30369.14 (MB).
       Completing 30% with 8555 violations.
       elapsed time = 00:26:42, memory = 30231.04 (MB).

r40's own first pass had 6,200 markers at 30% after 13 min 26 s, so this
pass runs at about half the pace with a third more markers so far. It was
still in its first pass when this record was written; ``make signoff
THREADS=8`` in the same clone starts this reroute again from the repaired
database.

The reroute at double spacing on M2 to M7, stopped
--------------------------------------------------

On 2026-12-28 at 03:36 ``make signoff THREADS=8`` started the same reroute
again in the clone (the repair's checksum matched again). Pin access took 7 min 8 s,
and the first pass ran as before, at each step the same count of markers as
in the first attempt:

.. code-block:: text

   r40's own routing          this reroute (M2 to M7 spaced)
    10%       0   4:37          10%       0   5:42
    20%   5,918   9:57          20%   7,481  20:32
    30%   6,200  13:26          30%   8,555  27:16
    40%   6,200  19:26          40%   8,555  42:09
    50%  11,260  23:14          50%  14,832  1:00:10
    60%  11,546  29:01          60%  15,948  1:17:12

At 2.6 times the pace of r40's own routing, the whole reroute would take about
eight hours (r40's own detailed routing took 2 h 59 min), more than a session
holds, and it was stopped at 05:14. Commit d3f6f64 gives the rule on M5 to M7
only, the layers of the crossings' 253 um runs over the row: on M2 to M4 the
crossing nets only reach their driver and load pins among the strips' cells,
where double spacing costs the most tracks and adds little coupling. The
clone was brought to that commit and ``make signoff THREADS=8`` started again
at 05:16. The global route is not made again in this run: its hook's rule is
given by the ECO's reroute instead, as for a database routed without it.

That pass was slower still: 10% after 7 min 29 s with no marker, and not at
20% after about 21 minutes (05:46), against 9 min 57 s without the rule and
20 min 32 s with it on M2 to M7. It was stopped. Commit d4aac75 takes the rule
out of the flow and out of the ECO's reroute, and the clone, brought to that
commit, started ``make signoff THREADS=8`` again at 05:47 (below).

The ECO's reroute without the rule
----------------------------------

Without the rule the same database routes at r40's own pace, so the rule, and
not the ECO's changes, made the first pass slow:

.. code-block:: text

   r40's own routing          the ECO's reroute, no rule
    10%       0   4:37          10%       0   4:55
    20%   5,918   9:57          20%   6,185  10:59
    30%   6,200  13:26          30%   6,453  14:32

Where the crossings run side by side
------------------------------------

``scripts/cross_adjacency.py`` reads r40's routed ``6_final.def`` and the
ECO's slew report before repair (``eco_before_electrical.rpt``) and measures,
for every vertical M5 and M7 wire of a crossing net, the length that has
another wire on the next track, by region of the die:

.. code-block:: text

   python3 scripts/cross_adjacency.py 6_final.def eco_before_electrical.rpt
   key-store row y 16.208 to 182.808 um, 8 slices
   all 522 crossings
   layer region   crossing um  beside a crossing um  beside another net um
   M5    channel         28600                 23412                   2337
   M5    macro           30598                  7740                   2374
   M5    north           30989                  8073                   1192
   M5    south            3109                  1149                     26
   M7    channel          7799                  4809                    821
   M7    macro           19180                 10013                   1045
   M7    north           10227                  3874                    134
   M7    south             977                   320                      0
   the 194 crossings whose load is over the slew limit
   M5    channel         17032                 22650                   1385
   M5    macro            7718                  7282                    575
   M5    north           12807                  6667                    455
   M5    south            1267                  1062                      1
   M7    channel          2836                  3500                    308
   M7    macro            4337                  5226                    262
   M7    north            2447                  2500                     32
   M7    south             257                   229                      0
   total crossing wire 48700 um, beside a crossing 49115 um (both sides counted), 191 crossings beside another, 181 of them for more than 100 um

Both sides of a wire are counted, so a length beside crossings of up to twice
the wire length is possible. The crossings over the four key-store channels
are 28% of all crossing wire, as the pins over the channels are 28% of the
bus, but they run beside another crossing for most of their length, and they
hold 41% of the wire of the crossings that miss the limit. Over a macro the
crossings run beside another for a quarter to a half of their length. A fix
of the spacing must therefore reach the channels and the north band, not only
the row's macros; this was found after the reroute above had started, and
nothing in the flow acts on it yet.

Blocked tracks in place of a spacing rule, on a small block
------------------------------------------------------------

A routing blockage 0.024 um wide on every other M5 track keeps any two M5
wires two tracks apart with no non-default rule. The mechanics were tried on
the project's adder (``rtl/prefix_adder.v``, 1,203 nets) through the flow to
detailed routing, twice on two threads: once plain and once with the
blockages over the core less 1 um, given in the global route's first hook
(``odb::dbObstruction_create`` on each even M5 track of the track grid), with
signals held to M2 to M5 and M2 to M4 reduced (adjustments 0.7, 0.7 and 0.5)
so that M5 carries wire. Plain, the router took 31 s and ended with 0 markers
after two passes; with the blockages, 35 s and 0 markers after three passes
(60, 2, 0). Inside the blocked window the plain layout had 109 vertical M5
wires (323.0 um), 55 of them on the tracks that the other run blocks, and
43.8 um of wire beside a wire on the next track; with the blockages, 82 wires
(300.7 um), none on a blocked track and none beside another, and the router
used the tracks next to a blockage. The wire length was 2,725 against
2,720 um. How much such blockages would cost the global route over the
channels and the north band, where the block's own logic routes on M5, has not
been judged: a global route of r40's tree database with every other M5 and
M7 track blocked over x 95.048 to 322.488 um and y 9.91 to 260.09 um (4,146
blockages, from above the crossing loads to below the crossing buffers; a
local change to ``flow/grt_pre.tcl``, not committed; six threads beside the
ECO's reroute) cut the global router's M5 resources from 2,309,769 to
1,393,138 and M7's from 2,120,895 to 1,386,009, and had not removed its
overflow after 13 extra iterations (r40: none left after 12) when the
machine's memory guard stopped it at 06:53, with the reroute's router at
40 GB beside it.

The ECO's reroute ends
----------------------

The reroute without the rule ended with no marker after 3 h 6 min on eight
threads (peak 41.7 GB), pass by pass as r40's own routing:

.. code-block:: text

   the ECO's reroute    30,282   4,131   3,058   95   7   7   0
   r40's own routing    29,979   4,258   3,068  112  12   3   3   0

``flow/eco_route.tcl`` then filled, wrote ``6_1_fill.odb``, extracted the
result with the kit's rules and printed:

.. code-block:: text

   ECO after: slow max slack -117.6 ps at u_table_update.previous_early$_DFF_P_/D
   ECO after: slow min slack 12.1 ps at u_backend_table.g_entry[124].backend[1]$_DFFE_PP_/SI
   ECO after: fast max slack 96.2 ps at u_lookup_ingress.ingress_tuple[93]$_DFFE_PP_/D
   ECO after: fast min slack -6.9 ps at u_pass_through.stage_two[377]$_DFF_P_/SI
   ECO after: electrical report of 241 lines in eco_after_electrical.rpt
   ECO after: clock pins 59.4 ps at worst, 0 over 60 ps at the slow corner
   ECO after: 0 router markers in eco_route_drc.rpt

Against the extraction before the repair: setup at SS went from -58.1 to
-117.6 ps, on another endpoint of the table update, although the repairer
had reached +10.0 ps in its own view, which takes new nets as wires of no
length; hold at FF went from -5.6 to -6.9 ps; the register clock pins meet
the 60 ps split threshold at SS after the five leaf splits (r35 sign-off:
66.4 ps at TT); and 228 pins are over the slew limit at SS (262 before), 193
of them crossing loads (194 before) and 35 others (68 before). The worst path, read
from the routed database with the ECO's own extraction at SS (a probe,
``report_checks -fields {slew cap fanout}``), runs from
``u_lookup_stages.e_tuple[64]`` through ``wire37448``, an ``HB1xp67`` hold
buffer that a repair step had used as a wire buffer and that drives 26.9 fF
at 432.8 ps of slew (186.2 ps of delay), plus 25.2 ps of wire to its next
load. r40's routed netlist before the ECO already holds ten ``HB1xp67``
cells named ``wire*`` or ``load_slew*`` (numbers 37447 to 37457), although
the flow's dont-use list bars ``*xp*`` cells. None of r40's databases up to
the filled one before the ECO holds an ``HB`` cell or an ``x1p`` cell (counted
in ``3_4_place_resized``, ``3_place``, ``4_1_cts``, ``4_cts``, ``5_1_grt``,
``5_2_route`` and ``6_1_fill_pre_eco``); the netlist after the ECO holds 497
``HB4xp67`` (the ECO's hold buffers), ten ``HB1xp67`` and 30 ``NAND2x1p5`` or
``NOR2x1p5``. Each stock stage sets the dont-use list itself, and
``flow/eco.tcl`` did not, so the ECO's repair chose from every cell. It now
sets it, and stops if the list is empty: run on r40's filled database with
``DONT_USE_CELLS=`` it stopped with ``Error: eco.tcl, 21 ECO: DONT_USE_CELLS
is not set``. The repair has to run again for that, and the other failing
paths have not been read. ``make signoff`` went on to the final report, the GDS and
sign-off.

Trial r44: the ECO's repair with the dont-use list
--------------------------------------------------

``flow/eco.tcl`` of commit 274c176 ran alone (``make ... run
RUN_SCRIPT=flow/eco.tcl``, four threads, 09:33 to 09:53) in a second
clone, on a copy of r40's filled database before its ECO
(``6_1_fill_pre_eco.odb``). Its repair steps against those of r40's ECO:

.. code-block:: text

                                     r40's ECO     trial r44
   clock leaves split                5             5 (the same five)
   slew and capacitance buffers      12 in 15 nets 12 in 15 nets
   hold buffers                      497           540
   setup endpoints repaired          408           408
   cells resized                     269           254
   worst setup, repairer's view      +9.976 ps     +9.976 ps
   hold pass's worst, its own view   +10.006 ps    +10.006 ps
   nets touched                      1722          1703

Its repaired database holds no cell of the dont-use list (no ``*xp*`` or
``*x1p*`` master); its hold buffers are ``BUFx2`` cells. Like r40's, it has
not been routed: routing it takes the ECO's full reroute again, about three
hours.

Picture of the routed layout
----------------------------

``make layout-image-final`` in the clone drew ``runs/glassfish_ft_final.png``
from r40's ``6_final.odb``, the routed database before the ECO stage, on
2026-12-28 while the ECO's reroute ran beside it on one thread.

What follows
------------

The ECO's reroute without the spacing rule (about 3.3 hours by r40's own
detailed routing), the final report and GDS, sign-off (about 1.7 hours) and
the own checks remain. Each stage is kept on disk: ``make eco`` resumes at the
routing when ``7_1_eco_repaired.odb`` was made from the same ``6_1_fill.odb``,
ECO script and configuration, and skips the whole ECO once ``6_1_fill.odb`` is
its own result, so ``make signoff THREADS=8`` in the same clone goes on from
the last finished step. The crossings' slew is expected to fail again in this
run, since nothing spaces them.
