Runs r45 and r46: the SRAM clock pins in the core-domain skew
=============================================================

``make check-skew`` now judges the spread of the core clock over every
sink, the eleven SRAM clock pins with the flip-flops (specification, Limits
and checks). Run r45 is ``make cts THREADS=8`` in a clean clone of commit
3835287 on a machine that had just started, and gives the figure of the
tree as the flow built it until then. Run r46 is the tree step alone again
in the same clone, from r45's placement, with ``flow/cts_post.tcl`` padding
every SRAM that arrives more than 30 ps before the flip-flop mean.

Run r45: the tree step of 3835287
---------------------------------

``scripts/check_skew.tcl`` of commit 9080b51 on r45's ``4_1_tree.odb``,
placement parasitics with clock wires on M5:

.. code-block:: text

   check-skew: SS: macro pin u_bucket_store.u_bank_0.u_ram/clk at 433.3 ps, -40.3 ps from the flip-flop mean
   check-skew: SS: macro pin u_key_store.channel[1].u_slice_high.u_ram/clk at 433.7 ps, -39.8 ps from the flip-flop mean
   check-skew: SS: flip-flops alone spread 45.2 ps
   CHECK-SKEW PASS: SS core_clk spread 65.7 ps over 12988 sinks, 12977 flip-flops and 11 macro clock pins (limit 80 ps, parasitics estimated from placement, clock wires on M5)
   CHECK-SKEW PASS: FF core_clk spread 42.2 ps over 12988 sinks, 12977 flip-flops and 11 macro clock pins (limit 80 ps, parasitics estimated from placement, clock wires on M5)

The tree step hangs each SRAM at least 20 ps ahead of its own tap's
registers, and five of them came 35 to 40 ps before the flip-flop mean. The
flip-flops alone spread over 45.2 ps, so the SRAMs added 20 ps to the
domain's figure. On extracted parasitics the flip-flops of release run r35
spread over 67.4 ps at SS, about 20 ps above the placement estimate, so a
routed layout of this tree would likely have missed 80 ps.

The check's bad cases were run on the same database: one flip-flop behind
sixteen buffers (426.0 ps, refused) and one key-store SRAM behind sixteen
buffers (482.5 ps, refused). The check as it was before, on the second
copy, passed at 45.2 ps.

Run r46: a pad ahead of each early SRAM
---------------------------------------

The first try put a ``BUFx2_ASAP7_75t_L`` at the SRAM pin. It added 79 ps
(bucket bank 0 from 404.2 to 483.0 ps), since a BUFx2 driving the macro's
clock pin is slow, and the run was stopped. The pad now stands ahead of the
SRAM's own clock buffer, where it drives one buffer input and adds about 22
ps at SS. With a limit of 30 ps the step padded six SRAMs once each:

.. code-block:: text

   SRAM clock pad round 1: u_bucket_store.u_bank_0.u_ram/clk at 427.9 ps, 11.6 ps before the flip-flop mean
   SRAM clock pad round 1: u_bucket_store.u_bank_1.u_ram/clk at 411.9 ps, 27.6 ps before the flip-flop mean
   SRAM clock pad round 1: u_key_store.channel[1].u_slice_high.u_ram/clk at 426.9 ps, 12.6 ps before the flip-flop mean
   SRAM clock pads: 6

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - r45
     - r46
   * - Core skew over every sink, SS / FF
     - 65.7 / 42.2 ps
     - 57.7 / 34.4 ps
   * - Earliest sink at SS
     - bucket bank 0, -40.3 ps
     - bucket bank 1, -32.3 ps
   * - Read slack at SS, bucket bank 0 / key-store channel 1 high
     - 115.5 / 59.0 ps
     - 89.5 / 35.1 ps
   * - Worst read slack at SS (key-store channel 3 high, not padded)
     - -17.6 ps
     - -17.6 ps
   * - Hold buffers of the fix at the loads
     - 4,053
     - 4,372
   * - Tree step
     - 1,268 s
     - 1,509 s

The read and write slacks are from a probe on each ``4_cts.odb`` (worst
path from and to each SRAM at the slow corner, placement parasitics; script
outside the repository). Hold at the SRAM inputs stays at the repair's 10 ps
margin at FF in both. The step's own reference, the signoff library's mean
clock arrival, lies about 4 ps from the check's flip-flop mean, so bucket
bank 1 read 27.6 ps there and was left. Commit 6a6f992 sets the limit to
25 ps, which pads it too. That limit has not been run on its own; release
run r47 is the first to use it. Nothing after the tree step was run on r45
or r46.
