Power-grid trials on the placed database
========================================

Run r16 failed the static IR drop at 5.58% against 2.5%. To find out which
straps to strengthen before the next release run, the grid of r14's placed
database (``3_place.odb``, RTL 1ba345d) was rebuilt with stronger straps and
solved with the drop analysis of the flow, fed at the 75 bump points of each
net from ``signoff/bumps.toml``. ``scripts/grid_trial.tcl`` does this for one
set of straps:

.. code-block:: text

   make orfs-run FLOW_VARIANT=irgrid THREADS=2 RUN_SCRIPT=$PWD/scripts/grid_trial.tcl \
     GRID_NAME=wide GRID_PAIRS=3 GRID_M5=0.216 GRID_M5_PITCH=2.7 GRID_M6=0.576 GRID_M7=1.088

Activity is a uniform 0.3 at the slow corner (89 mW of standard cells, macros
at their Liberty figures), so the drops are about half of sign-off's, which
uses the workload's activity. Only the ratio between trials carries over.

Results
-------

Drop on VDD at the worst instance pin and averaged over all pins:

.. list-table::
   :header-rows: 1

   * - Trial
     - M5
     - M6
     - M7
     - M8 and M9 pairs per 50 um
     - Worst
     - Average
   * - As built (r14, r16)
     - 0.12 um at 5.4 um
     - 0.288 um
     - 0.544 um
     - 2
     - 33.3 mV
     - 7.65 mV
   * - M5 only
     - 0.216 um at 2.7 um
     - 0.288 um
     - 0.544 um
     - 2
     - 32.0 mV
     - 7.11 mV
   * - Upper mesh
     - 0.12 um at 5.4 um
     - 0.576 um
     - 1.088 um
     - 3
     - 28.5 mV
     - 5.43 mV
   * - Upper mesh, M5 wider
     - 0.216 um at 5.4 um
     - 0.576 um
     - 1.088 um
     - 3
     - 24.1 mV
     - 5.31 mV
   * - Upper mesh, M5 wider and denser
     - 0.216 um at 2.7 um
     - 0.576 um
     - 1.088 um
     - 3
     - 22.8 mV
     - 5.12 mV

M8 straps wider than 2.0 um are refused by the grid generator (PDN-0107), and
four pairs per 50 um do not fit with 1.6 um straps at the bump spacing
(PDN-0175), so three pairs (16.67 um) is the densest top mesh that keeps every
bump over a strap of its net.

Per 40 um tile, the strongest trial cuts the drop by 35 to 45% over the
western two thirds of the core (10 to 12 mV down to 6 to 7 mV). Scaled by the
ratio of sign-off's figures to these (about 2.5 in those tiles), that is 16 to
19 mV, or 2.1 to 2.5%, which is not enough margin. Two local spots remain. The
free-bitmap register file at the west edge (30.7 mV, 21.2 mV in the strongest
trial) lies west of the first bump column and needs more straps into its
macro grid. The clock gate of the lookup tree (28.6 mV, 17.4 mV) drives 2,061
sinks from one cell.

What was not run
----------------

No trial grid was routed or taken through sign-off, so its effect on routing,
DRC (the via arrays above M6) and timing is unknown, and the grid of the
committed flow is unchanged. The strongest trial takes about 16% of the M5
tracks, 21% of M6 and 20% of M7, against 4%, 11% and 10% today; global routing
of r17 used 24%, 16% and 11% of those layers.
