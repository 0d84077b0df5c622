Trial after the freeze: key compare of kit cells
================================================

Run r15 tried one change for the worst placed path of run r13, the key-store
read and compare, on a branch of its own (``trial-key-compare``, commit
4fb027b) and not on the frozen RTL. Each channel's 78-bit compare (62 bits in
channel 3) became ``rtl/key_compare.v``: one XNOR2 level and four alternating
NAND3 and NOR3 levels of kit cells. Its equality with ``a == b`` at widths 78
and 63 was proved by a SAT miter in Yosys, run by hand and not scripted, and
the bench passed 12 of 12 runs. ``make synth`` and ``make place`` ran on six
threads in that branch's own build folder, on the derived outline, beside the
release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Failing endpoints
   * - r13 (frozen RTL)
     - plan's, 308 x 257 um
     - -90.5
     - -4.6
     - 74
   * - r15 (trial)
     - derived, 321 x 268 um
     - -77.1
     - -2.8
     - 55

The two runs differ in outline as well as in the compare, so the gain is not
the compare's alone. The worst path of r15:

.. code-block:: text

   u_key_store.channel[3].u_slice_high.u_ram -> u_key_store.match_mask_0[6], slack -74.7
     SRAM clock to read data, with the 10% derate      239.8 ps
     compare, XNOR and four NAND3/NOR3 levels          185.7 ps
     AND of the channels and the lookup kind, with
       buffers, an AND4, an AND3 and a NAND2            352.9 ps
     enable logic of the match register                 86.4 ps

The compare now takes 186 ps, as the plan's budget allows about 90 ps plus the
wire to the centre, but the join of the eight partial matches and their fan-out
to the match registers takes 353 ps: channel 3 stands at the east end of the
row and its partial match crosses about half of it. The plan puts that AND at
the north edge of the row's centre, and no placement guide holds it there. The
next step is a register on each channel's partial match, or a fence for the
join and the match registers at the row's centre, each with its reason from
this run.
