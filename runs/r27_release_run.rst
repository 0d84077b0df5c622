Release run r27: detailed routing, ECO and sign-off
===================================================

Run r27 is ``make signoff THREADS=8`` in a clean clone of commit 2332ad5
(RTL 0c4b459, stock clock tree). Its synthesis, placement, tree and global
routing are recorded in ``runs/r25_spread_pins.rst``: no overflow after 12
extra global-routing iterations, and -51.0 ps of setup and +2.4 ps of hold
after the bounded repair. The first attempt at detailed routing was ended with
the session in its second pass. The same ``make signoff THREADS=8`` was
started again in the same clone, unchanged, and make kept every stage through
global routing and began detailed routing anew at 06:31.

Detailed route
--------------

Detailed routing, without a bound on its passes, took 2 h 49 min on eight
threads (3 h 1 min for the whole step) with a peak of 40.9 GB. Its first pass
repeated the earlier attempt's figure exactly (30,050 markers), and the count
fell to one in the fifth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
   * - pin access
     -
     - 8 min 31 s
   * - 0
     - 30,050
     - 57 min 57 s
   * - 1
     - 4,243
     - 54 min 14 s
   * - 2
     - 3,243
     - 27 min 34 s
   * - 3
     - 102
     - 14 min 22 s
   * - 4 to 63
     - 1 (5 once, in pass 41)
     - about 13 min in all

The router stops after pass 63, and one marker stayed from pass 4 on:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_bucket_store.u_bank_0.u_ram net:bank_data_1\[0\]
       bbox = (34.3060, 85.1040) - (34.3300, 85.1520) on Layer M4

It lies at y 85.1 um, where bucket bank 1 stands on bucket bank 0 (bank 1's
origin is at y 85.104 um), between bank 0's edge and a wire of bank 1's read
data ``bank_data_1[0]``. The first
pass's markers were mostly on M2 (8,100 end-of-line keep-out, 5,522 recheck,
3,095 shorts) and M3. Antenna checks found no net and no pin violation. The
routed design has 995,548 um of wire and 1,061,125 vias, 47,111 um2 of cells
(55% utilization), 22,941 repair buffers (hold buffers included), 1,202 clock
buffers and 461 clock inverters.

Filler insertion, the final report (with its extraction) and the GDS merge
took 45 s, 13 min 27 s and 29 s. The final report's own drop analysis feeds
every top strap, so its figures are not sign-off's and are not used.

.. image:: glassfish_ft_final.png

``runs/glassfish_ft_final.png`` is this routed database (``make
layout-image-final`` on a copy of its ``6_final.odb``).

ECO
---

The ECO stage (``flow/eco.tcl`` of 2332ad5) extracted the routed database at
both corners:

.. code-block:: text

   ECO before: slow max slack -67.0 ps at u_table_update.match_early[0]$_DFF_P_/D
   ECO before: slow min slack 1.8 ps at u_axi_slave.request_address[2]$_SDFFE_PP0P_/SE
   ECO before: fast max slack 80.5 ps at u_lookup_ingress.ingress_tuple[47]$_DFFE_PP_/D
   ECO before: fast min slack -22.2 ps at u_pass_through.stage_two[422]$_DFF_P_/D

``repair_design`` buffered the 16 nets over the slew limit (17 buffers). Hold
repair then found 115 endpoints and stopped at once:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_pass_through.stage_one\[422\]$_DFF_P_/QN'.

The worst hold misses are on pass-through crossings: the stock tree clocks
stage two late, and the only place for a delay cell is in front of the
crossing buffer, which is dont-touch, so the repairer found no load it may
drive. The ECO stage failed, and ``make signoff`` went on with the routed
database as it was, as it is written to do. Commit 8d70bf2 frees the crossing
buffers during hold repair alone (run r30 below).

Sign-off
--------

``signoff run signoff/glassfish_ft.toml --out build/signoff-full -j 8
--record`` started at 09:54 and took 77 minutes (its slowest groups, drc
and mutants, ran beside an ECO trial and the next release run's synthesis
and placement). It ended in ``SIGNOFF FAIL``, and its 17 recorded figures
are in ``runs/signoff.csv`` (copied from the clone, written by that run).

.. code-block:: text

   SIGNOFF FAIL glassfish_ft (not signed off): 19 passed; failed: equiv, rtl, ir, drc, lvs;
   open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Result
     - Groups
   * - Pass
     - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals
   * - Passed, but failed on a pending row that is no longer needed
     - ir, drc, lvs
   * - Fail, not on the pending list
     - equiv, rtl
   * - Open (failing, on the pending list)
     - routing, slack, clocks, electrical

