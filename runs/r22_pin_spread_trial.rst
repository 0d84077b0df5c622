Pass-through pins spread, the committed flow's placement, and entries per slot
==============================================================================

Run r22 holds two placements of the key-store RTL (commit 45d44ab, the
synthesis of variant ``ks``) on the grid of commit fb6c5e4, made after release
run r21's global routing overflowed in the column of the packed ``pass_in``
pins (``runs/r21_release_run.rst``).

Pins spread (branch ``trial-pin-spread``)
-----------------------------------------

``flow/pin_place.tcl`` placed each ``pass_in`` and ``pass_out`` bit on its own M5
track, evenly over the 151 um span of its constraint, instead of as a packed
group (50 um). Variant ``pins``, ``make place`` on six threads:

.. list-table::
   :header-rows: 1

   * - Placement
     - Congestion estimate, first snapshot
     - Congestion estimate, iteration kept
     - Worst unit pair after placement repair
   * - r21 (packed pins, grid of 2de0f47)
     - 392.4
     - 289.8
     - key store to key store, -25.2 ps
   * - ``pins`` (spread pins, grid of fb6c5e4)
     - 196.4
     - 85.0
     - key store to key store, -125.4 ps (22 endpoints); key store to
       scrubber, -62.4 ps

The congestion estimate (total overflow of global placement's routability
mode) fell by more than two thirds, but the channel-3 entry path lost 100 ps:

.. code-block:: text

   channel[3].u_slice_high.u_ram/rd_out[18]  239.8 ps   macro at (302.2, 16.2) um
   compare cells at (240.7, 185.2) um            to 518.9 ps
   place21794 at (129.5, 184.9) um               621.5 ps
   _085835_ at (77.7, 139.1) um                  668.8 ps
   rebuffer32596 at (220.9, 187.9) um            873.1 ps
   match_entry_0[12] at (223.6, 189.5) um        917.8 ps   slack -125.4 ps

The gate that joins channel 3's partial match with the early enable terms
(lookup, result buffer, no earlier full match) stood 140 um west of the
channel, beside the logic that drives those terms. The pin change stays on its
branch until that gate is held beside the channel. A global-route probe of
this placement (``global_route -allow_congestion`` with ideal clocks, no tree)
was started beside one of r21's placement with the same grid (put in place
with ``make regrid``), four threads each. Neither ended: after two hours the
probe of the spread pins was in its 44th extra iteration of 50 and that of
r21's packed pins in its 19th, each still overflowing (the probe printed no
figure per iteration). Spreading the pins is therefore not shown to remove the
overflow by itself.

The committed flow
------------------

Variant ``head``: the flow of commit fb6c5e4, unchanged up to dafaa41 (pins
packed as in r21), RTL 45d44ab. Global placement's congestion estimate was 233.8 at its
first snapshot and 125.5 at the iteration it kept, as with the first grid in
run r19 (232.7 and 136.3). ``flow/checks.tcl`` on its detailed placement
measured WNS -80.6 ps and TNS -1.29 ns at SS, again on the channel-3 entry
registers (``match_entry_0[15]``). The same RTL and nearly the same flow gave
-20.8 ps in r21 and -28.5 ps in r19 (``ks2``): where the placer puts the gate
that joins channel 3's partial match with the early enable terms decides
the path, so the bound of -42 ps is not met by the committed flow with this
RTL.

Entry per slot (run r23)
------------------------

Commit 0c4b459 keeps each compared candidate's pointer, backend and insert
time in registers of its slot and result buffer, enabled by registered terms
only, and picks the first full match with the joined mask in the next cycle.
Variant ``slot``: ``make synth`` and ``make place`` on eight threads with the
flow of fb6c5e4 (unchanged to 0c4b459). 81,549 cells after synthesis. Global
placement's congestion estimate: 235.2 at its first snapshot, 126.6 at the
iteration it kept. The placement repair ended at -7.2 ps. ``flow/checks.tcl``
on the detailed placement passed its checks of supplies, macros and legality
(32.9% SLVT cells) and measured:

.. code-block:: text

   Placed setup: WNS -8.3 ps, TNS -32.4 ps (4 endpoints)
   u_key_store -> u_age_scrubber   4  -8.3 ps  channel 3 read data -> expired[3]

No key-store path fails. ``make check-floorplan`` on its global placement
passed, at 53.1% utilization (12,765 um2 of cells, 32,916 um2 of macros).

``runs/glassfish_ft_placed.png`` showed this placement (``make layout-image``
on variant ``slot``) until run r27's replaced it.
