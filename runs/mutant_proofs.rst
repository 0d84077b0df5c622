Proofs of the four surviving mutants
====================================

Sign-off's mutants group, run as ``signoff run signoff/glassfish_ft.toml --only mutants -j 3`` with an output
folder of its own on the RTL of commit 0c4b459 and the bench of 370f79d, caught 28 of 30 mutants and 18 of 20 in
control logic, with two more proved equivalent by its own prover, in 510 s. It left four survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 510 s
     note: survivor 2 (all): rtl/table_update.v:646: 'broadcast_0[47:40] == scrub_bank_bucket' stuck at 1, in the logic of u_table_update.scrub_touch_0
     note: survivor 18 (all): rtl/flow_hash.v:62: u_flow_hash.upper_share[10] inverted
     note: survivor 106 (control): rtl/table_update.v:915: u_table_update.relocation_wait[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)
     note: survivor 107 (control): rtl/lookup_ingress.v:70: u_core_reset.reset stuck at 0 as the condition of 'advance_even <= 1'b0;', in the logic of u_lookup_ingress.advance_even

Earlier records argued from the RTL that these change no port. ``make mutant-proofs`` now settles each one by a
proof or by a test that kills it, and fails if any is left open. The mutated files are made from the patches in
``tests/mutants/patches``, which ``tests/mutants/make_mutants.py`` writes and checks against the RTL before each
use. ``make mutant-proofs-bad`` runs the same proofs on two mutants that change a port, and they fail as they must.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - ``scrub_compare``
     - bank 0's bucket compare in ``scrub_touch_0`` stuck at 1
     - survivor
     - proved equal, k-induction of the ``table_update`` miter, depth 2
   * - ``upper_share``
     - bit 10 of the upper CRC share inverted
     - survivor
     - killed by ``flow_hash_tb`` (2,298 of 2,298 tuples wrong)
   * - ``relocation_wait``
     - bit 1 of the relocation wait counter inverted at its output
     - survivor
     - proved equal, k-induction of the ``table_update`` miter, depth 6
   * - ``advance_even_reset``
     - ``advance_even`` no longer cleared by the core reset
     - survivor
     - proved equal, reset length, the miter out of reset and 13 bounded runs from a reset

How each was settled
--------------------

**Scrub compare.** With the compare stuck, any bank 0 broadcast blocks a reclaim from bank 0. A broadcast is the
push of the cycle before, and the same push sets that bank's waiting write, which already blocks the reclaim, so
the compare never decides anything. The miter holds ``table_update`` and its mutant with every input free, both
started from zeros as in sign-off's own proofs, and every register that both copies have is an output, so
k-induction assumes the two copies' registers equal before the step that it proves.

**Upper CRC share.** The inversion flips bit 10 of the CRC, which is bit 2 of the fingerprint and of the
fingerprint hash, so bank 1's buckets are renumbered (``j`` xor 4) and every flow's fingerprint changes alike.
Flows that share a bucket still share it, so a bench of the block can only see the scrubber reach a bank 1 entry
at another time, which the interface leaves free. The flow hash itself breaks the interface (Glassfish-FT
interface, section Hashes), so the new unit testbench ``tests/mutants/flow_hash_tb.sv`` checks the bucket index,
alternate index, fingerprint and backend-table index in cycle 2 against the reference model, for the zero and
all-ones tuples, every single-bit tuple and 2,000 random ones.

**Relocation wait counter.** The counter is cleared when the engine enters its wait state and is only read
there. The mutant reads 2 and then 1 where the RTL reads 0 and then 1, so it leaves the wait state and takes the
bucket word on the same edge. As sign-off inverts the ``$dff`` output, the hold path also reads the inverted bit,
and the patch does the same. The counter is left out of the register outputs, and depth 6 covers the longest
stay in the wait state from any counter value.

**advance_even reset.** The mutant differs from the RTL only when a core reset starts in an odd cycle with no
hold. ``advance_even`` is then high in the second reset cycle, and every stage's data registers take one more
step while the reset clears their valid bits. The proof has three parts:

1. ``reset_sync``, started from zeros with ``rst_n`` free to change at any time, never holds ``core_reset`` high
   for a single cycle (``tests/mutants/reset_length.sv``, PDR), so every reset has a second cycle.
