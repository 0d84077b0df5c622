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
