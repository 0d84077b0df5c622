Release run r51: main's RTL routed and signed off before its ECO
================================================================

Run r51 is ``make signoff THREADS=8`` in a clean clone of commit cb8a63b,
started with an empty build folder. Its RTL has every mend on main: the AXI
reset cut-off, the scrubber's key-store share with its offer stage and the
renewal that gives way, the narrower decision hold, the hand-over of
reclaimed and deleted pointers at their decision, the lent bank slot with
its merged write, and the BIST result taken in TCK from a steady done. The
commits after cb8a63b up to this record change only documents, records and
the mutant proofs, which no stage reads.

The run was stopped on purpose when its ECO stage began, after the GDS of
the routed layout, so that sign-off could run on that layout within the
working day: the ECO's reroute of the whole design takes about as long as
the first detailed routing. Sign-off then ran by hand on the routed layout,
``signoff run signoff/glassfish_ft.toml --out build/signoff-full -j 13
--record``. The ECO stage has not run on this layout.

Stages
------

Wall times from the logs in ``build/flow/logs/asap7/glassfish_ft/base``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 1 min 35 s
     - 84,776 cells, 43,688.3 um2 (trial r50: 83,160 cells, 43,476.7 um2; release run r47: 83,141, 43,463)
   * - Floorplan
     - 1 min 12 s
     - floorplan, macros, taps, grid
   * - Placement
     - 13 min 38 s
     - global 8 min 17 s, resize 3 min 27 s (worst setup -6.2 ps after its repair), detailed 1 min 25 s
   * - Clock tree
     - 19 min 53 s
     - eight SRAM clock pads; hold repair stopped at its buffer bound with 3,160 buffers (RSZ-0060); the tree database reads -38.2 ps setup at SS at ``u_cookie_unit.mac_engine.state_2[30]`` and -2.8 ps hold at FF
   * - Global route
     - 1 h 5 min
     - no overflow after extra iterations; setup -192.2 ps on global-route parasitics, -152.6 ps after the slew repair, -21.6 ps after the bounded setup repair (38 min, 1,050 endpoints at its start); hold repair stopped at its bound with 1,119 buffers, +10.1 ps at FF
   * - Detailed route
     - 1 h 38 min
     - 31,958 markers after the first pass, then 4,722, 3,279, 90, 24, 24 and none after the seventh; peak 41.9 GB on eight threads
   * - Fill, report and GDS
     - 8 min
     - 323,935 instances: 210,931 fill cells, 10,067 taps, 11 macros and 102,926 other cells
   * - ECO
     - not run
     - stopped at its start

Core-domain skew over every sink
--------------------------------

``scripts/check_skew.tcl`` on ``6_final.odb`` with ``6_final.spef`` and
``constraints/func.sdc``, at each corner in a run of its own:

.. code-block:: text

   check-skew: SS: flip-flops alone spread 53.5 ps
   check-skew: SS: earliest sink 402.8 ps at u_key_store.channel[3].u_slice_low.u_ram/clk
   check-skew: SS: latest sink 467.5 ps at u_table_update.f_tuple[46]$_DFFE_PP_/CLK
   CHECK-SKEW PASS: SS core_clk spread 64.7 ps over 13377 sinks, 13366 flip-flops and 11 macro clock pins (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-SKEW PASS: FF core_clk spread 49.2 ps over 13377 sinks, 13366 flip-flops and 11 macro clock pins (limit 80 ps, parasitics extracted, 6_final.spef)

The earliest sink is an SRAM clock pin, 11.2 ps before the earliest
flip-flop at SS.

Sign-off
--------

``signoff run signoff/glassfish_ft.toml --out build/signoff-full -j 13
--record`` ran from 18:51 to 19:33 (42 minutes, with no other run beside
it), with the pending list of release 1.0. The clone has no lock folder
beside it, so its lock check was not applicable there; run r52 compared the
lock on main. The verdict, from ``build/signoff-full/report.json``:
``SIGNOFF FAIL`` (not signed off), with routing failed and slack, clocks and
electrical open. Its 20 recorded figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - fail, only because nothing fails under the pending row of the one
       router marker of release run r35: no marker, open or short on r51
   * - slack
     - open: setup -58.2 ps at SS in func and bist (171 of 28,154
       endpoints, TNS -2.17 ns), worst ``u_lookup_stages.e_tuple[274]`` into
       ``u_table_update.previous_early``; TT +70.2 ps and FF +106.5 ps.
       Hold +7.0 ps at SS, -4.7 ps at TT (2 endpoints) and -10.3 ps at FF
       (4 endpoints) in every mode, on the scan path from
       ``u_pass_through.stage_two[183]`` into
       ``u_key_store.channel[1].write_data[38]``
   * - clocks
     - open: clock slew 66.0 ps at TT at ``u_pass_through.stage_two[158]``,
       18 of 13,617 clock pins over 60 ps; port-register skew 21.9 ps at FF
       against 42 ps (19.9 ps at SS)
   * - electrical
     - open: 243 pins over the 320 ps slew limit at SS (180 at TT, 181 at
       FF), worst 686.2 ps at ``_076786_/A``; no capacitance miss
   * - every other check
     - pass: size (78,231 cells, buffers and ties aside), placement,
       structure, design, equivalence, bench (17 of 17), crossings,
       coverage, LVS, grid, macros, parasitics, corners, gate-level bench
       (24 of 24), power (186.9 mW at FF), RTL equivalence, IR (1.819% on
       VDD, 1.514% on VSS), DRC (no marker), mutants, SDC, constraints,
       exceptions and goals

Against release run r35 (both before the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - r51
   * - Setup at SS
     - -78.2 ps, 195 endpoints
     - -58.2 ps, 171 endpoints
   * - Hold at TT / FF
     - -5.0 / -10.7 ps
     - -4.7 / -10.3 ps
   * - Slew misses at SS
     - 237, worst 959.4 ps
     - 243, worst 686.2 ps
   * - Clock slew at TT
     - 66.4 ps, 29 pins
     - 66.0 ps, 18 pins
   * - Router markers in sign-off
     - 1
     - 0
   * - Power at FF
     - 184.7 mW
     - 186.9 mW
   * - Static drop on VDD
     - 1.65%
     - 1.819%

The pending rows were then written again for r51's figures, keyed as
before, and the routing row was removed. ``signoff run --only
routing,slack,clocks,electrical --out build/signoff-pending`` with them is
in the run table as its own line.

The layout picture ``runs/glassfish_ft_final.png`` is this routed database,
drawn by ``make layout-image-final`` in the clone.
