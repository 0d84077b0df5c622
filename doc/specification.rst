Glassfish-FT specification
==========================

Glassfish-FT is the connection table of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two core cycles (595 Mpps at 1.19 GHz), finds the flow in a two-bank bucketed hash table, confirms it against the full 5-tuple, and returns the flow's backend. A miss below the occupancy threshold is inserted. Above it, a SYN gets a SYN cookie and a returning ACK is checked against its cookie. The block also carries the port's 522-bit MAC-to-buffer bus from its north edge to its south edge through two register stages.

The block is one hardened level, ``glassfish_ft``, in ASAP7, timed, placed and signed off flat. Its ports, results, registers and reset behaviour are given in the interface page (Glassfish-FT interface), and the rules of the decision stage in the update-pipeline page (Table update pipeline). This page gives the structure, the sizes and the margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lookup_ingress``
     - core
     - Input register, one lookup per two cycles on the even phase, credit count of everything in flight
   * - ``flow_hash``
     - core
     - CRC-32 of the tuple over two cycles: bucket index, fingerprint, alternate index, backend-table index
   * - ``fingerprint_hash``
     - 
     - The 8-bit hash of a fingerprint that gives the alternate bucket
   * - ``bucket_store``
     - core
     - The two bucket banks, read together in even cycles, one update per bank in odd cycles
   * - ``slot_match``
     - core
     - Fingerprint compare over 2 x ``SLOTS`` slots and the candidate pointers in slot order
   * - ``key_store``
     - core
     - Eight key-store slices as one 312-bit word, the key registers at the pin channels and the 296-bit compare
   * - ``table_update``
     - core
     - The decision stage and update list, inserts, renewals, deletes, reclaims, relocations, the table clear
   * - ``free_list``
     - core
     - Free bitmap in words 0 to 31 of the register file, summary register, prefetched free pointers, deleted and reclaimed pointers taken at their decision
   * - ``age_scrubber``
     - core
     - Walk of the buckets and insert times in spare slots, reclaim offers
   * - ``backend_table``
     - core
     - 128 x 6-bit backends in flip-flops behind one clock gate, written over AXI
   * - ``siphash_mac``
     - core
     - SipHash-1-3, four stages of two rounds, one round per cycle, one message every two cycles; 64-bit adds built from kit cells
   * - ``cookie_unit``
     - core
     - Time and key selection, cookie build for a SYN and check for an ACK
   * - ``result_egress``
     - core
     - In-order result queue and the result link
   * - ``pass_through``
     - core
     - Two register stages on the 522-bit bus, never stalled and never reset
   * - ``control_registers``
     - core
     - Registers, counters, cookie time and age counters
   * - ``axi_slave``
     - AXI
     - AXI4-Lite slave, toggle handshake to ``control_registers``
   * - ``tap_controller``
     - TCK
     - IEEE 1149.1 TAP with IDCODE, BYPASS and RUNBIST
   * - ``mbist_controller``
     - core
     - Checkerboard and March C- on all eleven macros at once

The wrappers ``bucket_ram``, ``key_ram``, ``bitmap_ram``, ``clock_gate``, ``reset_sync`` and ``bit_sync`` hold every macro, kit cell and synchronizer. Their ports and the connections between the units are listed in the units page (Units and their connections).

Table format
------------

A bucket word holds ``SLOTS`` slots of 32 bits, slot ``s`` in bits ``32s + 31`` to ``32s``.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 31
     - valid
   * - 30:11
     - fingerprint
   * - 10:0
     - key pointer

A key-store word holds the 296-bit tuple in bits 295:0, the backend in bits 301:296 and the 10-bit insert time in bits 311:302. Slice ``n`` holds bits ``39n + 38`` to ``39n``, so slice 7 alone holds the backend and the insert time, and a renewal or a scrubber time read uses slice 7 only.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Lookup in the input register
   * - 1 to 2
     - Hash, alternate index, backend-table index
   * - 1 to 8
     - SipHash for every lookup; the cookie fields enter with the fifth block in cycle 5
   * - 3
     - Bucket addresses registered at both banks, backend table read
   * - 4
     - Bucket words registered
   * - 5
     - Fingerprint compare, first candidate pointer
   * - 6
     - Key-store address and key registered at the pin channels
   * - 7
     - Key-store read and 296-bit compare; each pin channel registers its own partial match per candidate slot, and the four channels' masks are joined by an AND in cycle 9
   * - 9
     - Cookie built or checked
   * - 10
     - Decision, against the update list
   * - 11 to 12
     - Result queue and result register

A result leaves 13 cycles after its request when nothing contends. The latency run of the bench, which counts from the cycle of the lookup transfer to the cycle of the result transfer, measures 14, against the specification's limit of 22. Insert and renew writes to the key store are made on the same edge as the bucket write, in cycle 12. A lookup with a second fingerprint candidate holds the pipeline for a pair of cycles per further candidate, so that every lookup keeps its phase. Each further candidate from a false fingerprint match costs one key-store cycle. With 20-bit fingerprints and 2 x ``SLOTS`` = 8 slots read, a lookup meets a false match with a probability of about 8 in 2^20, so the lookup rate is not affected in practice.

