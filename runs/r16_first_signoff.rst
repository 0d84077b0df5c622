First routed layout and whole sign-off run
==========================================

Run r16 is the release run r14 carried to its end. ``make signoff THREADS=8``
was started again in the same clone after the clone was brought to commit
36d5d36 with ``git pull``. The commits since r14's start (fca5396) change the
clock-tree hook only in which error its hold-repair catch accepts, and r14's own
log shows that the one error met there was ``RSZ-0060``, so make kept
synthesis, placement, the clock tree and global routing from r14 and began with
detailed routing. The clone was at commit 09d3d72 when the sign-off command
ran (no change to the sign-off configuration since 36d5d36), and the own checks
were run afterwards at commit 4e65cc2, whose only change to them is that make
runs every check even after one fails.

Detailed route and finish
-------------------------

Detailed routing, bounded at two passes, took 1 h 46 min 47 s on eight
threads with a peak of 39.7 GB. Pin access took about 9 minutes, the first
pass 43 minutes and the second 53 minutes. The first pass repeated r14's
figure exactly, and the second brought the markers down to 5,368:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32977.
   [INFO DRT-0199]   Number of violations = 5368.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing       23     84      0    917      0     52      0      6      0      1      0
   Short                0    259      7    223      1     66      0      4      0      0      0
   eolKeepOut           0   1629      0    476      0    246      0     24      0      3      0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

``scripts/drc_markers.py`` on the router's report puts 44% of the markers in
x 160 to 200 um, the column of table-update logic between the key-store pairs
where global routing also peaked, and 25% in y 220 to 240 um, the north band
above it. The densest 20 um tiles are (180, 220) with 681 markers and
(160, 220) with 420. Filler insertion, the final report (extraction included)
and the GDS merge took 27 s, 10 min 6 s and 35 s. The design area is
46,680 um2 at 54% utilization, with 21,425 repair buffers and 1,571 clock
buffers and inverters.

.. image:: glassfish_ft_final.png

Sign-off run
------------

``signoff run signoff/glassfish_ft.toml --out build/signoff-full -j 8
--record`` took about 68 minutes and ended in ``SIGNOFF FAIL``. Its figures
are in ``runs/signoff.csv``. The verdicts:

.. list-table::
   :header-rows: 1

   * - Result
     - Groups
   * - Pass
     - lock, design, bench, coverage, mutants, size, placement, grid, macros, corners, sdc, constrained, exceptions, goals
   * - Passed, but failed on a pending row that is no longer needed
     - gatesim, equiv, rtl, antenna, power, parasitics, record
   * - Fail, not on the pending list
     - structure, crossings, electrical
   * - Open (failing, on the pending list)
     - slack, clocks, routing, drc, lvs, ir

The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and bist
     - -746.7 ps at SS (1,467 of 26,506 endpoints, TNS -84.2 ns), -411.2 ps at TT, -236.4 ps at FF
   * - Setup slack, shift
     - +557.6 ps at SS
   * - Hold slack
     - -8.6 ps at SS, -14.2 ps at TT, -17.4 ps at FF (86 endpoints, 0.45 ns in all)
   * - Slew and capacitance
     - 1,492 pins over 320 ps at SS (worst 1.29 ns), 13 pins over 46.08 fF
   * - Port-register skew, core_clk
     - 92.4 ps at SS against 42 ps, 522 of 1,972 port registers over
   * - Clock slew at the clock pins
     - 25.8 ps at TT against 60 ps
   * - Power of the workload window
     - 194.1 mW (macros 69.3 mW, clock 29.4 mW, leakage 1.6 mW)
   * - Static IR drop
     - 5.58% on VSS, 5.44% on VDD, against 2.5%
   * - Router markers (sign-off's own check)
     - 4,760; no open net and no wire outside the die
   * - DRC
     - 205 markers in 10 judged rules on 179 of 891 windows
   * - LVS
     - 272 shorts, VDD to VSS among them; no open
   * - Mutants
     - 93.3%, and 85.0% in control logic (five survivors listed)

Why setup fails
---------------

The worst path runs from the lookup pipeline's tuple register through the
key-store compare and the OR tree that joins the channels' partial matches:

.. code-block:: text

   6   56.5080    0.2395    0.0477    0.6171 ^ place25739/Y (BUFx3_ASAP7_75t_L)
   1   31.7581    0.4523    0.5657    1.1828 v _112784_/Y (OAI22x1_ASAP7_75t_R)
   1   35.1750    0.3114    0.3269    1.5097 v _112787_/Y (OR4x1_ASAP7_75t_SL)
   1    1.4037    0.0354    0.1520    1.6617 v _112789_/Y (OR4x1_ASAP7_75t_SL)
                                       -0.7467   slack (VIOLATED)

The cells of that path stand at x = 127.8, 176.4, 127.4 and 174.4 um, so the
path crosses the 49 um between a key-store channel and the join three times,
and an OAI22x1 and an OR4x1 each drive over 30 fF of routed wire with no
buffer. With placement parasitics the same netlist had -107.5 ps (run r14).
The flow runs no repair after global routing (``SKIP_INCREMENTAL_REPAIR``), so
the long routed nets keep the drivers that placement gave them; the same nets
make up most of the 1,492 slew misses. The global-route report of r14
(-764.5 ps) was therefore right, not an artefact. A global route of r14's tree
database with the incremental repair switched on was started to measure how
much of this repair recovers; the RTL part, a register on each channel's
partial match or a join at the row's centre, is the change that run r15 points
to.

Why IR drop fails
-----------------

The drop is broad rather than local. Per 40 um tile, the worst VDD drop is 20
to 31 mV over the western two thirds of the core and 7 to 15 mV in the east,
against 19.25 mV allowed. 109,108 of 311,295 VDD pins and 134,534 VSS pins
are over 2.5%. The single worst point is the free-bitmap register file at the
west edge (41.9 mV). The bumps already feed five points each under their
pads, so the straps below M8 (M5 0.12 um at 5.4 um pitch, M6 0.288 um, M7
0.544 um at 10.8 um) need to carry more of the 2.2 W/mm2 of the power virus.

Configuration after the run
---------------------------

Structure and crossings failed on configuration. Two response bits are
constant, five flag bits and ``scan_mode`` are unread, the AXI and core clocks
were not declared related (1,757 crossings), the TAP's direct use of TRST was
taken as a synchronizer, and the BIST start and result synchronizers had no
entry. Commit 6645a46 lists them with their reasons, and ``signoff run --only
structure,crossings`` on the same layout then passed both groups (7 of 7
items each). The pending rows of the groups that passed were removed, and rows
for electrical were added.

Own checks
----------

.. code-block:: text

   FOUR-STATE PASS                      (four-state-bad: 1800 unknown control values, as it must)
   CHECK-SLVT PASS: 30343 SLVT of 96926 standard cells, 31.31% (limit 35%)
   CHECK-SKEW FAIL: SS core_clk spread 137.9 ps over 12551 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-SKEW FAIL: FF core_clk spread 136.5 ps over 12551 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)

On extracted parasitics the skew is about half of r14's placement estimate.
The earliest registers are the cookie unit's SipHash state (421.1 ps at SS)
and the latest the pass-through stage two under the key-store row (559.0 ps).
The SRAM clock pins arrive 29 to 79 ps before the register mean of 456.5 ps.

In the first pass through the own checks, make stopped at the skew check's
failure, so the clock-tree IR, scan shift, gate-level BIST and their bad twins
did not run. ``make signoff-own`` now runs every check and fails at the end.
