Static drop by layer, and the denser top mesh
=============================================

Release run r16 failed the static drop at 5.58% (VSS) and 5.44% (VDD) against
2.5%, and the clock-tree drop at 4.31% against 1.67%. Run r24 takes r16's
sign-off solution apart layer by layer to find where the drop arises, and then
compares the top mesh of commit 48fd8a4 with the one before it on r23's
placed database and on a placement of commit 2332ad5.

Where the drop of r16 arises
----------------------------

The files read are the IR output of r16's sign-off run in the release clone
(``build/signoff-full/ir``): ``VDD.voltage.csv``, ``VSS.voltage.csv``,
``VDD.current.csv``, ``VSS.current.csv``, ``VDD.tcl`` and the two logs. The
voltage files hold one row per cell supply pin, every one on M1 (a macro's
pins are lumped at its centre), so they give no node voltage on any other
layer. The current files hold every branch of the solved network with the
layer and position of both ends and the size of its current. The network
itself was written from r16's routed database (``6_final.odb``) with the same
sheet resistances and source points as sign-off, and every branch current was
matched to its resistor. Each node's drop then follows from the branch drops,
walking from the source points (on a net that only draws current, a node's
drop is its shortest distance in branch drops):

.. code-block:: text

   make orfs-run FLOW_VARIANT=irbreak THREADS=2 RUN_SCRIPT=$PWD/scripts/ir_layers.tcl \
     IR_DESIGN=6_final IR_BUMPS=bumps_r16.toml IR_SUPPLY=0.77 IR_OUT=r16
   python3 scripts/ir_layers.py --spice r16/VDD.sp --current VDD.current.csv \
     --voltage VDD.voltage.csv --supply 0.77 --worst 8 \
     --cells u_free_list.u_bitmap.u_ram,clkbuf_leaf_249_clk_regs

Here ``bumps_r16.toml`` is ``signoff/bumps.toml`` of commit 09d3d72, whose 75
points per net equal those in ``VDD.tcl``. The walk agrees with sign-off:

.. code-block:: text

   ir_layers: every one of 1761200 branch currents matched a resistor
   ir_layers: over 311295 pins the walk differs from the solver by at most 30.2 uV, the layer shares by 14.5 uV

and on VSS by 29.2 uV over the same pins. Two views of each pin follow. The
first takes the node nearest above the pin on each layer and gives the
difference in drop from one layer to the next (for the register file, the
rail is its own M4 pin). The second splits the pin's drop among the layers
whose wires, with the via into them from above, carry its current, weighting
every branch by its current.

Drop in mV from one layer's nearest node to the next:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Drop
     - Bump to M9
     - M9 to M8
     - M8 to M7
     - M7 to M6
     - M6 to M5
     - M5 to rail
     - Rail to pin
   * - Register file, worst pin
     - VDD
     - 41.9
     - 24.0
     - 9.3
     - 3.5
     - 0.7
     - 2.2
     - 2.3
     - 0.0
   * - Register file, worst pin
     - VSS
     - 43.0
     - 27.8
     - 6.8
     - 0.3
     - 3.4
     - 2.2
     - 2.4
     - 0.0
   * - ``clkbuf_leaf_249_clk_regs``, worst clock-tree and standard cell
     - VDD
     - 33.2
     - 24.0
     - 5.3
     - 1.3
     - 0.1
     - 2.0
     - 0.4
     - 0.1
   * - ``clkbuf_leaf_241_clk_regs``, worst clock-tree cell
     - VSS
     - 32.2
     - 27.6
     - -1.1
     - 3.5
     - 0.1
     - 1.7
     - 0.4
     - 0.1
   * - Row-end tap at x 1.1 um, worst standard cell
     - VSS
     - 32.8
     - 27.6
     - 0.4
     - 5.0
     - 0.0
     - 0.0
     - -0.1
     - 0.0
   * - Average of 311,295 pins
     - VDD
     - 17.2
     - 12.7
     - 1.8
     - 1.4
     - 0.5
     - 0.4
     - 0.4
     - 0.0
   * - Average of 311,295 pins
     - VSS
     - 17.5
     - 12.9
     - 1.8
     - 1.5
     - 0.5
     - 0.4
     - 0.4
     - 0.0

