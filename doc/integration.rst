Glassfish-FT integration
========================

Glassfish-FT is one flat hard block, ``glassfish_ft``, of 323.568 x 270.0 um in ASAP7. You place it as one macro with its pins on all four edges, feed it from the chip's bumps directly above it, and time it against three clocks: the core clock ``clk``, the AXI clock ``axi_aclk`` and the test clock ``jtag_tck``. Release 1.0 of the block is not signed off. Its open misses are listed at the end (`Open items`_). The figures below that name run r35 come from its release run r35 (``make signoff`` in a clean clone of commit c928930, resumed with commit 856d435's ECO stage; run record Release run r35: ECO stage and sign-off).

Outline and pins
----------------

The die is 323.568 x 270.0 um with its origin at the lower left corner, and the core lies 1.08 um inside it on each side (specification, Floorplan). Pin sides follow the data flow. The lookup link enters from the west, the result link, AXI, TAP, clocks, resets and scan leave to the east, and the pass-through bus crosses from north to south. Edge pins are 0.084 um deep, on M4 on the east and west edges and on M5 on the north and south edges. The positions in the table were read from the floorplan of the current flow.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - Lookup link (``lookup_*``)
     - west
     - M4
     - 356
     - y 186.8 to 267.0
   * - Result link (``result_*``)
     - east
     - M4
     - 60
     - y 187.4 to 203.9
   * - AXI4-Lite (``s_axi_*``)
     - east
     - M4
     - 106
     - y 186.8 to 204.2
   * - TAP (``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``)
     - east
     - M4
     - 4
     - y 186.9 to 200.9
   * - Clocks (``clk``, ``axi_aclk``, ``jtag_tck``)
     - east
     - M4
     - 3
     - y 188.1, 204.3 and 189.2
   * - Resets (``rst_n``, ``axi_aresetn``, ``jtag_trst_n``)
     - east
     - M4
     - 3
     - y 190.1, 200.8 and 197.8
   * - Scan (``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``)
     - east
     - M4
     - 34
     - y 187.6 to 206.9
   * - ``pass_in``
     - north
     - M5
     - 522
     - x 95.244 to 322.284
   * - ``pass_out``
     - south
     - M5
     - 522
     - x 95.244 to 322.284
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 51 straps each
     - See `Supplies`_

The east and west pins are placed by the flow's pin placer anywhere in the band north of the macros (y 186.8 to 267.0 um), so their order within an interface can change between runs. Take their positions from the LEF abstract of the release run.

Bit ``i`` of ``pass_in`` and bit ``i`` of ``pass_out`` stand at the same x, so the chip's bus runs straight through the block with no jog. Bit 0 is at the west end (x = 95.244 um) and bit 521 at the east end (x = 322.284 um), and the 522 pins of each edge are spread over the key-store row's 227.44 um, 0.436 um apart on average. Each pin is 0.024 um wide on an M5 track (pitch 0.048 um, offset 0.012 um) and is moved to the nearest track that keeps clear of the block's M5 supply straps. Neighbouring pins are therefore 0.240 to 0.624 um apart, and 412 of the 521 gaps are 0.432 um. Route each bit of the chip's bus to its pin and do not assume an even pitch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period in func and bist
     - Period in shift
     - Relation
   * - ``core_clk``
     - ``clk``
     - 840 ps
     - 10 ns
     - Reference
   * - ``axi_clk``
     - ``axi_aclk``
     - 1680 ps
     - 10 ns
     - ``clk`` divided by two, rising edges aligned
   * - ``tck``
     - ``jtag_tck``
     - 20 ns
     - 20 ns
     - Asynchronous to both others

The block's constraints create ``axi_clk`` directly on ``axi_aclk`` with its rising edge at 0, which makes it synchronous with ``core_clk`` and aligned with each second core edge. At the top, generate ``axi_aclk`` from the source of ``clk``, declare it as ``clk`` divided by two (``create_generated_clock -divide_by 2``), and bring both rising edges to the pins together. Inside the block the AXI tree is balanced against the core tree. In shift mode both clocks run at 10 ns, so ``axi_aclk`` is then not divided.

