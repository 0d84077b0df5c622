Run r28: clock distribution trial
=================================

The trials build the clock tree of the committed RTL on the placement of the
current release run (``3_place.odb`` and ``3_place.sdc``, copied unchanged),
once with the stock tree of the committed hooks and once with the designed
trunk of ``flow/clock_trunk.tcl`` and the new hooks. Each ran as the flow's
tree step with the repair at the end of ``POST_CTS_TCL`` cut off, and was
measured with ``make check-skew`` on ``4_1_cts.odb`` at SS and FF with
placement parasitics:

.. code-block:: text

   make orfs-do-4_1_cts FLOW_VARIANT=ck7 THREADS=4 PRE_CTS_TCL=$PWD/flow/cts_pre.tcl.new \
     POST_CTS_TCL=<cts_post.tcl.new up to "Keep the tree before repair">
   make orfs-do-4_1_cts FLOW_VARIANT=ck3 THREADS=2 POST_CTS_TCL=<cts_post.tcl up to the same line>
   make check-skew OWN_DIR=build/ck/own_ck7 SKEW_ODB=build/flow/results/asap7/glassfish_ft/ck7/4_1_cts.odb SKEW_SPEF=

Why the stock tree misses
-------------------------

On the routed layout of run r16 the 522 stage-two registers were the latest
group by far, and the check now shows the same on that layout by region:

.. code-block:: text

   check-skew: SS: region south band      522 flip-flops, mean  +77.8 ps, earliest  +52.3 ps, latest +102.4 ps
   check-skew: SS: region channel 1      1225 flip-flops, mean  +32.0 ps, earliest   +2.8 ps, latest  +47.4 ps
   check-skew: SS: region north band     5915 flip-flops, mean   -8.8 ps, earliest  -35.4 ps, latest  +25.4 ps
   CHECK-SKEW FAIL: SS core_clk spread 137.9 ps over 12551 flip-flops (limit 80 ps, parasitics extracted, 6_final.spef)

The stock tree on the new placement (trial ck3) repeats it. Its leaves reach
the south band and the few registers of channel 3 at the end of long branches
through the channels, and the stage-two registers come up to 89.5 ps after the
mean:

.. code-block:: text

   check-skew: SS: region channel 3        16 flip-flops, mean +104.1 ps, earliest +103.8 ps, latest +104.3 ps
   check-skew: SS: region south band      520 flip-flops, mean  +45.1 ps, earliest   +8.9 ps, latest  +89.5 ps
   CHECK-SKEW FAIL: SS core_clk spread 120.2 ps over 12977 flip-flops (limit 80 ps, parasitics estimated from placement, clock wires on M5)

The fix
-------

A trunk of placed ``BUFx12f_ASAP7_75t_L`` runs from the ``clk`` pin to a
centre above the middle of the row, and one branch of its own goes from there
to each of ten taps and to each of the two clock gates. The branches take at
most 60 um of wire between two buffers, and the branch to the south band runs
down channel 1 with its buffers inside the channel. The tree builder gets
the taps, the gated nets and the other clocks through ``-clk_nets`` and builds
nothing above them. After it, the SRAMs are hung inside their taps, every early
tap is padded up to the latest one, and SRAMs that are still late move up
through their tap's pads. The specification's section on clock distribution
gives the rules.

.. code-block:: text

   Clock trunk: south          522 sinks, tap at (208.7, 8.6) um, 234.0 um from the centre, 4 buffers
   Clock trunk: north_east    1531 sinks, tap at (229.3, 199.9) um, 34.6 um from the centre, 1 buffers
   Clock trunk: west_lower    1920 sinks, tap at (60.5, 86.2) um, 247.9 um from the centre, 5 buffers
   Tap balance round 0: north_edge   522 registers, slow 311.0 ps (297.3 to 321.1), -125.4 ps from the target
   Tap balance round end: north_edge 522 registers, slow 434.6 ps (420.9 to 444.7), -1.8 ps from the target, 5 pads
   Tap balance: 41 pad buffers on 12 taps, tap means spread over 9.5 ps at the slow corner and 14.9 ps at the fast one

Results
-------

Both trees are on the same placement, with placement parasitics and clock
wires estimated on M5. Arrivals are the late arrival at each flip-flop's
clock pin, against the mean over all 12,977 flip-flops of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (ck3)
     - Trunk and taps (ck7)
   * - Core skew at SS
     - 120.2 ps (fail)
     - 44.7 ps
   * - Core skew at FF
     - 113.3 ps (fail)
     - 46.4 ps
   * - Same, clock wires at the platform's average of 51 ohm/um, SS / FF
     - 257.8 / 257.8 ps
     - 87.5 / 89.5 ps
   * - Mean arrival (insertion delay) at SS / FF
     - 526.8 / 335.9 ps
     - 470.0 / 293.3 ps
   * - Clock buffers and inverters on ``core_clk``
     - 1,531
     - 1,325 (48 trunk, 41 pads)
   * - SRAM clock pins against the mean at SS
     - -41.9 to +12.7 ps
     - -39.6 to -20.1 ps
   * - Setup / hold WNS before repair, both corners
     - -90.4 / -53.2 ps
     - -66.8 / -54.7 ps
   * - Tree step without repair
     - 25 min 3 s (2 threads)
     - 24 min 20 s (4 threads)

``make check-skew-bad`` on the tree of trial ck2 still refuses its late
flip-flop (spread 402.6 ps at SS), with the new region and unit lines printed.

By region at SS, mean, earliest and latest against the mean:

