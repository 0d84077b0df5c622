Scan stitching stopped at the AXI handshake
===========================================

The first global placement of the full RTL (``make place``) finished its
Nesterov iterations and then stopped in the stitching hook:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 432
   [ERROR FLW-0732] Synchronizer stage u_axi_slave.core_held$_DFF_P_ does not feed exactly one scan flip-flop

The hook took every scan flip-flop whose data comes from a flip-flop on another
clock for a synchronizer's first stage. ``core_clk`` and ``axi_clk`` are one
synchronous pair, and ``u_axi_slave.core_held`` samples the core side of the
toggle handshake as an ordinary timed path, so it is no synchronizer.

The fix counts a flip-flop as a first stage only when its data comes from a
flip-flop on a clock that is not scanned, which on this design is TCK. The rerun
stitched 15 chains of 1,015 to 1,017 flip-flops on ``core_clk`` and one of 148
on ``axi_clk``, with the RUNBIST start synchronizer kept as a pair. The failed
run cost one global placement (7 min 24 s); no database was written.
