Release runs r31 to r35: designed clock trunk to detailed routing
=================================================================

Run r31 is ``make signoff THREADS=8`` in a clean clone of commit 8d70bf2,
the first release run with the designed clock distribution (a trunk from
``clk`` to one tap per region, section Clock distribution of the
specification) and the ECO that frees the crossing buffers for hold repair.
It was started at 10:23. Its global-route step was stopped with the first
session before it wrote its database, and the same command in the same clone
began that step again at 12:48 from the kept tree database. It was stopped
in its tenth detailed-routing pass, because the passes after the fourth were
slow to converge and could not have left time for the ECO and sign-off
(below). No ECO and no sign-off ran.

Tree and global route
---------------------

The tree step matched trial r29: tap means within 9.5 ps at SS, -35.2 ps of
setup and -15.4 ps of hold. ``make check-skew`` on the tree database (placement
parasitics, clock wires on M5) measured 44.7 ps at SS and 46.4 ps at FF over
12,977 flip-flops against 80 ps, with every region's mean within 7.5 ps of the
whole mean. The free-bitmap register file's ``wclk`` and ``rclk`` trace back
through ``clkbuf_sram_3_clk`` and ``clkbuf_sram_4_clk`` to tap
``north_west`` and the trunk to ``clk``, with no clock gate on the way (read on
the global-route database), so the equivalence fault of r27 is gone.

Global routing reached zero overflow after ten extra iterations. The bounded
repair after it (``flow/grt_post.tcl``) gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair
     - setup -151.1 ps at SS
   * - ``repair_design``
     - 50 slew nets, 93 buffers
   * - Setup repair
     - -16.7 ps at SS (``u_cookie_unit.mac_engine.state_2[19]``), TNS -310.4 ps
   * - Hold repair to 20 ps
     - 1,081 buffers, stopped at the buffer bound (RSZ-0060); worst hold +15.2 ps at SS and +10.1 ps at FF

r27 had -51.0 ps of setup and 1,097 hold buffers at the same point. The step
took 46 min 44 s at a peak of 5.0 GB.

Detailed route
--------------

Pin access took 8 min 14 s. The passes, on eight threads at a peak of 40.8 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
     - r27
   * - 0
     - 32,061
     - 61 min 9 s
     - 30,050
   * - 1
     - 4,713
     - 73 min 42 s
     - 4,243
   * - 2
     - 3,526
     - 33 min 42 s
     - 3,243
   * - 3
     - 432
     - 19 min 24 s
     - 102
   * - 4
     - 216
     - 5 min 40 s
     - 1
   * - 5 to 8
     - 165, 143, 124, 120
     - about 3 min each
     - 1

The report after pass 5 holds 165 markers. 161 of them are on the clock
trunk's nets (``clknet_trunk_*``) or the pad buffers' nets below the taps, 147
are rect-only faults and 17 spacing faults, mostly on M4 and M5, and 101 lie
between y 178 and 192 um, along the key-store row's north edge where the
branches turn towards the channels:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:clknet_trunk_west_upper_0 net:clknet_trunk_gate_u_backend_table.u_gate.u_icg_0
       bbox = (207.7210, 185.8080) ... on Layer M4

The remaining marker is r27's, at (34.306, 85.104) um between bucket bank 0
and the wire of bank 1's ``bank_data_1[0]``.

Cause and fixes
---------------

The trunk nets carry the non-default rule ``clock_trunk``, which doubled both
width and spacing on M2 to M7. Every routing layer of the kit is rect-only, and
a double-width wire that turns or meets a via leaves a shape that is not a
rectangle. r27, with the stock tree and no such rule, had one marker after
pass 4. At about 3 minutes a pass and 64 passes, the run would have reached
the end of detailed routing after about 3 more hours with markers left, so it
was stopped. Two changes on main follow from it:

- The trunk rule keeps double spacing and drops the double width (commit
  c7b3f75).
- Bucket bank 1 stands 1.1 um above bank 0, since bank 1's lowest read-data
  pin lies 0.048 um above its edge and no wire to it can keep M4 spacing to a
  bank set flush below it (commit 34632b9). The floorplan check asks for the
  gap and refuses the flush banks of r31's placement.

Release run r32 (``make signoff THREADS=8`` in a clean clone of c7b3f75)
was started with both and stopped in the placement repair of ORFS's resize
step after 37 minutes:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'pass_cross_245/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _011124_

