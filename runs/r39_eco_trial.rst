Trial r39: the ECO stage on release run r35's routed layout
===========================================================

Release run r35's ECO stage never routed: its detailed routing reached
1,418,340 markers and 44 GB at 20% of its first pass and was stopped (run
record Release run r35: ECO stage and sign-off). Trial r39 ran the new ECO
(its version of commit 3ee9f9b) on a copy of r35's filled database (``6_1_fill.odb``, commit
c928930's flow) to find out why, and to add the repair that r35's figures
call for: the stage-two clock leaves over the clock slew limit, and setup at
every violating endpoint rather than the worst tenth.

What changed in the ECO
-----------------------

- ``flow/eco.tcl`` splits every clock net whose register clock pins are over
  ``ECO_CLOCK_SLEW`` (60 ps) at the slow corner: a copy of the leaf buffer on
  the same parent net takes the half of the registers beyond the median
  along the net's longer side, and both buffers stand at the centre of their
  halves (specification, Limits and checks).
- Setup repair runs at every violating endpoint (the flow's
  ``TNS_END_PERCENT`` of 100, where r35's ECO repaired 10%) to a margin of
  ``ECO_SETUP_MARGIN``, with the repairer's last pass. This trial ran with
  5 ps for setup and hold; the flow now sets 10 ps for both, since the
  full reroute below lays every net anew.
- ``flow/eco_route.tcl`` routes the whole design again from its global
  routes (see below).

The repair step
---------------

``flow/eco.tcl`` at four threads, 11:59 to 12:13, on r35's layout. The split
nets and the nets of the cells that repair adds have no extracted
parasitics, and the repairer counted them as wires of no length (EST-0027
before each repair, as in r35's ECO). The tool's lines:

.. code-block:: text

   ECO before: slow max slack -78.2 ps at u_table_update.match_early[1]$_DFF_P_/D
   ECO before: slow min slack 3.3 ps at u_key_store.channel[3].write_data[38]$_DFFE_PP_/SI
   ECO before: fast max slack 121.8 ps at u_lookup_ingress.ingress_tuple[24]$_DFFE_PP_/D
   ECO before: fast min slack -10.7 ps at u_key_store.channel[1].write_data[16]$_DFFE_PP_/SI
   ECO clock split: clkbuf_leaf_1_clk_tap_south (43 register clock pins, 64.5 ps at the slow corner) and eco_clock_split_0 take 21 and 22
   ECO clock split: clkbuf_leaf_6_clk_tap_south (40 register clock pins, 70.3 ps at the slow corner) and eco_clock_split_1 take 20 and 20
   ECO clock split: clkbuf_leaf_7_clk_tap_south (44 register clock pins, 67.7 ps at the slow corner) and eco_clock_split_2 take 22 and 22
   ECO clock split: clkbuf_leaf_7_clk_tap_north_edge (44 register clock pins, 62.8 ps at the slow corner) and eco_clock_split_3 take 22 and 22
   ECO clock split: clkbuf_leaf_11_clk_tap_north_edge (42 register clock pins, 60.2 ps at the slow corner) and eco_clock_split_4 take 21 and 21
   ECO: 5 clock nets split
   [INFO RSZ-0038] Inserted 13 buffers in 21 nets.
   [INFO RSZ-0046] Found 78 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 78 hold buffers.
   [INFO RSZ-0094] Found 292 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 292 out of 292 (100.00%) violating endpoints...
       final |       0 |     330 |        0 |      0 |     9 |    +0.0% |    2.763 |    -4783.2 |        0.0 |     17 | u_lookup_ingress.ingress_tuple\[196\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 330 instances: 41 up, 0 up match, 0 down, 289 VT
   ECO: 995 nets touched, 899 wires removed

The "before" figures equal sign-off's for r35 (setup -78.2 ps at SS, hold
-10.7 ps at FF), so the ECO's extraction reads the layout as sign-off does.
The hold repair started from -26.4 ps at FF, not -10.7, at the same scan
input: after the split, the stage-two registers that launch it come earlier.
How much of that is the halved load and how much the new nets' missing wire
was not separated. The figures after repair (hold +5.0 ps, setup +2.8 ps)
are the repairer's view with those nets at no length, not a prediction of
the routed result, and the clock slew of the split leaves after routing was
not measured, since the layout was not routed (below).

A second run of the repair step gave every net a placement estimate after
the split and then read the extracted parasitics again, so that only the
nets without them would be estimated. Hold repair then started from the same
-26.357 ps and ended at +5.0 ps with 28 buffers in place of 78, and the setup
repair stopped at its start with ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position.`` That variant is not in the
flow.

Clock-pin slew of r35's layout at TT and SS, read on the ECO's extraction
with one corner's Liberty loaded (a probe script outside the repository): the
two worst register leaves read 66.4 and 63.9 ps at TT and 70.3 and 67.7 ps at
SS; the TT figure of the worst equals sign-off's. The 60 ps split threshold
at SS is thus about 56.6 ps at TT. The SRAM clock pins read up to 79.2 ps at
TT (``clkbuf_sram_6_clk``, one pin 107 um away); sign-off's clock slew check
counts the 13,212 register clock pins and not these.

Routing only the changed nets
-----------------------------

``detailed_route`` has no option to route only some nets, and each of its
passes goes over the whole die. These attempts to route only the changed
nets were made, each on eight threads (r35's in its own release run, the
others on this trial's repaired database):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - r35's ECO: every net keeps its global route
     - 1,418,340 markers and 44 GB at 20% of the first pass (stopped)
   * - Global routes cleared on the 100,718 nets that keep their wires; 1,015 nets to route
     - Track assignment of 9,823 vertical wires (r35's ECO: 435,118); 0 markers at 10% of the first pass, but 26.9 GB there (5 min 16 s into it) and 44.5 GB in use some minutes later, when the machine's memory guard stopped it
   * - The same with jemalloc preloaded
     - 25.6 GB at 10% (4 min 54 s), 42.1 GB six minutes into the pass (stopped)
   * - The same with ``MALLOC_ARENA_MAX=2``
     - Pin access reached 30,000 of 66,353 groups in 24 minutes, where it takes about 9 in all (stopped)

An earlier probe on six threads (r35's repaired database, global routes
cleared the same way) read 24.9 GB at 10% of the first pass. The memory in
the pass thus does not follow the thread count or the number of nets to
route, and the allocator does not change it; where it goes inside the
router was not read. From the global routes alone, the flow's own detailed
routing of r35 peaked at 41.9 GB and took 3 h 38 min on eight threads.

So ``flow/eco_route.tcl`` now destroys every signal wire once the ECO has
changed any net, and routes the whole design again from its global routes:
the changed nets' new ones and every other net's from the flow's global
route. On a 1,400-net block of the project's 64-bit adder (the flow's
stock settings, two threads), routing a routed database again this way gave
the first routing's markers pass by pass (71, 5, 0) and the same wire
length (3,589 um).

A stress case on the same block, run through both ECO scripts with
``ECO_CLOCK_SLEW`` at 5 ps so that all 16 leaves split and hold repair added
101 buffers (5.3% of the area), routed from 137 markers to 7 in four passes
and kept 7 for the next six passes, when the machine's memory guard stopped
it together with the other trial processes; its end was not reached.

Changes after the trial
-----------------------

A review of the change (design review, Review of the ECO clock split and
full reroute) found that the trial's script locked the moved leaf buffers
where the split put them, off the site grid (ER-1), would have split a net
driven by a clock gate (ER-2), did not repair hold after the setup repair
(ER-3), and that the split makes the moved registers' clocks earlier by
enough to threaten the 42 ps port-register limit (ER-4). The ECO now locks
only cells whose location and master are both unchanged and checks the
placement before writing, splits only nets driven by a one-input buffer,
repairs hold again after setup, and drives each half with a BUFx12 in place
of the leaf's BUFx24. Both ECO scripts of this version ran on the small
block (16 splits with a 5 ps threshold, second hold pass, placement check,
full reroute from 73 markers to 0 in three passes).

The repair step of this version, with the flow's margins of 10 ps, then ran
on r35's layout at three threads (30 minutes, beside release run r38's
routing):

.. code-block:: text

   ECO clock split: clkbuf_leaf_6_clk_tap_south (BUFx24_ASAP7_75t_L, 40 register clock pins, 70.3 ps at the slow corner) and eco_clock_split_1, both BUFx12_ASAP7_75t_L, take 20 and 20
   ECO: 5 clock nets split
   [INFO RSZ-0046] Found 424 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -26.052 | -233.710 | u_key_store.channel[1].write_data[16]$_DFFE_PP_/SI
       final |       0 |     428 |            0 |    +0.1% |  10.008 |   0.000 | u_table_update.history_tuple[3][258]$_DFFE_PP_/SI
   [INFO RSZ-0094] Found 373 endpoints with setup violations.
       final |       0 |     423 |        0 |      0 |    15 |    +0.0% |    8.368 |    -4783.2 |        0.0 |      8 | u_lookup_ingress.ingress_tuple\[244\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 423 instances: 68 up, 0 up match, 0 down, 355 VT
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   Total Placement Failures:          0
   ECO: 1885 nets touched, 1438 wires removed

.. list-table::
   :header-rows: 1

   * - Repair step on r35's layout
     - First run (margins 5 ps, BUFx24 halves)
     - After the review (margins 10 ps, BUFx12 halves)
   * - Worst hold at the start of hold repair
     - -26.357 ps
     - -26.052 ps
   * - Hold buffers
     - 78
     - 428, then 1 after the setup repair
   * - Setup, repairer's view, after repair
     - +2.8 ps, 17 endpoints under the margin
     - +8.4 ps, 8 endpoints under the margin
   * - Cells resized by setup repair
     - 330 (41 up, 289 VT)
     - 423 (68 up, 355 VT)
   * - Nets touched
     - 995
     - 1,885

The half-strength buffers moved the worst hold at the start by 0.3 ps, so
the step from -10.7 ps before the split to -26 ps is not the halves' drive.
Its cause was not found in this trial. Legalization moved 864 cells by at
most 7.8 um, and the placement check passed. The repaired database was not
routed.

Not run
-------

The full reroute of r35's repaired database (about 3.7 hours and 42 GB, by
r35's own detailed routing) and a sign-off of its result were not run: the
machine's memory holds one detailed routing at a time, and release run r38's
routing had the machine. A first run of the repair step with margins of
10 ps was stopped by the memory guard beside r38's routing; the second is
the one above.