The key-store port serves lookup reads first, then insert and renew writes, then scrubber reads. In the power-virus workload the spoofed SYNs and the new ACKs miss in the buckets and need no key-store read, so the port carries one insert write every four cycles and the scrubber uses the rest. Hits that renew their entries at full rate take every cycle of the port, with their reads in one phase and their writes in the other. A scrubber read that has waited eight cycles therefore takes the cycle of the next renewal that follows four writing decisions two cycles apart, and that renewal is not written (interface page, Aging). The lookups keep their rate, and the entry keeps its stored time. When no such renewal comes, because lookups with further candidates or inserts fill the port, a read that has waited ten cycles holds the pipeline for a pair of cycles and takes both cycles of the pair.

Each bank has its own update slot in every odd cycle, which gives four bank slots in four cycles against about three used by one insert, one reclaim and the scrubber's walk. Inserts and reclaims fall mostly on bank 0, so the scrubber keeps a bucket with expired entries in an offer stage for its reclaims while its walk reads the next buckets and their insert times, and a walk read on the reclaim's bank goes first. A lookup that deletes or inserts in every pair takes every slot of its bank. A delete's clear therefore lends its slot to the walk's read or a reclaim when the next decision can write that bank only at the clear's slot, and an insert into that slot then merges with the clear into one bank write, so an RST and a SYN of one flow in turn leave the walk every second slot of the bank. Lookups that write one bank at other buckets or slots in every pair leave the walk no slot there (interface page, Aging), and no arbitration can give it one without taking lookup cycles. Each bank is one single-port SRAM whose pair of cycles holds the lookup's read and one update, and each of these writes is a whole word of another bucket, so holding one back only moves its slot. A reclaim in a bucket that no lookup reads needs a read and a write of its own, and the walk stops at that bank until the traffic changes. The decision holds the pipeline for a missing free pointer only for a lookup that can insert, so a SYN that gets a cookie or an ACK that is rejected never waits. A delete or reclaim puts its pointer into the free list's queue at its decision, so with the table at 2,048 entries the insert after it takes that pointer without a hold. An insert waits for a pointer only when the queue had no place for a freed pointer, which then returns after the clear's bucket write, or when inserts come faster than one every four cycles and the free list's refill from its bitmap falls behind.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Use
   * - Bucket banks
     - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - 256 buckets of ``SLOTS`` x 32 bits
   * - Key store
     - ``fakeram7_2048x39``
     - 8
     - 20.33 x 166.6
     - One 312-bit word of 2048 entries, single port
   * - Free bitmap
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - Words 0 to 31 hold the 2048-bit free bitmap, words 32 to 63 are tested by BIST only

The macros cover 32,916 um2. They have a typical view only, so timing derates them by 10%, and their access time of 218 ps becomes 240 ps. Their inputs need 50 ps of hold at every corner. The kit ships no correct simulation model for the register file, and its RAM models OR the write data into the word, so the project's own models in ``sim/`` are used in every simulation and named in the sign-off configuration.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Setup / hold uncertainty
     - Note
   * - ``core_clk``
     - ``clk``
     - 840 ps
     - 25 / 10 ps
     - 10 ns in shift mode
   * - ``axi_clk``
     - ``axi_aclk``
     - 1680 ps
     - 50 / 10 ps
     - Core divided by two outside the block, rising edges aligned; timed with ``core_clk`` as one synchronous pair. 10 ns in shift mode
   * - ``tck``
     - ``jtag_tck``
     - 20 ns
     - 25 / 10 ps
     - Asynchronous to both others

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer in its own domain. Two plain flip-flops follow each synchronizer, and every synchronous reset and every reset status seen by another domain is taken from the second. An assertion that arrives just before a clock edge therefore reaches every user on the same edge. Every other flip-flop is a plain flip-flop that scan can replace.

The clock tree is built by a designed trunk and the flow's tree builder below it (Clock distribution, below), and its hooks are in ``flow/cts_pre.tcl``, ``flow/clock_trunk.tcl`` and ``flow/cts_post.tcl``. Clock wires are estimated on M5. The SRAM clock pins are taken off the clock net before the tree, so that the builder does not put the macros on a tree of their own, and are hung on the tree after it, ahead of their registers. That serves the read paths into the key compare and the slot match and leaves the macros' 50 ps input hold room. The AXI tree, about 150 sinks, comes out some 340 ps shorter than the core tree, and a chain of buffers at its root, measured as it is built, brings its mean arrival within about 10 ps of the core tree's, since the two clocks are one synchronous pair. The constraints are then read again with the tree built, so that the port budgets count from the mean arrival, and setup and hold are repaired at both corners.

