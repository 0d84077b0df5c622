Trial r50: clock tree of the renewal and delete hand-over RTL
=============================================================

Run r50 is ``make cts THREADS=8`` in a clean clone of commit eba9f91, with
an empty build folder. Its RTL has the key store's renewal that gives way to
a waiting scrubber read and the delete's pointer hand-over at its decision,
but not the lent bank slot with its merged write (commit cb8a63b). It was
run to see the cost of those two changes before the release run, and it
stopped after the clock tree, as planned. Figures are read from
``build/flow/reports/asap7/glassfish_ft/base/synth_stat.txt`` and the logs
``1_2_yosys``, ``3_*`` and ``4_1_cts`` of that clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 1 min 39 s
     - 83,160 cells, 43,476.7 um2 (release run r47 at 6a6f992: 83,141 cells, 43,463 um2)
   * - Placement
     - 10 min
     - global placement 7 min 12 s, resize 1 min 46 s, detailed placement 1 min 7 s
   * - Clock tree
     - 19 min 33 s
     - eight SRAM clock pads (r47: ten), the key-store SRAMs 11.6 to 24.0 ps before the flip-flop mean before their pads; before the tree's repair -64.9 ps setup and -40.6 ps hold; after it, 22 setup buffers and 3,099 hold buffers (the repair stopped at its buffer bound, RSZ-0064)

After the clock tree's repair the database reads, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Slack
     - Endpoint
   * - slow, setup
     - -26.2 ps
     - ``u_result_egress.entry[7][24]``
   * - slow, hold
     - +9.0 ps
     - ``u_lookup_ingress.ingress_tuple[58]``
   * - fast, setup
     - +113.8 ps
     - ``u_lookup_ingress.ingress_tuple[162]``
   * - fast, hold
     - -17.6 ps
     - ``u_lookup_ingress.ingress_tag[8]``

Release run r47 read -16.5 ps setup and -26.3 ps hold at FF at the same
stage. The worst setup path moved from the key-store join to the result
egress. Neither change of this RTL made a path of ``table_update`` the
worst one at this stage. The run was not routed, so nothing here is a
routed figure.
