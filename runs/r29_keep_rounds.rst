.. -----------------------------------------------------------------------------
.. r29_keep_rounds.rst: a clean build with rounds beside the trunk
.. -----------------------------------------------------------------------------

==========================================================================
Run 29: a clean build with rounds beside the trunk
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

The build folder was made by three make commands on one clone, each
taking the folder on from where the one before had stopped:

* ``make route-fix THREADS=14`` on a clean clone of commit 5b9d842 with
  an empty build folder, from 10:16 to 14:29 UTC on 2027-01-01;
* ``make eco-hold THREADS=14`` with the clone checked out at commit
  f323758, from 14:29 UTC, stopped at 15:57 UTC during the eco-hold
  stage's second route session;
* ``make signoff THREADS=14`` with the clone checked out at commit
  fa0ffc8, from 16:26 to 19:54 UTC. Make found the stamps of every
  stage up to the threshold ECO equal to the stamps of that commit's
  inputs, and ran the eco-hold stage from its start, the final stage, the
  views, the sign-off run and the own checks.

Commits 5b9d842, f323758 and fa0ffc8 give the stages up to the route-fix
stage the same inputs, and f323758 and fa0ffc8 give the same inputs to every
stage (``flow/eco_route.tcl``, ``flow/eco_hold.tcl``,
``flow/eco_common.tcl`` and ``flow/backend.mk`` are equal in the two), so
each stage of the folder is commit fa0ffc8's flow. It is not one ``make
signoff`` on a clean checkout. A clean clone of commit fa0ffc8 with an
empty build folder, started at 16:27 UTC beside it at the lowest CPU
priority, wrote the same synthesized netlist byte for byte and the same
status lines as run 29 at scan, the clock tree and both global-route
steps (``groute`` -46.9 ps, TNS -1,179.4 ps, hold -8.3 ps, 74,456 cells);
its databases are not equal byte for byte. It was stopped at 20:35 UTC
during its detailed route, to leave the machine's memory to another route,
and is not listed as a run.

The flow from the eco-route stage on differs from commit 5b9d842's in three
points:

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

Its route took six route sessions and three release sessions, from 16:33
to 18:30 UTC:

=======  ==========================================  ===================  =======
Session  Passes (violations)                         End                  Minutes
=======  ==========================================  ===================  =======
1        \-                                          DRT-1231             11.7
2        2,901, 247, 137, 22, 1, 1, 1, 0             34 shapes, round 1   21.5
3        \-                                          DRT-1231             9.2
4        3,015, 391, 222, 49, 17, 17, 0              12 shapes, round 2   23.6
5        \-                                          DRT-1231             10.1
6        1,427, 242, 119, 14, 0                      8 shapes, accepted   20.4
=======  ==========================================  ===================  =======

Each DRT-1231 stop named the SE pin of ``u_tracker.buffer[3][366]``, whose
net ``net14454`` had a wire when the session began; each release session
took that wire off, and the next session routed the net. A round beside
the trunk writes the prepared database from the routed one, so the net had
its wire again after each round and the stop came back: each round costs
a session of about ten minutes that routes nothing.

The first route, without the trunk nets, left 34 signal shapes within the
trunk's spacing. Round 1 gave 20 signal nets the trunk-spacing rule, among
them ``_000090_``, ``net9878`` and ``alloc_swap[49]``; round 2 gave 10
others the rule, and the last route left 8 signal shapes within the
spacing, which the stage accepts after two rounds. Its status line:

.. code-block:: text

   eco_hold     ... drc 0 nets_rerouted 104 near_trunk 8 keep_nets 30

Final stage
===========

.. code-block:: text

   final        setup_wns_ps -44.5 setup_tns_ps -931.1 hold_wns_ps 24.7 ... cells 74473 area_um2 11773.8 minutes 5.0 spef SS

The worst path runs from ``u_line_cache.u_data1.u_macro/rd_out[12]``
through ``place9878`` (BUFx6f) and the bank word pick ``_075470_``
(AO22x1, LVT) to ``buffer_write_row[111]``. Round 1 gave ``net9878``,
the buffer's 104 um net to the pick, the trunk-spacing rule. Timed at SS
on the threshold ECO's extracted wires and on the final SPEF, that net's
wire delay to the pick went from 115.0 to 152.8 ps and its slew at the
pick's input from 344 to 457 ps. The pick itself went from 81.6 to
95.4 ps. On the threshold ECO's database the worst path through the pick read
+2.1 ps, and the eco-hold prepare session read +0.7 ps worst over all
paths before its route.

Sign-off
========

``make signoff``'s sign-off run took 25 minutes at 14 jobs:

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 23 passed; failed: routing,
   lvs, slack; open: electrical, rebuilt, record; not applicable: lock,
   frozen, antenna, levels, faults

The checks ran against the open items of commit fa0ffc8, which were those
of the flow of commit 5b9d842. The three failed groups failed only on open
items that have nothing under them any more (the LVS shorts, the routing
shorts and short markers, and hold), and on the setup miss and the M6 and
M7 spacing markers, whose rows had other figures:

