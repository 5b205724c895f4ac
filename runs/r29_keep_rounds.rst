.. -----------------------------------------------------------------------------
.. r29_keep_rounds.rst: a clean build with rounds beside the trunk (trial)
.. -----------------------------------------------------------------------------

==========================================================================
Run 29: a clean build with rounds beside the trunk (trial flow)
==========================================================================

Why it ran
==========

``make signoff`` on a clean checkout of commit 5b9d842 reads four items
that were not open items: 5 LVS shorts and 6 routing shorts on M6 at the
north edge of the tag macro ``u_line_cache.u_tag0``, where run 28's
eco-route stage had left 11 router violations with
``u_line_cache.u_data1.read_data[119]``, the net that it gave the
trunk-spacing rule before its route, or with nets beside it; 6 M6 short
markers there; and 7 M7 spacing markers between the trunk or tap nets and
signal nets, after run 28's eco-hold route had left 29 signal shapes within
the trunk's spacing. Run 29 tries a flow that gives the rule only to the
signal nets that a route leaves beside the trunk.

How it was made
===============

``make route-fix THREADS=14`` ran on a clean clone of commit 5b9d842 with
an empty build folder from 10:16 UTC on 2027-01-01. When it ended, at 14:29
UTC, the clone was checked out at commit f323758, which changes only the
eco-route and eco-hold stages (``flow/eco_route.tcl``,
``flow/eco_hold.tcl``, ``flow/eco_common.tcl`` and their recipes in
``flow/backend.mk``), and ``make eco-hold THREADS=14`` ran on the same
folder from 14:29 UTC. Every stage up to the route-fix stage is therefore
commit 5b9d842's flow, the same as runs 26 and 28's, and the eco-route
stage onward is commit f323758's. That flow is a trial: the commit that
follows it restores commit 5b9d842's eco-route and eco-hold stages, so
that the flow at the head is the one whose sign-off figures are known.

The trial flow differs from commit 5b9d842's in three points:

* Rounds beside the trunk. The eco-route stage routes the nets that it
  finds beside the trunk again under the default rule, as in runs 26 and
  27. After each route session of the eco-route and eco-hold stages, the
  signal nets (not clock nets) left with a shape on M6 or M7 within
  0.072 um of a trunk or tap wire take the trunk-spacing rule, lose their
  wires, and the session writes the stage's prepared database and exits
  with code 4; make then runs the route session again, for two rounds at
  most.
* SE nets. The eco-hold stage no longer routes the SE nets again; the
  eco-route stage has routed them again already.
* Sizes that fit. The eco-hold stage tries a larger drive only where it
  fits between the cell's neighbours in its row.

Stages up to the route-fix stage
================================

Every status line read the same figures as runs 26 and 28: scan -24.7 ps,
clock tree -5.8 ps, global route -46.9 ps (TNS -1,179 ps), detailed route
-47.2 ps with 5 violations, and the route-fix stage left none. This
machine took longer: the detailed route 127.9 minutes (run 28: 78.2) and
the route-fix stage 41.5 minutes (run 28: 23.3).

Eco-route stage
===============

The prepare session made the same clock choices as runs 27 and 28: it
sized ``clock_balance_5`` to BUFx6f and moved 8 of the 15 leaf buffers of
``clkbuf_2_0__f_clock_registers_4`` to ``clock_split_0``, for clk_core
sinks at 300.1 to 368.7 ps at SS on the wires before the split. It found
ten signal shapes within 0.072 um of a trunk wire and listed 364 nets to
route again, with no rule given before the route.

Its one route session took seven passes (4,203, 314, 128, 25, 13, 13 and
0 violations) and ended:

.. code-block:: text

   eco_route: 0 signal shapes within 0.072 um of a trunk shape after the route, 0 rounds beside the trunk before it
   eco_route    setup_wns_ps -47.2 setup_tns_ps -1195.3 hold_wns_ps 31.9 ... minutes 32.3 drc 0 nets_rerouted 364 near_trunk 0 keep_nets 0

The route left no violation and no signal shape within the trunk's
spacing, so no round beside the trunk ran, and the stage took 32.3
minutes in all. Routed again under the default rule together with the
trunk nets beside them, the ten nets found beside the trunk were laid
clear of it. Run 27's stage, which gave no rule either, also left no
router violation; it did not count the shapes beside the trunk after its
route. With the rule given to ``read_data[119]`` and eight other nets
before the route, run 28's stage left 11 violations at the tag macro's
north edge.

Threshold ECO
=============

.. code-block:: text

   eco: after  func  SS  setup_wns  -34.3  setup_tns -293.6  setup_ends 21  slew_pins 17  worst_slew 431.2
   eco: after  func  FF  hold_wns   -29.8  hold_ends   10

It made 519 swaps; its setup rounds stopped at -34.3 ps with no faster
flavour left, as in runs 26 to 28.

Eco-hold stage
==============

The prepare session timed the ECO's database on its extracted wires:

.. code-block:: text

   eco_hold: before  setup SS -34.3 ps, hold FF -29.8 ps, hold SS 19.8 ps
   eco_hold: setup sizes round 1, 21 endpoints under 5 ps, 18 cells larger, worst 0.7 ps
   eco_hold: slew sizes, 6 drivers, 1 larger, 17 pins over the limit at SS
   eco_hold: 87 larger sizes not tried, wider than the free sites of their cell's row
   eco_hold: pass 3  setup SS 0.7 ps, hold FF 0.2 ps, hold SS 24.7 ps
   eco_hold: 16 delay cells, 35 cells placed or changed
   eco_hold: 0 signal shapes beside the trunk
   eco_hold: 35 cells placed, 75 nets to route

With only the sizes that fit between their neighbours, 18 cells took a
larger drive (run 28: 18, with every size tried) and the worst setup
slack at SS went from -34.3 to +0.7 ps on the extracted wires before the
route (run 28: +8.1 ps). The worst path's buffer ``place10239``, which
run 28's steps took from BUFx6f to BUFx24, found no larger size that fits
and helps, so it stays a BUFx6f, and the slew step gave one driver a larger
drive and left 17 pins over the limit at SS (run 28: 9). Three passes put
in 16 delay cells for a worst hold at FF of +0.2 ps, none refused for
setup. Without the SE nets the stage lists 75 nets to route again (run
28: 441).

Its first route session stopped with DRT-1231, no access point on the SE
pin of ``u_tracker.buffer[3][366]``, whose net kept its wire: the stop on
SE pins for which the route-fix and eco-route stages route those nets
again. The release session took the wires of that net (``net14454``) off,
as the stage's sessions provide, and the second route session was still
in its first pass when the run was stopped, at 15:57 UTC, so that the
records could land within the session.

What was not run or checked
===========================

* The eco-hold stage's route, its count of shapes beside the trunk, the
  final stage, the views, the sign-off run and the own checks did not run:
  no figure of run 29 is a sign-off figure, and the setup, hold and slew
  figures above are the prepare session's, on the extracted wires of the
  ECO's database.
* No round beside the trunk ran in a stage: the eco-route stage needed
  none. The round was tried in a session of its own on run 29's
  detailed-route database with the spacing set to 0.15 um, where it gave
  215 nets the rule, wrote the database, listed the nets and exited with
  code 4 in 25 s; a route session after a round has not run.
* Whether the sizes that fit keep their timing once legalized and routed
  was not read.
* The clock check was not run; the eco-route stage's clock choices equal
  runs 27 and 28's.