The main figures, against r16's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r16
   * - Setup slack, func and bist
     - -67.0 ps at SS (502 of 27,358 endpoints, 8.41 ns in all), +30.3 ps at TT, +75.6 ps at FF
     - -746.7 ps at SS, -236.4 ps at FF
   * - Setup slack, shift
     - +533.3 ps at SS
     - +557.6 ps at SS
   * - Hold slack
     - +11.6 ps at SS, -5.8 ps at TT (8 endpoints), -22.2 ps at FF (62 endpoints, 0.49 ns in all)
     - -8.6 ps at SS, -17.4 ps at FF
   * - Slew and capacitance
     - 249 pins over 320 ps at SS (worst 826.8 ps), no capacitance miss
     - 1,492 slew and 13 capacitance misses
   * - Port-register skew, core_clk
     - 108.2 ps at SS against 42 ps, 290 of 1,964 port registers over
     - 92.4 ps, 522 over
   * - Clock slew at the clock pins
     - 48.3 ps at TT against 60 ps
     - 25.8 ps
   * - Power of the workload window
     - 189.1 mW (macros 69.2, clock 30.8, leakage 1.6)
     - 194.1 mW
   * - Static IR drop
     - 1.72% on VDD (13.2 mV), 1.55% on VSS, against 2.5%
     - 5.58% on VSS
   * - Router markers
     - 1; no open, no short
     - 4,760
   * - DRC
     - 0 judged markers on 179 of 891 windows
     - 205
   * - LVS
     - pass
     - 272 shorts
   * - Mutants
     - 93.3%, and 90.0% in control logic (four survivors)
     - 93.3% and 85.0%

Setup. The worst path runs from the lookup stages' tuple register
``e_tuple[295]`` into ``u_table_update.match_early[0]``; 502 endpoints miss
at SS and none at TT or FF.

Hold. The worst misses at FF are the pass-through crossings (stage one to
stage two): the stock tree clocks stage two in the south band late, and
nothing repaired them after routing because the ECO stopped (above).

Slew. The 249 pins are the far-end inverters of 16 of the 522 crossing nets,
each one BUFx16f driving about 260 um of routed wire (worst
``pass_cross_net_356``, 826.8 ps at SS). The ECO's ``repair_design`` buffers
exactly these 16 nets (run r30).

Equivalence. The final netlist clocks the free-bitmap register file's
``wclk`` and ``rclk`` from ``clknet_3_0_0_lookup_clk``, a net of the lookup
clock gate's tree, through ``clkbuf_sram_3_clk`` and ``clkbuf_sram_4_clk``.
The tree step of 2332ad5 took each SRAM clock pin off its net before the tree
was built and hung it on a buffer above the nearest leaf of any tree, and the
nearest leaf to the register file, which now stands under the first bump
column, was one of the gated tree's. The equivalence and RTL checks see the
two pins differ; the RTL check also leaves 88 registers of the backend table's
read data undecided. The gate-level bench passed all 24 runs on this netlist,
although register-file accesses in cycles where the lookup gate is shut do
occur: the free list's forwarding covered every lost one in the bench's runs.
The ``full_buckets`` run has since gained traffic that a register file on the
lookup clock fails (specification, section Verification). The tree
step on main since af06c11 hangs SRAM clocks only on free-running taps (the
register file on tap ``north_west`` in run r29).

Routing. The one marker is the detailed router's (above). DRC and LVS pass,
so the rows for them and for the drop no longer hold and are removed from
``signoff/pending``.

Own checks
----------

``make signoff-own`` ran every own check and its bad case on r27's final
database and netlist:

.. code-block:: text

   FOUR-STATE PASS
   CHECK-SLVT PASS: 31120 SLVT of 100610 standard cells, 30.93% (limit 35%)
   CHECK-SKEW FAIL: SS core_clk spread 157.3 ps over 12977 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-SKEW FAIL: FF core_clk spread 137.6 ps over 12977 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-CLOCK-IR FAIL: 1683 clock-tree cells, worst drop VSS 1.549%, VDD 1.715% (limit 1.67%)
   SCAN-SHIFT PASS: 16 chains, 13121 flip-flops, 3295 bits out at exactly each chain length
   GATE-BIST PASS: done and pass, no fail flag, result read at core cycle 30921, 30000 cycles after RUNBIST

