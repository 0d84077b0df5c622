Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. Each finding below was worked through as a concrete case, and the plan was fixed. A second reading of the plan against the requirements gave findings SR-1 to SR-5. The last column names the test or run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two packets of a new flow two cycles apart both miss and both insert, because the second read its buckets before the first wrote. A FIN and an RST could free one pointer twice, and two ACKs with one cookie could insert twice.
     - serious, functional
     - One decision point in cycle 10, after the MAC, with the full-key check against the update list, and each update kept on the list until every lookup that read its bucket earlier has decided.
     - Murphi models (``make model``); bench run ``ordering``
   * - DR-2
     - An active flow older than the age limit matched its full key, was taken as a miss and inserted again.
     - serious, functional
     - A full-key match on an aged entry is a hit and renews its time in place. A renewal decided first cancels a pending reclaim of that pointer.
     - Murphi model (renew against reclaim); bench run ``aging``
   * - DR-3
     - At the threshold a validated cookie ACK was not stored, so the flow's next packet failed the cookie check.
     - serious, functional
     - The threshold limits SYN inserts only. A validated ACK is inserted whenever there is room, with its cookie's backend.
     - Bench run ``cookies``
   * - DR-4
     - With one shared update slot every two cycles, the virus load of one insert and one reclaim every four cycles stopped the scrubber, then reclaims, then inserts.
     - serious, functional
     - Each bank has its own update slot in every odd cycle.
     - Bench run ``workload`` (``lookup_mpps``, inserts and reclaims)
   * - DR-5
     - RUNBIST under traffic let lookups read BIST patterns and left the table inconsistent with the occupancy count and free-pointer queue.
     - serious, functional
     - BIST drops ``lookup_ready`` and drains first, and the table clear runs after BIST ends or is cut off. A start during a clear is ignored.
     - Bench run ``bist``
   * - DR-6
     - A reset of one side of the AXI toggle handshake produced a phantom write or an OKAY for a lost write.
     - serious, functional
     - A side in reset loads the other side's toggle, the slave holds its ready outputs low during a core reset, and a cut-off access ends with SLVERR.
     - Bench runs ``reset_core``, ``reset_axi``, ``reset_tap_all``
   * - DR-7
     - After a core reset alone, lookups were taken before the secret and backend table were loaded, so cookies used the reset secret.
     - serious, functional
     - ``CONTROL.ENABLE``, cleared by the core reset, gates ``lookup_ready``.
     - Bench runs ``cookies`` and ``reset_core``; four-state simulation
   * - DR-8
     - A cookie became valid again every 32 ticks because the MAC covered only the low five time bits.
     - serious, functional
     - The upper time bits are XORed into the second key word, and the checker rebuilds them from the current tick or the one before.
     - Bench run ``cookies``
   * - DR-9
     - Stage two of the pass-through bus in the north band could not drive 170 um of M7 to the south pins within the output budget and the slew limit.
     - serious, timing
     - A standard-cell band under the key-store row holds stage two beside the south pins, and the crossing takes the full cycle between the stages.
     - Placed timing and slew of ``pass_*`` at SS; floorplan check in CI
   * - DR-10
     - A SipHash round does not fit a cycle in RVT, and the half-round fallback left the result in cycle 24.
     - serious, timing
     - The MAC starts in cycle 1, because the first four blocks are tuple bytes only, so full rounds decide in cycle 10 and half rounds would still finish by cycle 20.
     - Placed timing of the SipHash stages at SS; bench run ``latency``
   * - SR-1
     - A flow with one packet per millisecond is reclaimed as soon as it reaches the age limit, because a hit renewed only entries already past the limit, which the scrubber finds first.
     - serious, functional
     - A hit renews an entry whose age is at least half the age limit, and the scrubber reclaims only at the full limit.
     - Bench run ``aging``
   * - SR-2
     - Deleting an entry on the first FIN cut off the response and the final ACKs of a half-closed connection.
     - serious, functional
     - Only an RST deletes. A FIN is an ordinary hit, and the entry ages out.
     - Bench run ``ordering``
   * - SR-3
     - An ACK below the threshold without a valid cookie had two conflicting outcomes, and after a core reset every established flow could be rejected.
     - serious, functional
     - Every miss below the threshold with room is inserted, with the cookie's backend if the cookie is valid and the backend table's otherwise. An invalid cookie is rejected only at or above the threshold.
     - Bench run ``cookies``
   * - SR-4
     - With both buckets full, a SYN was reported as inserted before the relocation it needed was known to succeed.
     - serious, functional
     - An insert takes only a slot that is free at the decision. With both buckets full a SYN gets a cookie and other packets get no insert, and a relocation starts in the background to make room.
     - Bench run ``full_buckets``
   * - SR-5
     - An asynchronous reset assertion just before a clock edge reached some synchronous flip-flops one cycle before others, and could leave the AXI slave idle with an access pending.
     - serious, functional
     - Two plain flip-flops follow each reset synchronizer, and every synchronous reset and cross-domain reset status comes from the second.
     - Reset runs of the bench; structure of ``reset_sync``

