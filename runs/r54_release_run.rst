Release run r54: the slew margin and the clock-cell move, stopped in detailed routing
======================================================================================

Run r54 lays out main's RTL (unchanged since commit cb8a63b, which release
run r51 laid out) with two flow changes meant for r51's misses of the
clock-tree cell drop and of slew:

- the repair after global routing fixes slew to 20% under the limit
  (``GRT_SLEW_MARGIN``, commit 973e948), with the crossing nets set
  dont-touch during it;
- before global routing, every clock-tree cell in the rows of the crossing
  drivers moves 15 um south (``flow/grt_pre.tcl``, commit 9d81bd9). In r51
  ``clkbuf_leaf_57_lookup_clk`` stood there, at (105.84, 262.17) um, and
  dropped 1.768% on VDD against 1.67%.

It ran in a clean clone of commit bc4de6f with an empty build folder, as
``make cts THREADS=8``; the clone was then brought to 9d81bd9, which changes
no file that synthesis, the floorplan, placement or the tree read, and
``make gds THREADS=8`` went on from the tree database. Through the tree
step the run repeated r51 exactly: 84,776 cells at synthesis, 1,503
clock-tree cells, and the same tree figures. The run did not reach its end
in the working day; it was stopped in the second pass of detailed routing.
No sign-off and no own check ran on it.

Stages
------

Wall times from the logs in ``build/flow/logs/asap7/glassfish_ft/base``.
Placement and the tree step shared the machine with bench runs and with
``scripts/clock_ir_map.tcl``, and global routing with a CI run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 3 min 30 s
     - 84,776 cells, as r51
   * - Floorplan
     - 2 min
     - as r51
   * - Placement
     - 19 min 35 s
     - global 13 min 31 s, resize 3 min 56 s, detailed 1 min 34 s
   * - Clock tree
     - 38 min 23 s
     - as r51: -38.2 ps setup at SS at ``u_cookie_unit.mac_engine.state_2[30]``, -2.8 ps hold at FF
   * - Global route
     - 2 h 4 min
     - one clock-tree cell moved (below); no overflow after extra iterations; setup -192.2 ps on global-route parasitics, -232.5 ps after the slew repair with its margin (105 slew violations, 189 buffers on 96 nets), -29.0 ps after the bounded setup repair (74 min, 914 endpoints at its start), against r51's -152.6 and -21.6 ps; hold repair stopped at its bound with 1,120 buffers, +10.1 ps at FF
   * - Detailed route
     - stopped
     - pin access 9 min; first pass 1 h 2 min 41 s, 32,113 markers (r51: 31,958); the second pass stood at 60% after 51 minutes (17,233 markers) at the last reading before the run was stopped. Peak 40.5 GB on eight threads
   * - Report, GDS, ECO, sign-off, own checks
     - not run
     -

The move before global routing:

.. code-block:: text

   [INFO FLW-0747] clock-tree cell clkbuf_leaf_57_lookup_clk moved from y 262.17 to 245.97 um
   [INFO FLW-0748] 1 of 1503 clock-tree cells moved out of the crossing drivers' rows

What is and is not known
------------------------

The slew repair with its margin cost 80 ps of setup at global route against
r51's repair to the limit, and the bounded setup repair took twice as long
and ended 7.4 ps worse. Whether the margin lowers the slew misses after
detailed routing, and whether the moved leaf buffer passes the clock-tree
drop check, was not measured: both need the routed layout and sign-off's
drop analysis. The first pass of detailed routing took 1 h 3 min, against
r51's 1 h 38 min for all seven passes; its cause was not traced.

A drop map of the tree database before the move (``scripts/clock_ir_map.tcl``,
uniform activity 0.1 with the pass-through bus at 0.5, slow corner, fed at
the bump map's points) put the worst node at the register file (0.927%) and
``clkbuf_leaf_57_lookup_clk`` at 0.46%, with 83 mW in all against sign-off's
186.9 mW in r51. That estimate does not find sign-off's hot spot in the
crossing drivers' rows, so the move's distance rests on the drop's growth
away from the last bump row (y = 235 um), not on the map.

The last finished layout stays release run r51 (commit cb8a63b).
