Pass-through stages at their own pins
=====================================

On the RTL of commit ff9f5e1 (four slots, 70,962 cells at synthesis) the
floorplan check failed after global placement:

.. code-block:: text

   FAIL  pass-through stage one at the north pins and stage two at the south pins (1044 flip-flops, 522 and 0 away from them)

Global placement had put stage one in the south band next to stage two (median
y of 11 um for both), so the crossing of the key-store row fell into the
420 ps input budget of ``pass_in``, which is the case that the plan's
floorplan section and its review rule out. Each flip-flop only connects to its
pin and to the other stage, so wire length alone does not say where the
crossing goes.

Exclusive fences over the middle two thirds of the row, one 6.48 um strip at
each edge, did not change the result: global placement initialised only the
top-level region and gave the same positions bit for bit. The flow now keeps
the fences for detailed placement and, after global placement, puts each
flip-flop beside its own pin in six staggered rows of its fence.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Stage one, median y
     - Stage two, median y
     - WNS (ps)
     - TNS (ns)
   * - Before
     - 11.1 um
     - 7.6 um
     - -551.3
     - -351.9
   * - Fenced and placed at the pins
     - 256.2 um
     - 1.9 um
     - -551.3
     - -476.3
   * - Also ``scan_en`` at ten core periods in the flow SDC
     - 256.2 um
     - 1.9 um
     - -551.3
     - -352.8

The TNS rise came from 236 SE pins of stage one that the functional period
timed from ``scan_en`` at the east edge; shift enable settles at the 10 ns shift
clock, so ``constraints/flow.sdc`` now gives it ten core periods. The mode SDCs
are unchanged. The 522 stage-one to stage-two paths are buffered by the repair
that follows, and none of them is among the failing paths after placement
(``r06_placed_timing.rst``).
