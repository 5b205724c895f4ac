.. -----------------------------------------------------------------------------
.. r14d_vss_rail.rst: via stacks for the ground rail under the tags
.. -----------------------------------------------------------------------------

==========================================
Run 14, class 4: VSS rail under the tags
==========================================

Diagnosis of run 13
===================

Run 13's sign-off read a static VSS drop of 12.2 mV (1.94%, limit 3%),
against 4.4 mV on VDD. The whole peak lies on one ground rail, the M1 and
M2 followpin pair at y 64.800 um, between x 163.7 and 189.8 um. That rail
runs along the south edge of the tag pair's halo. The tags
(``u_line_cache.u_tag0`` and ``u_tag1``, fakeram7_128x64) stand from x
157.032 to 190.492 um and from y 66.960 um to the core's north edge, and
the tapcell halo of 2.160 um cuts row 232 and every row above it there, so
row 231 below is the last row, with its VSS rail on the cut edge.

The rail itself is whole in run 13's ``2_5_pdn.odb`` (x 75.438 to
305.532 um) and joined to M1 along its length, but its M2 to M5 stacks stop
at the tags. Each VSS M5 strap from x 159.0 to 191.4 um crosses it, and the
rail 0.54 um below carries a stack at every one of them:

.. code-block:: text

   y 64.260  VSS stacks at x 153.66 159.06 164.46 169.86 175.26 180.66 186.06 191.46 196.86
   y 64.800  VSS stacks at x 153.66                                                  196.86

The SRAM grid is defined with a halo of 2.160 um on all four sides, and
pdngen turns each SRAM's box with that halo into a keep-out on every layer
where the SRAM has pins or obstructions (M1 to M4 for fakeram7_128x64).
Below the tags the keep-out starts at y 64.800 um. pdngen removes a via
when the box of its connection touches a keep-out on any layer between its
two ends, and for the M2 to M5 connection those layers are V2, M3, V3, M4
and V4. The rail spans y 64.791 to 64.809 um, so the box of each of the
seven stacks overlaps the keep-out by 9 nm on M3 and M4, and the seven
stacks are dropped. pdngen reports this only at debug level (``PDN Via``
at level 2), once per connection of the core grid:

.. code-block:: text

   [DEBUG PDN-Via] Removing 114 vias due to obstructions.

The current of row 231 under the tags then runs along the rail for up to
21.6 um to the stacks at x 153.66 and 196.86 um. check_power_grid passes,
because the rail reaches a stack at each end.

Fix
===

``flow/pdn.tcl`` gives the SRAM grid a south halo of half a row less than
``macros(halo)``, 2.025 um, and keeps 2.160 um on the other three sides.
Below the tags the keep-out then starts at y 64.935 um, 126 nm clear of
the rail. The placement keep-out is untouched, because the rows are cut by
the tapcell halo. The data banks, the queue table and the pool halves stand
on the core's south edge, where there is no grid below them, so the change
reaches the tags alone. The core grid, its connections and the V6 cut pitch
are unchanged.

The pdn stage also runs a new check, ``check_rail_vias`` in
``flow/checks.tcl``. It stops the stage if any M2 followpin rail runs
further than one M5 strap pitch (5.4 um) without a stack, measured from
each end of the rail and between stacks. On run 13's ``2_5_pdn.odb`` it
fails with one line:

.. code-block:: text

   VSS rail on M2 at y 64.800: 43.200 um without a stack from x 153.660 to 196.860
   FLOW CHECK FAILED: rails without via stacks (1)

With the fix it passes on all 1,864 rails. The flow case
``tests/cases/floorplan/flow/rail_without_stacks.tcl`` removes the stacks
of one ground rail and was seen to stop the check.

Result
======

The pdn stage was run on a copy of run 13's ``2_4_taps.odb`` with run 13's
``pdn.tcl`` and with the new one, at three threads. The first gave run 13's
grid again, shape for shape (70,746 shapes). The new grid differs from it
by seven stacks on the VSS rail at y 64.800 um, at x 159.06 to 191.46 um,
each a VIA23, VIA34 and VIA45 with pdngen's M3 patch, the same cells as in
every other stack of the grid (70,774 shapes). The count of removed vias
fell from 114 to 107 per connection, and the stage's own checks passed:

.. code-block:: text

   check: every supply pin connected, grid complete
   check: each of 1864 M2 rails reaches a via stack every 5.400 um

Each new stack keeps exactly the clearances of the stack at x 153.66 um on
the same rail: 0.247 um on M2 to the VDD rail, 0.256 um on M3 and
0.235 um on M4 to the VDD stacks of the row below, and the strap spacing of
0.072 um on M5. Its highest shape ends at y 64.823 um, 2.137 um below the
tags.

Run 14 carries the new grid but was stopped in detailed routing before its
sign-off run (``r14_closure.rst``). Run 15 (``r15_release.rst``) carries
it too, and its sign-off run read the drop below. The maps, on a scale of 0
to 12.5 mV, are ``doc/ir_vss_r13.png`` and ``doc/ir_vss_r15.png``, drawn by
``scripts/ir_map_picture.py`` from each run's sign-off file
``ir/VSS.voltage.csv`` (``make ir-map-pictures IR_SCALE_MV=12.5``).

=====================  ====================  ====================
Static drop            Run 13                Run 15
=====================  ====================  ====================
VSS, worst             12.2 mV, 1.94%        5.00 mV, 0.79%
VDD, worst             4.37 mV, 0.69%        5.01 mV, 0.80%
=====================  ====================  ====================

Run 15's worst VSS node lies at (53.7, 64.3) um, in the column of rows
between data banks 0 and 1, and the rail under the tags no longer stands
out.

What failed or was not checked
==============================

- The grid's own shapes were checked by the pdn stage (check_power_grid
  through ``check_supplies``, and ``check_rail_vias``), and sign-off's LVS
  and DRC passed on run 15, whose DRC deck ran on 72 of the die's 360
  windows. The clearances above were measured against the VDD grid and the
  tags' boxes.
- ``make check-floorplan-cases`` ran the new flow case on the placed
  layout of a clean checkout, where the check stopped the stage as it
  should.
