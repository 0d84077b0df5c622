First full synthesis
====================

The first synthesis of the complete RTL (``make synth``, RTL at commit 3332882
with the table-update and cookie-path edits that were in progress) ran through
Yosys and ABC with the speed script, LVT, RVT and SLVT libraries at the slow
corner, no adder map, and DFFHQx4 kept out so that every plain flip-flop maps to
DFFHQNx1 and can later become an SDFH scan flip-flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 85,641 (about 7,300 of them buffers from ABC)
   * - Standard-cell area
     - 11,816 um2 (44,345 um2 with the eleven macros)
   * - Flip-flops
     - 15,408 DFFHQNx1 and 65 with asynchronous reset (TAP and reset synchronizers)
   * - Clock gates
     - 129 ICGx1 from the clock_gate wrapper
   * - Threshold voltage mix
     - 16,743 LVT, 59,853 RVT, 9,034 SLVT (10.5% SLVT)
   * - Time
     - 5 min 54 s for Yosys, one thread

The cell count is 1.7 times the planned 50,000 and below the ceiling of 100,000.
The area gives 56.5% utilization of the plan's 308 x 257 um core before scan
replacement, and about 58% with scan flip-flops, against the plan's 53%.

Timing at synthesis (no wires, ``constraints/flow.sdc``) already showed paths
that no sizing can close, grouped here by the unit that launches and captures
them (slack at the slow corner, 840 ps period):

.. code-block:: text

   u_free_list -> u_free_list            103 endpoints, worst -567.7 ps
     u_free_list.u_bitmap.u_ram/rdata_out[9] -> u_free_list.summary[4]  (30 OR levels)
   u_cookie_unit -> u_cookie_unit        744 endpoints, worst -495.7 ps
   u_control_registers (32-bit counters) 121 endpoints, worst -322.6 ps
   u_table_update -> u_table_update     2507 endpoints, worst -207.2 ps
   u_key_store -> u_age_scrubber           8 endpoints, worst -209.7 ps
   u_lookup_ingress -> u_age_scrubber     15 endpoints, worst -186.3 ps

Not checked here: hold, and any corner other than the slow one.
