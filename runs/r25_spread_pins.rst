Pass-through pins spread over the row, and the crossing driver
==============================================================

Release run r21 overflowed in global routing where the 522 ``pass_in`` pins
stood packed into 50 um (x 184 to 234 um) with their stage-one registers and
buffers, and in the key-store channel below them. Commit 48fd8a4 spread each
bus over the key-store row's 227.44 um, ``pass_in[i]`` above ``pass_out[i]``
on one M5 track, fenced both stages over the row's width, moved the register
file under the first bump column, capped the placement density over the
backend table at 45%, and replaced the top mesh (eight VDD/VSS pairs of 2.0
um per 50 um on M8 and M9). Runs r25 to r27 are ``make signoff THREADS=8`` in
clean clones of successive commits.

Run r25: repair buffers the crossing
------------------------------------

Global placement's congestion estimate fell from 235.2 at the first snapshot
in r23 to 169.4, and to 66.7 at its lowest (126.6 kept in r23). Placement
repair then found the crossing nets, each a stage-one register driving about
260 um of wire:

.. code-block:: text

   [INFO RSZ-0034] Found 601 slew violations.
   [INFO RSZ-0036] Found 508 capacitance violations.
   [INFO RSZ-0038] Inserted 2824 buffers in 601 nets.

No buffer can stand over a macro, so legalization would have put them into
the four key-store channels and every bit would have jogged into one. The
run was stopped in repair. The backend table's density cap did not spread the
table: 80% of its registers stood in 28 x 30 um at x 205 to 233 um, y 226 to
257 um, 70 um east of the capped box, against 32 x 26 um inside it in r23.

Fix (commit e56c9e9): each stage-one register drives one BUFx16f just south of
its strip, and the buffer and the crossing net are dont-touch. On r25's
global placement with ideal clocks the crossing measured 428.0 ps of slack at
SS (clock to QN 72.6 ps, BUFx16f 42.8 ps, wire and far-end inverter
227.9 ps). The density cap was removed, and the bucket banks took the
register file's 0.504 um M5 straps (design review finding PR-5).

Run r26: supplies of dont-touch cells
-------------------------------------

Placement repair found 78 slew and 8 capacitance violations and inserted 222
buffers on 78 nets. ``flow/checks.tcl`` on the detailed placement:

.. code-block:: text

   FAIL: 99405 of 99927 VDD pins are on VDD: run global_connect after adding cells
   FAIL: 99405 of 99927 VSS pins are on VSS: run global_connect after adding cells
   [354.0 s] SLVT share: 30277 of 89713 cells, 33.7%
   [408.9 s] Placed setup: WNS -13.0 ps, TNS -51.0 ps

``global_connect`` skips dont-touch cells (ODB-0383), so the 522 crossing
buffers had no supplies. The run was stopped in the tree step, and commit
2332ad5 joins their supplies before they are made dont-touch.

A global-route probe of r26's detailed placement (ideal clocks, no tree,
``global_route -congestion_iterations 30 -allow_congestion``, three threads)
reached zero overflow after 12 extra iterations in 11 min 21 s, after 23 min
39 s of pin access. Its congestion report listed 12 overflowing edges after
five extra iterations and one after ten, all horizontal at x 188 to 190 um,
y 108 um, at the east edge of the channel between ``channel[1]``'s slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins
     - Congestion estimate, first / kept
     - Placed WNS at SS
     - Global-route overflow after 5 / 10 extra iterations
   * - r14
     - packed
     -
     -
     - 861 / 282 (with the tree)
   * - r21
     - packed
     - 392.4 / 289.8
     - -20.8 ps
     - 7,604 / 4,711 (with the tree), stopped
   * - r23
     - packed
     - 235.2 / 126.6
     - -8.3 ps
     -
   * - r26
     - spread
     - 198.1 / 79.3
     - -13.0 ps
     - 12 / 1 edges, 0 after 12 (no tree)

Run r27: the release run of commit 2332ad5
------------------------------------------

``make signoff THREADS=8`` in a clean clone of 2332ad5, started at 02:00.
Its placement is r26's with the crossing buffers' supplies joined. The tree
step built the stock tree, hung the SRAM clocks and balanced the AXI root
with 17 buffers; the SRAM feeds left three key-store slices after the
register mean (``channel[2].u_slice_high`` +14.7 ps, ``channel[3]`` -0.2 and
-8.1 ps). Hold repair at the tree used 3,049 buffers in the repairer and
4,694 at the load pins (214 pins left for want of setup margin), against
4,465 in r21.

.. code-block:: text

   Corner slow max slack -51.4 at u_age_scrubber.expired[3]$_SDFFE_PP0P_/D
   Corner fast min slack -24.8 at u_key_store.channel[2].u_slice_high.u_ram/wd_in[2]

Global routing (the stock 30 extra iterations, eight threads) took 521 s of
pin access and 549 s of routing and ended without overflow: 37 overflowing
edges after five extra iterations, 3 after ten and none after twelve. The
bounded repair after it (``flow/grt_post.tcl``, its first run):

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack at SS
     - Cells
   * - After global routing
     - -281.0 ps
     -
   * - repair_design
     - -147.7 ps
     - 136 buffers on 73 nets (73 slew violations)
   * - repair_timing, 300 setup passes (720 s)
     - -51.0 ps
     - 111 buffers
   * - Hold to 20 ps within 1% of the cells
     - -51.0 ps
     - 1,097 buffers, stopped by the bound (10,005 endpoints under 20 ps at the start)

.. code-block:: text

   Corner slow max slack -51.0 at u_age_scrubber.expired[3]$_SDFFE_PP0P_/D
   Corner slow min slack 25.5 at u_cookie_unit.mac_tuple[111]$_DFF_P_/SI
   Corner fast max slack 127.6 at u_lookup_ingress.ingress_tuple[85]$_DFFE_PP_/D
   Corner fast min slack 2.4 at u_table_update.history_tuple[3][170]$_DFFE_PP_/SI

The step took 60 min 24 s at a peak of 5.3 GB. Detailed routing started at
04:26 without a bound on its passes. Its first pass took 67 minutes on eight
threads and up to 39 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 5899 violations.
       Completing 100% with 19982 violations.
   [INFO DRT-0199]   Number of violations = 30050.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 30050 violations.
       Completing 20% with 22179 violations.
       Completing 30% with 21716 violations.

r14's first pass, on a global route that still overflowed, left 32,977. The
second pass was at 30% after 20 minutes when the run was stopped with the
session, so detailed routing needs hours more, and r27's ECO, sign-off and own
checks have not run. The global-route database ``5_1_grt.odb`` is kept, so the
run can go on from detailed routing.

``runs/glassfish_ft_placed.png`` is r27's detailed placement (``make
layout-image`` on a copy of its ``3_place.odb``). The stage-one and stage-two
registers (green) stand in their strips along the north and south edges over
the row's width, and the SipHash stages (red) fill the north-west of the band.

Not checked
-----------

- The own floorplan check of r27's clone still requires the register file at
  the west edge (fixed on main in 327c7c6), so r27's own checks will report it
  as failed.
- No sign-off group has run on the r27 layout, so every figure of sign-off in
  the README and in ``signoff/pending`` is still r16's.
