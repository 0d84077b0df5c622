Key-store join in the next cycle, placement trials and grid trials
==================================================================

Run r19 is a set of placements and trials made on one day to choose the RTL
and flow changes of the release run r20. Each placement ran ``make synth`` and
``make place`` in a variant of its own (``ks``, ``ksr``, ``ks2``) on the derived
outline, with the grid of commit 33f09f0; timing is at the slow corner with
``constraints/flow.sdc``, ideal clocks, 5% OCV and placement parasitics, as in
runs r13 and r15.

Key store
---------

The worst placed path of r13 and r15 and the worst routed path of r16 ran from
a key-store macro's read data through its channel's compare and one AND of the
four channels across the row into the match registers. In commit 45d44ab each
channel registers its own partial match per candidate slot and result buffer
beside its pins, the four masks are ANDed from those registers in the next
cycle, and channel 3 takes the matching entry and pointer on its own partial
match until the buffer holds a full match. The bench passed 12 of 12 runs, and
``signoff run --only lock,design,bench,coverage,mutants`` passed with the same
four surviving mutants as before (scrub compare, one hash bit, a relocation
counter bit, one reset term).

.. list-table::
   :header-rows: 1

   * - Variant
     - Change against the one above
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Worst path
   * - r13 (RTL 1ba345d)
     - the release RTL of r14 and r16
     - -90.5
     - -4.6
     - key-store read to ``match_mask_0``
   * - ``ks``
     - RTL 45d44ab (79,737 cells after synthesis)
     - -55.4
     - -0.50
     - ``pass_in[251]`` to stage one
   * - ``ksr``
     - global placement in its routability mode
     - -57.4
     - -0.54
     - ``pass_in[275]`` to stage one
   * - ``ks2``
     - ``ks`` with the pass-through buffer chain moved (commit c5a1faa)
     - -28.5
     - -0.34
     - key-store read to ``match_entry_0[15]``

In ``ks`` the key-store paths came to -12.4 ps (channel 3's read into the entry
registers) and the scrubber's age compare on the key-store read to -19.8 ps.
The new worst path was a placement fault:

.. code-block:: text

   pass_in[251] (pin at y 269.9 um) -> wire6459 (y 262.2 um), 45 fF
     -> place28541 (y 14.9 um), 44 fF -> stage_one[251] (y 265.7 um)   slack -55.4

Timing-driven global placement had buffered that net while the stage stood at
the south pins, and ``flow/pass_stages.tcl`` moved the flip-flop and the port
buffer north but not the buffer between them. It now moves every one-input,
one-output cell between a pin and its flip-flop (1,044 cells a stage in
``ks2``, against 522 port buffers before). ``ks2`` meets the placed-timing bound of
-42 ps (5% of 840 ps).

Routability mode
----------------

In ``ksr`` global placement ran with ``-routability_driven``. Its own
congestion estimate gave a total overflow of 232.7 at the first snapshot and
136.3 at the iteration it kept (weighted top congestion 1.107 and 1.059), for
2.7 minutes more on four threads (10:54 against 8:11 on eight for ``ks``).
Placed timing did not change beyond the stage-one fault that both runs share.
The release flow takes this mode. No global route of ``ks`` or ``ksr`` was
finished (a probe was stopped at its ninth overflow iteration), so the effect
on the router's own congestion is not measured here.

Power-grid trials
-----------------

``scripts/grid_trial.tcl`` as in run r18 (r14's placed database, uniform
activity 0.3 at the slow corner, 89 mW, fed at the 75 bump points of each net),
now with the M8/M9 and SRAM strap widths as parameters. The solver read 0.336
and 0.356 ohm per square for M8 and M9.

.. list-table::
   :header-rows: 1

   * - Trial
     - M5
     - M6, M7
     - M8/M9 pairs per 50 um, width
     - SRAM M5 straps
     - Worst (mV)
     - Mean (mV)
   * - first grid
     - 0.12 at 5.4
     - 0.288, 0.544
     - 2 of 1.6 um
     - 0.12
     - 33.3
     - 7.65
   * - r18's strongest
     - 0.216 at 2.7
     - 0.576, 1.088
     - 3 of 1.6 um
     - 0.12
     - 22.8
     - 5.12
   * - wider top straps
     - 0.216 at 2.7
     - 0.576, 1.088
     - 3 of 2.0 um
     - 0.12
     - 20.7
     - 4.19
   * - top straps only
     - 0.12 at 5.4
     - 0.288, 0.544
     - 3 of 2.0 um
     - 0.12
     - 28.7
     - 5.34
   * - all, SRAM straps wider (taken)
     - 0.216 at 2.7
     - 0.576, 1.088
     - 3 of 2.0 um
     - 0.504
     - 17.8
     - 4.12
   * - as taken, M5 as first
     - 0.12 at 5.4
     - 0.576, 1.088
     - 3 of 2.0 um
     - 0.504
     - 27.4
     - 4.39

In the grid taken (commit 6f6aef3) the worst pins are the lookup clock gate
(16.6 mV), which on this database before the tree drives 2,061 sinks itself,
the free-bitmap register file at the west edge (15.2 mV, 19.5 mV with the
narrow SRAM straps) and cells at the west edge beyond the first bump column
(11.3 mV). Sign-off's drop on r16 was 41.9 mV on VDD where this trial read 33.3
mV for the same grid; at that ratio the register file would read about 19 mV,
2.5% of 0.77 V, so the grid still has no margin there. A width of 0.5 um for
the SRAM straps was refused (PDN-0114: M5 widths step by 0.096 um).

Pass-through stage two clock
----------------------------

A trial on r14's tree database (``4_1_tree.odb``, placement parasitics) moved
the input of each of the 22 leaf buffers that clock stage two one level up the
tree. The stage's 522 flip-flops, at +112.1 ps from the core mean before the
move, came to +234.7 ps after it: the leaves are far from their grandparent
net, whose wire grew by that distance. The change was not kept; the stage's
lateness stays open (port-register skew in signoff/pending).

A trace of the same database's tree from three stage-two leaves up to the
clock port (placement parasitics, slow corner) shows where the time goes: the
branch runs down the middle of the die through buffers at x 186 um, and the
level-six buffer at (186, 75) um, inside the key-store row's channel, feeds
ten leaf buffers spread along the south strip at y 4 um. Its input sees the
edge at 465 ps and the leaves' inputs at 581 to 612 ps, against about 50 ps a
level above it. A fix would give the strip a subtree of its own below the
row rather than move the leaves up.
