SipHash stage timing by threshold voltage
=========================================

The plan allows the SipHash stages to split into half rounds if placed timing cannot reach a full round per cycle. Before that change, the stage was timed alone at the SS corner with each cell flavour, to see whether low-Vt cells inside the 35% SLVT share are enough.

Each run synthesizes ``siphash_mac`` with ``prefix_adder`` and ``siphash_round`` (Yosys ``synth -noabc``, then ABC with a delay script of ``&st; &dch; &nf`` and buffering, upsizing and downsizing), places it alone at 50% utilization with OpenROAD, and runs ``repair_design`` and, where marked, ``repair_timing -setup``. Inputs arrive 100 ps after the clock, the clock is 840 ps with 25 ps of setup uncertainty, and the wires are the platform's estimate after global placement.

.. list-table::
   :header-rows: 1

   * - Cells
     - Repair
     - Worst slack (ps)
   * - RVT
     - design only
     - -907
   * - LVT
     - design only
     - -431
   * - LVT
     - design and timing
     - -175
   * - SLVT
     - design and timing
     - -19

With SLVT the stage comes within the -42 ps allowed after placement, with 18,090 cells in the unit, so the full rounds stay and the flow must be free to map the SipHash stages to SLVT. The half-round split is not needed at this stage. The SLVT share of the whole block must be measured after routing, since these 18,090 cells are about a quarter of the block's instances.

The RVT and LVT figures come from the unit runs of the hash and cookie path (scratch scripts, not kept). The SLVT figure comes from the same placement script with the SLVT libraries and ``-D 700`` given to ABC. None of these runs include the rest of the block, so they are estimates of the stage alone.
