Release run r35: ECO stage and sign-off
=======================================

Release run r35 is ``make signoff THREADS=8`` in a clean clone of commit
c928930. Its stages from synthesis to the filled routed database and its
first ECO attempt are in the run record Release runs r31 to r35. This record
takes it from there: the ECO stage, the sign-off run, the own checks and the
hand-off views.

Resumption
----------

r35 was interrupted during its ECO stage. The kernel's log shows that the
ECO process itself was killed for memory (49.0 GB resident) during the
first pass of its detailed routing, before the interruption:

.. code-block:: text

   Out of memory: Killed process 11379 (openroad.bin) total-vm:50060800kB, anon-rss:48974644kB

``make signoff`` then went on to the sign-off run, as it is written to do,
and that run was stopped by the interruption. No stage before the ECO reads
``flow/eco.tcl`` or ``mk/flow.mk``, so commit 856d435, which moves the ECO's
detailed routing into a process of its own (``flow/eco_route.tcl``), was
pulled into r35's clone and ``make signoff THREADS=8`` was started again at
04:42 in the same clone. ``make -n gds`` listed only the GDS merge to run
again; every finished stage up to the filled database was kept. The design
files (RTL, constraints, flow configuration and every stage script before the
ECO) are those of c928930.

ECO stage
---------

The repair part (``flow/eco.tcl``) repeated the first attempt's figures
exactly: the extraction before the ECO read setup -78.2 ps at SS
(``u_table_update.match_early[1]``), hold +3.3 ps at SS and -10.7 ps at FF
(``u_key_store.channel[1].write_data[16]``, scan input), and 266 lines of
slew violators; ``repair_design`` buffered 21 slew nets with 13 buffers, hold
repair inserted 34 buffers with the 522 crossing buffers free, and the setup
passes ended at an estimated -10.6 ps (52 endpoints). 1,132 nets were
touched and 1,085 wires removed, and the database was written as
``7_1_eco_repaired.odb``.

The detailed routing in its own process (``flow/eco_route.tcl``) started its
first pass at 5.0 GB (8.4 GB in the single process of the first attempt),
after 8 min 30 s of pin access. The pass then grew as in the first attempt:

.. list-table::
   :header-rows: 1

   * - Share of the first pass
     - Markers
     - Elapsed
     - Memory
   * - 10%
     - 0
     - 6 min 1 s
     - 27.5 GB
   * - 20%
     - 1,418,340
     - 15 min 23 s
     - 44.0 GB
   * - 30%
     - 1,482,340
     - 19 min 43 s
     - 44.4 GB

The same pass of the flow's own detailed routing (from ``5_1_grt.odb``, no
wires) had 5,810 markers at 20% and 18.2 GB at 10%. A first pass with 1.4
million markers on a database whose 100,544 other nets were routed without a
marker is not a repair that can converge in this stage, and with 3 GB left
on the machine the process would have been killed again. It was stopped at
05:28, and ``make signoff`` went on with the routed database unrepaired. The
markers' kinds and places were not read: the router writes its report only
at the end of a pass. ``7_1_eco_repaired.odb`` itself was read afterwards:
1,140 nets have no wire (the touched ones and the new ones), every net has
global-route guides, and no filler or fill shape is left in it.

The ECO stage has therefore never routed on this design: in run r30 (six
threads, 30.1 GB at 10%) it was stopped for memory, and both attempts of r35
ended in the first pass. The cause is open (see Open below).

A detailed route of r35's unchanged filled database (``6_1_fill.odb`` with
its fillers removed, no edit, six threads, a probe script outside the
repository) was started at about 07:09 to tell an effect of the ECO's edits
from one of routing an already routed database. Its pin access took 14 min
25 s; its first pass reached 10% with no marker after 8 min 1 s at 22.4 GB,
and the process held 35.2 GB when it was next read. It then stopped with
``[ERROR DRT-1231] Pin u_key_store.data_pointer\[6\]$_DFF_P_/SE does not have
access point``, on a net that was never touched. The memory growth is therefore not caused by the
ECO's edits: the router's first pass over this routed database grows as the
ECO's did. Whether the 1.4 million markers come without the edits was not
seen, since the probe stopped before 20%.

