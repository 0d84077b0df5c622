Release run: make signoff in a clean clone
==========================================

Run r14 is ``make signoff THREADS=8`` in a fresh clone of the repository
outside the working checkout, with an empty ``build/``. It started on commit
e9bb553 (RTL freeze and the derived outline) and was stopped in the clock-tree
step when its hold repair stalled (below). The clone was then brought to commit
dce59ca with ``git pull``, which changed only the clock-tree hook, the new hold
script and a setting the tree step reads, and ``make signoff`` was started
again in the same clone; make kept synthesis, floorplan and placement, whose
inputs had not changed, and ran everything from the clock tree on.

Synthesis to placement
----------------------

79,876 cells after synthesis (the SipHash adders of kit cells included). The
stages took 2 min 34 s (Yosys), 1 min 53 s (floorplan, macros, taps, grid),
7 min 26 s (global placement), 3 min 31 s (resize and setup repair) and 1 min
36 s (detailed placement) on eight threads.

Clock tree (38 min 35 s)
------------------------

The tree builder made the register tree of ``clk`` (9,722 sinks, 650 buffers),
the gated trees of ``lookup_clk`` (2,061 sinks) and of the backend table (768
sinks), and the AXI (150 sinks) and TCK (85 sinks) trees. The hooks then:

- gave the twelve SRAM clock pins buffers of their own, six with a repeater at
  the pin; after three rounds every SRAM arrived 5 to 61 ps before the register
  mean of 449.8 ps (the key-store pins 5 to 28 ps before);
- brought the AXI tree from 97.9 ps to within 2.7 ps of the core mean with a
  chain of 15 buffers at its root;
- read the constraints again with the tree built and ran the bounded setup
  repair (300 iterations, 378 s; WNS -95.9 ps before it, -107.5 ps after the
  hold repairs);
- ran the repairer's hold pass until its 3% buffer share stopped it
  (``RSZ-0060``, 3,037 hold buffers), then ``flow/hold_fix.tcl``: 2,076 pins
  still under the 10 ps margin, 2,531 buffers in four passes, and 257 pins left
  that have no setup margin for a buffer.

At the end of the step, with placement parasitics:

.. code-block:: text

   Corner slow max slack -107.5 at u_key_store.match_pointer_1[0]$_DFFE_PP_/D
   Corner slow min slack 10.3 at u_cookie_unit.mac_engine.state_1[13]$_DFF_P_/SI
   Corner fast max slack 51.5 at u_pass_through.stage_one[235]$_DFF_P_/D
   Corner fast min slack -25.9 at u_lookup_ingress.ingress_tag[1]$_DFFE_PP_/D
   tns max -5787.8

The hold misses that remain are inputs from the lookup port (``lookup_tag``,
``lookup_ack``) into ingress registers, -22 to -26 ps at the fast corner,
whose registers are clocked later than the mean that the port budget counts
from, and a few SipHash-to-table-update paths (-9.6 ps). The reported core
setup skew of 288.3 ps is from the clock gates' early pins to the latest
registers; the spread among the flip-flops alone is measured by ``make
check-skew``.

The first start of this step (commit e9bb553) was stopped after 17 minutes:
the repairer's hold pass, on the same tree in variant v3 (run r13's placement),
had run past 1,600 iterations, beyond its bound of 1,500, with the worst
endpoint held at -51.9 ps: ``u_control_registers.secret_word[0][21]/SI`` from
``u_cookie_unit.mac_engine.state_1[155]``, neighbouring flip-flops on leaves
100 ps apart. One buffer put there by hand moved it to -53.9 ps, so the pin
could be mended, and the pass at the load pins was written for such pins.

Global route (38 min 3 s)
-------------------------

Pin access took 6 min 30 s. The overflow fell from 861 after 5 extra
iterations to 282, 8 and 1 after 10, 15 and 20, all of it in the column of
table-pipeline logic between the key-store pairs near x = 170 to 190 um, and
none of it on clock nets (run r10 had 23,547 after 5, nine tenths on clock
nets); it ended at 0 on every layer, with 1,378,821 um of wire and 22.2% of
the derated resources used. Antenna check: 0 net and 0 pin violations. The step's own report, on
global-route parasitics:

