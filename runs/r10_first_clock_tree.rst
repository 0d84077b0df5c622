First clock tree and global route
=================================

The trial takes the detailed placement of the committed flow on the RTL of
commit bb5b2c6 (WNS -181.0 ps, ``r08_siphash_placement.rst``) through clock
tree synthesis and global routing in the variant ``trial``. Its settings are
in ``flow/trial_config.mk``, which includes ``flow/config.mk`` and adds:

- both corners, with the SS and FF views and the SRAMs' single view in each
- ``set_wire_rc -clock -layer M5`` before the tree
- the twelve SRAM clock pins taken off ``clk`` before the tree and joined to the
  nearest leaf of the register tree after it
- ``SKIP_CTS_REPAIR_TIMING = 1``, and after the tree ``clock_tree_built`` set,
  ``flow/trial.sdc`` sourced, setup repair of the worst path, hold repair with
  ``HOLD_SLACK_MARGIN = 10`` (ps) and detailed placement
- ``SKIP_INCREMENTAL_REPAIR = 1`` at global routing
- ``set_layer_rc`` on M8 and M9 ahead of the final report (not reached)

The grid's M6 to M7 and M8 to M9 connects already have their ``-cut_pitch`` in
``flow/pdn.tcl``, so the floorplan was not run again. The ORFS steps were run
directly, with three threads for the tree and four for routing:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/trial_config.mk WORK_HOME=build/flow \
     FLOW_VARIANT=trial NUM_CORES=3 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
     do-4_1_cts
   make ... NUM_CORES=4 do-4_cts
   make ... NUM_CORES=4 run RUN_SCRIPT=flow/trial_global_route.tcl

Clock tree
----------

The tree builder used BUFx24_ASAP7_75t_L at root and leaves, and kept the 129
clock gates apart from the registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 129 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 9720 sinks.
   [INFO CTS-0010]  Clock net "lookup_clk" has 2041 sinks.
   [INFO CTS-0018]     Created 652 clock buffers.        (register tree, 8 levels)
   u_key_store.channel\[3\].u_slice_high.u_ram/clk on clknet_leaf_466_clk_regs, 77.8 um away

Eight of the twelve SRAM pins found a leaf within 26 um, the four key-store
pins of channels 0 and 3 only 52 to 78 um away. With the constraints read
again after the tree:

.. code-block:: text

   Clock core_clk
     482.8 source latency u_core_reset.reset$_DFF_P_/CLK ^
    -199.4 target latency u_lookup_clock_gate.u_icg/CLK ^
     295.4 setup skew
   Clock axi_clk   59.3 setup skew (latency 87 to 107 ps)
   Clock tck       31.4 setup skew

The register tree is 480 ps deep, the clock gates hang 280 ps earlier on their
own tree, and the AXI tree is about 380 ps shorter than the core tree although the two
clocks form one synchronous pair. That last gap gave the worst hold path before
repair, from ``u_axi_slave.request_toggle`` (axi_clk, 87.6 ps) to
``u_control_registers.decoded`` (core_clk, 483.3 ps): -275.6 ps at the slow
corner. A tree of BUFx12_ASAP7_75t_L (``CTS_BUF_LIST``, variant ``trial2``)
was deeper, 506 ps with 1,131 buffers and -328.6 ps of setup, and was stopped
after the tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Setup (ps)
     - Hold (ps)
   * - Tree built, constraints read again
     - 55 s
     - -295.1
     - -275.6
   * - Setup repair of the worst path, 100 iterations
     - 95 s
     - -284.4
     - 
   * - Hold repair, 7,910 buffers (+1.3% area)
     - 541 s
     - 
     - +10.0, the margin
   * - After detailed placement, slow corner
     - 
     - -284.7
     - +11.8
   * - After detailed placement, fast corner
     - 
     - -42.0
     - +7.2

