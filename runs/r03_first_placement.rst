First placement of the full RTL
===============================

``make place`` on the RTL of the first synthesis, with the plan's floorplan:
key-store row of four facing pairs flush with the east edge over a 15.12 um
south band, bucket banks and bitmap against the west edge, pins by side, taps
every 25 um, and the grid from M1 to M9. Setup repair ran only where the flow
sizes and buffers for slew and capacitance, so the figures show the RTL and
placement as they are.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan (2_1 to 2_4)
     - 2 min 31 s
     - 15,384 flip-flops replaced by SDFH, 26 kept on TCK, 6,910 end caps and 2,237 taps
   * - Global placement
     - 7 min 24 s
     - 31.6% of the free area for standard cells, 16 chains stitched
   * - Repair design
     - 2 min 46 s
     - 192 buffers for 129 slew and 10 capacitance misses
   * - Detailed placement
     - 1 min 9 s
     - no overlap, no site or padding fault

The placed timing at the slow corner with ``constraints/flow.sdc``:

.. code-block:: text

   worst slack max -652.5
   tns max -2351564.2
   u_cookie_unit.mac_engine.state_3[195] -> u_cookie_unit.mac_engine.state_3[127]
     46 cell levels, arrival 1430.7 ps against 778.3 ps required (MAJx2 carry chains)

The worst path is in ``siphash_mac`` (instance ``u_cookie_unit.mac_engine``):
one stage of the MAC runs 46 cells deep, most of them MAJ carry cells of two
chained 64-bit additions, where the budget allows 12 to 16 levels. The
free-list summary and the 32-bit counters of ``control_registers`` follow, as
at synthesis. These are for the RTL to fix; no placement setting closes
600 ps.

The check of the placed design found 35,508 supply pins off VDD and VSS: every
cell added after the grid (port buffers, repair buffers, scan input buffers,
ties) had no supply connection. The flow now runs ``global_connect`` after
stitching and after detailed placement. SLVT share was 4.6% of 96,880 cells.

Not checked in this run: hold, routing, congestion.
