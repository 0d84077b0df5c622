CI targets from a clean checkout
================================

The flow's CI targets ran in a fresh clone of main at commit 886939d (RTL of
commit 53f42bb), with an empty build folder and eight threads:

.. code-block:: text

   make flow-ci check-floorplan check-floorplan-bad THREADS=8
   real 13m30s

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis (Yosys and ABC)
     - 4 min 33 s
   * - Floorplan, macros, taps, grid
     - 1 min 15 s
   * - Pins kept, global placement, pass-through stages, stitching
     - 6 min 8 s
   * - Four constraint sessions and the bump map, in parallel
     - 44 s
   * - Floorplan check and its failing case
     - 30 s

Every check passed: all four SDCs with every query matching and check_setup
clean, supplies on VDD and VSS with both grids whole, macros fixed and apart,
the bump map equal to the committed one, and the floorplan check at 56.5%
utilization with 16 chains. The failing case printed
``FAIL  signal routing ends at M8``. Global placement timing was WNS -539.2 ps
and TNS -402.2 ns.

``signoff run --early`` on that database with a scratch copy of the sign-off
configuration, to which ``[[timing.port]]`` entries were added for the scan
ports (10% of the period in every mode), for the drivers of clocks, resets and
scan controls, and for the functional ports in shift mode, gave SIGNOFF
PARTIAL: lock, placement, exceptions, constrained and sdc passed (34 of 34 sdc
items) in 2 min 34 s. With the committed configuration, which lacks those
entries, sdc fails on exactly those ports.