The AXI slave passes each access to ``control_registers`` by a toggle handshake. The two clocks are one synchronous pair, so the handshake is timed as ordinary paths of at least one core period. The TCK crossings (the RUNBIST start toggle and the 13 result bits) use two-stage synchronizers, bounded by a maximum delay of one core period. The result bits cross independently, so the TAP takes a result with done set only from a sample that has done high on the TCK edges on both sides of it, when no bit can have been changing.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - 840 ps, 1680 ps, 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - 10 ns, 10 ns, 20 ns
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - ``constraints/bist.sdc``
     - as ``func``
     - BIST owns every macro port

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock enters at the ``clk`` pin on the east edge of the north band. A trunk of placed buffers carries it west to a centre point just above the middle of the key-store row, and from there one branch runs to a tap in each sink region. The flow's tree builder then builds a tree below each tap and below each clock gate, and nothing above them. The trunk is built by ``flow/clock_trunk.tcl``, which ``flow/cts_pre.tcl`` sources once the SRAM clock pins are off the net. It hands the builder its nets through ``CTS_ARGS`` (``-clk_nets`` with the taps, the two gated nets and the AXI and TCK clocks), so any other ``CTS_*`` setting is ignored.

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - What it clocks
   * - ``north_west``, ``north_east``
     - 1,531 each
     - The north band without stage one, split at the median x of its registers
   * - ``north_edge``
     - 522
     - Pass-through stage one, chosen by name
   * - ``west_upper``, ``west_lower``
     - 1,920 each
     - The west block between the bucket banks and the row, split at the median y
   * - ``channel_0`` to ``channel_3``
     - 680, 1,122, 384, 16
     - The registers in each key-store channel
   * - ``south``
     - 522
     - Pass-through stage two, chosen by name, and any other register under the row
   * - ``gate_u_lookup_clock_gate.u_icg``
     - 2,061
     - The lookup pipeline behind its clock gate
   * - ``gate_u_backend_table.u_gate.u_icg``
     - 768
     - The backend table behind its clock gate

The register counts are those of the placement of trial ck7 (run r28, run record Clock distribution trial). Each tap buffer stands at the centroid of its registers, in the middle of its channel for a channel tap, and outside the pass-through fences. A clock gate is fed by a branch of its own and stays where placement put it, so its enable paths keep their length.

The trunk is made of ``BUFx12f_ASAP7_75t_L`` with at most 60 um of wire between two buffers. Every branch runs along the north band at the height of the centre and then turns towards its tap. A branch to a point under the row goes down the nearest channel, because no buffer can stand over a macro, so the branch to the south band has four buffers and the last two of them stand in channel 1. An unbuffered crossing on upper metal was not used. This OpenROAD has no layer range for a single net (``set_routing_layers -clock`` binds every clock net), and the placement estimate models every clock wire on M5. In the platform's figures M5 has 1.5 times the resistance of M7 per um and 1.2 times its capacitance, so a 170 um crossing routed on M7 would be about 1.8 times faster than estimated, and the taps would be balanced on the wrong figure. The trunk nets get the non-default rule ``clock_trunk``, double spacing on M2 to M7 at the default width. Every layer from M2 up is rect-only in the kit, and with double width as well the trunk's wires left 161 of the 165 router markers after five passes of release run r31.

Balancing
~~~~~~~~~

The builder balances each tap on its own, and never a gated tree against the rest. The taps therefore come out of the builder with mean arrivals that differ by up to 130 ps at the slow corner. ``flow/cts_post.tcl`` measures the mean arrival of each tap's registers at the slow corner with placement parasitics and pads every early tap up to the latest one. The pads stand right ahead of the tap buffer or the clock gate. A ``BUFx4_ASAP7_75t_L`` pad adds about 25 ps there, and a ``BUFx3_ASAP7_75t_L`` about 15 ps, which serves for the last part of a gap. In trial ck7 this took 41 pads and left the tap means within 9.5 ps of each other at the slow corner and 14.9 ps at the fast one.

The SRAM clock pins are hung on the tree before the taps are balanced, so each SRAM moves with its tap. Each SRAM gets a buffer fed two levels above its nearest leaf, with a repeater at the pin where the pin is more than 40 um away. A key-store pin hangs on the tap of its own channel, and no SRAM hangs on a gated tree or on a pass-through tap. An SRAM that arrives less than 20 ps before the mean of its tap's registers moves up a level, first inside the tap and then, after the balance, through the tap's pads. An SRAM that then arrives more than 25 ps before the flip-flop mean at SS gets a ``BUFx2_ASAP7_75t_L`` ahead of its buffer, about 22 ps, until it is within 25 ps, because the skew limit holds over every sink of the core clock. The AXI tree is then brought to the core mean by its chain of root buffers.

Limits and checks
~~~~~~~~~~~~~~~~~