Sign-off
--------

``signoff run signoff/glassfish_ft.toml --out build/signoff-full -j 8
--record`` ran from 05:29 to 07:11 (102 minutes; its drc, routing and
timing groups ran beside the global-route trial r36 and the probe above).
It ended in ``SIGNOFF FAIL``; its 17 recorded figures are in
``runs/signoff.csv`` (copied from the clone, written by that run).

.. code-block:: text

   SIGNOFF FAIL glassfish_ft (not signed off): 22 passed; failed: equiv, rtl;
   open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Result
     - Groups
   * - Pass
     - lock, size, structure, placement, design, crossings, bench, coverage,
       grid, lvs, parasitics, corners, power, macros, gatesim, ir, drc,
       mutants, exceptions, constrained, sdc, goals
   * - Passed, but failed on a pending row that is no longer needed
     - equiv, rtl (the register-file clock fault of r27 is gone; both rows
       are removed from ``signoff/pending``)
   * - Open (failing, on the pending list)
     - routing, slack, clocks, electrical

The main figures, against r27's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - r27
   * - Setup slack, func and bist
     - -78.2 ps at SS (195 of 27,358 endpoints, 3.80 ns in all; worst
       ``u_lookup_stages.e_tuple[294]`` into
       ``u_table_update.match_early[1]``), +81.3 ps at TT, +124.3 ps at FF
     - -67.0 ps at SS (502 endpoints, 8.41 ns), +30.3 ps at TT, +75.6 ps at FF
   * - Setup slack, shift
     - +665.3 ps at SS
     - +533.3 ps at SS
   * - Hold slack, every mode
     - +3.3 ps at SS, -5.0 ps at TT (2 endpoints), -10.7 ps at FF (5
       endpoints, 21.7 ps in all; worst ``u_pass_through.stage_two[182]``
       into the scan input of ``u_key_store.channel[1].write_data[16]``)
     - +11.6 ps at SS, -5.8 ps at TT, -22.2 ps at FF (62 endpoints)
   * - Slew and capacitance
     - 237 pins over 320 ps at SS (195 at TT, 206 at FF), worst 959.4 ps;
       195 of the 237 are crossing inverters' inputs; no capacitance miss
     - 249 pins over at SS, worst 826.8 ps
   * - Port-register skew, core_clk
     - 31.9 ps at SS, 30.4 ps at TT, 29.9 ps at FF against 42 ps; none over
     - 108.2 ps at SS, 290 over
   * - Clock slew at the clock pins
     - 66.4 ps at TT against 60 ps (``u_pass_through.stage_two[304]``), 29
       of 13,212 pins over
     - 48.3 ps at TT
   * - Routing
     - 1 marker (M3 corner spacing at (60.327, 99.225) um between
       ``_010140_`` and ``net28602``); no open or short
     - 1 marker
   * - DRC, LVS
     - pass (DRC on 179 of 891 windows)
     - pass
   * - Power of the workload window
     - 184.7 mW at FF (macros 69.3, clock 26.1, leakage 1.6)
     - 189.1 mW
   * - Static IR drop
     - 1.65% on VDD (12.7 mV, at ``pass_cross_14``), 1.55% on VSS, against
       2.5%
     - 1.72% on VDD, 1.55% on VSS
   * - Placed cells, cell area, utilization
     - 100,352 cells, 13,850.8 um2, 54.7%
     - 100,610 cells

The hold misses at TT and FF are scan-shift paths from a stage-two register
into a key-store write-data register's scan input, which the ECO's hold
repair had covered on its estimate. The setup misses are the key-store join,
which global routing had at about -23 ps; the lost 55 ps were not traced
wire by wire.

