Trials r36 and r37: crossing layers and stage-two clock leaves
==============================================================

On the extracted routed layout of release run r35, 260 pins exceeded the
320 ps slew limit, 195 of them the inputs of crossing inverters. The 195
crossings carried on average 121 um of M3, against 40 um on the others (run
record Release runs r31 to r35). The crossing nets are dont-touch, so no
repair reaches them, and the global router has no layer range for one net:
``set_routing_layers`` sets one range for signal nets (M2 to M7 here) and one
for clock nets (M4 to M7, the platform's ``MIN_CLK_ROUTING_LAYER``).

Where the M3 comes from
-----------------------

The guides of the 522 crossing nets in r35's global-route database
(``5_1_grt.odb``; the sum of each guide box's width and height, in database
units, by layer) show that the global router, not the detailed router, put
the crossings on M3:

.. code-block:: text

   r35 guides:   M1 1190160  M2 2240598  M3 37995042  M4 3433680  M5 60370410  M6 2921820  M7 36678360

Probe: the crossing nets as clock nets
--------------------------------------

A plain ``global_route`` (no timing libraries, four threads, the platform's
layer ranges and a 0.25 adjustment on M2 to M7) of r35's tree database with
the 522 crossing nets' signal type set to ``CLOCK`` gave no overflow after ten
extra iterations and these guides:

.. code-block:: text

   probe guides: M1 1190160  M2 1227210  M3 1562370  M4 4391208  M5 90138642  M6 3199410  M7 43691640

The M3 left is the via stack in the gcells of each crossing's pins. The
global router thus takes the signal type as the net's class, and a crossing
routed as a clock net keeps to M4 to M7 between its pins.

The fix
-------

``flow/grt_pre.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) sets the 522 crossing nets'
signal type to ``CLOCK`` before the flow's global route, and
``flow/grt_post.tcl`` sets it back to ``SIGNAL`` before its repair, so that the
detailed router, the ECO and sign-off see plain signal nets that follow
these guides. Each stops the flow on a crossing of the wrong type
(FLW-0741 before, FLW-0744 after), and ``flow/grt_pre.tcl`` also on a
database without crossing nets (FLW-0742). Each guard was seen to stop on a
bad input: FLW-0742 on r35's floorplan database, which has no crossing nets
yet; FLW-0741 on the trial copy of r35's tree database with ``pass_cross_net_7`` set to
``CLOCK`` beforehand; FLW-0744 on r35's global-route database, whose
crossings were routed as signal nets:

.. code-block:: text

   [ERROR FLW-0742] no pass_cross_net_* net to route as a clock net
   [ERROR FLW-0741] crossing net pass_cross_net_7 has signal type CLOCK, not SIGNAL
   [ERROR FLW-0744] crossing net pass_cross_net_209 was not routed as a clock net

Trial r36: the flow's global-route stage with the fix
-----------------------------------------------------

``do-5_1_grt`` of the flow with the fix, on four threads, on a copy of
r35's tree database (FLOW_VARIANT xclk), against r35's own global-route
stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (crossings on the clock layers)
     - r35
   * - Extra iterations to zero overflow
     - 12
     - 12
   * - Worst setup before repair
     - -190.0 ps
     - -256.1 ps
   * - After ``repair_design``
     - -72.2 ps (75 nets, 136 buffers)
     - -103.4 ps (75 nets, 135 buffers)
   * - Setup endpoints at the start of the setup repair
     - 640
     - 762
   * - After the bounded setup repair
     - -23.1 ps at ``u_cookie_unit.mac_engine.state_2[58]``
     - -23.1 ps at the same endpoint
   * - Hold after hold repair
     - +16.8 ps SS, +9.5 ps FF (1,093 buffers, RSZ-0060)
     - +16.8 ps SS, +7.6 ps FF (1,094 buffers, RSZ-0060)
   * - Crossing guides on M3
     - 2,061,120
     - 37,995,042

The slew at the 522 crossing loads on global-route parasitics at SS
(``estimate_parasitics -global_routing`` on each ``5_1_grt.odb``, read with
the SS libraries and ``5_1_grt.sdc``; script outside the repository):

.. list-table::
   :header-rows: 1

   * - Figure
     - r36
     - r35
   * - Mean slew at a crossing load
     - 254.7 ps
     - 304.0 ps
   * - Worst
     - 442.6 ps
     - 503.4 ps
   * - Loads over 320 ps
     - 28
     - 200
   * - Lines of the slew and capacitance violator report
     - 31
     - 203

On r35's routed layout 195 crossing loads were over the limit, close to the
200 of its global-route estimate, so the estimate is taken as the measure
here. 28 crossings remain over the limit on the estimate; their layers and
lengths were not read one by one. Detailed routing, the ECO and sign-off were
not run on this trial: they come with the next release run.

Trial r37: leaf clusters of at most 30 um
-----------------------------------------

On r35's routed layout the 29 clock pins over the 60 ps limit at TT are all
stage-two registers, and the worst hangs on a south-tap leaf buffer whose 40
clock pins spread over 94 um of the strip (run record Release run r35: ECO
stage and sign-off). The tree builder chose its clusters itself (in r35's log,
sizes of 10 to 30 sinks and a diameter of 50 um on each tree it clustered). Trial r37 ran the
flow's tree step on r35's placement (FLOW_VARIANT xcts, four threads) with
``-sink_clustering_max_diameter 30`` added to the tree builder's arguments
by a local change to ``flow/clock_trunk.tcl`` that was not committed, and
was stopped in the setup repair after the tree database was written. The
clock-pin slew at TT on placement parasitics (all 13,214 register clock
pins, TT libraries, script outside the repository):

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (diameter 30 um)
     - r35 (the builder's own clusters)
   * - South-tap leaf buffers, mean sink wire
     - 18, 79.8 um
     - 13, 84.3 um
   * - Stage-two clock pins, worst slew
     - 35.3 ps (none over 45 ps)
     - 47.2 ps (12 over 45 ps)
   * - Worst clock-pin slew of the block
     - 54.7 ps at ``u_lookup_ingress.ingress_tuple[78]``
     - 49.6 ps at ``u_pass_through.stage_one[29]``
   * - Leaf buffers of the lookup clock gate's tree
     - 74
     - 119
   * - Tap means at the end of tap balancing
     - within 8.7 ps at SS, 16.7 ps at FF
     - within 15.8 ps at SS, 12.8 ps at FF

A fixed diameter also fixes the builder's cluster size, so other trees got
fewer and larger clusters, and the block's worst clock-pin slew rose. On
r35 the placement estimate read 47.2 ps where the routed layout read 66.4
ps at the same pins, so this estimate does not predict the routed figure
well. The change was not taken: a per-tree setting (only the pass-through
taps) or a slew target of the flow's own would be the next thing to try.