With the banks apart, the stitcher ended scan chain 12 on
``stage_one[245]``, so that flip-flop's output net ran from the north strip
to the ``scan_out[12]`` buffer at the east edge (about 120 um) and also drove
the dont-touch crossing buffer, and repair stops on such a net instead of
skipping it. In r31 no chain ended on a stage-one flip-flop. Commit 75ae34c
gives every scan branch of a flip-flop that drives a dont-touch cell a buffer
of its own (522 branches). On r32's inputs through I/O placement, global
placement and the resize step with it passed, and so did the floorplan and
scan-chain check (every one of 13,121 scan flip-flops on one chain, chain
file equal to the netlist). Release run r33 (``make signoff THREADS=8`` in a
clean clone of 75ae34c) was started at 18:21.

r33's tree step took 42 min 39 s. The tap means spread over 14.8 ps at SS
and 11.3 ps at FF. Its repair ended at -17.7 ps of setup at SS (TNS -67.3 ps;
r31: -35.2 ps) and -4.5 ps of hold at FF (r31: -15.4 ps), with 3,097 buffers
from the repairer (stopped at its bound, RSZ-0060) and 3,899 from the load-side
pass, of which 53 pins were left for want of setup margin. ``make check-skew``
on its tree database measured 46.1 ps at SS and 36.1 ps at FF (placement
parasitics). Global routing began at 19:33 and reached zero overflow after
19 extra iterations (142 overflowing edges after 5, 23 after 10 and 3 after
15, all in the key-store channels at x 160 to 200 um), against 10 in r31, so
the channels carry more than the bar's "about ten" allows for. Setup read
-202.7 ps at SS before the bounded repair (r31: -151.1 ps). ``repair_design``
buffered 126 slew nets with 240 buffers (r31: 50 nets, 93 buffers), after
which setup read -380.0 ps, and the setup passes ended at -172.7 ps with 497
endpoints failing (r31: -16.7 ps). The worst endpoint is
``u_table_update.match_early[3]``, the key-store join that was r27's worst
path too. The paths and the channel congestion had not been read when this
was recorded, and r33 was in its hold repair. A release run should not go on
to detailed routing from this state.

Cause of r33's setup loss
-------------------------

r33's hold buffering at the tree step was close to r31's (3,042 repairer and
3,558 load-side buffers in r31, 3,097 and 3,899 in r33), so the hold buffers
do not explain the difference. Its placement repair does: the resize step's
``repair_design`` found 629 slew violations and added 1,555 buffers in r33,
against 78 and 222 in r31 (read from both runs' resize logs). Tracing every
``wire*`` buffer of the resize databases back to its first driver that is not
such a buffer gave 1,192 buffers behind unnamed logic cells in r33 and 10 in
r31. Those cells are the inverters between each crossing net and its stage-two
flip-flop (the scan flip-flop has only QN). Both of an inverter's nets have two
pins, so global placement may put it anywhere on the crossing's line: in r31
all 522 stood below y = 27 um, in r33 only 28 did and 494 stood in the north
half, each INVx1 then driving up to 250 um to its stage-two pin. Counting the
placed instances between x 160 and 200 um and y 80 and 180 um (the channel of
key-store pair 1) gave 5,168 cells in r31 and 5,452 in r33, 229 of them
``wire*`` buffers (none in r31); that is where r33's global route needed its
extra iterations.

Commit c928930 (``flow/pass_cross_loads.tcl``, run after the pass-through
stages are placed) puts every cell between a crossing net and its stage-two
flip-flop one row north of the stage-two strip at the flip-flop's x. Trial
r34 applied it to r33's global-placement database and ran the resize and
detailed-placement steps (``FLOW_VARIANT=xinv``, eight threads): 143 slew nets
and 371 buffers (684 ``wire*`` buffers in all, r31 718), -0.8 ps of setup
after placement repair (r33 -0.8 ps, r31 -15.2 ps). Release run r35 (``make
signoff THREADS=8`` in a clean clone of c928930) was started at 21:31.

Release run r35
---------------

r35's placement matched trial r34 (143 slew nets, 371 buffers, -0.8 ps after
placement repair; 529 cells of the 522 crossings moved beside stage two). The
trial went on at four threads through the tree and global routing with
``FLOW_VARIANT=xinv`` and gave the same figures as r35 at eight threads at
every step below.

