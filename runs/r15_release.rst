.. -----------------------------------------------------------------------------
.. r15_release.rst: release 1.1, the closure flow from a clean checkout
.. -----------------------------------------------------------------------------

=================================================
Run 15: release 1.1 from a clean checkout
=================================================

How it was made
===============

Run 15 takes the closure flow of run 14 (``r14_closure.rst``: the fitted
parasitic values, the sparse-tree add, the bank word picks, clock structure
D, the tags' rail stacks and the held outline) through a full layout, with
two changes to the flow made for the detailed route that run 14 could not
finish: a density cap below the east tag macro's corner, and a stage that
routes again the nets of the router's last violations. Both are described
below.

* A ``make signoff THREADS=6 SIGNOFF_RUN_ARGS=--record`` on a clean clone of
  commit 2b318c6 (the density cap), with ``build/`` a link to an empty
  scratch folder, started at 10:19 UTC on 2026-12-27 and ran every stage
  from synthesis through detailed routing. Its detailed route left one
  violation.
* The route-fix stage was then added (commit 25dbbbd). A second clean clone
  of that commit got a copy of the first one's build folder, whose stage
  stamps matched the commit's files up to the detailed route, since the two
  commits differ only in the new stage, the ECO stage's input and the
  make file. ``make signoff THREADS=6 SIGNOFF_RUN_ARGS=--record`` there,
  started at 13:11 UTC, began at the route-fix stage and ran the ECO, the
  final stage and the views. It was stopped as its sign-off run began, so
  that the views could be committed first.
* The first clone's make went on without the route-fix stage, as a
  comparison, and its figures are named as the first build's below. Its
  sign-off run gave SIGNOFF FAIL on three checks: routing (the same one
  violation), slack (nothing failed any longer under the setup row of the
  open items) and rebuilt (its views differed from release 1.0's).

The views of the second build were committed with the open items that
the first build's sign-off run had shown (commit 99c05d4: setup met, so its
row went), and then the one router violation was listed (commit 8e68e51).
The second clone was fast-forwarded to 8e68e51, whose flow and RTL files
equal 25dbbbd's, and ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record``
there, started at 14:18 UTC, rebuilt nothing and ran the whole ``signoff
run`` and the own checks. That run wrote ``runs/signoff.csv``. A
``--release`` run was not made, because the release bars fail an open item
and the routing item is open. (A first call with both ``--release`` and
``--record`` stopped at once with SIGNOFF ERROR, since a release compares
its figures with the committed record.) Release 1.1's figures and views are this
folder's.

Sign-off
========

The sign-off run gave:

.. code-block:: text

   SIGNOFF OPEN goldfinch_lba (not signed off): 27 passed; open: routing;
   not applicable: lock, frozen, antenna, levels, faults, record
   OPEN  routing  5 of 6 items passed
         fail rules/Metal_Spacing/M3: 1 ...: VDD and u_pipeline.address_tag_p2[0]
         at 105.298 38.610 um

Setup at SS passed on every one of its 42 items, and so did hold, slew,
LVS, the deck's DRC on its 72 sampled windows of 360, IR, power, the bench,
coverage, mutants and the gate-level runs. The lock check is not
applicable on a clean clone, and the record check wrote the figures
instead of comparing them.

=============================  ==============  ==============
Figure                         Run 13          Run 15
=============================  ==============  ==============
Setup at SS (ps)               -126.7          +11.3
Hold, worst (ps)               +4.0            +5.0
Clock slew (ps)                43.6            57.6
Static drop, worst             1.94% (VSS)     0.80% (VDD)
Power (mW)                     35.63           35.76
Placed cells                   72,227          73,825
Cell area (um2)                11,436          11,657
Utilization                    63.1%           63.8%
Routed wire (um)               790,336         850,857
Router violations              0               1
=============================  ==============  ==============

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
63.8%. The clock check's figures are given under Clock tree above. The
record run took 56 minutes at 8 jobs, the own checks included.

The spot below the east tag macro
=================================

Run 14's detailed route converged slowly and was stopped in its last pass.
Its tenth pass left 89 violations, of which 81 lay in x = 186 to 200 um,
y = 50 to 66 um, and 72 in x = 191 to 197 um, y = 58 to 62 um. The east tag macro
stands mirrored at x = 173.8 to 190.5 um, y = 67.0 to 88.6 um, so its 137
signal pins face east at x = 190.5 um, and their nets turn round its
south-east corner into zone C, through the channel between the tag macros
and the waiter queue macro (whose top edge is at y = 44.2 um). In run 14
the spot held some 25 of the release unit's generation registers, line-buffer
write rows and two clock buffers, a scan-enable buffer net of 46 loads was
the one most often named in the violations (19 times), and the global route
held there 1.8 times the M2 guides and 3.8 times the M4 guides
per area of a zone C reference box (x = 140 to 155 um, y = 30 to 50 um).

A raise of the global-route layer adjustment on M2 and M3 (from 0.25 to
0.45 and 0.35), tried from run 14's tree database, left the spot's guides
as they were (M2 2,139 against 2,307, M4 885 against 813) and cost 20 ps of
setup and 27 ps of hold at global route; 0.55 and 0.45 left an overflow and
-20.7 ns of TNS before repair. It was not taken.

The flow's spot list now caps the global placer at 45% over x = 184 to 204
um, y = 48 to 66 um, in the same way as the comparator spot of zone C. The
counts below are read from the databases of run 14 and run 15 (the spot is
x = 189 to 199 um, y = 56 to 64 um).

=============================================  ==========  ==========
Figure                                         Run 14      Run 15
=============================================  ==========  ==========
Placed cells in the capped box                 1,467       744
Cell area share of the capped box, placed      53.7%       23.8%
Signal pins in the spot, placed                1,176       502
Global-route guides in the spot, M2            2,307       1,481
Global-route guides in the spot, M3            1,557       1,032
Global-route guides in the spot, M4            813         662
=============================================  ==========  ==========

Stages
======

Stage figures are read from the status lines that each stage writes; setup
and hold are the worst clk_core slacks over SS and FF, with estimated
parasitics up to detailed routing.

==========================  ================  ================
Figure (WNS ps, TNS ns)     Run 14            Run 15
==========================  ================  ================
Placement                   +3.6, 0.00        -10.2, -0.05
Scan                        -21.4, -0.36      -31.6, -0.68
Tree built                  -357.5, -4.45     -71.4, -5.83
Tree repair                 -14.7, -0.05      +30.6, 0.00
Global route built          -149.1, -8.71     +15.8, 0.00
Route repair                +25.0, 0.00       +35.6, 0.00
Hold after route repair     +9.0              +14.3
Cells after route repair    73,680            73,823
Global-route wire (um)      1,009,256         1,006,136
==========================  ================  ================

Detailed route
==============

The detailed route of run 15 took 98 minutes and its passes read:

.. code-block:: text

   42782 10980 9580 1049 393 222 131 121 79 19 2 2 1 1

against run 14's 44560 11814 10923 1562 624 324 224 194 165 140 89 50 48
48 (run 14's fourteenth pass was read when its route was taken up again
from the same database; it ended with 48). From the fourth pass on each pass
took under two minutes, and no worker stalled. The one violation left was
an M3 spacing between ``u_pipeline.address_tag_p2[0]`` and a VDD via pad at
(105.3, 38.6) um, outside the capped box.

The route-fix stage read that violation, removed the wires of its signal
net and routed it again on new guides, with every other wire kept. The
router's passes read 5, 1, 1 and so on, and the same violation was left at
the same place after 33 minutes, so the stage wrote its database with one
violation (``route_fix drc 1 nets_rerouted 1``). The net joins
``alloc_line[7]``'s D pin (105.42, 39.00 um) and an AO221 input (105.33,
38.22 um), one row apart, and its M3 wire crosses the VDD rail at y = 38.61
um beside the rail's via pad. Routing the net again keeps the same pins
and the same pad, so moving one of the two cells by a site is the next
step, and was not made.