The gate-level BIST ran on the final netlist ``6_final.v`` (Verilator, the
project's macro models), started RUNBIST through the TAP and read the 13-bit
result 30,000 core cycles later: done, pass, and all eleven per-macro fail
flags clear (``00000000000``), in three clock-race seeds first. The skew
check of this clone is 2332ad5's, which prints no breakdown by region; the
earliest flip-flops are the cookie unit's SipHash registers (470.9 ps at SS)
and the latest the key store's channel 3 write data (628.2 ps), and the
SRAM clock pins arrive 9 to 52 ps before the mean except channel 3's two
slices (+31.7 and +38.7 ps). The clock-tree drop misses by 0.05 points: its
worst cell stands at the block's worst drop point (1.72% on VDD).

Every bad case failed as it must: four-state with the AXI reset skipped
(1,800 unknown control values), SLVT with a stricter share, scan shift with a
broken chain, and the gate-level BIST with a stuck bit in the register file's
model, which failed that macro alone (fail flags ``10000000000``, result read
at core cycle 30,921). The adder proof and its bad case passed. The floorplan
check of this clone (2332ad5) failed on one item, ``u_free_list.u_bitmap.u_ram
against the west edge with pins facing east``, since that check still wanted
the register file at the west edge; the check of main (327c7c6 and later) run
on a copy of r27's ``3_3_place_gp.odb`` passed every item (``make
check-floorplan FLOW_VARIANT=r27``). ``make signoff`` therefore ended with
exit status 1, as it must with failing checks.

Hand-off views
--------------

``make handoff HANDOFF_RUN=r27`` in a clean clone of commit 8d70bf2, with
``HANDOFF_RESULTS`` and ``HANDOFF_SIGNOFF`` pointing at r27's clone, wrote and
checked every view in 19 min 39 s (two threads):

.. code-block:: text

   manifest: wrote .../build/handoff/MANIFEST.txt with 34 files, commit 8d70bf2fe3df clean
   handoff-check: LEF has 1612 PINs, VDD 51 and VSS 51 shapes on M9, obstructions on 9 of M1 to M9
   handoff-check: Liberty: 639 clock-to-output arcs at every corner, median at the smallest load SS 624.1 ps, TT 480.3 ps, FF 402.4 ps
   handoff-check: Liberty: result_valid after clk: SS 633.9 ps, TT 480.3 ps, FF 393.5 ps
   handoff-check: SPEF SS: 101772 nets
   HANDOFF-CHECK PASS: 14 views in .../build/handoff

The sign-off summary written beside the views:

.. code-block:: text

   mode   corner check     slack  group      startpoint                                    endpoint
   func   SS     setup   -0.0670  core_clk   u_lookup_stages.e_tuple[295]$_DFFE_PP_        u_table_update.match_early[0]$_DFF_P_
   func   TT     hold    -0.0058  core_clk   u_pass_through.stage_one[422]$_DFF_P_         u_pass_through.stage_two[422]$_DFF_P_
   func   FF     hold    -0.0222  core_clk   u_pass_through.stage_one[422]$_DFF_P_         u_pass_through.stage_two[422]$_DFF_P_
   shift  SS     setup    0.5333  path delay jtag_trst_n                                   u_tap_controller.instruction[0]$_DFFE_PN1P_

   net    nodes  drop mV  drop %  instance                                 pin  layer      x um      y um
   VDD   319604     13.2    1.72  clkbuf_leaf_122_lookup_clk               VDD  M1      30.6180  182.2500
   VSS   319604     11.9    1.55  clkbuf_4_15__f_lookup_clk                VSS  M1     122.4720  220.3200

These views are of a netlist that differs from the RTL (above) and are not a
release.

Run r29: the designed clock distribution in the flow
-----------------------------------------------------

``make orfs-grt THREADS=4`` in a clean clone of commit 950343f (the flow of
af06c11 with the designed clock distribution), beside r27's detailed routing,
to see the trunk in the whole tree step and in global routing before a release
uses it. Synthesis to placement ran the same flow as r27, at four threads. The tree step (52 min 26 s,
four threads, 3.9 GB) built the trunk and the taps:

.. code-block:: text

   Clock trunk: south                      522 sinks, tap at (208.7, 8.6) um, 234.0 um from the centre, 4 buffers
   Clock trunk: 48 buffers, 4 of them from the port to the centre, 12 branches
   Tap balance: 41 pad buffers on 12 taps, tap means spread over 9.5 ps at the slow corner and 14.9 ps at the fast one
   u_free_list.u_bitmap.u_ram/wclk on clkbuf_sram_3_clk, 2 levels above clkbuf_leaf_69_clk_tap_north_west of tap north_west, 5.4 um from the pin
   Corner slow max slack -35.2 at u_age_scrubber.expired[3]$_SDFFE_PP0P_/D
   Corner fast min slack -15.4 at u_lookup_ingress.ingress_ack[31]$_DFFE_PP_/D