2. ``lookup_ingress`` and its mutant have the same outputs and next state whenever ``core_reset`` is low
   (miter with every register an output and ``core_reset`` tied low, induction of depth 1).
3. ``tests/mutants/reset_cut.tcl`` cuts the table pipeline out of ``glassfish_ft``: ingress, stages, slot match,
   key store, table update, bucket store, free list and scrubber. The other units, the synchronizers and the
   eleven macros become black boxes, whose outputs are free inputs common to both copies. This holds because
   every pin that they read is checked equal in every cycle, a macro's address and data only when it is enabled
   and written, as the macro models read only when enabled and hold their output otherwise.
   ``tests/mutants/reset_harness.py`` starts each bounded run in the second cycle of a reset. The registers that
   ``core_reset`` clears hold their reset values. The 90 data registers that can still differ when a reset
   starts (stage data, and what is loaded from it while the stage is empty) and the mutant's ``advance_even``
   are arbitrary in each copy, and the other registers hold an arbitrary value common to both. Each run checks
   every output and box pin from that cycle on, all registers but those 90 at the next second reset cycle, and
   all 308 registers after 12 cycles out of reset. One run releases the reset and waits (``flush``, 15 cycles), and
   one run for each of the cycles 2 to 13 raises the reset again (``again_2`` to ``again_13``).

From a common start the two designs are the same until a reset starts. Every second reset cycle is a state that
part 3 starts from, and each run ends at the next second reset cycle or with all registers equal, after which
part 2 keeps the copies equal until the next reset. By induction over the resets, no port ever differs.

Results
-------

``make mutant-proofs`` in 11 min 32 s, with three jobs and yosys held to one thread (30 min 17 s of CPU):