The 29 clock pins over the 60 ps limit at TT are all pass-through stage-two
registers (worst 66.4 ps at ``stage_two[304]``, then ``[309]``, ``[321]``,
``[327]``; read from sign-off's ``timing/func/TT/sta.tsv``). The worst hangs
on ``clkbuf_leaf_6_clk_tap_south``, a ``BUFx24_ASAP7_75t_L`` at (271.0, 2.4)
um that drives 40 stage-two clock pins spread over x 226.6 to 320.3 um of
the south strip (read from ``6_final.odb``). The flow sets no clock slew
target of its own, and the tree builder's leaf clusters run along the thin
strip. The other leaves were not read.

The worst setup path starts at ``u_lookup_stages.e_tuple[294]`` on tap
``north_west`` (clock arrival 471.6 ps at SS, late) and ends at
``u_table_update.match_early[1]`` on tap ``west_upper`` (397.8 ps before
the common-path pessimism removal of 19.4 ps, early). Its data runs through
an XOR2 and five OR4/OR5 cells of the compare, the XOR2 and the first OR4
driving 21.4 fF and 19.4 fF of wire. The two taps share the trunk only up to
``clktrunk_centre``, so the 5% derate on the rest of both branches stays in
the path; the routed wires of the compare were not compared with global
route's.

Own checks
----------

``make signoff-own`` followed the sign-off run in the same ``make signoff``,
from 07:11 to about 07:56, when ``make signoff`` ended (exit 1, for the
failed ECO stage and sign-off). Every check passed, and each check's bad
case failed as it must (the floorplan and scan check and the adder proof
too):

.. code-block:: text

   FOUR-STATE PASS
   CHECK-SLVT PASS: 30936 SLVT of 100352 standard cells, 30.83% (limit 35%)
   CHECK-SKEW PASS: SS core_clk spread 67.4 ps over 12977 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-SKEW PASS: FF core_clk spread 58.8 ps over 12977 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-CLOCK-IR PASS: 1429 clock-tree cells, worst drop VSS 1.554%, VDD 1.613% (limit 1.67%)
   SCAN-SHIFT PASS: 16 chains, 13121 flip-flops, 3295 bits out at exactly each chain length
   GATE-BIST PASS: done and pass, no fail flag, result read at core cycle 30921, 30000 cycles after RUNBIST

The gate-level BIST ran on r35's final netlist (``6_final.v``) in Verilator
from three random start states (seeds 1, 2 and 3), each passing: RUNBIST
through the TAP, then the result read 30,000 core cycles later (core cycle
30,921, under the 50,000 of the requirements), with BIST done, pass set and
all eleven macros' fail flags 0 (``fail flags 00000000000`` in the log,
one flag per macro).

The bad case of the BIST, the same final netlist with one read-data bit of
the free-bitmap register file's model stuck at 1, failed from each seed with
that macro's flag alone set:

.. code-block:: text

   GATE-BIST FAIL: result 1000000000001 (done 1 pass 0 fail flags 10000000000) at core cycle 30921 of at most 50000
   gate-bist-bad: BIST failed on the stuck free-bitmap bit, as it must

The skew check's region means at SS lie within -10.1 ps (channel 3, 12
flip-flops) and +22.8 ps (channel 1) of the core mean of 465.0 ps; the eleven
SRAM clock pins arrive 24.7 to 46.2 ps ahead of it.

Hand-off views and picture
--------------------------

``make handoff HANDOFF_RUN=r35`` in r35's clone, beside the own checks,
wrote the fourteen views and passed its check in 1,458 s (24 min 18 s):

.. code-block:: text

   HANDOFF-CHECK PASS: 14 views in .../build/handoff

Its manifest names commit 856d435 as ``dirty``: the clone's
``signoff/pending`` had been replaced by this release's (for the release
run of sign-off below), and the sign-off run had written
``runs/signoff.csv``. The views themselves come from the databases of r35.
An excerpt of the summary that ``make handoff`` writes beside them:

