Release run r38: commit 99586cd, in progress
============================================

Release run r38 is ``make signoff THREADS=8`` in a clean clone of commit
99586cd, the first with the pass-through crossings routed globally as clock
nets (run record Trials r36 and r37), started with an empty ``build/`` and
an empty HOME. This record holds what it has reached; it is not finished.

Placement and tree
------------------

Placement and the tree step gave release run r35's figures, as they must,
since no stage before global routing changed: placed setup -0.8 ps (TNS -1.9
ps), tap means within 15.8 ps at SS and 12.8 ps at FF, -17.6 ps setup and
-9.6 ps hold at FF after the tree step. The run was then stopped in its
global routing to give the machine to a CI check, and resumed from the kept
tree database with the same command (``make signoff THREADS=8`` continues
from the last finished stage).

Global route
------------

50 min 49 s on eight threads, 5.2 GB at most. The tool's lines:

.. code-block:: text

   [INFO FLW-0743] 522 crossing nets routed globally on the clock layers
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 12/30
   Total          9262870       1751546           18.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1180153 um
   [INFO FLW-0745] 522 crossing nets are signal nets again
   worst slack max -190.0
   Took 126 seconds: repair_design -verbose
   worst slack max -72.2
   worst slack max -23.1
   [INFO RSZ-0046] Found 10416 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1093 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Hold repair stopped: RSZ-0060

No overflow after 12 extra iterations, and -23.1 ps after the bounded setup
repair: the figures of trial r36, which ran the same stage on r35's tree
database. Hold repair ends at its 1% buffer bound, as in r35.

Detailed route
--------------

Detailed routing started at 12:11. It was held (SIGSTOP, 1.5 GB resident)
from 12:12 to 13:35 while trial r39 tried to route an ECO database, since
the machine's memory holds one detailed routing at a time, and then went on
(run record ECO trial r39). Its first pass took 1 h 6 min and ended with
29,979 markers (r35: 30,311), at 37.1 GB (peak 39.2 GB).

At 14:50 the routing was held again to time CI without other processes on
the cores. Held, it kept 40 GB resident, CI's bench and synthesis then ran
short of memory, and at 14:59, in its second pass, the kernel's OOM killer
stopped the routing (``Command terminated by signal 9`` after 2 h 47 min),
not CI. The run's processes had inherited an OOM score adjustment of 800
from the shell that started them, the value meant for trial processes, and
it cannot be lowered on this machine, so they had no protection. Detailed
routing was started again from the kept global-route database at 15:20.

The clone's update had changed one comment in ``flow/grt_pre.tcl``, which
the global-route stage names as an input, so make started that stage
again. It was stopped, and the global-route database was kept and given a
new date (``touch``) instead, since no line that runs had changed.

What follows
------------

The clone was brought from 99586cd to the commits that hold the new ECO
stage and CI's quick placement while its detailed routing ran; no stage
before the ECO reads those changes, and the ORFS make that runs the
routing had read its configuration before. The ECO's
full detailed routing (about 3.7 hours) and sign-off (about 1.7 hours) then
follow.

End of the run
--------------

The machine that held the run's clone was replaced while its detailed
routing was in its fifth pass (3 markers at 19:14, read from its log), and
the run's databases went with it. No later figure of r38 exists; release run
r40 started again from an empty build (run record Release run r40).