The spread of the core clock over every sink, the flip-flops and the eleven SRAM clock pins alike, must be at most 80 ps at SS and at FF (``make check-skew``), and every port register must lie within 42 ps of the mean arrival (sign-off's clocks check). ``make check-skew`` prints the mean, earliest and latest arrival of each region (north band, west block, each channel, south band) and of each unit against the flip-flop mean, and each SRAM clock pin against that mean, so that you can see where the spread comes from. Without a parasitics file it estimates clock wires on M5, as the tree step does. On the final layout of run r16 that estimate gave 116.2 ps, the extracted parasitics 137.9 ps and the platform's average wire 262.0 ps at SS, so expect the figure on extracted parasitics to be 20 ps or so above the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - Stock tree (trial ck3)
     - Trunk and taps (trial ck7)
   * - Core skew at SS / FF
     - 120.2 / 113.3 ps
     - 44.7 / 46.4 ps
   * - Stage two against the mean at SS
     - -8.8 to +89.5 ps
     - -14.4 to +13.5 ps
   * - Mean insertion delay at SS / FF
     - 526.8 / 335.9 ps
     - 470.0 / 293.3 ps
   * - Clock buffers and inverters on ``core_clk``
     - 1,531
     - 1,325

The clock slew at a register's clock pin must be at most 60 ps at TT (sign-off's clocks check). The two strip taps, ``north_edge`` and ``south``, each clock one row of 522 registers, and the builder's leaves there take 40 to 45 registers along 60 to 97 um of the strip. On the routed layout of release run r35 two south leaves reached 66.4 and 63.9 ps at TT. The ECO stage (``flow/eco.tcl``) therefore splits every clock net whose register clock pins are over 60 ps at the slow corner on extracted parasitics, which is about 56.6 ps at TT on r35's layout: a second buffer, fed from the same parent net, takes the half of the registers beyond the median along the net's longer side, each half is driven by a ``BUFx12_ASAP7_75t_L`` in place of the leaf's ``BUFx24_ASAP7_75t_L`` (a leaf buffer no larger than that keeps its size), and each buffer stands at the centre of its half. No register changes tree level, and with half the strength on half the load the driver's delay stays, so only the shorter wire makes the registers earlier. Only leaves driven by a buffer are split, never a clock gate. On r35's layout this split five leaves, three of the south tap and two of ``north_edge`` (trial r39, run record ECO trial r39). Their new nets have no extracted parasitics until the layout is routed again, and the ECO's repair counts them, and the nets of the cells it adds, as wires of no length.

Test
----

Every flip-flop on ``core_clk`` and ``axi_clk`` becomes a scan flip-flop, in sixteen chains stitched by location: fifteen on ``core_clk`` and one on ``axi_clk``. No chain mixes clocks, so no lockup latch is needed. The TAP and the first two stages of each reset synchronizer keep their asynchronous resets and stay out of the chains. Clock gates are ICG cells whose test enable is ``scan_en``. The scan output of each pass-through stage-one flip-flop leaves through a buffer of its own, because its functional output drives a dont-touch crossing buffer that repair cannot put a buffer in front of.

RUNBIST runs the memory BIST from the TAP. BIST first drops ``lookup_ready`` and waits until every taken lookup has its result and every update is written. All eleven macros are then tested at once at core rate. The key store sets the length: 2048 words and 14 operations a word (4 of checkerboard and 10 of March C-) take about 28,700 cycles, or 24 us.

Floorplan
---------

The outline follows from 53% utilization, counted as standard cells and macros over the core area, with the width 1.2 times the height. The plan sized it from about 9,000 um2 of standard cells and 32,916 um2 of macros: 41,916 / 0.53 = 79,090 um2, a height of 257 um and a width of 308 um. At RTL freeze the detailed placement of the frozen RTL on that outline measured 12,634.9 um2 of standard cells, taps and port and repair buffers included, and 32,915.9 um2 of macros (run r13, run record Placed timing at RTL freeze, and the outline). The core therefore needs 45,550.8 / 0.53 = 85,945 um2, a height of sqrt(85,945 / 1.2) = 267.6 um and a width of 321.1 um, which the rows and sites round to 321.408 x 267.84 um (5952 sites by 992 rows, 52.9%). With a margin of 1.08 um the die is 323.568 x 270.0 um, 87,363 um2. Clock-tree and hold buffers come on top of the placed figure.

The eight key-store macros stand in one row just north of a standard-cell band of about 15 um along the south edge, in four facing pairs. Each pair shares a pin channel of about 16 um, and the backs of neighbouring pairs abut, so the row is 8 x 20.33 + 4 x 16 = 227 um wide and reaches from 15 um to 182 um. The row is mirrored so that the read-data pins are at its north end, nearest the decision logic. Each channel holds its two macros' 78 key bits, their compare, a register of its own partial match for each candidate slot and result buffer, and their hold buffers. The four channels' partial-match registers meet in one AND in the next cycle, so no wire across the row lies between a macro's read data and a register. Every compared candidate leaves its pointer and channel 3's backend and insert time in registers of its slot and result buffer, on an enable of registered terms only, and in the next cycle the joined mask picks those of the first full match in candidate order (the lowest slot); they are read only when the mask is not zero.

The two bucket banks stand against the west edge with their pins facing east, one above the other and 1.1 um apart (169.1 um together). Each bank's lowest read-data pin lies 0.048 um above its lower edge, so with the banks flush its wire broke M4 spacing to the lower bank, the one router marker of run r27. The free-bitmap register file sits above them with its centre under the first bump column (x = 36.8 um), because the drop analysis lumps a macro's current at its centre and the file's first place at the west edge, 30 um from that column, was the worst point of the grid in run r16. Slot match, table update and the free list fill the space between the bucket banks and the key store. The band north of the macros, about 81 um deep below the stage-one strip, holds lookup ingress and hash at the west, the SipHash stages and the cookie unit in the middle, and the result queue, registers, AXI slave, TAP and BIST controller at the east.

