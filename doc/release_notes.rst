Glassfish-FT release notes
==========================

Release 1.0
-----------

Release 1.0 is the first release of Glassfish-FT, the connection table with
SYN-cookie fallback of one port slice of a 400GbE load-balancer SmartNIC, as
one flat hard block ``glassfish_ft`` in ASAP7 with eleven SRAM macros.

**Release 1.0 is not signed off.** Its sign-off ended in ``SIGNOFF FAIL``
with four items open (below). Use it to plan the chip's floorplan, power
grid and clocks, and to run the chip's own simulations; do not tape it out.

What it rests on
~~~~~~~~~~~~~~~~

- The release commit is the commit on main that adds these notes. Its RTL,
  constraints, flow configuration and every stage script up to the filled
  routed database are those of commit c928930; its ECO stage is that of
  commit 856d435; the commits between them and the release change only
  records, documents and ``signoff/pending``.
- Release run r35: ``make signoff THREADS=8`` in a clean clone of c928930
  with an empty ``build/``. It was interrupted during its
  ECO stage; the clone was brought to 856d435, whose only change to the
  flow is the ECO stage, and ``make signoff THREADS=8`` was run again in it.
  It kept every finished stage, ran the ECO stage, the whole
  ``signoff run --record`` in func, shift and bist at SS, TT and FF, and
  every own check, to its end. Its record is the run record Release run
  r35: ECO stage and sign-off; the stages before are in the run record
  Release runs r31 to r35.
- ``signoff run --release`` was run on the same build with the release's
  ``signoff/pending`` and ended in ``SIGNOFF FAIL`` (25 passed; failed:
  routing, slack, clocks, electrical, the four open items below).

What it contains
~~~~~~~~~~~~~~~~

- The RTL (``rtl/``), the simulation models of the three macros (``sim/``),
  the self-checking testbench and its reference model (``tb/``, ``model/``).
- One SDC for each mode (func, shift, bist) and the flow's SDC
  (``constraints/``).
- The flow from RTL to GDS with the project's stage scripts (``flow/``),
  the sign-off configuration (``signoff/``) and the own checks
  (``scripts/``, ``tests/``).
- ``make handoff HANDOFF_RUN=r35`` in the build of r35 writes the hand-off
  views: merged GDS, LEF abstract, Liberty models at SS, TT and FF, the final
  netlist with and without supply pins, SPEF at each corner, one SDC per
  mode, the sign-off's timing and drop summaries and a manifest. They are
  built, not committed; ``make signoff`` followed by ``make handoff`` builds
  them again from this commit.
- The integration notes (Glassfish-FT integration), the specification,
  the interface, and the run records in ``runs/``.

What passes
~~~~~~~~~~~

Function (12 bench runs on the RTL and 24 gate-level runs on the synthesised
and final netlists), coverage (99.85% of lines, 98.58% of branches),
mutants (93.3% and 90.0% in control logic), equivalence of the final netlist
with the synthesised netlist and the RTL, DRC, LVS, the supply grid, static
IR drop (1.65% on VDD at the virus power against 2.5%), power (184.7 mW at
FF over the workload window), port-register skew (31.9 ps at SS against
42 ps), and every own check: core skew 67.4 ps at SS and 58.8 ps at FF
against 80 ps, clock-tree cell drop 1.613% against 1.67%, SLVT share 30.83%
against 35%, four-state reset, scan shift on all sixteen chains, and the
memory BIST through the TAP on the final netlist, done and passing on all
eleven macros at core cycle 30,921. All figures are from release run r35.

What stays open
~~~~~~~~~~~~~~~

Each item below is a row of ``signoff/pending``, with its figure from
release run r35.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for a user
   * - Setup and hold
     - Setup -78.2 ps at SS (195 endpoints, in the key-store join), +81.3 ps
       at TT and +124.3 ps at FF. Hold -5.0 ps at TT (2 endpoints) and
       -10.7 ps at FF (5 endpoints), on scan-shift paths into key-store
       write-data registers
     - The block does not run at 840 ps (1.19 GHz) at the slow corner; at
       TT and FF it meets setup. Scan shift can lose a bit on five paths at
       the fast corner; functional paths meet hold
   * - Slew
     - 237 pins over 320 ps at SS (worst 959.4 ps), 195 of them the far
       ends of pass-through crossings; no capacitance miss
     - Those bits of the pass-through bus have slow edges at stage two, and
       their timing figures rest on slews outside the Liberty tables
   * - Clock slew
     - 66.4 ps at TT against 60 ps at 29 of 13,212 clock pins, in the
       pass-through stage two
     - Those registers see slower clock edges than the specification allows
   * - Routing
     - 1 router marker (M3 corner spacing at (60.327, 99.225) um); no open
       or short
     - One spacing error in the layout

Further weaknesses, not on the pending list:

- The ECO stage has never routed on this design. In r35 its repair
  estimated -10.6 ps of setup and hold above its 5 ps margin, but its
  detailed routing of the 1,132 touched nets reached 1.4 million markers and
  44 GB in its first pass and was stopped; ``make signoff`` then signed off
  the routed database unrepaired, as it is written to do.
- ``make signoff`` takes about nine hours on eight threads, most of it in
  detailed routing (3 h 48 min at a peak of 42.9 GB).
- CI took 1,687 s on its last landing, over the requirements' 20 minutes.
- Sign-off counts the macros' power from their Liberty files and the
  project's per-access estimates only, so the power and the static drop are
  estimates (sign-off's own note); the macros' timing views are typical
  only, and the constraints derate them by 10%. The equivalence check compares
  with scan off, and 76 of its 42,424 RTL compare points rest on 20,000
  random cycles rather than a proof.
- DRC ran on 179 of the die's 891 windows, as sign-off draws them.

Faults of release 1.0 found after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These faults of the release's RTL were found later by tests at the ports
and by reading its clock-domain crossings. Main mends each of them, with a
bench run or unit test that fails on the release's RTL; main is not a
release and has not been signed off (README, Status).

- A core reset that falls between the address and the data of an AXI write
  lets the write end OKAY and land after the reset, and a read held behind
  an outstanding write ends OKAY too. The interface requires SLVERR and no
  register change.
- Hits that renew their entries at full rate take every cycle of the
  key-store port, so the scrubber reads nothing while they last and expired
  entries are not reclaimed within the walk bound.
- With ``SLOTS`` of 8 the power-virus traffic at a fixed threshold fills
  the table, because reclaims fall behind inserts, and the lookup rate
  falls below 595 Mpps. RST and SYN churn at a full table took 298.1 Mpps
  at four slots (bench run ``delete_churn`` on the RTL before its mend),
  and expired entries were not reclaimed within a walk while one bank's
  update slots were taken by writes.
- Capture-DR under RUNBIST can load done set, pass clear and no fail flag
  when a TCK edge falls between the arrivals of done and pass.

The core skew of the release, 67.4 ps at SS and 58.8 ps at FF, is the
spread of the flip-flop clock pins alone. The eleven SRAM clock pins, which
arrive 24.7 to 46.2 ps before the flip-flop mean in r35, were left out, so
the spread of the whole core domain in r35 is at least 69.0 ps and was not
measured; ``make check-skew`` now judges every sink of ``core_clk``.
