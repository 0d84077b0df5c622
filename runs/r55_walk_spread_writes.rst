Run r55: the walk under bank-0 writes at other buckets
======================================================

Run r55 is ``make bench-slots SLOTS=4`` and ``SLOTS=8``, each with
``SLOTS_TEST=walk_under_spread_writes`` and then
``SLOTS_TEST=walk_under_writes``, on the bench of commit 012915f (main's RTL,
unchanged since cb8a63b). The spread form now takes the traffic that stops
the walk: 600 flows fill the low slots of bank 0 (three deep in buckets 0 to
87, two deep in 88 to 255), 32 flows A and 32 flows B stand in 64 distinct
bank-0 buckets drawn among 88 to 255, and A is inserted. With ``AGE_LIMIT``
at 1, each round sends an RST of one set and a SYN of the other, one lookup
every two cycles, so every lookup writes bank 0 at another bucket and one
insert comes every four cycles. ``AGE_TIME`` goes to 1 200 cycles into the
traffic, which leaves the 600 entries expired. The run checks ``RECLAIMS``
one walk later (16 x 632 + 4 x 512 = 12,160 cycles) while the traffic still
runs, and that a lookup is taken every two cycles.

.. code-block:: text

   SLOTS 4: 0 reclaims 12241 cycles after the age step, 6114 of 6114 lookups taken, 569 still queued
   SLOTS 4: ERROR cycle 15663 (13157000): RECLAIMS reads 0 one walk (12160 cycles) after 600 entries expired under bank-0 writes (spread_writes), expected 600 to 632
   SLOTS 8: 0 reclaims 12305 cycles after the age step, 6146 of 6146 lookups taken, 537 still queued
   SLOTS 8: ERROR cycle 15727 (13211000): RECLAIMS reads 0 one walk (12160 cycles) after 600 entries expired under bank-0 writes (spread_writes), expected 600 to 632

The form with an RST and a SYN of one flow passed at both sizes (600
reclaims, every lookup taken). The spread form fails, and stays in as a
listed miss (``signoff/pending`` bench-walk-spread-writes); it runs outside
CI and outside sign-off's bench.

Cause
-----

Each bank is one single-port SRAM. In every pair of cycles it gives one
read to the lookups and one update slot, and under this traffic every
update slot of bank 0 holds the write of a delete or an insert, each a
whole word of a bucket other than the next one's. The lent slot of commit
cb8a63b exists only when the next decision writes the clear's own bucket
and slot. A reclaim in a bucket that no lookup reads needs a read and a
write of its own, and holding back a lookup's write only moves its slot
to a later pair, which this traffic also fills. No mend that keeps one
lookup every two cycles was found. Placing inserts in bank 1 while the walk
waits on bank 0 was considered and not made: it changes the interface's
placement rule (bank 0 first), and the walk would still stop where the
flows' bank-1 buckets are full.