Hold repair in the tree step still took 6,600 buffers (3,042 in the repairer,
stopped by its 3% bound, then 3,293, 251 and 14 at the load pins, 180 pins
left for want of setup margin), against 7,743 with the stock tree in r27; so
most hold buffers are not due to skew between regions. A script run on r29's
``4_cts.odb`` afterwards followed each buffer named ``hold*`` down its chain
to the first other cell: 2,871 of the 6,600 end at a scan input (SI), 1,000
at a flip-flop's D, 522 at the key store's SRAM write data, and most of the
rest at logic inputs; by unit, 1,095 are in the cookie unit and 1,035 in the
pass-through stages. So scan hops between neighbouring flip-flops, with no
logic between them, take the largest share.

Global routing ran twice, and the memory guard that protects a release run
stopped it both times (at 08:14, while r27's detailed routing held 37 GB, and
at 10:29, beside r27's sign-off). The first time its final congestion report
had been written: no overflow after ten extra iterations (Total 0 / 0 / 0),
then the run was stopped in antenna repair, so no repair after global routing
and no ``5_1_grt.odb`` exist. The global route of the trunk will come from
release run r31.

Run r30: the ECO of 8d70bf2 on a copy of r27's database
--------------------------------------------------------

``make eco THREADS=6`` with ``flow/eco.tcl`` of commit 8d70bf2 in a scratch
clone of 2332ad5 holding copies of r27's ``6_1_fill.odb`` and final files (so
r27's own clone was not touched). Two earlier attempts at four threads were
stopped by the memory guard during the ECO's detailed routing, beside r27's
sign-off; the repairs before it repeated exactly in all three:

.. code-block:: text

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 16 nets.
   ECO: 522 crossing buffers free for hold repair
   [INFO RSZ-0046] Found 115 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 113 hold buffers.
       final |  0 |  113 | 0 | +0.0% |   5.012 |   0.000 | u_table_update.f_tuple[279]$_DFFE_PP_/SI
   [INFO RSZ-0094] Found 510 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 51 out of 510 (10.00%) violating endpoints...
       final |  0 |  315 | 0 | 0 | 26 | +0.0% | -27.054 | -5143.1 | -1318.7 | 163 | u_cookie_unit.mac_engine.state_2\[124\]$_DFF_P_/D
   ECO: 1162 nets touched, 1032 wires removed

These are the repairer's estimates, with the new nets on wire-load models
(EST-0027) and the rest on the extracted parasitics. The setup repair resized
315 cells (294 of them to a faster threshold voltage) and took -67.0 to
-27.1 ps; it works on 10% of the violating endpoints, and the bound was not
changed for r31.

Its detailed routing of the touched nets is a whole pass over the die: after
10 min 59 s of pin access its first pass reached 10% in 7 min 31 s with no
violation and 30.1 GB on six threads, so the ECO stage would take over an
hour. The run was stopped there at 11:51 to leave the cores to release run
r31, and no extracted figure after the ECO exists.

Run r31: release run of commit 8d70bf2
--------------------------------------

``make signoff THREADS=8`` in a clean clone of commit 8d70bf2 (the designed
clock distribution and the ECO fix) was started at 10:23. Synthesis to the end
of the tree step took 77 minutes, beside r27's sign-off and the ECO trial,
and the tree step ended as trial r29's had (3,042 hold buffers in the
repairer, then the load-pin passes):

.. code-block:: text

   Corner slow max slack -35.2 at u_age_scrubber.expired[3]$_SDFFE_PP0P_/D
   Corner fast max slack 131.1 at u_lookup_ingress.ingress_tuple[62]$_DFFE_PP_/D
   Corner fast min slack -15.4 at u_lookup_ingress.ingress_ack[31]$_DFFE_PP_/D

Global routing started at 11:40 and ended without overflow after ten extra
iterations (31 overflowing edges after five, one after ten), with the same
usage as r29's first attempt (4,247,386) and 5 min 53 s of routing. The
bounded repair after it (``flow/grt_post.tcl``) started from -151.1 ps at SS
(r27: -281.0 ps), buffered 50 slew misses (93 buffers), and its 300 setup
passes ended at -16.7 ps (r27: -51.0 ps; the repairer's figure, worst
``u_cookie_unit.mac_engine.state_2[19]``). Its hold repair found 9,780
endpoints under the 20 ps margin and had added 273 buffers, with the worst
hold slack already at +6.5 ps, when this was written at 12:05; the run goes on
from its clone.