The pass-through bus runs straight through the block over the whole width of the key-store row. Bit ``i`` of ``pass_in`` enters the north edge and bit ``i`` of ``pass_out`` leaves the south edge at the same x, so the chip's bus needs no jog. The 522 pins of each edge are spread evenly over the row's 227.44 um, bit 0 at the west end (x = 95.24 um) and bit 521 at the east end (x = 322.28 um), 227.04 um apart, so neighbouring pins are 0.436 um apart on average and 0.240 to 0.624 um apart where a strap moves a pin. Each pin is an M5 pin 0.024 x 0.084 um on an M5 track (pitch 0.048 um, offset 0.012 um), moved to the nearest track that keeps clear of the core grid's M5 straps. The first stage stands in a strip 6.48 um deep along the north edge and the second stage in a strip of the same depth along the south edge, each over the row's width, so every bit's two registers and its pins lie on one vertical line. The bus crosses the key-store macros on M5 and M7, about 260 um with no room for a repeater, so the crossing takes the full cycle between the stages. Each crossing is driven by one BUFx16f just south of the stage-one strip, and repair leaves the crossing nets alone. Repair would otherwise buffer each of them for slew (2,824 buffers on 601 nets in run r25), and legalization could put those buffers only into the key-store channels, so every bit would jog sideways into a channel. Since the scan flip-flop has only QN, an inverter stands between each crossing and its stage-two flip-flop; it is placed one row north of the stage-two strip at the bit's x, so that the crossing buffer, not the inverter, drives the long wire. Left to global placement, 494 of the 522 inverters stood in the north half in run r33 and drove up to 250 um each. The global route takes the crossing nets as clock nets (``flow/grt_pre.tcl``), so that they keep to M4 to M7 outside the gcells of their pins, and the flow makes them signal nets again before its repair. As signal nets the global router laid them partly on M3 through the north band, and 195 crossings missed the slew limit at their inverter in run r35; with the change, 28 crossing loads were over the limit on global-route parasitics in trial r36, against 200 in r35. The global router's clock layer range binds every clock net, so the crossings cannot be held to M7 alone: with M6 and M7 as the clock layers for the whole global route, so that their vertical run would be on M7 (12.5 ohm/um against M5's 19.3 in the platform's RC table), the global route had not removed its overflow after 30 extra iterations in release run r40, against 12 with M4 to M7, and the flow keeps M4 to M7. On r40's routed layout 194 crossing loads were still over the limit, against 28 on the global-route estimate: the extracted crossings carry up to 50.7 fF of coupling capacitance along their 253 um, up to three times their capacitance to ground, and the estimate has none. A crossing with little coupling meets the limit even on M5, so the crossings' spacing, not their layer, decides the slew. Double spacing for the crossing nets (a non-default rule) was tried and dropped: given before the global route it moved the crossings from M7 to M5 (trial r42), and given to the detailed router it made the first pass on r40's ECO database 2.6 times slower on M2 to M7 and slower still on M5 to M7, about eight hours for the whole routing, while the same database without the rule routed at r40's own pace. The crossings' slew therefore stays open (run record Release run r40). The repair after global routing fixes slew to 20% under the limit (``GRT_SLEW_MARGIN``) and leaves the crossings alone, so that other nets keep their slew after detailed routing adds its coupling.

In release run r21 the 522 ``pass_in`` pins were placed as one group at the minimum pitch and took 50 um (x 184 to 234 um). Their stage-one registers and 1,044 input buffers stood in that column, and global routing overflowed there vertically and in the key-store channel below it horizontally. Spread over the row, the bus's demand is spread over the row like its pins.

Pins follow the interface: lookup on the west edge, result, AXI, TAP, clocks, resets and scan on the east edge, ``pass_in`` on the north edge and ``pass_out`` on the south edge.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps under a bump array at 50 um pitch in which VDD and VSS bumps alternate. Each macro gets M5 straps over its M4 supply pins. Signals use M1 to M7 only. The IR analysis feeds each rail only at its own bumps, and the bump map is written by a script from the outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - Rails of 0.018 um on every row
   * - M5
     - Pairs of 0.12 um, 0.072 um apart, every 5.4 um; 0.12 um every 2.7 um over the key-store slices, which the pass-through bus crosses, and 0.504 um every 2.7 um over the bucket banks and the register file
   * - M6
     - Pairs of 0.288 um every 5.4 um
   * - M7
     - Pairs of 0.544 um every 10.8 um
   * - M8, M9
     - VDD and VSS straps of 2.0 um alternating 1.125 um apart, eight pairs per 50 um

M5 to M7 carry signals, so their straps stay narrow. Wider straps there cost routing: M5 at 0.216 um every 2.7 um raised global placement's congestion estimate from 136 to 581 (run r20), and M6 and M7 twice as wide left 4,711 of global-route overflow against 282 (run r21). M8 and M9 carry no signals, so each net takes about a third of each layer, the densest pattern the deck allows at 2.0 um (minimum spacing 1.0 um). Each bump line lies midway between a VDD and a VSS strap, so each 16 um pad covers two whole straps of its own net and joins them by vias. The bump map feeds each bump at five points on each of those straps. With three pairs per 50 um and one strap's points a bump, sign-off measured 5.58% in run r16.

