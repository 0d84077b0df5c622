Run r56: BIST stopped early and run again
=========================================

Run r56 is, on the bench of commit 5ec1470 (main's RTL, unchanged since
cb8a63b): ``make bench`` (the twelve runs of the design's bench list),
``make bench-bist-hold-bad``, and ``signoff run signoff/glassfish_ft.toml
--only lock,design,bench,coverage,mutants -j 12``; then CI (``bash .ci/run``
with an empty HOME) on a clean clone of 5ec1470, which passed in 13 min 18 s
with nothing else running, and again on a clean clone of 7b3de38 (the
bench's Verilator command moved into one make define), which passed in
15 min 33 s with nothing else running, 644 s of it in sign-off's mutants
group.

What the bist run adds
----------------------

After its earlier parts, the bist run now starts BIST with no lookup in
flight, stops it 40 or 140 core cycles after the end of the RUNBIST scan,
once by a core reset and once by a TAP reset, and then runs RUNBIST to its
end. It checks that the stop leaves ``BIST_STATUS`` at 0, and that the next
BIST ends with done and pass and no fail flag (``BIST_STATUS`` 0x3 over
AXI, 0x0003 through the TAP). BIST tests all eleven macros at once, so its
first cycles work on the low words of every macro, the 256-word bucket
banks' words included; the stops that the run made before came about 3000
cycles after RUNBIST, past those words. No port shows where BIST stands, so
the stops are placed by time. A probe of ``bist_active`` in a copy of the
bench (not committed) put the start of the test 5 core cycles after the
scan's end in each of the four starts, so the stops fall about 35 to 150
words into the test's first element.

Results
-------

``make bench``, all twelve runs pass, 21.08 s together; the bist run took
5.31 s (211,568 core cycles; its watchdog moved from 150,000 to 280,000
cycles).

``make bench-bist-hold-bad`` copies the RTL with the one assignment that
clears ``bist_bucket_enable`` while BIST is not issuing removed
(``tests/cases/bist_bucket_enable_hold.sh``), builds the bench on it and
runs ``+test=bist``. The copy keeps the enable high over a stop made while
BIST worked on the bucket banks' words; the next BIST's first cycle then
reads and checks a word that it did not write. Every stop gives the same
miss:

.. code-block:: text

   Core reset 40 cycles after RUNBIST, then RUNBIST to its end
   ERROR cycle 118971 (99936000): register 040 reads 0000000d, expected 00000003
   ERROR cycle 119402 (100297000): the TAP reads BIST result 000d, expected 0003
   TAP reset 40 cycles after RUNBIST, then RUNBIST to its end
   ERROR cycle 149043 (125196000): register 040 reads 0000000d, expected 00000003
   ERROR cycle 149473 (125557000): the TAP reads BIST result 000d, expected 0003
   Core reset 140 cycles after RUNBIST, then RUNBIST to its end
   ERROR cycle 180971 (152016000): register 040 reads 0000000d, expected 00000003
   ERROR cycle 181402 (152377000): the TAP reads BIST result 000d, expected 0003
   TAP reset 140 cycles after RUNBIST, then RUNBIST to its end
   ERROR cycle 211137 (177355000): register 040 reads 0000000d, expected 00000003
   ERROR cycle 211568 (177717000): the TAP reads BIST result 000d, expected 0003
   BENCH FAIL (8 errors)
   bench-bist-hold-bad: the bench refused the held bucket enable, as it must

0x000d is done with the fail flags of bucket banks 0 and 1. The bist run of
the bench before commit 5ec1470 (that of f654cf9), built on the same copy in
this run, ends in BENCH PASS at cycle 87,607: its stops all come after the
bucket banks' words, where the copy's enable is already low.

Sign-off's function groups on commit 5ec1470, 6 min 29 s in all:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 386 s
           note: survivor 18 (all): rtl/flow_hash.v:62: u_flow_hash.upper_share[10] inverted
           note: survivor 108 (control): rtl/table_update.v:1097: u_table_update.relocation_wait[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)

Coverage is 99.862% of lines and 98.624% of branches, and the mutants 29 of
30 and 19 of 20, the same figures and survivors as run r52.

Gate-level bench on the synthesised netlist
-------------------------------------------

``make synth`` of main in this run's build (3 min 33 s), then ``signoff run
signoff/glassfish_ft.toml --only gatesim -j 12`` (4 min 11 s): every one of
the twelve runs passes on the synthesised netlist from seed1, seed2, seed3
and all ones; the bist run took 29.2 to 35.8 s of wall time on it (178 us
of simulated time). The final-netlist item ended in an error, because this
build has no routed layout (``files.odb`` is missing), so the gate-level
bench of the final netlist was not run on this bench.

Weakness
--------

The stops are placed by time, from a start that the probe measured with
nothing to drain. If a later RTL drained for longer or began with other
words, the stops could fall past the bucket banks' words and the run would
no longer see this fault while still passing. The bench would then pass on
the copy and ``make bench-bist-hold-bad`` would fail, but that target runs
outside CI and sign-off.