Each port is timed on the rising edge of its clock, and each budget counts from the mean arrival of that clock at the registers inside. The external delays in ``constraints/common.sdc`` are the part of the period that the top may use outside the block, and the block uses the rest less the uncertainty (specification, Timing budgets). The constraints drive all inputs from ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max / min
     - Output load
   * - ``lookup_*``
     - ``core_clk``
     - 380 / 0 ps
     - 5 fF
   * - ``result_*``
     - ``core_clk``
     - 340 / 0 ps
     - 5 fF
   * - ``pass_in``, ``pass_out``
     - ``core_clk``
     - 420 / 0 ps
     - 10 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 670 / 0 ps
     - 5 fF
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - ``tck``
     - 8 / 0 ns
     - 5 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 10% of the period / 0 (84 ps in func, 1 ns in shift)
     - 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 10% of the period / 0 (168 ps in func, 1 ns in shift)
     - 5 fF
   * - ``rst_n``, ``axi_aresetn``, ``jtag_trst_n``
     - none
     - 840 ps from the pin to the first synchronizer stages, no hold check
     - 

``jtag_tdo`` changes on the falling edge of TCK and is captured on the next rising edge.

Because the budgets count from the register mean, the top's registers on each link must see the edge when the registers inside do. Balance the block as one sink of ``clk`` whose latency is its register mean at each corner, and give ``axi_aclk`` the same latency. ``make check-skew`` prints the mean at SS and FF on the final database. The table gives the figures of release run r35 (designed clock distribution, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register mean
     - Earliest and latest register
     - Source
   * - ``core_clk``
     - SS
     - 465.0 ps over 12,977 flip-flops; 431.4 ps over the 1,964 port registers
     - 428.4 ps (pass-through stage one), 495.8 ps (table update)
     - Run r35, ``make check-skew`` and sign-off's clocks group
   * - ``core_clk``
     - TT
     - 330.6 ps over the port registers
     -
     - Run r35, sign-off's clocks group
   * - ``core_clk``
     - FF
     - 292.9 ps over 12,977 flip-flops; 273.1 ps over the port registers
     - 259.5 ps (pass-through stage one), 318.4 ps (cookie unit)
     - Run r35, ``make check-skew`` and sign-off's clocks group
   * - ``axi_clk``
     - SS, TT, FF
     - 433.4, 323.3 and 258.0 ps over its 98 port registers
     - within 3.7 ps of that mean
     - Run r35, sign-off's clocks group
   * - ``tck``
     - any
     - not balanced (170.8 ps at SS over its 22 port registers)
     -
     - Run r35

