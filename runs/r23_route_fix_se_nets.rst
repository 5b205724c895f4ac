.. -----------------------------------------------------------------------------
.. r23_route_fix_se_nets.rst: run 22's folder from the route-fix stage
.. -----------------------------------------------------------------------------

==========================================================================
Run 23: the route-fix stage with the SE pins' nets, and the mended layout
==========================================================================

How it was made
===============

Run 23 takes run 22's build folder (``r22_route_fix_sessions.rst``) up
again from the route-fix stage. Its stages up to the detailed route were
built from a clean clone of commit d955a4c, and their stamps match commit
21f82cf, which changes the route-fix stage alone. ``make views
THREADS=14`` ran on that folder at commit 21f82cf from 23:04 UTC on
2026-12-29: it ran the route-fix stage, the ECO, the final stage, the GDS
and the views. ``make signoff THREADS=14`` then ran the whole ``signoff
run`` and the own checks on it from 00:47 UTC on 2026-12-30.

The trials below ran on copies of run 22's databases in scratch folders,
beside one another, with 4 to 6 threads each.

The stop on SE pins
===================

Run 22's route sessions stopped with DRT-1231 on the SE pins of three
line-buffer flops, a different one in each session. Four trials narrowed
the cause:

* Access points. A session read the detailed route's database and the
  prepared one, and counted the signal pins without a preferred access
  point in the database: none of 277,820 in either, the three SE pins
  included. After ``pin_access`` ran again in the same session, none
  either. The pin access analysis gives every pin an access point.
* No move. The stage of commit 1839867 with its three cell moves left out
  removed the wires of the report's four signal nets alone. Its route
  stopped at 10% of the first pass on the SE pin of
  ``u_tracker.buffer[3][153]``, as run 22's first session did with the
  moves. The moves are not the cause.
* The detailed route's own access points. ``detailed_route
  -no_pin_access`` on run 22's last prepared database, which keeps the
  access points that the detailed route stored, stopped at 60% on the SE
  pin of ``u_tracker.buffer[4][401]``, as run 22's third session did.
  After one more release, the next session passed its first pass (288
  violations, 433 counted at its end) and read 38 after its second, and it
  was stopped there, since the trial below had finished.
