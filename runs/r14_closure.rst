.. -----------------------------------------------------------------------------
.. r14_closure.rst: closure pass toward release 1.1, stopped in routing
.. -----------------------------------------------------------------------------

=============================================
Run 14: closure pass toward release 1.1
=============================================

How it was made
===============

Run 14 takes every change of the release 1.1 closure through one layout:
the parasitic values fitted to sign-off's extraction (``r14a_estimate.rst``)
with a setup repair margin of 30 ps, the sparse-tree add (attempt A,
``r14b_setup.rst``) and the bank word picks (attempt B,
``r14e_bank_picks.rst``), clock structure D (``r14c_clock_tree.rst``), the
via stacks of the tags' ground rail (``r14d_vss_rail.rst``) and the outline
held at release 1.0's. Synthesis through global route ran with ``make groute
THREADS=6`` from an empty build folder, and detailed routing followed with
``make signoff THREADS=6`` on a copy of that folder (detailed routing pins 8
threads). The RTL and flow were those of this commit but for two comment
lines and the synthesis selection's guard and count, and the synthesized
netlist of this commit was checked to be byte for byte the same.

A second layout with attempt A alone ran beside it from the same flow, to
compare the two at global route. It was stopped in its detailed route, to
free the cores for CI, after two passes (43,708 and 11,011 violations).

Stages
======

The status lines of the stages compare with run 13's below. Run 13 used the
kit's parasitic values and a margin of 10 ps, so its figures before routing
read some 23 ps more optimistic on average than run 14's
(``r14a_estimate.rst``).

==========================  ================  ================  ================
Figure (WNS ps, TNS ns)     Run 13            Run 14, A only    Run 14, A and B
==========================  ================  ================  ================
Synthesized cells           60,971            61,735            61,869
Placement                   -34.0, -0.30      -3.2, -0.01       +3.6, 0.00
Scan                        -50.8, -0.71      -43.8, -1.58      -21.4, -0.36
Tree built                  -81.3, -1.73      -338.0, -9.05     -357.5, -4.45
Tree repair                 -74.2, -1.55      -27.4, -0.83      -14.7, -0.05
Global route built          -82.1, -2.43      -38.8, -1.21      -149.1, -8.71
Route repair                -72.3, -2.03      +5.1, 0.00        +25.0, 0.00
Hold after route repair     +13.7             +2.0              +9.0
Cells after route repair    72,225            72,708            73,680
Global-route wire (um)      931,378           953,754           1,009,256
Extra global-route passes   5                 4                 7
==========================  ================  ================  ================

Both layouts keep the outline of release 1.0 (320 rows by 348.732 um). The
synthesized netlists start at 54.2% and 54.4%, which the floorplan check
reports beside the 53.8% of the netlist that set the outline.

Detailed route
==============

The detailed route of A and B converged more slowly than run 13's. Its
passes read the violations below, against run 13's 39,404, 8,497, 7,183,
510, 44, 30, 30 and 0.

.. code-block:: text

   44560 11814 10923 1562 624 324 224 194 165 140 89 50 48

From its eleventh pass on, the router spent 10 to 20 minutes of each pass
on one thread, in the last worker of the pass. The run was stopped in the
fourteenth and last pass, at 160 minutes of detailed routing. The pass that left 140
violations held 16 shorts on M2, 21 and 21 end-of-line keep-outs on M2 and
M3 and 12 cut spacings on V3, and the routed wire was 855,374 um against
790,336 um. The stop came before the routed ECO and the sign-off run, so no
extracted or signed-off figure of A and B exists yet.

The detailed route was taken up again later from the same global-route
database, with the same 8 threads. Its passes repeated the counts above
one for one, and the fourteenth ended with 48 violations after about 165 minutes
of detailed routing. That make run was then stopped, before the routed ECO,
to give the cores to run 15 (``r15_release.rst``), whose detailed route by
then had two violations left. The region where the route stalled is
located in ``r15_release.rst``.

What was not checked
====================

* No sign-off run, no extracted timing and no own clock check were made on
  run 14. The setup, clock, drop and slew figures of release 1.0 (run 13)
  stay the listed ones.
* Each layout was placed once, so a few ps between them may be noise.