The SRAM clock pins arrive 24.7 to 46.2 ps ahead of the register mean at SS (run r35), as the distribution intends. The port registers lie within 31.9 ps of their mean at SS; the earliest are the pass-through stage one, which captures ``pass_in`` (run r35).

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, so the top needs no synchronizer. Hold each reset low for at least its minimum length (interface page, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - The table pipeline, result queue, registers, secret, backend table, counters and ``ENABLE``. BIST stops, and the table clear then runs for about 300 cycles
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 8 ``axi_aclk`` cycles
     - The AXI slave only
   * - ``jtag_trst_n``
     - ``jtag_tck``
     - 2 ``jtag_tck`` cycles and 16 ``clk`` cycles
     - The TAP and the BIST result. If BIST is running or draining, it stops and the table clear runs; otherwise the table and lookups are not affected

Hold ``jtag_tms`` high while ``jtag_trst_n`` is released. TRST resets the TAP directly with no synchronizer, and TMS high keeps the controller in Test-Logic-Reset whichever TCK edge first sees the release. The pass-through registers are never reset.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 4'b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32 bits, 0x1F7A00D3, selected after TAP reset
   * - ``RUNBIST``
     - 4'b1001
     - 13-bit BIST result (bit 0 done, bit 1 pass, bits 12:2 one fail flag per macro)
   * - ``BYPASS``
     - 4'b1111
     - 1 bit, also selected by any other code

Update-IR with RUNBIST starts the memory BIST once. The block drops ``lookup_ready``, lets the lookups and updates in flight finish, and tests all eleven macros at once at core rate. The key store sets the length at about 28,700 core cycles (24 us), and the table clear follows, so the table is empty afterwards. Read the result under RUNBIST or in ``BIST_STATUS`` over AXI. In run r35 the gate-level BIST of the final netlist read the result 30,000 core cycles after RUNBIST (core cycle 30,921) and found it done and passing, with no fail flag on any of the eleven macros, from each of three random start states.

Every flip-flop on ``core_clk`` and ``axi_clk`` is a scan flip-flop, in sixteen chains stitched by location. The TAP and the first two stages of each reset synchronizer stay out of the chains, and the clock gates take ``scan_en`` as their test enable. ``scan_mode`` is read by no cell and only selects the mode's constraints. The scan flip-flops shift through their inverting outputs, so a bit is inverted at each stage. The flow writes each chain's order from ``scan_in`` to ``scan_out`` at placement, in ``scan_chains.txt`` among the flow's results.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Length, run r35
     - Length, run r16
   * - 0 to 14
     - ``clk``
     - 864 to 866
     - 836 or 837
   * - 15
     - ``axi_aclk``
     - 148
     - 148

The lengths follow the placement; those of run r35 are the release's, from its chain file. Each mode holds ``scan_en`` constant, so no mode times its change. Change ``scan_en`` at least 8.4 ns before the next capturing edge, because the flow built its paths for ten core periods.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Its mesh ends in M8 and M9 straps of 2.0 um, eight pairs of ``VDD`` and ``VSS`` per 50 um. In the floorplan of the current flow each net has 51 vertical M9 straps (``VDD`` at x 3.971 to 316.471 um, ``VSS`` at x 7.096 to 319.596 um, both 6.25 um apart) and 43 horizontal M8 straps, and the M9 straps are the supply pins of the abstract.

The block is fed from 6 x 5 bumps at 50 um pitch, centred on the die, with ``VDD`` where column plus row is even and ``VSS`` where it is odd. Each bump's 16 um pad covers two M9 straps of its own net. Place the chip's bumps at these positions, measured from the block's origin.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x 36.784
     - x 86.784
     - x 136.784
     - x 186.784
     - x 236.784
     - x 286.784
   * - 235
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 185
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 135
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 85
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 35
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

``scripts/bump_map.tcl`` writes the same map for the drop analysis (``signoff/bumps.toml``) and feeds each bump at five points on each strap under its pad.

Sign-off measured 184.7 mW at FF over the workload window, the power virus (run r35). At 0.77 V, the FF supply at which drop is judged, that is 240 mA per rail. Divided evenly over the fifteen bumps of each net, a bump carries 16.0 mA at the virus power and 19.2 mA at 1.2 times it. Sign-off reports no current per bump, so these are means, and bumps over the densest logic carry more.

The specification gives the block 3% of static drop per rail at 1.2 times the virus power at FF, which is 2.5% (19.25 mV) at the virus power itself. The block's analysis feeds each rail only at its bumps, so this share counts from the bump to the cells. The drop of the package, the bumps and the chip's distribution ahead of them adds to it, and the chip's budget must hold the sum. Run r35 measured 1.65% (12.7 mV) on VDD and 1.55% on VSS in the block alone, so the block uses 66% of its share at the virus power; run r16, on the earlier grid, measured 5.58%.

Keep-outs
---------

Signals use M1 to M7, and M8 and M9 carry only the supply mesh, which takes about two thirds of each of those layers. The LEF abstract blocks each layer that the block occupies over its whole outline, so route no top-level signal across the block. A chip bus that has to cross it uses the pass-through bus.

Views and constraints
---------------------

``make handoff``, given the run's name in ``HANDOFF_RUN``, writes the views of the routed database into ``build/handoff``, with ``MANIFEST.txt`` naming the run, the commit and each file's corner or mode.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``glassfish_ft.gds``
     - Merged GDS for the chip's stream-out. The kit's SRAM macros have no layout, so they are empty cells
   * - Abstract
     - ``glassfish_ft.lef``
     - Placement and routing at the top, with signal pins, ``VDD`` and ``VSS`` on M9 and obstructions over each used layer
   * - Timing models
     - ``glassfish_ft_SS.lib``, ``glassfish_ft_TT.lib``, ``glassfish_ft_FF.lib``
     - Top-level timing in func mode at each corner, with the block's clock tree propagated
   * - Netlist
     - ``glassfish_ft.v``
     - Simulation and flat timing. Taps, fill and decap are left out, and supplies are not connected
   * - Netlist with supplies
     - ``glassfish_ft_pg.v``
     - Chip LVS and power-aware checks, all cells with their supply pins
   * - Parasitics
     - ``glassfish_ft_SS.spef``, ``glassfish_ft_TT.spef``, ``glassfish_ft_FF.spef``
     - Flat timing with ``glassfish_ft.v``. The kit's extraction rules have one corner, so the three files are one extraction
   * - Constraints
     - ``glassfish_ft_func.sdc``, ``glassfish_ft_shift.sdc``, ``glassfish_ft_bist.sdc``
     - Each mode's constraints as read at SS with the tree built, without the input driving cells
   * - Sign-off summary
     - ``signoff_summary.txt`` and copies under ``signoff/``
     - Worst paths of each mode and corner and the worst drop of each net, from the sign-off run

The handoff constraints leave out ``set_driving_cell``, because the timing model would count the driver of the clock port into each arc (25 ps) and the top counts its own driver again. Time each mode with its constraints. Use func for normal operation, shift for scan shift at 10 ns, and bist for the memory BIST, whose clocks are those of func. ``constraints/flow.sdc`` is for implementation only and frees the scan controls, so do not use it at the top. To simulate either netlist, use the project's models of the three macros in ``sim/``, because the kit ships none that is correct for the register file and its RAM models OR the write data into the word.

Open items
----------

These are the open items of release 1.0's sign-off, release run r35, as listed in ``signoff/pending``. Function, equivalence with the RTL, DRC, LVS, the static drop, port-register skew and core skew pass in r35. The ECO stage, which should have repaired the setup, hold and slew misses, did not route, so the figures are those of the routed layout before repair.

.. list-table::
   :header-rows: 1

   * - Item
     - State in run r35
     - What it means at the top
   * - Setup
     - -78.2 ps at SS (195 endpoints, in the key-store join), +81.3 ps at TT and +124.3 ps at FF
     - The block does not run at 840 ps at SS. The worst paths are inside the block; the output ports meet their budgets (output setup +112.6 ps at SS)
   * - Hold
     - +3.3 ps at SS, -5.0 ps at TT (2 endpoints) and -10.7 ps at FF (5 endpoints), on scan-shift paths from the pass-through stage two into key-store write-data registers
     - Scan shift can lose a bit on those paths at the fast corner; functional paths meet hold
   * - Slew
     - 237 pins over 320 ps at SS, 195 of them the far ends of pass-through crossings; no capacitance miss
     - Those bits of the pass-through bus have slow edges at stage two
   * - Clock slew
     - 66.4 ps at TT against 60 ps at 29 stage-two clock pins
     - Those registers see slower clock edges than the specification allows
   * - Routing
     - 1 router marker (M3 corner spacing), no open or short
     - One spacing error in the layout