* The SE pins' nets. The stage with the wires of every net that reaches an
  SE pin removed as well (351 nets of scan flops and clock gates, besides
  the report's nets and those of the moved cells) routed with no
  violation left after seven passes, in 43 minutes at 5 threads.

Every stop named the SE pin of a scan flop whose net kept its wires, while
no stop named a net whose wires had been removed. The cause inside the
router was not found. Commit 21f82cf removes the wires of every net of an
SE pin in the stage's first session. The scan-enable nets are static in
the functional mode and are timed in the shift mode, whose hold the ECO
and the sign-off run read.

Route-fix stage
===============

The stage of commit 21f82cf read run 22's five violations, moved the same
three cells one site each, and removed the wires of 362 nets: 351 of SE
pins, and 11 others. Its one route session read the same passes as the
trial, in 34.9 minutes at 14 threads, and left no violation:

.. code-block:: text

   8093 1160 646 75 3 3 0
   route_fix ... drc 0 cells_moved 3 nets_rerouted 362

Its setup and hold on the estimate are those of the detailed route (-47.2
ps, +31.9 ps).

ECO and final stage
===================

The extracted SPEF of the route-fix database read setup at SS -87.2 ps on
210 endpoints (TNS -6.43 ns) in the functional mode, against -47.2 ps on
the detailed route's estimate, and hold at FF -40.8 ps on 52 endpoints.
The ECO's setup rounds made 452, 38, 6 and 5 cells faster, and the worst
endpoint stayed at -31.7 ps from the second round on, since the cells of
its path have no faster flavour left. Its hold swaps took the functional
mode at FF to -27.9 ps (29 endpoints) and the shift mode at FF to -27.9 ps
(30 endpoints). Its slew rounds left 17 pins over the limit, the worst at
431.3 ps at SS:

.. code-block:: text

   eco: before  func  SS  setup_wns  -87.2  setup_ends 210  slew_pins 18  worst_slew 431.3
   eco: after   func  SS  setup_wns  -31.7  setup_ends  19  hold_wns  21.3
   eco: after   func  FF  setup_wns  229.8                  hold_wns -27.9  hold_ends 29

The final stage read -31.7 ps at SS (TNS -266 ps) with 74,456 cells.

Sign-off
========

``make signoff``'s sign-off run took 24 minutes at 14 jobs:

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 24 passed; failed: routing,
   slack; open: electrical, rebuilt, record; not applicable: lock, frozen,
   antenna, levels, faults

============================  ================================================
Item                          Run 23
============================  ================================================
Setup at SS                   -31.7 ps, 19 of 29,909 endpoints (TNS -0.27
                              ns), worst ``u_atomic.word_select[2]`` to
                              ``buffer_write_row[8]``
Hold                          -27.9 ps at FF in both modes (29 endpoints
                              each), -4.6 ps at TT (2 endpoints each), worst
                              ``u_pipeline.other_swap_p1[26]`` to
                              ``u_pipeline.swap_p2[26]``
Slew at most 0.32 ns          17 pins over at SS, 15 at TT, 12 at FF, in both
                              modes, worst ``_077079_/B2`` at 0.431 ns
Routing                       ten M6 spacing markers between
                              ``clock_trunk_1_0_net`` or ``clock_tap_1_net``
                              and signal nets
LVS, DRC (72 windows), IR     pass; static drop 0.54% (3.4 mV)
drop, power                   and 35.8 mW
Rebuilt views, record         differ from release 1.1's ``views/`` and
                              ``runs/signoff.csv``, as the open items state
============================  ================================================

Seven of the routing markers lie at x = 157.6 to 163.0 um, y = 11.8 to 12.0
um, within 9 um of ``load_slew14575``, which the stage moved: two with nets
whose wires the stage removed (``net14577``, ``net19366``) and five with
nets that it did not list (``net12475``, ``net18757``, ``net6756``,
``net7163``, ``net7493``). A comparison of each net's wire data between the
detailed route's database and the stage's found the wires of these five
and of ``net14577``, ``net19366`` and ``net19364`` changed, so the stage's
route also routed the five unlisted nets again, while
``clock_trunk_1_0_net``'s wire is the same in both and
``clock_tap_1_net``'s changed. The other three lie at (208.9, 45.4) and
(209.9, 45.3) um with ``net19364`` and at (120.1, 37.2) um with
``u_line_cache.u_data1.read_data[119]``, both routed again by the stage.
The stage's router counted none of them, and the sign-off command notes
that it held the nets with a non-default rule to the technology's own
spacing, not to the rule's. Run 19, whose route-fix stage routed nothing
again, passed the routing check. Why the stage's router does not see these
markers was not found.

Own checks
==========

The clock check failed on nine findings in the functional mode:

======================  ===========  ===========  ===========  ======
Figure                  SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      300.1-397.0  242.6-332.9  210.3-300.4  350
clk_core skew           96.9         90.3         90.1         80
clk_half to clk_core    68.4         81.9         91.9         80
======================  ===========  ===========  ===========  ======

Run 19 read 299.7 to 379.6 ps of insertion and 79.9 ps of skew at SS, and
80.3 ps on the clk_half to clk_core pairs at FF.

The other own checks passed: the scan shift through the final netlist
(17,996 bits through 16 chains, longest 1,016 flops, none wrong), the
divider phase simulation (856 checks) and the four-state reset simulation
(5,093 checks), each with its bad case failing as it should, the SLVT
share (5.6% of 74,458 cells against 28%) and the utilization (64.2% of
the core's 30,130.4 um2).

What was not run or checked
===========================

* ``signoff run --release`` was not run on run 23, since the layout fails
  setup, hold, slew and routing in ``make signoff``. The views, the record
  file and the pictures were not renewed from run 23.
* Why the route sessions stopped on SE pins whose nets kept their wires,
  and why the stage's router counts none of the ten M6 markers, was not
  found inside the router.
* Run 23 is not one make call from an empty folder: its stages up to the
  detailed route come from run 22's clean clone of commit d955a4c, whose
  stage inputs equal commit 21f82cf's.
* ``make pictures`` at commit 21f82cf drew the layout picture and then
  stopped at the congestion table: ``congestion_table: FAIL: no literal
  layer adjustment in flow/route.tcl, so its form has changed``. The M4
  adjustment had moved into ``flow/backend_common.tcl``, and the global
  route had gained a region adjustment over the line buffers (commit
  b4ba2dd). The table now reads both; a region adjustment written in
  another form stops it (a copy of ``flow/route.tcl`` with a second, plain
  call: ``2 region adjustments in flow/route.tcl, 0 of them read``). With
  it, ``make pictures`` drew the pictures below from run 23's databases.
  Each gcell under the region is taken to lose the region's share of the
  tracks that the layer's own adjustment leaves; the table's check that no
  gcell holds fewer tracks than the adjustments withhold passed on that
  reading, and the router's own rule was not read.

.. image:: r23_layout.png
   :alt: Layout of run 23

The layout picture, drawn by ``scripts/floorplan_picture.py`` from run 23's
final DEF, shades the standard-cell area in 2 um tiles (darker is denser) and
draws the SRAM macros in blue and the clock buffers and gates in red, as
the README's picture of run 16 does.

.. image:: r23_congestion.png
   :alt: Global-route usage of run 23

The global-route usage, drawn by ``scripts/congestion_picture.py`` from run
23's global-route database: M2 to M4 use 54.0%, 39.2% and 41.1% of the
tracks left after the adjustments over the block, with 8,571, 1,743 and
6,069 full gcells.