Drop in mV by the layer that carries the current:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4 and M3
     - M2 and M1
   * - Register file
     - VDD
     - 17.4
     - 11.4
     - 3.3
     - 3.7
     - 2.6
     - 3.3
     - 0.2
   * - Register file
     - VSS
     - 9.9
     - 9.9
     - 8.9
     - 8.5
     - 2.3
     - 3.2
     - 0.4
   * - ``clkbuf_leaf_249_clk_regs``
     - VDD
     - 11.6
     - 10.6
     - 1.6
     - 3.6
     - 0.8
     - 0.2
     - 4.7
   * - ``clkbuf_leaf_241_clk_regs``
     - VSS
     - 0.0
     - 11.8
     - 7.4
     - 4.3
     - 1.2
     - 0.2
     - 7.3
   * - Row-end tap at x 1.1 um
     - VSS
     - 0.0
     - 10.7
     - 7.7
     - 4.6
     - 1.5
     - 0.4
     - 7.9
   * - Average pin
     - VDD
     - 4.5
     - 5.2
     - 2.8
     - 2.0
     - 1.0
     - 0.3
     - 1.3
   * - Average pin
     - VSS
     - 4.2
     - 5.7
     - 2.9
     - 1.9
     - 1.2
     - 0.3
     - 1.4

The worst pins all stand in one spot. After the register file at (5.3, 187.1)
um, the next seven VDD pins are ``clkbuf_leaf_249_clk_regs`` at (14.7, 187.1)
um and six cells within 1.5 um of it, and the next seven VSS pins are row-end
taps and fillers at x 1.1 to 1.8 um, y 170.6 to 171.7 um. All of them are 22
to 36 um west of the first bump column (x 36.8 um).

The drop arises in carrying the current sideways from the bumps, not in
bringing it down. On the average pin, 12.7 of 17.2 mV is already lost at the M9
node above it, and the stack from M9 to the pin costs 4.5 mV, of which the vias
below M5 and the rails take under 0.5 mV. Along the current's path, M8 and M9
carry 9.7 mV of the average drop (57%) and 22 to 29 mV at the worst VDD pins,
M6 and M7 carry 4.8 mV, and M5 and below 2.6 mV. Pins west of their nearest
bump and close to its row get little or none of their current over M9, which
runs north to south, and M8, M7 and M6 carry it instead (the VSS clock buffer
and tap in the tables). At the west-edge pins of the tables the rails carry 5
to 8 mV, since the current runs along the rows there from the via stacks
further east. The limit of the clock-tree check (12.8 mV at the virus power) is
below the average drop of 17.2 mV, which is why 1,479 of 1,591 clock-tree cells
failed it: only a grid-wide cut can pass it.

So the grid must be strengthened in M8 and M9 first, M6 and M7 second, while
M5, the via stacks and the rails matter little. The worst spot also needs the
register file near a bump column, since 24 to 28 mV is lost before its current
reaches the M9 above it.

Denser top mesh on the placed database
--------------------------------------

``scripts/grid_trial.tcl`` replaced the grid of r23's placed database
(``3_place.odb`` of variant ``slot``, RTL 0c4b459, register file at the west
edge), ran the bump map on the new grid and solved both nets:

.. code-block:: text

   make orfs-run FLOW_VARIANT=irgrid2 THREADS=2 RUN_SCRIPT=$PWD/scripts/grid_trial.tcl \
     GRID_NAME=old GRID_SPICE=1 GRID_PDN=pdn_a5076ef.tcl GRID_BUMP_SCRIPT=bump_map_a5076ef.tcl
   make orfs-run FLOW_VARIANT=irgrid2 THREADS=2 RUN_SCRIPT=$PWD/scripts/grid_trial.tcl \
     GRID_NAME=new GRID_SPICE=1 GRID_PDN=pdn_48fd8a4.tcl

The two grid scripts are ``flow/pdn.tcl`` of commits a5076ef and 48fd8a4, and
differ only in M8 and M9. The two bump map scripts are those of the same
commits. Each trial states the straps it built:

.. code-block:: text

   grid_trial: M9 VDD: 19 straps of 2.000 um from 16.917 to 316.923 um, most often 16.667 um apart
   grid_trial: M9 VDD: 51 straps of 2.000 um from 3.971 to 316.471 um, most often 6.250 um apart

The old mesh is fed at five points on one strap under each pad (75 points a
net) and the new one at five points on each of the two own-net straps wholly
under each pad (150 points a net). Each generated bump map equals the
``signoff/bumps.toml`` committed with its grid. Activity is a uniform 0.3 at
the slow corner (90.3 mW), at sign-off's 0.77 V and sheet resistances.

Drop in mV:

