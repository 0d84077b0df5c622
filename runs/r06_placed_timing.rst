Placed timing on the four-slot RTL
==================================

``make place`` on the RTL of commit ff9f5e1: repair of slew and capacitance
(2,308 buffers on 616 nets), setup repair with placement parasitics stopped
after its bounded iterations, then detailed placement, all at the slow corner
with 5% OCV, 10% on the SRAMs and the locked uncertainties.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - Global placement
     - -551.3
     - -352.8
     - 
   * - After repair of slew and capacitance
     - -445.0
     - -306.0
     - 2,366
   * - After setup repair and detailed placement
     - -284.4
     - -167.2
     - 1,353

Of the 1,353 failing endpoints, 236 are SE pins of pass-through stage one timed
from ``scan_en`` at the functional period (worst -85.8 ps), which the flow SDC
now gives ten core periods (``r05_pass_stages.rst``); this run predates that.

The placed database holds 82,012 cells, 12,140 um2 without the macros (56.9%
of the core with them), 9.7% SLVT. Placement is legal, every cell is on its
supply, both grids are whole, and the floorplan check passes on it.

The worst path of each pair of units (``make unit-paths``) shows paths that
sizing does not close. These are for the RTL owners:

.. code-block:: text

   launching -> capturing unit        endpoints  worst ps  levels  worst path
   u_cookie_unit -> u_cookie_unit           861    -284.4      35  mac_engine.state_2[75] -> mac_engine.state_2[253]
   u_free_list -> u_free_list                51    -159.3      27  read_word[1] -> u_bitmap.u_ram/raddr_in[3]
   u_control_registers -> u_table_update     58    -154.1      27  threshold_value[0] -> occupancy[9]
   u_control_registers -> u_free_list        47    -149.8      28  threshold_value[0] -> queue[2][5]
   u_key_store -> u_key_store                70    -147.6      17  channel[3].u_slice_high.u_ram/rd_out[21] -> match_mask_1[2]
   u_table_update -> u_table_update           4    -146.9      20  f_history_match[1] -> renew_valid
   u_table_update -> u_key_store              6    -146.9      21  f_history_match[1] -> write_pending
   u_key_store -> u_table_update              3    -116.4      19  buffer -> decision_hold
   u_key_store -> u_age_scrubber              4    -115.3      19  channel[3].u_slice_high.u_ram/rd_out[30] -> expired[2]
   u_lookup_ingress -> u_cookie_unit          5    -109.6      20  ingress_ack[23] -> mac_k1[10]

The SipHash stage (``siphash_mac``, instance ``u_cookie_unit.mac_engine``) runs
35 cells deep from one stage register to the next, against 12 to 16 levels in
the budget; the threshold compare in ``control_registers`` feeds 27 levels of
``table_update`` and ``free_list`` logic; the free-list search reaches the
bitmap read address through 27 levels; and the key compare from the read data
of slice 7 to ``match_mask`` takes 17 levels and the wire from the east end of
the row. The setup repair was stopped, not finished, so some of the smaller
misses may still fall to sizing, but none of the first five.

Not checked: hold, clock tree, routing, congestion.