The first three rows are the worst of both corners, and the whole step took
16 min 17 s. TNS after the step is -116.8 ns. The setup miss at the
slow corner is ``u_key_store.match_entry_1`` from the SRAM read data, 100 ps
worse than at placement. Whether the key-store clock pins far from their leaf
cause that was not checked.

Failures
--------

The first tree was stopped before its repair, because the worst hold slack read
-7,575.4 ps:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_axi_slave.write_data[31]$_DFFE_PP_ (clocked by axi_clk)
   7560.0 7560.0   clock axi_clk (rise edge)
   -7575.4   slack (VIOLATED)

``constraints/flow.sdc`` gives ``scan_en`` ten cycles of setup and nine of hold
from the port alone. At the AXI registers the setup edge counts in AXI periods
and the hold edge in core periods, so the hold check lands 7.56 ns after launch.
``flow/trial.sdc`` adds five AXI cycles of setup and four of hold (``-end``)
to axi_clk, and counts the scan control inputs from the mean clock arrival as
the other ports are, which moved the -396.5 ps hold miss from ``scan_en`` at
``u_core_reset.reset`` out of the worst paths. Both belong in the flow SDC.

The hook's first version reported slack by corner with ``report_worst_slack
-corner``, which this OpenROAD does not have (``STA-0562``). It was found on the
saved tree in a separate session and replaced by ``find_timing_paths -corner``.

A setup repair of every failing endpoint at both corners ran 700 iterations in
twelve minutes and moved the worst slack from -295 to -266 ps, so it was stopped
and bounded to the worst path.

Every session with both corners prints 28 ``STA-1111`` warnings: the kit's RVT
FF view of the SIMPLE cells (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``
is a link to the 250407 release) has XOR, XNOR and half-adder arcs that the SS
view of 211120 lacks. What the timer does with those arcs at the fast corner
was not checked.

Global route
------------

The ORFS global-route step spent its first eight minutes in pin access, which
only detailed routing needs, and had done 20,000 instance groups when it was
stopped. ``flow/trial_global_route.tcl`` then ran ``global_route`` with the
ORFS arguments (30 congestion iterations) on the same database, four threads:

.. code-block:: text

   [INFO GRT-0019] Found 1399 clock nets.
   M2 Horizontal 1715184 1233763 28.07%   ...   M7 Vertical 1949546 1316155 32.49%
   [INFO GRT-0101] Running extra iterations to remove overflow.

Its congestion reports after 5, 10 and 15 extra iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Gcells over capacity
     - Total overflow
     - Share in gcells with clock nets
     - Worst gcell
   * - 5
     - 1,541
     - 23,547
     - 93%
     - 194 over, at (163.0, 240.0) um
   * - 10
     - 1,108
     - 10,350
     - 89%
     - 195 over, at (163.0, 240.5) um
   * - 15
     - 1,282
     - 17,384
     - 89%
     - 199 over, at (155.6, 131.1) um

.. code-block:: text

   srcs: net:clknet_0_u_backend_table.g_entry\[98\].entry_clk net:clknet_0_u_backend_table.g_entry\[48\].entry_clk ...
   comment: capacity:22 usage:212 overflow:190
   bbox = (168.7200, 238.2600) - (169.2900, 238.8300)

Nine tenths of the overflow lies in gcells that clock nets cross. The worst of
them after 5 and 10 iterations, near (165, 236) um, carry the root nets of the gated clocks of
``u_backend_table`` (one clock gate for each entry, six registers each). Root
nets get the tree builder's double-spacing rule on ASAP7, which was not checked
on this database. The overflow did not converge, the iterations slowed from 25 s to over 4
minutes each, and the run was stopped after 15 of 30 and 26 minutes, so no
global-route timing was taken. The next try should build those trees without the rule (``-apply_ndr
none``) or give the entries fewer, larger gates, and look at where the clock
gates are placed. Detailed routing was not started.

Not run or not checked: detailed routing, DRC, antennas, the final report and
its drop analysis, signoff's clock checks, and hold at the fast corner with
SPEF.
