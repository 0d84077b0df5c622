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
(160, 220) with 420. They lie below and west of the pass-through stage one
(x 183 to 238 um, y 265 to 269 um), whose 522 outputs run to stage two at the
south edge (x 183 to 238 um, y 1 to 6 um), and north of the key-store row where
the table-update logic ends (y up to 206 um). The nets named in that area's
markers were traced to their drivers: 147 of the 401 are flip-flop outputs of
the backend table, whose 768 registers and read multiplexer (781 cells) are
packed into x 157 to 208 um and y 209 to 241 um, the same box as the
hot spot. Spreading the backend table, or a cell-density limit there, is the
first thing to try for routing. Filler insertion, the final report (extraction included)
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

Repair after global routing (run r17)
-------------------------------------

To measure what repair after global routing recovers, r14's tree database was
routed globally again in a variant of its own with the incremental repair
switched on (``make orfs-do-5_1_grt FLOW_VARIANT=grtrepair THREADS=4
SKIP_INCREMENTAL_REPAIR=0``, commit 6645a46, whose flow files equal r16's).
Global routing took 35 minutes on four threads. The repair then found the long
nets at once:

.. code-block:: text

   [INFO RSZ-0034] Found 470 slew violations.
   [INFO RSZ-0038] Inserted 899 buffers in 470 nets.
   [INFO RSZ-0094] Found 1276 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -487.607 |   -42750.6 |   -57052.5 |   1276
        250* |       9 |     165 |       53 |      0 |    46 |    +0.0% | -144.077 |   -24620.2 |   -42139.7 |   1276
       1200* |      51 |     619 |      159 |      9 |   101 |    +0.0% | -144.077 |   -14909.8 |   -23288.2 |   1276

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, SS
     - WNS
   * - r14, no repair after global routing
     - -764.5 ps
   * - r17, after repair_design
     - -487.6 ps
   * - r17, after 1,240 passes of repair_timing
     - -144.1 ps, TNS as the repairer counts it from -42.8 to -14.8 ns

Repair after global routing recovers about 620 ps of the worst path, and what
is left, at ``previous_early`` and ``match_early`` in the table update, is the
key-store join that the RTL change addresses. The cost is about 13 minutes of
repair_design, 3 minutes of incremental global route and the repair_timing
time. The WNS did not move after pass 248, and the passes slowed to about ten
a minute while TNS fell, so the run was stopped after 1,240 passes (about 20
minutes) and nothing of it was routed. The next release run should switch the
repair on with a bound on its passes. The setting was not changed on main,
because no routed run has tried it yet.

Why IR drop fails
-----------------

The drop is broad rather than local. Per 40 um tile, the worst VDD drop is 20
to 31 mV over the western two thirds of the core and 7 to 15 mV in the east,
against 19.25 mV allowed. 109,108 of 311,295 VDD pins and 134,534 VSS pins
are over 2.5%. The single worst point is the free-bitmap register file at the
west edge (41.9 mV). The bumps already feed five points each under their
pads.

A hand estimate places the drop in the spread of current through the upper
mesh rather than in the rails. An M1 and M2 rail pair between via stacks
5.4 um apart drops about 0.1 mV, and a stack from M2 to M5 about 0.4 mV. Taken
as sheets, the straps give about 21 ohm/sq on M5 (0.12 um at 5.4 um), 7 on M6,
8 on M7 (0.544 um at 10.8 um) and 6 on each of M8 and M9 (1.6 um at 25 um),
so about 3 ohm/sq in each direction. Each net has one bump per 5,000 um2,
which at 2.2 W/mm2 and 0.77 V carries about 14 mA, and a point source of 14 mA
on a 3 ohm/sq sheet drops 10 to 15 mV over 35 um, in line with the 15 to 16 mV
average that sign-off reports. To reach 2.5% with a margin, the mesh above M5
must about halve its sheet resistance: M8 and M9 straps twice as dense, M6 and
M7 twice as wide, and a stronger macro grid at the register file. Nothing here
was run; the next flow run judges it at the floorplan with the drop analysis.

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

``make signoff-own`` ran every own check and its bad-input twin on the final
data (commit 4e65cc2, 27 minutes):

.. code-block:: text

   FOUR-STATE PASS
   CHECK-SLVT PASS: 30343 SLVT of 96926 standard cells, 31.31% (limit 35%)
   CHECK-SKEW FAIL: SS core_clk spread 137.9 ps over 12551 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-SKEW FAIL: FF core_clk spread 136.5 ps over 12551 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-CLOCK-IR FAIL: 1591 clock-tree cells, worst drop VSS 4.178%, VDD 4.308% (limit 1.67%)
   SCAN-SHIFT PASS: 16 chains, 12695 flip-flops, 3257 bits out at exactly each chain length
   CLOCK-RACE PASS: every stage took the value of the edge before, 1984 edges, 5812 output toggles
   GATE-BIST PASS: done and pass, no fail flag, result read at core cycle 30921, 30000 cycles after RUNBIST
   Floorplan check: all passed
   ADDER-PROOF PASS: prefix_adder equals a + b for all 2^128 inputs

The gate-level BIST ran on ``6_final.v`` in Verilator from three random start
states (build 5 min 5 s, about 3 s a run), and every bad-input twin failed as it
must: four-state (1,800 unknown control values), SLVT (39.94%), skew (a flip-flop
behind sixteen buffers, 473.8 ps), clock-tree IR (a buffer 1.9% low), scan
shift (a cut link in chain 7), BIST (the stuck free-bitmap bit fails that
macro alone on all three seeds), floorplan (signals allowed up to M8) and the
adder proof (a + b + 1).

On extracted parasitics the skew is about half of r14's placement estimate.
The earliest registers are the cookie unit's SipHash state (421.1 ps at SS)
and the latest the pass-through stage two under the key-store row (559.0 ps).
The SRAM clock pins arrive 29 to 79 ps before the register mean of 456.5 ps.
The arrivals that the check measures, grouped by unit (SS, extracted
parasitics, a copy of the check's script that also writes each arrival), show
that one group makes most of the spread:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest
     - Mean against the core mean
     - Latest
   * - Cookie unit
     - 1,957
     - 421.1 ps
     - -23.5 ps
     - 446.3 ps
   * - Table update
     - 3,191
     - 435.0 ps
     - +7.5 ps
     - 504.0 ps
   * - Key store
     - 852
     - 434.5 ps
     - +10.8 ps
     - 518.2 ps
   * - Pass-through stage two
     - 522
     - 508.9 ps
     - +77.8 ps
     - 559.0 ps

Every other unit's mean lies within 25 ps of the core mean. The 522 registers
of the pass-through stage two are exactly the 522 port registers over the
limit in sign-off's clocks check, and without them the spread would be 97 ps.
Their leaves hang at the end of the tree below the key-store row, so the next
tree should feed the south band from a higher level, as the hook already does
for the SRAM clock pins.
The clock-tree IR figure follows the grid's drop: 1,479 of the 1,591 tree
cells lie where the grid drops more than 1.67%.

In the first pass through the own checks, make stopped at the skew check's
failure, so the clock-tree IR, scan shift, gate-level BIST and their bad twins
did not run. ``make signoff-own`` now runs every check and fails at the end.

Surviving mutants
-----------------

The sign-off run's mutant draw left five survivors. A new step of the
registers run, which offers one read together with 32 back-to-back writes and
requires the read to be answered before the run of writes ends, kills the one
in the AXI slave's read and write alternation (``rtl/axi_slave.v:159``): with
that mutant the read waited behind all 32 writes. A separate ``signoff run
--only bench,mutants`` on commit 370f79d gave 28 of 30 and 18 of 20 in control
logic (17 of 20 before), and coverage stayed at 99.85% and 98.58%.

The other four change nothing that the interface fixes. The argument for each
comes from reading the RTL and was not proved with a formal tool, so they stay
listed as weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``table_update.v:646``, the scrub bucket compare in ``scrub_touch_0`` stuck at 1
     - Where the term matters, the same push that sets it also makes the bank's queue non-empty, which already blocks the reclaim
   * - ``flow_hash.v:62``, ``upper_share[10]`` inverted
     - It flips one fingerprint bit, so every alternate bucket is relabelled the same way. Only the scrubber's visiting order in bank 1 changes, and reclaim timing is free within its bound
   * - ``table_update.v:915``, ``relocation_wait[1]`` inverted
     - The counter runs 2, 1 instead of 0, 1 and leaves WAIT in the same cycle
   * - ``lookup_ingress.v:70``, reset lost on ``advance_even``
     - One extra pulse in the first reset cycle loads only registers that are loaded again before the table clear ends
