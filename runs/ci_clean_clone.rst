CI from a clean clone
=====================

``bash .ci/run`` ran in a fresh clone of commit 08c5f35 with an empty ``HOME``, ``CI=true`` and the shared lock beside the clone. It took 14.5 minutes and exited 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - PARTIAL with every item passed: design 14 of 14, bench 17 of 17 (91 s), coverage 3 of 3 (94 s), mutants 2 of 2 (356 s)
   * - Flow through global placement with its SDC, supply and macro checks
     - passed
   * - ``signoff run --early`` on the global placement
     - PARTIAL with every item passed: placement, exceptions, constrained 26 of 26, sdc 34 of 34
   * - Floorplan and scan check, and its bad-input case
     - passed, and the bad case failed with ``FAIL  signal routing ends at M8`` as it must

The bench figures of that run were ``bench_lookup_mpps`` 595.2 and ``bench_latency_cycles`` 14. Placed timing is not judged in CI. The mutant run left survivors that the bars allow, among them ``u_table_update.relocation_wait[1]`` and a reset condition of ``u_lookup_ingress.advance_even``, which have no dedicated test yet.

An earlier attempt the same hour, with ``make -j2 ci``, failed in the flow with ``No rule to make target .../2_1_floorplan.sdc``, because the flow's make rules were started in parallel. The two halves of CI now run side by side from one recipe, and the flow's own make runs alone.

A second run of ``bash .ci/run`` on a fresh clone of commit 9b24e05, after the CI output gained its closing count, exited 0 in about 17 minutes and ended with ``ci: 2 passed, 0 failed``.

A third run of ``bash .ci/run`` on a fresh clone of commit dce59ca (frozen RTL,
new outline, adder proof in CI) exited 0 in 20 min 22 s and ended with ``ci: 2
passed, 0 failed``. The machine was shared: the whole flow of the release run
ran beside it on eight threads throughout, so the time is longer than an idle
machine gives. Its figures: design 14 of 14, bench 17 of 17 (147 s), coverage
99.85% of lines and 98.58% of branches, mutants 28 of 30 (93.3%) and 17 of 20
in control logic (85.0%), the floorplan check at 52.7% utilization on the
global placement (12,462 um2 of cells, 32,916 um2 of macros), its bad case
failing as it must, and the adder proof passing and its bad case failing.

A fourth run on a fresh clone of commit 182fa02 (the flow settings of the
landing; later commits change only documents and records) exited 0 in 19 min
12 s with ``ci: 2 passed, 0 failed``, again with the release run's detailed
route (eight threads) and a gate-level BIST simulation running beside it.
Every item passed: early sign-off 5 of 5, the floorplan check and its bad case,
the adder proof and its bad case, design 14 of 14, bench 17 of 17, coverage
3 of 3, mutants 2 of 2.

Commit 1cf72d1
--------------

The same check from a fresh clone of commit 1cf72d1 (sign-off configuration
with the related clocks and crossing entries, the new registers step of the
bench, the Verilator gate-level BIST, which CI does not run) passed every check
in 21 min 29 s. Beside it ran a global route with repair on four threads
(run r17), so the machine had more threads busy than cores. Bench 17 of 17
items, coverage and mutants passed, and the flow through global placement with
its checks, the early sign-off run and the floorplan and adder checks passed.

Commit 8fd396f
--------------

The check from a fresh clone of commit 8fd396f, with an empty HOME and no other
run on the machine, passed every check in 20 min 6 s.

Commit d24b605
--------------

The check from a fresh clone of commit d24b605 (the key-store RTL of 45d44ab,
routability-driven global placement, the first stronger grid and the
pass-through buffer chain), with an empty HOME, passed every check in 27 min
0 s. Beside it ran the placement of release run r20 on eight threads and an ECO
trial on four, so the machine had more threads busy than cores; the time is
over the 20-minute aim and no run without load was made of this commit. Early
sign-off 5 of 5, the floorplan check at 52.8% utilization (12,527 um2 of
cells) with its bad case failing, the adder proof and its bad case, design 14
of 14, bench 17 of 17, coverage 3 of 3 and mutants 2 of 2 passed.

Commit 820d793
--------------

The check from a fresh clone of commit 820d793 (the per-slot key-store entries
of 0c4b459 and the grid of fb6c5e4), with an empty HOME, passed every check in
28 min 9 s, with two four-thread global-route probes running beside it. Early
sign-off 5 of 5, the floorplan check at 53.1% utilization (12,765 um2 of
cells) with its bad case failing, the adder proof and its bad case, design 14
of 14, bench 17 of 17, coverage 3 of 3 and mutants 2 of 2 passed. No run
without other load was made of this flow, so the 20-minute aim is not shown
to hold.

Commits 2dffbfe and 327c7c6
---------------------------

The check ran from a fresh clone of commit 2dffbfe (pins spread over the row,
the crossing driver, the new top mesh, the register file under a bump column)
with an empty HOME and ``make ci THREADS=4``, beside the detailed routing of
release run r27 on eight threads, which held up to 39 GB. It took 26 min 30 s
and failed, for two reasons:

- A memory guard that stops trial runs when less than 3.5 GB is free stopped
  two of early sign-off's timing sessions, so ``sdc``, ``constrained`` and
  ``exceptions`` reported errors. The same early run, started again on the
  same placed database with ``-j 2``, passed 5 of 5 in 8 min 24 s.
- The floorplan check still required the register file against the west edge
  and failed on the new floorplan. Commit 327c7c6 checks it centred under the
  first bump column. On a clone of 327c7c6, with the placed database of the
  first clone (no file that global placement reads changed between the two
  commits), the floorplan check passed every item, and its bad case, the adder
  proof and the adder proof's bad case did as they must.

Design 14 of 14, bench 17 of 17, coverage 3 of 3 and mutants 2 of 2 passed,
and the flow's constraint, supply and macro checks on the placed database and
the bump-map comparison passed. ``make ci`` as one command has therefore not
passed on 327c7c6 yet, and no run without other load was made of this flow.

Commit 01f2b89, unloaded
------------------------

The check ran from a fresh clone of commit 01f2b89 (CI's quick placement of
af90183 and the ECO stage of c8cf219) with an empty HOME and ``CI=true``, on a
machine that had just started, with no other run on its cores or in its
memory: ``/usr/bin/time -v bash .ci/run`` from 19:37:51 to 19:48:40.

.. code-block:: text

   SIGNOFF PARTIAL glassfish_ft (not signed off): 5 passed; ...
   Floorplan check: all passed
   function checks exit 0, flow and early checks exit 0
   ci: 2 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 10:49.07
   Maximum resident set size (kbytes): 2448680
   Exit status: 0

The whole check, with its package installation, took 10 min 49 s (user time
2,752 s, 442% of one core, at most 2.4 GB in one process), within the
20-minute aim. Synthesis took 2 min 16 s and the quick global placement
2 min 2 s of the flow's logged steps. Early sign-off passed 5 of 5 (lock,
placement, exceptions, constrained, sdc), and the function group's five
(lock, design, bench, coverage, mutants) passed with the bench's 595.2 Mpps
and 14-cycle latency.

Commit cf6a51d
--------------

The check from a fresh clone of commit cf6a51d (the crossings' double
spacing, which CI's stages do not reach) with an empty HOME passed, ``ci: 2
passed, 0 failed``, in 785 s (13 min 5 s), beside a six-thread global-route
trial (trial r42), from 02:09 to 02:22.