.. list-table::
   :header-rows: 1

   * - Region
     - Flip-flops
     - Stock tree (ck3)
     - Trunk and taps (ck7)
   * - North band
     - 6,347
     - -1.6 (-12.6 to +14.0)
     - +0.6 (-18.9 to +25.8)
   * - West block
     - 3,903 / 3,905
     - -6.3 (-15.8 to +7.1)
     - -1.2 (-12.4 to +12.1)
   * - Channel 0
     - 684 / 683
     - +0.9 (-11.2 to +6.6)
     - +3.7 (-3.1 to +10.8)
   * - Channel 1
     - 1,123 / 1,122
     - -0.3 (-13.7 to +14.4)
     - -1.2 (-10.7 to +5.5)
   * - Channel 2
     - 384
     - +24.2 (-13.2 to +71.5)
     - -1.2 (-7.6 to +4.0)
   * - Channel 3
     - 16
     - +104.1 (+103.8 to +104.3)
     - +7.5 (+7.1 to +7.7)
   * - South band
     - 520
     - +45.1 (+8.9 to +89.5)
     - +0.4 (-14.4 to +13.5)

The units that hold port registers, earliest to latest against the mean:

.. list-table::
   :header-rows: 1

   * - Unit
     - Stock tree, SS
     - Stock tree, FF
     - Trunk and taps, SS
     - Trunk and taps, FF
   * - Pass-through stage one (522)
     - -7.9 to +13.6
     - -2.8 to +17.1
     - -18.9 to +7.1
     - -18.7 to +7.0
   * - Pass-through stage two (522)
     - -8.8 to +89.5
     - -3.4 to +81.6
     - -14.4 to +13.5
     - -7.8 to +19.0
   * - ``u_lookup_ingress`` (377)
     - -11.5 to +5.6
     - -6.7 to +9.8
     - -9.8 to +13.7
     - -5.3 to +16.4
   * - ``u_result_egress`` (533)
     - -10.4 to +5.6
     - -5.8 to +7.1
     - -12.0 to -1.9
     - -12.2 to -5.0

With the trunk, every other unit's mean lies within 9 ps of the mean at SS
(the cookie unit at +1.2 ps, against -6.0 ps on the stock tree). What is left
of the spread lies inside the taps. The latest flip-flop,
``u_backend_table.lookup_data[4]`` at +25.8 ps, is in the north band, whose
``north_west`` tap spreads over 34.5 ps (426.7 to 461.2 ps at the slow corner
in the hook's own measure), and the earliest is a stage-one register at
-18.9 ps.

Trials on the way
-----------------

- ck1 (the older placement of variant ``slot``): equal numbers of buffers on
  every branch put the lookup gate's tree last at 462.5 ps and padded the rest
  to it. With a 14 ps guess for a pad the first round overshot and moved the
  target (a ``BUFx4_ASAP7_75t_L`` pad adds about 25 ps there). Giving each
  branch only the buffers that its length needs lowered the target to 432 ps.
  The check gave 62.4 / 42.6 ps there, with stage two at +35.9 ps: five
  key-store SRAMs, whose clock pins all stand at y = 18.1 um at the channels'
  south ends, had hung on the south tap and loaded it after its balance. Hung
  before the balance, the SRAMs gave 41.6 / 36.3 ps, but padding with
  ``insert_buffer -net`` left the channel 3 SRAMs, fed from above their tap
  buffer, ahead of all the pads and 136 and 144 ps before the mean. The stock
  tree on the same placement (ck0) gave 118.3 / 118.8 ps.
- ck2: SRAMs kept off the pass-through taps and held below their tap buffer,
  47.8 / 44.6 ps. The channel 3 SRAMs hung 136 and 152 um away on channel 2's
  tree, 13.6 and 21.5 ps after the mean.
- ck6: pads now right ahead of the tap buffer, SRAMs held inside their taps
  and key-store pins on their own channel, 44.7 / 46.4 ps. The two channel 3
  SRAMs, on a tap of 16 registers with no leaf level, still came 17.0 and
  19.3 ps after the mean, so ck7 moves a late SRAM up through its tap's pads
  after the balance: they now arrive 20.1 and 23.0 ps before it.
- A measurement on r16's final database calibrates the estimate: 116.2 ps with
  clock wires on M5, 137.9 ps extracted and 262.0 ps at the platform's average,
  so the check now estimates on M5, as the tree step does. The channel 1 and
  south-band registers moved about 20 ps later against the mean once extracted.

Not checked
-----------

- No trial was routed. The spread on extracted parasitics may be 20 ps or so
  above these figures, and most of that growth on r16 was in the channels and
  the south band, where the south branch runs. The non-default rule on the
  trunk nets and the trunk buffers in channel 1, the column where r14 and r16
  had their routing overflow, were not seen by a router.
- Sign-off's port-register check was not run. The unit figures above are the
  check's late arrivals against the flip-flop mean, and the AXI registers on
  ``axi_clk`` are not among them. The AXI chain left its mean 11.1 ps short
  of the core mean.
- The repair part of the hook (setup, hold, hold at the loads) did not run on
  the new tree. It is unchanged, and so are its hold figures' causes.
- Trial ck8 repeated ck7 with the final text of the hooks, whose only
  changes are printed messages and comments. It gave the same figures up to
  the AXI balance (41 pads, 9.5 and 14.9 ps between the tap means, 14 AXI
  buffers and 11.1 ps left) and was then ended by a SIGTERM from outside its
  own processes, while the release run's detailed routing held 32 GB, so it
  wrote no database.
