Release run r47: the scrubber and decision-hold RTL routed
===========================================================

Run r47 is ``make signoff THREADS=8`` in a clean clone of commit 6a6f992,
started with an empty build folder. Its RTL has the scrubber's key-store
share and offer stage and the narrower decision hold, but not the free
list's hand-over of a reclaimed pointer (commit 2c17e5e), nor any later RTL
change. The run was stopped during the second pass of its ECO reroute, so
it was never signed off. It is kept as the routed measure of that RTL and
of the SRAM clock pads of ``flow/cts_post.tcl``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 2 min 10 s
     - 83,141 cells, 43,463 um2 (r45 at 3835287: 81,549 cells, 43,285 um2)
   * - Placement
     - 13 min
     - global, resize and detailed placement
   * - Clock tree
     - 21 min
     - ten SRAM clock pads; hold repair at the loads in three passes (3,650, 531 and 223 pins under the 10 ps margin); the tree database reads -16.5 ps setup and -26.3 ps hold at FF at ``u_lookup_ingress.ingress_tuple``
   * - Global route
     - 40 min
     - no overflow; setup -21.1 ps after the bounded repair; hold repair ended at its buffer bound (RSZ-0060) with 1,116 buffers
   * - Detailed route
     - 1 h 24 min
     - 30,597 markers after the first pass, 4,814, 3,545, 166, 17, and none after the sixth; peak 41.7 GB
   * - ECO
     - stopped
     - four leaf splits; the reroute's first pass ended with 4,088 markers after 27 min 33 s, and the run was stopped early in the second

From ``build/flow/logs/asap7/glassfish_ft/base/7_eco.log``, the routed
layout extracted before the ECO:

.. code-block:: text

   ECO before: slow max slack -46.1 ps at u_table_update.match_early[0]$_DFF_P_/D
   ECO before: slow min slack -5.3 ps at u_pass_through.stage_one[315]$_DFF_P_/SI
   ECO before: fast max slack 111.6 ps at u_lookup_ingress.ingress_tuple[187]$_DFFE_PP_/D
   ECO before: fast min slack -4.8 ps at u_pass_through.stage_one[432]$_DFF_P_/SI

The electrical report before the ECO lists 236 pins over the 320 ps slew
limit at SS, the worst 689.6 ps at ``_074245_/A`` (release run r35: 237
pins, worst 959.4 ps). Which of them are crossing loads was not counted.

Against release run r35
-----------------------

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - r35
     - r47
   * - Setup at SS
     - -78.2 ps
     - -46.1 ps
   * - Hold at SS / FF
     - +3.3 / -10.7 ps
     - -5.3 / -4.8 ps
   * - Slew misses at SS
     - 237
     - 236
   * - Detailed route
     - 3 h 48 min
     - 1 h 24 min

The worst setup path is still the key-store join into ``match_early``.

Core-domain skew over every sink
--------------------------------

``scripts/check_skew.tcl`` (commit 9080b51) on r47's ``6_final.odb`` with
``6_final.spef``, the first routed layout that carries the SRAM clock pads:

.. code-block:: text

   check-skew: SS: flip-flops alone spread 60.7 ps
   check-skew: SS: earliest sink 440.6 ps at u_key_store.channel[0].u_slice_low.u_ram/clk
   check-skew: SS: latest sink 512.6 ps at u_lookup_ingress.ingress_tuple[8]$_DFFE_PP_/CLK
   CHECK-SKEW PASS: SS core_clk spread 72.0 ps over 13155 sinks, 13144 flip-flops and 11 macro clock pins (limit 80 ps, parasitics extracted, 6_final.spef)
   CHECK-SKEW PASS: FF core_clk spread 56.6 ps over 13155 sinks, 13144 flip-flops and 11 macro clock pins (limit 80 ps, parasitics extracted, 6_final.spef)

The earliest sink is still an SRAM clock pin, 32 ps before the flip-flop
mean at SS, and the latest is an ingress register. The routed spread is
6.3 ps above the placement estimate of r46 (57.7 ps with pads), with 8 ps
left to the limit. It is the figure of r47's tree before its ECO, which
splits four leaves.

Not run
-------

Sign-off, the own checks and the hand-off views were not reached. The RTL
of r47 is not the RTL of the next layout, which adds the free list's
hand-over and later mends, so none of its figures is a sign-off figure.