Review of the floorplan and grid changes
----------------------------------------

The pass-through pins spread over the key-store row, the stage strips along the north and south edges, the density cap over the backend table, the register file under the first bump column and the new top mesh changed the plan after the first sign-off (run r16). The changed specification was read against the requirements alone, with hand estimates from the kit's layer data and the platform's wire figures, and gave findings PR-1 to PR-8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A stage-one register (SDFHx1) driving the 261 um crossing alone gives a far-end transition of about 650 ps on M5 at SS against the 320 ps limit. Repair then buffers every crossing net, and the buffers can stand only in the key-store channels, so each bit jogs into a channel. Run r25 confirmed it: 2,824 buffers on 601 nets at placement.
     - serious, timing and routing
     - One BUFx16f just south of the stage-one strip drives each crossing, and the buffer and its net are dont-touch (428 ps of setup slack at SS on placement parasitics with ideal clocks)
     - Sign-off slew and setup at SS on the crossing nets, release run r27
   * - PR-2
     - All 1,044 strip registers are port registers and must arrive within 42 ps of the register mean, but every clock path to the south strip crosses 167 um of macros, where no buffer can stand. An unbuffered clock segment across the row takes about 128 ps at SS.
     - serious, timing
     - A designed clock distribution (specification, Clock distribution): a trunk to one tap per region, stage one and stage two on taps of their own, the south branch buffered down channel 1, every tap padded to the latest
     - ``make check-skew`` on trial r28 (stage two -14.4 to +13.5 ps, core skew 44.7 ps at SS with placement parasitics); sign-off's port-register skew waits for a routed run with the trunk (release run r27 has the stock tree)
   * - PR-3
     - Hold on the crossing at FF has about 75 ps less the delay of the south strip's clock after the north strip's. The 42 ps limit allows 84 ps between the strips, at which every bit misses hold by about 10 ps.
     - moderate, timing
     - Keep the strips within 40 ps of each other in the clock distribution, and let hold repair buffer the south strip's inputs where needed
     - Sign-off hold at FF on ``u_pass_through.stage_two``, release run r27 (stock tree) and the next run with the trunk
   * - PR-4
     - The stage-one strip (y 262 to 269 um) lies 27 to 34 um beyond the last bump row (y 235 um) and is the densest current in the virus, about 6.3 uA/um2 at 1.2 times the virus power. The estimate puts its clock cells at 12 to 17 mV against 15.4 mV.
     - moderate, power
     - None yet. Local M5 and M6 straps over both strips, if the next drop analysis shows the strip as the worst clock-cell point
     - Sign-off IR and the clock-tree IR check, release run r27
   * - PR-5
     - With the register file under the bump column, the bucket banks (4 mW each, lumped at their centres 19 um west of the column) become the worst points of the mesh, while they keep 0.12 um M5 straps.
     - moderate, power
     - The bucket banks take the register file's 0.504 um M5 straps. No bus crosses them.
     - Sign-off IR at the macro centres, release run r27; grid trial r24 (register file 7.6 / 5.1 mV on VDD / VSS with uniform activity)
   * - PR-6
     - The density cap of 45% over the backend table acts only where the placer would exceed it, and the table's own cells fill about 33% of the area they were packed into. Run r25 confirmed it: the table moved 70 um east at the same size instead of spreading.
     - minor, routing
     - The cap was removed. The table's area is judged on the congestion map of global routing instead.
     - Global-route congestion at the backend table: no overflow there in release run r27
   * - PR-7
     - The key-store clock pins sit about 17 um above the south strip, so the rule that hangs each SRAM two levels above its nearest leaf can pick a leaf of the strip, and any later change to the strip's clock would move the key-store clocks too.
     - minor, timing
     - The designed distribution never hangs an SRAM on a pass-through tap or a gated tree, and hangs each key-store pin on its own channel's tap
     - SRAM arrivals printed by the tree step: all twelve 20 to 40 ps before the mean in trial r28
   * - PR-8
     - The text gave 75 um for the north band (81 um below the strip) and left out that the pins span 227.04 um with gaps of 0.240 to 0.624 um.
     - minor, documentation
     - Corrected in the specification (Floorplan)
     - This review