Routed ECO and setup
====================

The ECO read the extracted SPEF of the routed database at -15.0 ps (TNS
-0.05 ns) on 9 endpoints at SS in func mode, and its threshold swaps (78
cells, none reverted) took it to +11.3 ps, with hold at +4.4 ps (FF). The
worst path after the ECO is of the line-buffer read class:

.. code-block:: text

   Startpoint: u_tracker.read_select[43]$_DFF_P_
   Endpoint:   buffer_write_row[41]$_DFFE_PP_
          11.3   slack (MET)

On the final netlist and SPEF at SS the worst path into ``u_atomic.word_select``
(review row S2a) meets setup by 46.5 ps, and the worst from it by 92.4 ps.

Estimate against extraction
===========================

``make estimate-correlation`` on run 15's first build (its global-route
database, which run 15 shares, and the SPEF that its ECO extracted) read:

.. code-block:: text

   source        wns_ps  failing  err_mean  err_p90  err_max  ins_err_avg
   extracted      -15.0        9       0.0      0.0      0.0          0.0
   groute          35.6        0      12.3     48.4     65.9          2.3
   placement       14.1        0      20.3     72.5    105.8         -3.0

The global-route estimate fitted on run 13's layout reads run 15's worst
paths 12.3 ps optimistic on average (run 13: +1.0 ps after the fit) and
50.6 ps optimistic on the worst endpoint, while the clk_core insertion stays
within 2.3 ps. The judge fails on three figures. The 30 ps repair margin
and the routed ECO together covered the gap in this run, but a layout with
less slack would not have that cover.

Clock tree
==========

The own clock check on the final database reads structure D on a full
route for the first time.

==========================  ==========  ==========  ==========  ==========
clk_core (ps)               Run 13 SS   Run 15 SS   Run 15 TT   Run 15 FF
==========================  ==========  ==========  ==========  ==========
Insertion, latest sink      426.0       418.6       338.6       297.1
Skew                        85.4        89.2        77.5        72.9
==========================  ==========  ==========  ==========  ==========

The trial route of the clock nets alone had read 331.5 ps and 57.4 ps at
SS (``r14c_clock_tree.rst``), and the estimate of about 397 ps from run
13's gap between trial and full route was 22 ps low. The earliest sink at
SS is the clock pin of data bank 0, which the gate balance puts 30 ps
early for the bank read paths, so the skew now counts that offset too. The
divided clocks meet their 420 ps with less room than in run 13 (clk_half
382.7 ps, clk_fab 407.0 ps at SS, against 360.1 and 350.4).

What was not checked
====================

* Each layout was placed once, so a few ps between run 14 and run 15 may be
  noise.
* Run 15 is not one make call from an empty folder: the stages up to the
  detailed route came from the first clone's build, whose stamps equal the
  second commit's files, and the route-fix stage onwards ran in the second
  clone. A single ``make signoff`` from a clean checkout of the last commit
  was not made.
* No ``signoff run --release`` was made, since the routing item is open.
* The cell move that would clear the last M3 spacing violation was not
  made, and the router's later passes were not read for why the same spot
  came back.
* The lock check did not run on the clean clones.