.. list-table::
   :header-rows: 1

   * - Step
     - r35
     - r33
     - r31
   * - Tree step: tap means spread (SS / FF)
     - 15.8 / 12.8 ps
     - 14.8 / 11.3 ps
     - 9.5 ps at SS
   * - Tree step: hold buffers (repairer / load side)
     - 3,062 / 4,053
     - 3,097 / 3,899
     - 3,042 / 3,558
   * - Tree step: setup at SS, hold at FF
     - -17.6 ps (TNS -66.9 ps), -9.6 ps
     - -17.7 ps, -4.5 ps
     - -35.2 ps, -15.4 ps
   * - ``make check-skew`` on the tree database (SS / FF)
     - 45.0 / 34.4 ps
     - 46.1 / 36.1 ps
     - 44.7 / 46.4 ps
   * - Global route: extra iterations to zero overflow
     - 12 (39 edges after 5, 4 after 10)
     - 19
     - 10
   * - Setup before repair at global route
     - -256.1 ps
     - -202.7 ps
     - -151.1 ps
   * - ``repair_design`` at global route
     - 75 nets, 135 buffers, then -103.4 ps
     - 126 nets, 240 buffers, then -380.0 ps
     - 50 nets, 93 buffers, then -151.1 ps
   * - After the bounded setup repair
     - -23.1 ps (TNS -738.8 ps, 762 endpoints at its start)
     - -172.7 ps
     - -16.7 ps
   * - Hold repair at global route
     - 1,094 buffers (RSZ-0060); +16.8 ps SS, +7.6 ps FF
     - not reached
     - 1,081 buffers; +15.2 ps SS, +10.1 ps FF

``make check-skew`` ran on the trial's tree database (identical to r35's at
every reported figure). r35's worst setup endpoint after global routing is
``u_cookie_unit.mac_engine.state_2[58]``, in the SipHash engine, as in r31.
The overflow after five iterations lay between x 160 and 200 um and y 80 and
180 um, the channel of key-store pair 1, as in r31 and r33. The global-route
step took 52 min 29 s at a peak of 5.2 GB. Detailed routing began at 23:40.

Pin access took about 8 minutes. Detailed-routing pass 0 left 30,311
markers after 63 min (r31: 32,061 after 61 min) and pass 1 left 4,368 after
75 min (r31: 4,713 after 74 min), on eight threads. Pass 2 left 3,191
after 42 min (r31: 3,526 after 34 min), pass 3 left 77 after
18 min (r31: 432), and the passes after it 4, 3, 3 and then 0. Detailed
routing ended without a marker at 03:22; the step took 3 h 48 min in all at a
peak of 42.9 GB.

The stage's guard (FLW-0737 to FLW-0739) was seen to stop the flow on a bad
input: on trial r34's global-placement database with a second load added to
the net between crossing 416's inverter and its stage-two flip-flop,
``flow/pass_cross_loads.tcl`` stopped with FLW-0738 (``Crossing
pass_cross_net_416 branches after _071115_``).

Fill and the final report took under 15 minutes, and the ECO stage began at
03:38. Its extraction of the routed database (kit rules, both corners) read:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
   * - Setup at SS
     - -78.2 ps at ``u_table_update.match_early[1]`` (the key-store join)
   * - Hold at SS
     - +3.3 ps
   * - Hold at FF
     - -10.7 ps at ``u_key_store.channel[1].write_data[16]`` (scan input)
   * - Slew and capacitance
     - 260 pins over the 320 ps slew limit (worst 959.4 ps), 195 of them
       the crossing inverters' inputs; no capacitance miss

The join lost about 55 ps between global routing (where the worst path was
in the SipHash engine at -23.1 ps) and the extracted routed layout. The ECO
then buffered 21 slew nets (13 buffers), added 34 hold buffers with the
crossing buffers free, and its setup passes (VT swaps on 449 cells) ended at
an estimated -10.6 ps with 52 endpoints before rerouting. The 1,132 touched
nets were being routed again when this was recorded (the run record Release
run r35: ECO stage and sign-off has what followed).

The crossing nets are dont-touch, so the ECO's repair skips them. Reading
the wires of the 522 crossing nets in the routed database: the 195 whose
inverter is listed over the limit carry on average 121.1 um of M3, 88.4 um of
M5 and 44.3 um of M7; the 327 others 39.9 um of M3, 128.8 um of M5 and 85.0
um of M7. The router took the resistive M3 for much of the descent through
the north band (why M5 was not taken there was not read), and the buffer
(BUFx16f) then no longer meets the slew limit at the far end. The other 65
pins over the limit are on nets that the ECO's repair may buffer; they were
not read one by one. The global router's commands in this OpenROAD (read
with ``help``) set layer ranges for signal and clock nets only, not per net. A fix is still to be
made: for example the crossing buffers set at the key-store row's north edge,
so that the dont-touch part of each crossing lies over the macros (whose
abstracts block M1 to M4) and the band part is repairable.

Not run
-------

Detailed routing did not finish, so r31 has no routed database, no ECO, no
sign-off and no own check on a routed layout. The trunk rule's change was
checked only for its effect on the rule itself (default width on every layer);
its effect on the trunk's delay and on the router is for r32 to show.

r35's ECO stage was killed for memory during its rerouting, and the run was
interrupted soon after. The run was resumed in its clone; its ECO stage, sign-off,
own checks, hand-off views and layout picture are in the run record Release
run r35: ECO stage and sign-off.
