Placed timing at RTL freeze, and the outline
============================================

Three placements in variants of their own decided the last RTL changes and the
outline. Each ran ``make synth`` and ``make place`` (8 threads) from a snapshot
of ``rtl/`` on the plan's outline (308 x 257 um); timing is at the slow corner
with ``constraints/flow.sdc``, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Cells after synthesis
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Failing endpoints
     - Worst path
   * - r09 (last session)
     - RTL 57343be, ABC without a delay target
     - 76,321
     - -172.3
     - -62.0
     -
     - SipHash round, 34 cells
   * - r12 (variant v2)
     - one backend-table clock gate, sixteen round-1 select copies (RTL e05c0ac),
       ``ABC_CLOCK_PERIOD_IN_PS = 700``
     - 76,188
     - -133.9
     - -46.1
     - 666 in the SipHash unit, 99 elsewhere
     - SipHash round, 31 cells
   * - r13 (variant v3)
     - adders of kit cells (RTL 1ba345d)
     - 79,876
     - -90.5
     - -4.6
     - 74
     - key-store read to ``match_mask_0``

ABC's delay target took the free-list search, the threshold compares and the
table-update paths of run r06 off the failing list (16 unit pairs with a
failing endpoint in r06, 5 in r12: the SipHash unit, key store to key store,
pass-through input, key store to age scrubber, and one lookup input). In r12 the
round still took 300 ps an add:

.. code-block:: text

   u_cookie_unit.mac_engine.g_round_1_select[4].second_pass -> state_2[58], slack -133.9
     select copy and three buffers to the input mux          157 ps
     round_1.add_01, 11 cells (AO221, OA211, OA31, OR4 ...)  299 ps
     round_1.add_03, 11 cells (AO222, OR3, OA211, OR5 ...)   296 ps

The adder of kit cells (``rtl/prefix_adder.v``, proved by ``make adder-proof``)
measured 191 ps alone without wires, against 322 ps for ABC's mapping of the
same RTL and 240 ps for an RTL tree in alternating polarity that ABC
restructured (1,392 cells). Its first placement left the SipHash cone at RVT:
``flow/siphash_vt.tcl`` looked cells up by the timer's name, which for cells
in the kept adder modules differs from the database's escaped one, and skipped
15,700 of them without a word (WNS -175.4 ps after 270 repair iterations). It
now takes the instance from the timer and stops on a miss; the rerun moved
27,176 of 27,283 cone cells to SLVT (33.4% of the block).

In r13 the SipHash unit has no failing endpoint. The worst paths are the
key-store read and compare (``u_key_store.match_mask_0[6]``, -90.5 ps): SRAM
access 240 ps with the derate, then OAI22, AO221, four OR4 and an OR2 of the
compare, and long wires to the match pointers. The clock tree clocks the SRAMs
ahead of their registers for these paths (``flow/cts_post.tcl``).

Outline
-------

On the detailed placement of r13 (``3_place.odb``) the standard cells, with taps,
port buffers and repair buffers, cover 12,634.9 um2 (98,303 instances, 266.7
um2 of taps) and the macros 32,915.9 um2, 57.6% of the plan's core. At 53% and
a width of 1.2 times the height the core needs 85,945 um2; rounded to rows of
0.27 um and sites of 0.054 um it is 5952 x 992 sites, 321.408 x 267.84 um
(52.9%), and the die with its 1.08 um margin is 323.568 x 270.0 um, 87,363
um2. ``flow/config.mk`` takes that outline, ``signoff/bumps.toml`` was written
again from its floorplan (6 x 5 bumps), and the floorplan check now admits
53 +- 3%.

Port buffers of the pass-through bus
------------------------------------

In r12 the 24 failing pass-through endpoints (-74.2 ps) ran from ``pass_in``
pins through port buffers that global placement had left 60 to 100 um inland
and back to stage one beside the pin. ``flow/pass_stages.tcl`` now moves each
port buffer to the fence edge beside its flip-flop. That change reached
neither r12 nor r13, which were started before it.
