Flow checks on the global placement
===================================

``make flow-ci`` on the committed RTL (``glassfish_ft`` at commit 601334b)
ran synthesis (5 min 2 s), the floorplan (1 min 30 s with macros, taps and
grid) and global placement with stitching (5 min 56 s). Its checks then read
the placed database with ``constraints/flow.sdc`` and each mode's SDC, four
sessions in parallel in 47 s, and compared the bump map with the floorplan.

The first pass failed on the placement itself:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance _088196_/VDD at location (15.421um, 176.816um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cells are not on their rows until detailed placement, so ``check_power_grid``
now reads only the grid's shapes (``-floorplanning``) on a global placement;
the supply-pin count still covers every cell. The shift-mode SDC then failed:

.. code-block:: text

   FAIL: check_setup: Warning: There are 3864 unconstrained endpoints.

All 3,864 lie behind the 129 clock gates, whose test enable ``scan_en`` holds
at 1 in shift mode, where OpenSTA passes no clock edge through an ICG. The check
now holds the scan flip-flops' SE pins instead of the port and checks again
with the gates passing the clock: every endpoint is then constrained apart from
the gates' own SE pins. Sign-off times these registers itself.

Each check was seen to fail on a bad input, by hand, on this database:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``func.sdc`` plus ``set_case_analysis 0 [get_ports scan_mod]``
     - ``constraint query 'get_ports scan_mod' matches nothing``
   * - ``func.sdc`` with the input delay of ``result_ready`` removed
     - ``check_setup: There is 1 input port missing set_input_delay``
   * - key-store slice 1 moved onto slice 0 and left unfixed
     - ``macro ... is not fixed`` and ``macros ... overlap``
   * - the first placement, before ``global_connect``
     - ``35508 supply pins are not on VDD or VSS``

The floorplan check passed on this placement except for the keep-outs and the
pass-through stages, which global placement does not yet make exact (318 cell
centres inside macros, 55 stage-two flip-flops up to 24 um into a pin channel).
It now checks the hard blockages on a global placement and the cells only on a
legal one, and allows each stage a quarter of the row height from its band.
``make check-floorplan-bad`` runs it with signals allowed up to M8 and sees
``FAIL  signal routing ends at M8``.

Sign-off's early run on this database (``signoff run --early``) passed lock,
placement (taps), exceptions and constrained, and failed ``sdc`` only for ports
that no ``[[timing.port]]`` entry covers: scan ports in every mode, drivers of
clocks, resets and scan controls, and the functional ports in shift mode. With
those entries added in a scratch copy of the configuration it gave SIGNOFF
PARTIAL with 34 of 34 sdc items passed.

Not run here: detailed placement, hold, routing.