Review of the ECO clock split and full reroute
----------------------------------------------

The ECO stage's clock-leaf split, its setup repair at every endpoint and its full reroute (specification, Limits and checks; run record ECO trial r39) were read against the requirements, the locked limits and trial r39 alone, without other run records. The review gave findings ER-1 to ER-6. Findings ER-1 to ER-3 are certain from the scripts and are fixed; ER-4 to ER-6 are risks that only a routed ECO can settle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The split moves the leaf buffer to the centre of its half, off the site grid, and the ECO then locked every cell whose master had not changed, that buffer too, so the legalizer never placed it. The placement check in the routing step would have found it after about 3.7 hours of routing.
     - serious, layout
     - Only cells whose location and master are both unchanged are locked, and the repair step checks the placement before it writes its database
     - ``check_placement`` in ``flow/eco.tcl``; the small-block run of both ECO scripts
   * - ER-2
     - Any clock net whose inputs are register clock pins qualified, so a clock gate driving its registers could be split, with every input of the copy joined to one of the gate's input nets.
     - serious, functional
     - Only nets driven by a buffer with one input are split
     - ``flow/eco.tcl``; none of r35's five split leaves is behind a gate
   * - ER-3
     - Setup repair ran after hold repair and nothing repaired hold again, although its 289 threshold-voltage swaps and 41 upsizes on r35 take hold margin.
     - moderate, timing
     - A second bounded hold repair follows the setup repair
     - ``flow/eco.tcl``; sign-off hold at FF on the ECO's result
   * - ER-4
     - Every split register's clock comes earlier. In trial r39 the worst hold at FF moved from -10.7 to -26.4 ps at the scan input launched from a split south leaf, about 25 ps at SS if the shift scales with insertion delay. The split leaves' registers arrive 408.4 to 437.2 ps at SS on r35 against a port-register mean of 431.4 ps, so a shift of more than 19 ps at the earliest of them (north_edge leaf 11) breaks the 42 ps port-register limit.
     - serious, timing
     - Both halves now take a BUFx12 in place of the leaf's BUFx24, so the driver's delay stays and only the halved wire makes the registers earlier. Read from the kit's LVT Liberty at SS with a 40 ps input slew, a BUFx24 rises in 43.7 ps into 43 fF (about 40 clock pins and 94 um of wire, estimated), a BUFx12 in 42.4 ps into half of that, and a BUFx24 in 37.6 ps
     - Sign-off's clocks group and ``make check-skew`` on the ECO's result; not yet run
   * - ER-5
     - The repairer counts the split nets and the cells it adds as wires of no length, and the split leaves keep their whole extracted wire, so its view of hold and setup after the split is wrong in both directions. Trial r39's hold repair took 78 buffers in that view and 28 with placement estimates of the new nets.
     - moderate, timing
     - None in the flow yet. A second repair on a fresh extraction would need a second full reroute (about 3.7 hours)
     - The ECO's own report after routing and sign-off slack
   * - ER-6
     - The full reroute lays every net anew. The margins of 10 ps rest on a figure of 7 ps from another block, and leaves just under the clock slew limit before the ECO may pass it after the reroute.
     - moderate, timing
     - None yet. Sign-off's clock slew and slack on the ECO's result decide whether the margins and the 60 ps threshold hold
     - Sign-off on the ECO's result; not yet run
