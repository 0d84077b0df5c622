Release run r21
===============

``make signoff THREADS=8`` in a clean clone of commit 2de0f47: the key-store
RTL of 45d44ab, the pass-through buffer chain of c5a1faa, routability-driven
global placement, the bounded repair after global routing of aed3a86, and the
grid of 2de0f47 (M6 0.576 um, M7 1.088 um, three M8/M9 pairs of 2.0 um per 50
um, M5 and the SRAM straps as first built, 0.504 um straps over the register
file). It started at 18:25. Its global routing was stopped, the grid of its
tree database was replaced by that of commit fb6c5e4 (M6 and M7 as first
built) with ``flow/regrid.tcl``, and the run was resumed from global routing
at 20:22 with the clone's files otherwise unchanged. The placement and the
tree therefore come from commit 2de0f47 and the grid from fb6c5e4; no single
commit rebuilds this run from nothing.

Run r20, stopped
----------------

Run r20 was the same command on commit c5a1faa, whose grid also had M5 at
0.216 um every 2.7 um and 0.504 um straps over every macro (commit 6f6aef3).
Global placement's congestion estimate in routability mode gave a total
overflow of 587.3 at its first snapshot and 581.1 at the iteration it kept
(weighted top congestion 1.180 and 1.112), against 232.7 and 136.3 with the
first grid in run r19 (``ksr``). M5 carries signals and the pass-through bus
over the key-store row, so r20 was stopped in its clock-tree step and the grid
changed to that of r21. A grid trial of r21's grid (``scripts/grid_trial.tcl``,
r14's placed database, as in r19) gave a worst drop of 27.5 mV at the lookup
clock gate, which on that database before the tree drives 2,061 sinks itself,
15.9 mV at the register file and a mean of 4.48 mV (first grid: 33.3 mV worst,
19.5 mV at the register file, 7.65 mV mean).

Placement
---------

Global placement took 12 min 37 s on eight threads. Its congestion estimate
gave a total overflow of 392.4 at the first snapshot and 289.8 at the iteration
it kept (weighted 1.135 and 1.089): more than the first grid (136.3), less than
r20's. ``flow/checks.tcl`` on the detailed placement (``3_place.odb``, copied
out of the clone, ``constraints/flow.sdc``, slow corner, ideal clocks,
placement parasitics) passed its checks of supplies, macros and legality, with
34.1% SLVT cells, and measured:

.. code-block:: text

   Placed setup: WNS -20.8 ps, TNS -160.7 ps (10 endpoints)
   u_key_store -> u_key_store      6  -20.8 ps  channel 3 read data -> match_entry_0[14]
   u_key_store -> u_age_scrubber   4  -13.8 ps  channel 3 read data -> expired[2]

Both paths start at channel 3's read data: its partial match also enables the
32 entry and 22 pointer registers, and the scrubber compares the insert time
read there against the age limit.

Clock tree
----------

The tree step took 32 min 43 s. After its bounded setup repair and its hold
repair (4,465 buffers at the load pins, against 2,531 in r14), with placement
parasitics:

.. code-block:: text

   Corner slow max slack -37.6 at u_age_scrubber.expired[2]
   Corner slow min slack  10.8 at u_cookie_unit.mac_k1[61] (scan input)
   Corner fast max slack 105.5 at u_lookup_ingress.ingress_tuple[83]
   Corner fast min slack  -7.6 at u_lookup_ingress.ingress_tuple[109]

against -107.5 ps setup and -25.9 ps hold in r14. The two channel-3 SRAM
clocks, the last that the step prints, came 10.7 and 19.2 ps before the
register mean, and 15 buffers brought the AXI tree to 1.6 ps of the core mean.

Global routing with the grid of 2de0f47
---------------------------------------

Pin access took 618 s. The router's overflow, summed over the congestion
reports that it writes every five extra iterations, against r14 (first grid):

.. list-table::
   :header-rows: 1

   * - Extra iterations
     - r14
     - r21, grid of 2de0f47
   * - 5
     - 861
     - 7,604
   * - 10
     - 282
     - 4,711

Of the overflow after ten iterations, 1,787 lay in vertical edges at x 200 to
240 um and y 240 to 280 um, where the pass-through bus leaves stage one
southwards over the key-store row on M5 and M7, and 2,460 in horizontal edges
at x 160 to 200 um and y 40 to 160 um, the key-store channel there. The wider
M6 and M7 straps took about a fifth of those layers. Routing was stopped
there (about 20:00) and the grid replaced as above.

The grid of fb6c5e4 in the grid trial of runs r19 and r20 (r14's placed
database, uniform activity) gave a worst drop of 28.7 mV (27.0 mV at the
lookup clock gate, which there drives 2,061 sinks before the tree), 22.7 mV at
the register file, 15.3 mV at the west edge next to it and a mean of 5.34 mV, against the first
grid's 33.3 mV worst (30.7 mV at the register file) and 7.65 mV mean. At the ratio of sign-off to this trial on r16's grid
(41.9 to 33.3 mV) the register file would read about 29 mV, 3.7% of 0.77 V,
and the west edge about 19 mV: this grid is not expected to meet the 2.5%
limit, and the register file at the die's west edge, 30 um from the first
bump column, is its worst spot.

Two further trials aimed at the register file, each on top of that grid, did
not help: M6 straps of 0.576 um every 2.7 um and M7 straps of 1.088 um every
5.4 um over the register file alone gave 23.4 mV there, and its M5 straps at
1.35 um instead of 2.7 um gave 21.9 mV. The solver lumps the macro's current at
one node at its centre (5.26, 187.06 um); the other supply pins around it read
about 15 mV. The next step is to stand the register file nearer a bump column
rather than to add metal over it. Neither trial was put in the flow.

Global routing with the grid of fb6c5e4
---------------------------------------

Resumed at 20:22 on the tree database with the narrower M6 and M7, global
routing still did not converge: the overflow summed over the router's reports
was 4,124 after five extra iterations, 2,655 after ten and 2,519 after fifteen
(r14: 861, 282 and 8). It was stopped at 21:13, during the sixteenth. After
ten iterations 1,486 of the overflow lay in vertical edges at x 200 to 240 um
and y 240 to 280 um, 256 more at x 160 to 200 um there, and 844 in horizontal
edges of the key-store channel at x 160 to 200 um (r14 had 173 there and none
in the north).

The north column is where the 522 ``pass_in`` pins stand: placed as one packed
group, they took 50 um of the 151 um that their constraint allows (x 184 to
234 um in r16), and each stage-one flip-flop is put beside its pin. Since
commit c5a1faa both buffers of each input chain are put there too (1,044 cells
a stage, against 522 port buffers before), and the tree step added 4,465 hold
buffers against 2,531. No routed layout came out of this run.