.. code-block:: text

   mode   corner check     slack  group      startpoint                                    endpoint
   func   SS     setup   -0.0782  core_clk   u_lookup_stages.e_tuple[294]$_DFFE_PP_        u_table_update.match_early[1]$_DFF_P_
   func   SS     hold     0.0033  core_clk   u_pass_through.stage_two[330]$_DFF_P_         u_key_store.channel[3].write_data[38]$_DFFE_PP_
   func   TT     setup    0.0813  core_clk   lookup_valid                                  u_lookup_ingress.ingress_tuple[24]$_DFFE_PP_
   func   TT     hold    -0.0050  core_clk   u_pass_through.stage_two[182]$_DFF_P_         u_key_store.channel[1].write_data[16]$_DFFE_PP_
   func   FF     setup    0.1243  core_clk   lookup_valid                                  u_lookup_ingress.ingress_tuple[24]$_DFFE_PP_
   func   FF     hold    -0.0107  core_clk   u_pass_through.stage_two[182]$_DFF_P_         u_key_store.channel[1].write_data[16]$_DFFE_PP_
   shift  SS     setup    0.5061  path delay jtag_trst_n                                   u_tap_controller.data_shift[27]$_DFFE_PN0P_

   net    nodes  drop mV  drop %  instance                                 pin  layer      x um      y um
   VDD   319672     12.7    1.65  FILLER_967_1847                          VDD  M1     100.8450  262.1700
   VSS   319672     12.0    1.55  clkbuf_leaf_1_clk_tap_north_edge         VSS  M1     123.0660  268.3800

Modes bist and shift repeat func's hold rows, and bist repeats its setup
rows. The worst VDD node lies under a filler at (100.845, 262.17) um, beside
``pass_cross_14``, which sign-off's ir group names for the same point.

``make layout-image-final`` in the clone drew ``runs/glassfish_ft_final.png``
from r35's ``6_final.odb``.

Virus vectors and macro power
-----------------------------

``make virus VIRUS_SIGNOFF=`` r35's sign-off folder and ``make virus-power
VIRUS_RUN=r35`` (on main, whose RTL and bench are r35's) wrote the vectors
and the two power tables; the tables replace r27's in the specification's
Power-virus workload section. Macros 69.26 mW (kit Liberty 40.26 mW, the
specification's estimates 29.0 mW), clock network 26.08 mW, sequential
cells 32.56 mW, combinational cells 56.78 mW, 184.68 mW in all.

Probe: detailed routing of a routed database on a small block
-------------------------------------------------------------

To see how this OpenROAD's detailed router treats a database that is
already routed, a small block of the project's own code (the 64-bit
``prefix_adder`` between two register stages, 1,200-odd cells, the stock
flow at two threads, scratch files outside the repository) was routed and
then routed again from its unchanged ``5_route.odb`` (``read_db``, then
``detailed_route``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First routing
     - Routing the routed database again
   * - Pass 0
     - 1 min 5 s, 71 markers
     - 1 min 18 s, 15 markers
   * - Passes to zero markers
     - 3
     - 4 (15, 15, 15, 0)
   * - Peak memory
     - 1.18 GB
     - 0.82 GB

The router makes a full pass over the die whatever the database holds, so an
ECO's reroute here costs about as much per pass as the first routing: on r35
about an hour a pass and 40 GB or more. On the small block it converged; on
r35 it did not (1.4 million markers at 20% of its first pass), and the cause
of that difference was not found.

Release bars
------------

``signoff run signoff/glassfish_ft.toml --release --out
build/signoff-release -j 8`` ran on r35's build from 07:36 to 09:04, with
the clone's ``signoff/pending`` replaced by this release's (equiv and rtl
rows removed, the other four rows rewritten with r35's figures). Under the
release bars nothing may be open, so the four pending items count as
failures:

.. code-block:: text

   SIGNOFF FAIL glassfish_ft (not signed off): 25 passed; failed: routing, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

equiv and rtl passed in full there (6 of 6 and 7 of 7 items), and its
record group compared the 19 figures of ``runs/signoff.csv`` and passed.

Open
----

- The ECO stage does not route on this design (above); its repair's
  estimate (-10.6 ps setup, hold above its 5 ps margin, 21 slew nets) was
  never realised.
- The crossing slews (195 of 237 slew pins at SS) come from the global
  router's use of M3 for the crossings; trial r36 addresses it.
- The stage-two clock slew (29 pins over 60 ps at TT), the key-store join's
  setup (-78.2 ps at SS) and the scan-shift hold misses (-10.7 ps at FF)
  have causes named above and no fix yet.
- One routing marker (M3 corner spacing) that the flow's detailed routing
  did not report; not read further.
