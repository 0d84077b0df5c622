SipHash stages at placement
===========================

The worst placed paths run between the SipHash stage registers of
``u_cookie_unit.mac_engine``. Each run below is ``make place`` from the same
global placement flow, on the RTL of commit bb5b2c6, with setup repair bounded
as before and timing at the slow corner with ``constraints/flow.sdc``.

Cause
-----

On the committed flow (base variant, RTL of commit b8befa9) the worst path was
already on SLVT after repair, with short wires and sharp edges, so neither Vt,
spread nor buffering explains it:

.. code-block:: text

   u_cookie_unit.mac_engine.state_2[75] -> u_cookie_unit.mac_engine.state_2[253]
     flip-flop and 34 gates, 29 of them SLVT, 12 to 40 ps each
     wire delay 0.1 to 3.6 ps a hop, slew 10 to 25 ps apart from two 60 ps nets
     arrival 1070.7 ps against 786.3 ps required, slack -284.4

The setup repair changes flavour path by path within its bounded iterations
(2,833 Vt swaps on the earlier run), so it had reached the worst path but not
the thousand endpoints behind it. Each 64-bit add of the round took 14 or 15
cells, where the Kogge-Stone tree of ``prefix_adder`` needs about 8, because
flat synthesis lets ABC merge the trees with the XORs and the stage mux around
them.

Fixes
-----

``flow/siphash_vt.tcl`` runs at the start of the placement repair. It takes the
fan-in cone of the D pins of ``u_cookie_unit.mac_engine.state_*`` and swaps
every LVT and RVT cell in it for the SLVT cell of the same name and footprint,
then prints the block's SLVT share:

.. code-block:: text

   SipHash cone: 23460 cells, 18416 moved to SLVT, 3451 already SLVT or kept
   SLVT share: 24348 of 81560 core cells (29.9%)

``SYNTH_KEEP_MODULES = prefix_adder`` in ``flow/config.mk`` keeps the sixteen
adders as one module through ABC. Synthesis took 3 min 38 s against 5 min
10 s and gave 73,205 cells against 72,688. Without the swap, the kept adders were mapped
to slower cells and lost to the committed flow; with it they gave the best
result:

.. list-table::
   :header-rows: 1

   * - Flow
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - SipHash path (cells)
     - SLVT share
     - Core cells
   * - Committed flow
     - -261.7
     - -129.0
     - 1,008
     - 35
     - 9.6%
     - 83,520
   * - SLVT swap
     - -237.4
     - -66.3
     - 714
     - 34
     - 27.5%
     - 83,589
   * - Adders kept, no swap
     - -245.0
     - -161.4
     - 1,040
     - 
     - 
     - 
   * - Adders kept and SLVT swap
     - -181.0
     - -69.7
     - 851
     - 31
     - 29.3%
     - 84,011

The SipHash path counts the launching flip-flop and every gate to the next
stage register. WNS, TNS, path depth and SLVT share are read on the detailed placement, the
failing endpoints at the end of the repair. The row without the swap stopped
after the repair. Core cells exclude taps and end caps, and their area grew
from 12,066 to 12,088 um2. The swap on the earlier global placement of the
base variant (RTL of commit b8befa9) moved the repair result from -285.3 ps and
-167.0 ns to -259.7 ps and -108.4 ns.

What is left
------------

The worst path of the last run:

.. code-block:: text

   u_cookie_unit.valid_shift[0] -> u_cookie_unit.mac_engine.state_2[238], slack -181.0
     valid_shift[0] and four buffers to the round-1 input mux   167 ps
     round_1.add_01, 12 cells                                    341 ps
     round_1.add_03, 11 cells                                    339 ps
     XOR, XNOR, AO21 into state_2                                 96 ps

The stage-mux select drives every bit of the round input, and ABC still maps
each kept adder to 11 or 12 cells. Both are for the RTL (a copy of the select
for each group of bits, or the half-round split of the plan). The unit study
(``siphash_threshold_voltage.rst``) reached -19 ps with an SLVT-only library
and a 700 ps delay target for ABC. The block's synthesis gives ABC no delay
target, since ``clock_period.txt`` comes out empty: ORFS looks for a number
after ``-period`` in ``constraints/flow.sdc``, which sets the period through a
variable in ``common.sdc``. Setting ``ABC_CLOCK_PERIOD_IN_PS`` was not tried.

Check of the committed flow
---------------------------

The committed flow (commit b29e357) then ran in an empty variant on the RTL of
commit 57343be, one thread a step: global placement, the four constraint
checks, the bump map, ``check-floorplan`` and ``check-floorplan-bad`` (the
targets of ``make flow-ci check-floorplan check-floorplan-bad``, run one after
another rather than four at a time), and then ``make place``. Every check
passed, and the placed checks gave:

.. code-block:: text

   SipHash cone: 23396 cells, 18359 moved to SLVT, 3444 already SLVT or kept
   SLVT share: 24465 of 83750 cells, 29.2%
   Placed setup: WNS -172.3 ps, TNS -62040.6 ps
   Placed design checks passed on flow.sdc

The run took 19 min 5 s. ``signoff run --early`` on its global placement, with
the committed sign-off configuration and one job, gave ``SIGNOFF PARTIAL`` with
5 passed in 8 min 28 s. Not checked here: hold, which the larger SLVT share
makes harder at the fast corner, and the setup repair with a higher iteration
bound.
