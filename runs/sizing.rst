Sizing of SLOTS at the first synthesis
======================================

The slot count per bucket was chosen at the first full synthesis of the whole RTL, with every unit and macro at full size. Both counts come from ``make synth`` (ORFS synthesis with the project's flow settings, ``CORNER = WC``, LVT, RVT and SLVT cells) on the RTL of commit ab03b46, with the top parameter overridden through ``VERILOG_TOP_PARAMS`` in the flow variants ``size8`` and ``size4``. The cells are counted by Yosys's ``stat`` in ``synth_stat.txt`` and include buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
   * - 8
     - 90,718
     - 15,490
     - 11,863
   * - 4
     - 76,321
     - 13,220
     - 10,041

Both counts lie above the planned 50,000, so ``SLOTS`` = 4, the count nearest 50,000, is taken. Four slots in each of 2 x 256 buckets give 2,048 slots, the same number as key-store entries. The earlier synthesis of the flow's first run (``base`` variant, RTL of commit 1e95363 with local changes) gave 85,641 cells at ``SLOTS`` = 8, with 15,408 flip-flops and 129 clock gates.

Most cells do not depend on ``SLOTS``. The largest groups are the 296-bit tuple carried from the input register to the decision stage and into the update list, the 1,044 pass-through flip-flops, the 768 backend-table flip-flops, and the SipHash stages.