============================  ================================================
Item                          Run 29
============================  ================================================
Setup at SS                   -44.5 ps, 72 of 29,909 endpoints (TNS -0.93
                              ns), worst ``rd_out[12]`` to
                              ``buffer_write_row[111]``; TT +151.7 ps, FF
                              +225.2 ps; shift mode +448.0 ps at SS
Hold                          met, worst +1.0 ps at FF in both modes
Slew at most 0.32 ns          15 pins over at SS, 11 at TT and at FF, in
                              both modes, worst ``_094639_/A1`` at 0.466 ns
Clock slew                    47.2 ps (at most 60)
Routing                       no short; 7 M6 and 2 M7 spacing markers beside
                              ``clock_trunk_1_0_net`` and ``clock_tap_0_net``
                              (below)
LVS                           pass: 0 shorts, 0 of 75,433 nets open
DRC (72 windows), IR drop,    pass; static drop 0.54% (3.4 mV), power 35.8
power                         mW
Rebuilt views, record         the Liberty models differ from release 1.1's
                              ``views/``, and the figures from
                              ``runs/signoff.csv``; the LEF and the pin
                              order are equal
============================  ================================================

With the open items of commit 6127058, whose rows give these figures and
leave out those with nothing under them, ``signoff run
signoff/goldfinch_lba.toml -D build=build/goldfinch_lba -j 8`` on the same
folder, with an output folder of its own, read from 19:55 to 20:43 UTC:

.. code-block:: text

   SIGNOFF OPEN goldfinch_lba (not signed off): 24 passed; open: routing,
   slack, electrical, rebuilt, record; not applicable: lock, frozen,
   antenna, levels, faults

The spacing markers:

.. code-block:: text

   Metal Spacing/M6: clk_core_tree and clock_tap_0_net at 95.652 45.360 um
   Metal Spacing/M6: clknet_2_1__leaf_u_tracker.g_entry[1].fields_clk_clone2 and clock_trunk_1_0_net at 208.876 45.360 um
   Metal Spacing/M6: clock_trunk_1_0_net and net11660 at 194.196 45.360 um
   Metal Spacing/M6: clock_trunk_1_0_net and net7163 at 170.076 11.824 um
   Metal Spacing/M6: clock_trunk_1_0_net and net9768 at 209.716 45.552 um
   Metal Spacing/M6: clock_trunk_1_0_net and net9861 at 160.596 12.016 um
   Metal Spacing/M6: clock_trunk_1_0_net and u_atomic.bank_word_part[222] at 194.106 45.552 um
   Metal Spacing/M7: clock_gates_0_5 and clock_trunk_1_0_net at 193.520 44.912 um
   Metal Spacing/M7: clock_trunk_1_0_net and net11660 at 193.712 45.200 um

Six lie between the trunk and signal nets (the stage's own count, edge to
edge, read eight signal shapes within the spacing after its last route),
and three between the trunk or tap nets and clock nets, which no round
touches. The sign-off command notes that it holds nets with a non-default
rule to the LEF's spacing, not to that rule's.

Own checks
==========

The clock check failed on the insertion at SS alone:

======================  ===========  ===========  ===========  ======
Figure (func mode)      SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      304.5-375.4  246.7-310.3  214.3-277.4  350
clk_core skew           70.9         63.6         63.1         80
clk_half to clk_core    43.5         61.2         74.0         80
clk_core to clk_half    -19.2        -29.4        -38.7        80
clk_fab to clk_core     15.0         35.6         49.4         80
clk_core to clk_fab     14.7         -34.7        -48.3        80
======================  ===========  ===========  ===========  ======

In shift mode the crossing pairs read at most 73.6 ps (clk_half to
clk_core at FF). The scan shift (17,996 bits through 16
chains, the longest of 1,016 flops, none wrong), the divider phase (856
checks) and four-state reset (5,093 checks) simulations, the SLVT share
(5.5%) and the utilization (64.2%) passed, each with its bad case failing
as it should.

What this run decides
=====================

* The flow of commit fa0ffc8 lays no short: LVS passes and the routing
  check finds no short, where the flow of commit 5b9d842 laid 5 LVS shorts
  and 6 routing shorts at the tag macro's north edge.
* Rounds beside the trunk that give signal nets the trunk-spacing rule
  after a route do not clear the trunk's spacing: three routes left 34, 12
  and 8 signal shapes within it, and each round cost a session that stops
  on DRT-1231. The rule also lengthened a critical net: the final setup at
  SS is 44.5 ps short, 10.4 ps worse than run 26's.
* The clock figures meet every target but the insertion at SS, which is
  below release 1.1's.

What was not run or checked
===========================

* ``signoff run --release`` was not run on this folder: with open items it
  fails by its definition.
* The views and ``runs/signoff.csv`` were not renewed from this run: it
  does not pass sign-off, so release 1.1 stays the hand-off.
* The compare-views step and the estimate correlation were not run.