The specification allows 3% of static drop per rail at 1.2 times the virus power at the FF corner (0.77 V). Static drop scales with current, so the limit at the virus power itself is 3% / 1.2 = 2.5% (19 mV). Every clock-tree cell must stay within 2% at 1.2 times, which is 1.67% (12.8 mV) at the measured power, and the project's own script checks it. In release run r35 the worst drop lay beside a crossing driver, in the rows just south of the stage-one strip where the 522 BUFx16f switch the bus's random data. Before global routing the flow therefore moves every clock-tree cell that stands in those rows 15 um south (``flow/grt_pre.tcl``), since a leaf buffer there dropped 1.768% in release run r51.

SRAM power uses the specification's estimates at one access per cycle: 4 mW per bucket bank, 2.5 mW per key-store slice and 1 mW for the register file, 29 mW together. They are estimates, because the kit's macro views carry no measured power. Sign-off adds them to the power that the kit Liberty gives each macro at the workload's activity, so the macros count 69.2 mW in run r27, of which 40.2 mW come from the kit Liberty and 29.0 mW from the estimates. The plan expected about 100 mW for the block with about 70 mW of logic, and run r27 reported 189.1 mW at the FF corner (r16: 194.1 mW). On the grid of this section run r27 measured 1.72% (13.2 mV) on VDD and 1.55% on VSS, and 1.715% at the worst clock-tree cell, which stands at the worst point of the block.

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The power virus is the workload run of the testbench (``+test=workload``, seed 1, 840 ps clock). SYNs of new flows alternate with ACKs that return their cookies, and the threshold follows the occupancy, so inserts, cookies and reclaims run together at the full lookup rate. Sign-off's power check counts the activity of this run between its figures ``workload_start_ns`` and ``workload_end_ns`` and reports power in mode ``func`` at the FF corner.

``make virus VIRUS_SIGNOFF=folder`` writes the vectors of that window, where the folder is a sign-off output folder (``build/signoff-full`` by default). The target runs the workload with a port dump bound into the testbench, which leaves the testbench's own runs unchanged, and writes three files into ``build/virus``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``virus_vectors.txt``
     - Every input port and the expected outputs at each rising edge of ``clk`` in the window, one line per edge in hexadecimal, under a header that names the columns
   * - ``activity.tcl``
     - The activity file that the sign-off run's power check read, copied from its folder
   * - ``summary.txt``
     - Window, lookup rate, inserts, cookies, reclaims and the accesses per cycle of every macro

A line of the vectors holds the inputs as the edge samples them and the outputs as they are driven just before it. The AXI clock toggles on every rising edge of ``clk``, so its column gives its level after the edge, and 1 marks an edge that is also a rising AXI edge. ``jtag_tck`` runs free and is given as its level at the falling edge of ``clk`` before the line's edge. ``scan_out`` is left out, because the RTL ties it to 0 and the flow stitches the chains. For the window of runs r16 and r35 the file holds 16.5 MB, so it stays in ``build/``.

The target fails unless the run passes, its window equals the sign-off run's, and every port bit of the vectors agrees with the activity file within 2.5 toggles and 2.5 cycles of high time. ``make virus-bad`` cuts the dump in the middle of a line and must see the writer fail.

On the RTL of commit 0c4b459 the window of run r16 holds the events below, and ``make virus`` on the sign-off folder of release run r35 (same RTL and bench) gave the same window and the same figures. Its 968 input and 625 output bits agree with the activity file of run r35 within 1.01 toggles, and the macro enables equal that file's enable duty to four places, so the figures also describe r35's netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window of runs r16 and r35
   * - Window
     - 10,243.4 to 38,834.0 ns (28,590.6 ns)
   * - Cycles
     - 34,036 core cycles, 17,018 AXI cycles
   * - Lookups taken
     - 17,017 (595.2 Mpps)
   * - Inserts
     - 5,729
   * - Cookies issued
     - 6,809
   * - Cookies accepted
     - 6,808
   * - Reclaims
     - 5,442
   * - Hits
     - 1,700
   * - Relocations
     - 617

A bucket bank or key-store slice makes one access per cycle in which its chip enable is asserted. The register file has a read and a write port, so it can make two.

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads per cycle
     - Writes per cycle
     - Accesses per cycle
   * - Bucket bank 0
     - 0.521
     - 0.199
     - 0.720
   * - Bucket bank 1
     - 0.591
     - 0.165
     - 0.756
   * - Key-store slices 0 to 6, each
     - 0.050
     - 0.168
     - 0.218
   * - Key-store slice 7
     - 0.211
     - 0.168
     - 0.379
   * - Free bitmap
     - 0.348
     - 0.348
     - 0.695

No macro is accessed in every cycle. The key store reads only for the hits and writes once per insert, and slice 7, which holds the insert time, also serves the scrubber's reads. The estimates therefore assume more accesses than this workload makes.

.. generated by scripts/virus/power_table.py (make virus-power VIRUS_RUN=r35)

Macro power in sign-off run r35, test=workload over 28,590.6 ns, mode func, corner FF (mW):