.. code-block:: text

   rtl: 2298 tuples checked, 0 wrong PASS flow_hash_tb
   mutant: 2298 tuples checked, 2298 wrong FAIL flow_hash_tb
   reset_harness: 102 shared inputs, 173 compared outputs, 11 macros, 308 registers (93 cleared by core_reset, 90 stale)
   reset_harness: mutated registers: u_lookup_ingress.advance_even
   [build/mutant_proofs/advance_even_reset/length] summary: engine_0 (abc pdr) returned PASS
   [build/mutant_proofs/advance_even_reset/premise] summary: engine_0 (smtbmc yices) returned pass for induction
   [build/mutant_proofs/scrub_compare/proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:41 (161)
   [build/mutant_proofs/scrub_compare/proof] summary: engine_0 (smtbmc yices) returned pass for induction
   [build/mutant_proofs/scrub_compare/proof] DONE (PASS, rc=0)
   [build/mutant_proofs/relocation_wait/proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:38 (158)
   [build/mutant_proofs/relocation_wait/proof] summary: engine_0 (smtbmc yices) returned pass for induction
   [build/mutant_proofs/relocation_wait/proof] DONE (PASS, rc=0)
   [build/mutant_proofs/advance_even_reset/bmc_flush] DONE (PASS, rc=0)
   [build/mutant_proofs/advance_even_reset/bmc_again_13] DONE (PASS, rc=0)
   advance_even_reset: 13 of 13 bounded runs passed
   mutant-proofs: 4 of 4 settled in 691 s

``make mutant-proofs-bad`` in 2 min 2 s. The first mutant drops the stage E guard of ``scrub_touch_0``
(``scrub_bank_bucket == e_index`` stuck at 0), and the second sets ``lookup_ready`` in reset:

.. code-block:: text

   [build/mutant_proofs/scrub_stage/proof] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   [build/mutant_proofs/scrub_stage/ports] summary: engine_0 (smtbmc yices) returned FAIL
   mutant-bad-scrub-stage: the proof failed, and a port of table_update differs within three cycles
   [build/mutant_proofs/ready_reset/bmc_flush] summary: engine_0 (abc bmc3) returned FAIL
   mutant-bad-ready-reset: failed at assert (gold_lookup_ready == gate_lookup_ready);

While the harness was written, a flush of 10 cycles failed on ``u_table_update.f_class`` at step 12, so the
final check of the runs is not vacuous. One bounded run of depth 17 with the second reset left free ran for
more than 25 minutes without an answer, which is why each run now has a fixed reset pattern.

On the RTL of commit 90aa778
----------------------------

The scrubber's offer stage renamed the bucket that ``scrub_touch_0`` compares (``scrub_offer_bucket``), so the
patches of ``scrub_compare`` and ``scrub_stage`` were written again. Sign-off's mutants group on that RTL, run
with ``-j 4`` beside a flow run, caught 29 of 30 mutants and 18 of 20 in control logic in 656 s, with one more
proved equivalent by its own prover. Its survivors are ``upper_share`` (18), ``relocation_wait`` (106) and
``advance_even_reset`` (107). The compare of ``scrub_compare`` is no longer drawn. ``make mutant-proofs`` on
commit 403b68e settled all four of its mutants in 442 s, and ``make mutant-proofs-bad`` failed on both of its
mutants, as it must.

On the RTL of commit cb8a63b (run r52)
--------------------------------------

Run r52 is ``signoff run signoff/glassfish_ft.toml --only lock,design,bench,coverage,mutants --out
build/signoff-fn -j 4`` on commit cb8a63b, beside release run r51. Its mutants group caught 29 of 30 mutants and
19 of 20 in control logic in 668 s, with one more proved equivalent by its own prover. Its survivors are
``upper_share`` (18) and ``relocation_wait`` (108); ``scrub_compare`` and ``advance_even_reset`` are not drawn.
The patches of ``scrub_compare``, ``relocation_wait`` and ``scrub_stage`` were written again for the new line
numbers.

``make mutant-proofs`` on that RTL settles three of its four mutants and fails, in 904 s:

.. code-block:: text

   scrub_compare: settled by test, the bench's aging run passes on the RTL and fails on the mutant
   upper_share: settled by test, flow_hash_tb passes on the RTL and fails on the mutant
   relocation_wait: settled by proof, k-induction of the table_update miter
   advance_even_reset: OPEN, see build/mutant_proofs/advance_even_reset.log
   mutant-proofs: 3 of 4 settled in 904 s

- ``scrub_compare``: the compare is no longer redundant. A delete's clear that lends its bank slot leaves no
  waiting write while a later push of its bank broadcasts, so the stuck compare withdraws the scrubber's offer.
  The k-induction of depth 2 failed in its induction step, and at depth 5 its base case fails at step 2. The
  bench's ``aging`` run kills it: "ERROR cycle 179287 (150601000): RECLAIMS reads 0 one walk (12160 cycles)
  after 600 entries expired under bank-0 writes, expected 600 to 632". ``make mutant-proofs`` now builds the
  bench on the mutant and settles it by that run.
- ``advance_even_reset``: the delete's pointer hand-over writes the free list's queue entry at its tail from
  the table update's stage data whenever the queue has room, in reset too, so the harness now counts the
  free list's queue entries, the update queue's bank word and the merged insert's value and history among the
  stale registers (99 of its 334 registers). With that, the twelve runs that raise the reset again pass, and the flush run
  fails at step 14: ``u_free_list.queue[0]`` still differs 12 cycles out of reset, because the table clear
  that follows a reset stops the hand-over before the entry is written again. The entry lies outside the
  queue's count and is written before it is counted, so the difference is argued to reach no port, but the
  harness compares every register after the flush and that argument is not checked by a tool. This proof is
  open; the mutant is not a survivor of run r52.

``make mutant-proofs-bad`` on the same RTL failed on both of its mutants, as it must, in 1 min 11 s.

What is not covered
-------------------

- Sign-off still lists ``upper_share`` and ``relocation_wait`` as survivors (run r52). It replaces a mutant only
  after its own proof, and it runs only benches of the top, so the unit testbench of the flow hash does not
  count there.
- The proofs of the table update miters and of part 2 start from zeros, as sign-off's do. The bounded runs of
  part 3 start from arbitrary register values.
- Don't-care values of the processes and of out-of-range selects are 0 in both copies of the reset proof.
- The list of stage data registers and the flush of 12 cycles are choices of the harness. A list that is too
  short or a flush that is too early makes a run fail, not pass.
- The argument that joins the three parts of the reset proof is written here and is not checked by a tool.
- That ``upper_share`` changes no port of the block except through the scrubber's timing is read from the RTL
  and was not checked.
