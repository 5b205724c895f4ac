.. -----------------------------------------------------------------------------
.. r16_release.rst: release 1.1, one make signoff from a clean checkout
.. -----------------------------------------------------------------------------

=================================================
Run 16: release 1.1 from a clean checkout
=================================================

How it was made
===============

Run 16 is the flow of run 15 (``r15_release.rst``) with one change to the
route-fix stage, which now moves a cell away from a supply via before it
routes the violating net again (commit 3ba1dee). Two builds were made.

* The record build. Run 15's folder, whose stamps matched the new commit up
  to the detailed route, was taken up again from the route-fix stage with
  ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at 15:49 UTC on
  2026-12-27. It ran the route-fix stage, the ECO, the final stage, the
  views, the whole ``signoff run`` and the own checks. Its sign-off run
  gave SIGNOFF FAIL on one item, the routing row of the open items, under
  which nothing failed any longer. Its views and ``runs/signoff.csv`` were
  committed, with that row removed (commit d445e61). Its own checks read
  the same figures as run 16's below.
* Run 16. ``make signoff THREADS=6`` on a clean clone of commit 3ba1dee,
  with ``build/`` a link to an empty scratch folder, started at 15:50 UTC
  and ran every stage from synthesis. The clone was fast-forwarded to
  d445e61 at 17:53 UTC, while its detailed route ran. Commit d445e61 differs
  from 3ba1dee only in ``views/``, ``runs/signoff.csv`` and the open items,
  which no stage reads, so the sign-off run, the own checks and the views
  comparison read commit d445e61's files.
  When the views were built, ``signoff run --release`` was started on the
  same build folder with its own output folder, beside the sign-off run of
  ``make signoff``, at 19:44 UTC. Both read the same files.

Release 1.1's figures, views, pictures and integration notes are run 16's.

The last router violation
=========================

Run 15's detailed route left one M3 spacing violation between
``u_pipeline.address_tag_p2[0]`` and a VDD via pad at (105.3, 38.61) um, and
routing the net again on new guides left it at the same place. The net's
wire has to come down on the B1 pin of the AO221 ``_101946_`` (x = 105.318
to 105.336 um), which stood about 20 nm east of the pad's edge, so every route of
the net passed the pad at the same distance.

For each violation that names a supply net, the route-fix stage now takes
the signal net's cells in order of their pin's distance from the violation,
cells without a clock pin first, and moves the first one by the fewest sites
that put its pin two M3 track pitches (72 nm) from the violation and that
are free in its own row. All signal nets of the moved cell are then routed
again with every other wire kept. In run 15's layout it moved ``_101946_``
one site (54 nm) east into free sites and routed six nets again:

.. code-block:: text

   route_fix: _101946_ moved by 0.054 um to 105.3 38.07
   route_fix: wires of u_pipeline.address_tag_p2\[0\] removed
   ...
   [INFO DRT-0199]   Number of violations = 75.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route_fix ... drc 0 cells_moved 1 nets_rerouted 6

The stage took 30 minutes, of which the router took 21 (its first pass
sweeps the whole block). The ECO then read the same -15.0 ps on 9
endpoints at SS and made the same 78 threshold swaps to +11.3 ps, and the
Liberty models moved by a few fs at most against run 15's.

Sign-off
========

Both sign-off runs gave the same verdict, and their figures are equal
(only the simulator's run time differs):

.. code-block:: text

   make signoff:           SIGNOFF PASS goldfinch_lba: 29 passed;
                           not applicable: lock, frozen, antenna, levels, faults
   signoff run --release:  SIGNOFF PASS goldfinch_lba: 29 passed;
                           not applicable: lock, frozen, antenna, levels, faults

The record check compared the 23 figures with ``runs/signoff.csv`` and
passed, and the rebuilt check found the built views equal to the committed
ones. The deck's DRC ran on 72 of the die's 360 windows and passed there.
The lock check is not applicable on a clean clone, and the configuration
lists no fault of its own. The sign-off run of ``make signoff`` took 47
minutes at 6 jobs, the release run 36 minutes at 8 jobs, side by side.

Run 16 repeated run 15's build exactly. Every stage's status line up to
the detailed route read the same figures as run 15's first build, and the
detailed route took 118 minutes with the same passes and left the same
violation (the router's report is byte for byte run 15's):

.. code-block:: text

   42782 10980 9580 1049 393 222 131 121 79 19 2 2 1 1

Its route-fix stage moved the same cell and read the same passes as the
record build (75 15 5 4 4 2 2 0) in 32 minutes, and the LEF, pin order and
Liberty models that run 16 built equal the committed ones byte for byte.
The layout, congestion and clock tree pictures drawn from run 16's
databases equal those drawn from run 15's, and the timing models'
comparison with the netlist (``make compare-views``) reads the same
figures.

=============================  ==============  ==============  ==============
Figure                         Run 13          Run 15          Run 16
=============================  ==============  ==============  ==============
Setup at SS (ps)               -126.7          +11.3           +11.3
Hold, worst (ps)               +4.0            +5.0            +5.0
Clock slew (ps)                43.6            57.6            57.6
Static drop, worst             1.94% (VSS)     0.80% (VDD)     0.80% (VDD)
Power (mW)                     35.63           35.76           35.76
Placed cells                   72,227          73,825          73,825
Cell area (um2)                11,436          11,657          11,657
Utilization                    63.1%           63.8%           63.8%
Routed wire (um)               790,336         850,857         850,854
Router violations              0               1               0
=============================  ==============  ==============  ==============

The own checks followed:

.. code-block:: text

   signoff: own check check-clocks FAIL
     func SS: clk_core   clk_core     14138     329.4     418.6       350  FAIL
     func SS: clk_core   clk_core     14138      89.2        80  FAIL
     shift SS: scan_clk   clk_core     14138      89.2        80  FAIL
   signoff: own check scan-sim PASS
   signoff: own check slvt-share PASS
   signoff: own check utilization PASS

The scan shift simulation checked 17,896 bits through the 16 chains (the
longest 1,010 flops), SLVT cells were 4.3% of 73,825, and utilization was
63.8%. Because the clock check failed, ``make signoff`` ended with an error
after printing the sign-off command's SIGNOFF PASS, as it is written to do.

Clock tree
==========

The clock trees are run 15's, so the own clock check reads the same
figures, and clk_core misses its insertion and skew at SS.

==========================  ==========  ==========  ==========
clk_core (ps)               SS          TT          FF
==========================  ==========  ==========  ==========
Insertion, latest sink      418.6       338.6       297.1
Skew                        89.2        77.5        72.9
==========================  ==========  ==========  ==========

Four structures have missed at SS (``r09a_clock_trees.rst``,
``r10a_clock_structure.rst``, ``r11a_clock_trunk.rst``,
``r14c_clock_tree.rst``), and the figure above is that of the last one,
structure D. The earliest sink at SS is the clock pin of data bank 0, which
the gate balance puts 30 ps early for the bank read paths.

What was not checked
====================

* The record build is not one make call from an empty folder. Its stages
  up to the detailed route are run 15's first build.
* Each layout was placed once.
* The estimate fitted on run 13's layout was not fitted again on run 15's
  or run 16's, and ``make estimate-correlation`` was not rerun on run 16.
* The lock check did not run on the clean clone.