.. list-table::
   :header-rows: 1
   :widths: 14 20 7 12 10 10 10 10

   * - Memory
     - Macro
     - Count
     - Kit Liberty, each
     - Estimate, each
     - Kit Liberty
     - Estimates
     - Counted
   * - Bucket banks
     - ``fakeram7_256x256``
     - 2
     - 3.44 to 3.49
     - 4.0
     - 6.94
     - 8.0
     - 14.94
   * - Key store
     - ``fakeram7_2048x39``
     - 8
     - 3.34 to 3.36
     - 2.5
     - 26.77
     - 20.0
     - 46.77
   * - Free bitmap
     - ``fakeregfile_64x64``
     - 1
     - 6.55
     - 1.0
     - 6.55
     - 1.0
     - 7.55
   * - All macros
     -
     - 11
     -
     -
     - 40.26
     - 29.0
     - 69.26

Power by group in sign-off run r35 (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 10

   * - Group
     - Power
   * - Clock network
     - 26.08
   * - Sequential cells
     - 32.56
   * - Combinational cells
     - 56.78
   * - Macros, with the specification's estimates
     - 69.26
   * - Pads
     - 0.00
   * - Total
     - 184.68
   * - Internal, every instance
     - 107.21
   * - Switching, every instance
     - 46.84
   * - Leakage, every instance
     - 1.63
   * - Specification's SRAM estimates
     - 29.00

The first five groups add up to the total, and so do the three kinds of power with the estimates, which sign-off adds to the macros alone. The kit Liberty's part of the macros is almost all clock-pin energy. The kit's views charge 1.345 pJ for each rise and each fall of a clock pin whether the macro is enabled or not, which gives 3.20 mW per clock pin at 1.19 GHz, and the register file has two clock pins. That part does not follow the access rate. The kit has one view of each macro, typical at 0.7 V, and the power check reads it beside the FF cell libraries.

When a later sign-off run replaces r35, ``make virus-power VIRUS_SIGNOFF=folder VIRUS_RUN=name`` prints the two power tables above for it. The script stops unless the kit Liberty's macro power and the estimates add up to sign-off's macro power and total, and ``make virus-power-bad`` must see it stop on a copy of the run's instance table with bucket bank 1 doubled.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
   * - Key-store read and compare
     - 240 ps access with the 10% derate, 90 ps compare, 100 ps for the enable of the channel's own partial-match registers, 25 ps setup and 25 ps uncertainty: about 480 of 840 ps; the AND of the four channels' masks starts the next cycle from registers. With one AND across the row in the same cycle (RTL 1ba345d) placement measured 865 to 882 ps (runs r13 and r15) and the routed layout 1,470 ps, where the path crossed three times between a channel and the join over unbuffered wires (run r16), which is why the join moved to the next cycle
   * - SipHash round
     - Two 64-bit adds, the message XORs, two XORs and the stage mux; each add is a Kogge-Stone tree of eight inverting kit cells, 191 ps on SLVT without wires, and the round needs low-Vt cells within the 35% SLVT share
   * - Pass-through input
     - 840 - 420 - 25 = 395 ps from the pin to stage one, counted from the mean clock arrival
   * - Pass-through crossing
     - Stage one to stage two, about 260 um straight down over the key-store row, in one cycle
   * - Pass-through output
     - 395 ps from the mean clock arrival at stage two to the south pins
   * - Lookup input
     - 840 - 380 - 25 = 435 ps from the west pins to the input register
   * - Result output
     - 840 - 340 - 25 = 475 ps from the result register to the east pins

Sizing
------

The slot count ``SLOTS`` is the sizing parameter, from four to eight. It changes the slot compare, the free-slot search and the update list, and it does not change the macros, which stay at 256 x 256. It was set once at the first synthesis to bring the cell count nearest 50,000. That synthesis gave 90,718 cells at eight slots and 76,321 at four, both above 50,000, so the released value is 4. The run record (Sizing of SLOTS at the first synthesis) gives the figures.

RTL freeze
----------

The RTL is frozen at the commit that brought the SipHash adders of kit cells (the sources in ``rtl/`` have not changed since). The last changes before the freeze, each with its reason, were one clock gate for the backend table in place of one per entry (128 gated clock nets overflowed global routing in the first clock-tree trial), sixteen copies of the SipHash round-1 select register (its buffer tree took 167 ps after placement), and the 64-bit adds as Kogge-Stone trees of inverting kit cells (ABC's mapping took about 300 ps an add after placement). Later changes to the RTL need a reason from a report, a review or a failing test, and reopen the outline above.

Two changes were made after the freeze. In commit 45d44ab the key-store channels register their own partial matches and are joined in the next cycle (section Floorplan), because the join across the row was the worst path after placement (-90.5 ps, run r13) and after routing (-746.7 ps, run r16); it added 48 flip-flops. In the next RTL change the matching entry's pointer, backend and insert time are kept per candidate slot and picked by the joined mask, because their enable from channel 3's partial match was placed as far as 140 um from the channel (-80.6 to -125.4 ps after placement, run r22); it adds 432 flip-flops. Port behaviour is unchanged by either. The global placement of the RTL with both changes measured 53.1% utilization on the derived outline (cells 12,765 um2, run r23), within the floorplan check's 53 +- 3%, so the outline stands, and its detailed placement measured WNS -8.3 ps at SS.

Six further changes were made to the update pipeline: the scrubber's share of the key-store port and its offer stage, the decision hold only for a lookup that can insert (section Pipeline), the hand-over of a reclaimed pointer to the free list at the reclaim's decision and of a deleted pointer at the delete's decision, a renewal that gives way to a scrubber time read refused for eight cycles, and a delete's clear that lends its bank slot to the scrubber and is written later, with the next insert into the same slot (update-pipeline page, How the RTL implements the rules). Port behaviour is unchanged, except that ``lookup_ready`` also falls for the scrubber's share (interface page, Lookup rate) and that a renewal which gives way is dropped, so that its entry keeps its stored time (interface page, Aging). Synthesis gave 83,141 cells and 43,463 um2 in release run r47 (the first two changes), 83,160 cells and 43,476.7 um2 in trial r50 (all but the lent slot) and 84,776 cells and 43,688.3 um2 in release run r51 (all six), against 81,549 cells and 43,285 um2 for commit 3835287 (run r45). ``table_update`` and ``free_list`` synthesized alone and timed at SS without wires, with their inputs at time zero, gave 740.9 ps into the decision hold (763.8 ps without the reclaim hand-over) and 615.5 ps into the free list's queue count (495.6 ps); these figures were not taken again after the last three changes.

Verification
------------

The testbench in ``tb/`` is written from the interface page and checks every result against the reference model in ``model/``. Its runs are listed in ``design.json``. The workload run is the power virus and prints ``FIGURE lookup_mpps``, and the latency run prints ``FIGURE latency_cycles``. The Murphi models of the update pipeline are run by ``make model``, and their findings are in the model-check page (Model checking of the update pipeline).

The bench can't override parameters, so ``make bench-slots SLOTS=n`` builds it on a copy of the RTL and the reference model with another slot count and runs ``+test=fixed_threshold``: cookie traffic at ``THRESHOLD`` 256 with entries that live 2,000 cycles, which must keep 595 Mpps over 46,000 cycles and the occupancy below 2048. ``SLOTS_TEST=full_table`` goes on with entries that live 10,000 cycles, so that the table stays full, and checks the lookup rate there. ``make bench-slots-churn`` runs ``+test=delete_churn`` on the same copy: with the table at 2,048 entries and aging off, 800 RSTs of present flows, each followed by a SYN of a new flow that takes the freed slot, and then 800 such pairs with a hit after each RST and each SYN, all at one lookup every two cycles. Both forms must keep 595 Mpps. The flows of a bucket pair are drawn with distinct fingerprints, so that no lookup has a second key-store candidate. The sign-off bench runs the same churn at four slots inside ``full_buckets``, and CI runs ``bench-slots`` and ``bench-slots-churn`` at eight slots.

.. list-table::
   :header-rows: 1

   * - Run
     - SLOTS 4
     - SLOTS 6
     - SLOTS 8
   * - ``fixed_threshold``, lookup rate
     - 595.24 Mpps
     - 595.24 Mpps
     - 595.24 Mpps
   * - ``fixed_threshold``, highest occupancy
     - 1,108
     - 1,241
     - 1,403
   * - ``full_table``, lookup rate with the table full
     - fails, the table stops at 1,739 entries
     - 595.24 Mpps
     - 595.24 Mpps
   * - ``delete_churn``, lookup rate of each form
     - 595.24 Mpps
     - 595.24 Mpps
     - 595.24 Mpps

With the table full each reclaim frees one slot, and the ACK with a valid cookie that takes it finds the reclaimed pointer in the free list's queue. At eight slots the run saw 1,323 reclaims in its 8,068 cycles with the table full, and the occupancy stayed between 2,043 and 2,048. At four slots the bucket pairs fill before the table, at 1,739 entries, and the run also exhausts the reference model's record pool, so the run can't hold the table full there. That column is a listed miss (``signoff/pending``).

The final netlist of release run r27 clocks the free-bitmap register file through the lookup clock gate instead of the free-running clock (a fault of that run's tree step), and all 24 gate-level runs of the bench passed on it; only the equivalence and RTL checks of sign-off found it. Register-file accesses in cycles where that gate is shut do occur: a refill or release started before a hold reads or writes during it. On an RTL copy with only the register file moved to the lookup clock (``tests/cases/regfile_gated_clock.sh``), every listed run still passed, because the free list's forwarding of a word that is being modified covered each lost read and a later write on the same word repaired each lost one. The ``full_buckets`` run therefore ends with hold churn: twelve groups of six flows that share an index and a fingerprint hold the pipeline on every lookup while single flows are inserted and reset, and then the emptied table is filled to 2,048 flows and every one is looked up. The true RTL passes it, and the copy fails with only 192 of 2,048 flows inserted. ``make bench-regfile-clock-bad`` builds the copy and must see ``+test=hold_churn`` (the churn alone) and ``full_buckets`` fail that way. The table clear's 32 writes are argued from the RTL to fall only in open cycles, and that was not proved. The churn was not run on r27's netlist.