.. code-block:: text

   Corner slow max slack -764.5 at u_table_update.previous_early$_DFF_P_/D
   Corner slow min slack 8.2 at u_lookup_ingress.ingress_tag[13]$_DFFE_PP_/D
   Corner fast max slack -266.9 at u_table_update.previous_early$_DFF_P_/D
   Corner fast min slack -29.8 at u_lookup_ingress.ingress_tag[13]$_DFFE_PP_/D
   tns max -98877.1

That setup figure was not explained here. A separate session that read the
saved guides (``read_guides``) and estimated from them gave -28.6 ps as the
worst slack and 194.7 ps on the path to ``previous_early``; that session may
leave nets without parasitics, so neither figure is taken as the block's
timing, which sign-off extracts from the routed layout.

Own checks on the tree's database
---------------------------------

Run in the clone on ``4_cts.odb`` while routing went on:

.. code-block:: text

   make check-slvt SLVT_ODB=.../4_cts.odb
   CHECK-SLVT PASS: 30343 SLVT of 96926 standard cells, 31.31% (limit 35%)

   make check-skew SKEW_ODB=.../4_cts.odb SKEW_SPEF=
   CHECK-SKEW FAIL: SS core_clk spread 262.0 ps over 12551 flip-flops (limit 80 ps, parasitics estimated from placement)
   CHECK-SKEW FAIL: FF core_clk spread 272.6 ps over 12551 flip-flops (limit 80 ps, parasitics estimated from placement)

The skew check estimates clock wires with the platform's average resistance
(51 ohm/um) and takes the late arrival, while the tree was built and measured
in the hook with clock wires on M5 (19 ohm/um) and the mid arrival, where the
same tree gave a register mean of 449.8 ps against the check's 558.4 ps. The
earliest flip-flops are the backend table's, behind its clock gate (483.5 ps),
and the latest are the pass-through stage two at the south edge under the
key-store row (745.5 ps), where few registers share long leaf wires. Either
way the spread is far over 80 ps; the figure on extracted parasitics comes
with the routed layout.

Detailed route
--------------

The first detailed route, bounded at 24 passes, spent 8 min 17 s in pin access
and 55 minutes on its first pass (eight threads, 34.7 GB), which ended with
32,977 markers. The second pass reached 30% with 24,423 markers after 16
minutes, no faster than the first, so 24 passes would not have ended within
the session. It was stopped, ``DETAILED_ROUTE_END_ITERATION`` was set to 1
(commit fca5396), and ``make signoff`` was started again in the clone after a
``git pull``; make kept everything through global routing and began detailed
routing anew. The setting was meant to give one pass, but the router counts
passes from 0 to the bound, so it runs two: the first repeated the earlier one
exactly (the same marker counts at every tenth), and the second followed. The markers that this leaves go to the sign-off
routing and DRC checks as they are.

Where the run ended
-------------------

The session's time for landing ran out while the second pass of the bounded
detailed route was running (10:40, 10% of the pass, 32,977 markers carried
from the first), so the run was ended with the session: no ``5_route.odb``,
GDS or sign-off run exists. Its clock-tree and global-route databases
(``4_cts.odb``, ``5_1_grt.odb``) stay in the clone's build folder for as long as
the machine keeps it; a fresh ``make signoff`` rebuilds them from the
committed files.

A gate-level BIST run on a netlist written from ``4_cts.odb`` (the final
netlist less fill and routing) was started by ``make gate-bist
BIST_NETLIST=...`` in Icarus beside the route. It had passed RUNBIST through
the TAP at core cycle 921 and reached cycle 16,635 of about 31,000 after 50
minutes with no macro reported failed, and it ended with the session before its
verdict. At about 430 cycles a minute, the gate-level BIST on a netlist of this
size needs about 75 minutes in Icarus.
