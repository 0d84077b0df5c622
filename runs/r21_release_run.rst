Release run r21
===============

``make signoff THREADS=8`` in a clean clone of commit 2de0f47: the key-store
RTL of 45d44ab, the pass-through buffer chain of c5a1faa, routability-driven
global placement, the bounded repair after global routing of aed3a86, and the
grid of 2de0f47 (M6 0.576 um, M7 1.088 um, three M8/M9 pairs of 2.0 um per 50
um, M5 and the SRAM straps as first built, 0.504 um straps over the register
file). It started at 18:25.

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