.. list-table::
   :header-rows: 1

   * - Top mesh
     - Net
     - Worst pin
     - Average
     - Register file
     - Lookup clock gate
     - Flip-flop at r16's worst clock-tree cell
   * - Three pairs per 50 um (a5076ef)
     - VDD
     - 23.2
     - 6.28
     - 21.4
     - 23.2
     - 15.0
   * - Eight pairs per 50 um (48fd8a4)
     - VDD
     - 18.8
     - 2.58
     - 10.1
     - 18.8
     - 6.3
   * - Three pairs per 50 um (a5076ef)
     - VSS
     - 22.5
     - 6.38
     - 22.5
     - 21.9
     - 14.0
   * - Eight pairs per 50 um (48fd8a4)
     - VSS
     - 16.9
     - 2.41
     - 10.5
     - 16.9
     - 4.6

The denser mesh cuts the average drop by 59% on VDD and 62% on VSS, and the
register file's by 53%. At the average pin the drop reached at the M9 above
it falls from 5.1 to 1.8 mV, and what M8 and M9 carry from 4.0 to 1.5 mV.
Beside the register file, where r16's worst clock-tree cells stood, the drop
falls by 58 to 67%.

The worst pin is now ``u_lookup_clock_gate.u_icg``, which drives the whole
lookup clock net before the tree is built. Its drop lies under the mesh (on VDD
12.2 mV from M5 to its rail and 1.8 mV on the rail, in both trials), so no top
mesh changes it. On a routed database the tree's buffers take that load. Scaled
by power alone (194.1 mW at the virus power in r16 against 90.3 mW here), which
is only a rough guide since the activity differs, the register file would still
drop about 22 mV, over the 19.25 mV allowed, which is why it moves under the
first bump column.

The trial script now writes only the strap settings that are given (to M5
through the flow's ``PDN_M5_*`` settings) and stops when a pattern matches
other than once. On the grid of a5076ef with ``GRID_M5=0.216`` it stopped with
``grid_trial: FAIL, GRID_M5: pdn_a5076ef.tcl does not read PDN_M5_WIDTH``. With
every setting at its value of ``flow/pdn.tcl`` (the grid of commit e56c9e9,
which also widens the M5 straps over the bucket banks), the grid script it
wrote equals that file, and the trial measured 18.77 and 16.85 mV worst, 2.58
and 2.40 mV average and 10.09 and 10.47 mV at the register file (VDD and VSS),
within 0.05 mV of the mesh of 48fd8a4. The trial gave M8 and M9 0.336 and 0.356
ohm per square before, which ``flow/final_layer_rc.tcl`` sets, and not M7's as
its comment said, so the trials of run r18 read the top mesh 11 to 16% below
sign-off's 0.401 ohm per square.

Register file under the first bump column
------------------------------------------

A placed database of the flow of commit 2332ad5 (RTL 0c4b459, register file
centred at x 36.8 um), from a run still in progress in another clone, appeared
during this run, and both meshes were tried on it the same way (variant
``irrel3``, 89.7 mW, no layer breakdown). Drop in mV:

.. list-table::
   :header-rows: 1

   * - Top mesh
     - Net
     - Worst pin (lookup clock gate)
     - Average
     - Register file
   * - Three pairs per 50 um (a5076ef)
     - VDD
     - 28.6
     - 6.29
     - 15.4
   * - Eight pairs per 50 um (``flow/pdn.tcl``)
     - VDD
     - 23.8
     - 2.57
     - 7.6
   * - Three pairs per 50 um (a5076ef)
     - VSS
     - 29.4
     - 6.25
     - 12.1
   * - Eight pairs per 50 um (``flow/pdn.tcl``)
     - VSS
     - 24.3
     - 2.32
     - 5.1

Under the new mesh the register file drops 7.6 and 5.1 mV, against 10.1 and
10.5 mV at the west edge of r23's placement. Scaled by power as above, 7.6 mV
comes to about 16 mV (2.1%) at the virus power, under the 19.25 mV allowed.
The lookup clock gate stands 3.6 um from where it stood in r23 and is the
worst pin under both meshes, 4.7 to 5.1 mV better under the new one.

What was not run or checked
---------------------------

No grid here was routed or signed off, and the trials use uniform activity, so
only their ratio carries over to sign-off. The lookup clock gate's drop was not
taken apart on the placement of 2332ad5. The drop analysis lumps a macro's
current at one node, joined to every one of its supply pins by 1 mohm links, so
the pins of a macro also act as a strap across it. The per-layer figures of
both sections come from the same solver model and share that simplification.
