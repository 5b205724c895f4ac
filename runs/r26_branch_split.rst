.. -----------------------------------------------------------------------------
.. r26_branch_split.rst: a clean build of the mended RTL with the branch split
.. -----------------------------------------------------------------------------

==========================================================================
Run 26: a clean build, and the split of the late clock branch
==========================================================================

How it was made
===============

``make signoff THREADS=14`` ran on a clean clone of commit cc17b0c with an
empty build folder from 02:37 UTC on 2026-12-31. The clone was
fast-forwarded to commit cd0392d while the route-fix stage ran. The commits
between them change the README, the run table, the records, the open items
and the integration notes, which no stage reads, and ``flow/eco_route.tcl``,
whose eco-route stage ran after the fast-forward: the stages up to the
route-fix stage are commit cc17b0c's flow, and the stages from the
eco-route stage on are commit cd0392d's. The clock check
(``scripts/check_clocks.tcl``) also ran, in the func mode, on the detailed
route's database with a SPEF extracted from it by the kit's extraction
rules, beside the route-fix stage.

Stages up to the route-fix stage
================================

Every status line up to the route-fix stage read the same figures as run
22's and run 23's (``r22_route_fix_sessions.rst``,
``r23_route_fix_se_nets.rst``):

==================  =========  ============  =========  ======  =======
Stage               Setup WNS  Setup TNS     Hold WNS   Cells   Minutes
==================  =========  ============  =========  ======  =======
Scan                -24.7      -375          +12.8      67,527  1.5
Clock tree          -5.8       -13           +9.2       72,930  7.3
Shift-mode hold     \-         \-            +14.2      73,211  1.6
Global route        -46.9      -1,179        -8.3       74,456  34.0
Detailed route      -47.2      -1,137        +31.9      74,456  77.1
Route fix           -47.2      -1,137        +31.9      74,456  21.2
==================  =========  ============  =========  ======  =======

The detailed route read the same passes as run 21's and left the same five
violations, and the route-fix stage moved the same three cells, routed 362
nets again and left none (8093 1160 646 75 3 3 0). The stages took less
time than in run 22 at the same thread count.

The clock tree on the detailed route
====================================

The clock check on the detailed route, before any stage that changes the
routed layout, read run 23's clock figures after its ECO within 0.1 ps:

======================  ===========  ===========  ===========  ======
Figure (func mode)      SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      300.1-396.9  242.6-332.8  210.3-300.4  350
clk_core skew           96.8         90.2         90.1         80
clk_half to clk_core    68.3         81.9         91.8         80
======================  ===========  ===========  ===========  ======

So the skew of the mended layouts comes out of the tree and the routes,
not from the route-fix stage or the ECOs. The latest sink,
``host_d2h_req_cqid[2]``, and the capture register of the worst clk_half to
clk_core pair, ``match_line[19]``, lie below one branch of zone 4's tree.
The arrivals at SS on the extracted wires, buffer by buffer, show where
the time is lost:

* ``clkbuf_2_0__f_clock_registers_4``, a BUFx16f at (161.7, 18.9) um,
  drives 15 leaf buffers from y = 6.8 to 64.5 um. Its output switches at
  323.4 ps and its leaf buffers' inputs at 330.8 to 355.3 ps: its own wire
  spreads them by 24.5 ps. The farthest, ``clkbuf_leaf_6`` at (158.4,
  64.5) um, has the worst clock slew of clk_core, 106.4 ps at SS.
* The leaf buffers below that branch hold the 14 latest clk_core groups
  (sinks up to 396.9 ps); the latest group elsewhere reads 367.5 ps, and
  zone 4's other three branches spread their leaf buffers' inputs by 7.3
  to 9.8 ps.
* Zone 4's zone buffer has a BUFx2 balance cell ahead of it,
  ``clock_balance_5``, which the tree stage's estimate had asked for.

Eco-route stage
===============

The stage of commit cd0392d read the route-fix database and its extracted
SPEF, sized ``clock_balance_5`` from BUFx2 to BUFx6f as in run 25, and then
split the branch above the latest sink:

.. code-block:: text

   clock sizes: clk_core sinks 300.1 to 397.0 ps at SS, skew 96.9 ps
   clock sizes: clock_balance_5 BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, clk_core sinks 300.1 to 390.1 ps, skew 90.1 ps
   clock split: clkbuf_2_0__f_clock_registers_4, leaf buffer inputs 324.1 to 348.6 ps at SS, 14 leaf buffers stay and 1 go to clock_split_0
   eco_route: 10 signal shapes within 0.072 um of a trunk shape on M6 M7

Its two means, seeded by the two loads farthest apart, gave the new buffer
``clkbuf_leaf_6`` alone. The stage routed 364 nets again in one session,
with no violation left, in 14.3 minutes. The count of "4 clock buffers
sized or split" in its last line counts ``clock_balance_5`` once for each
of its two sizes.

The clock check on the eco-route database, with the SPEF that the
threshold ECO extracted from it, read:

======================  ===========  ===========  ===========  ======
Figure (func mode)      SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      304.6-389.0  246.8-328.8  214.3-299.2  350
clk_core skew           84.4         82.1         84.9         80
clk_half to clk_core    62.1         81.7         95.9         80
======================  ===========  ===========  ===========  ======

The skew at SS came down by 12.4 ps, below release 1.1's 89.2 ps, and the
insertion at SS to 389.0 ps, below release 1.1's 418.6 ps. TT and FF still
miss 80 ps, and the clk_half to clk_core pairs at FF read 4.1 ps worse than
on the detailed route. The latest sink is now
``u_tile_port.u_request_queue.entry[5][100]`` below
``clkbuf_leaf_40``, one of the 14 leaf buffers left on the branch, whose
inputs still spread from 335.6 to 353.8 ps at SS; it is also the capture
register of the worst clk_half to clk_core pair. The new buffer's input
hangs 33 um from the zone buffer on the zone net, and the branch buffer's
output switched 7.2 ps later than on the detailed route (330.6 against
323.4 ps).

With ``clock_balance_5`` swapped back in the same database (no wire moves)
to BUFx2 the figures read 91.2, 86.5 and 87.7 ps of skew at SS, TT and FF,
and with BUFx4f 86.3, 83.2 and 85.5 ps, so the stage's BUFx6f is the best
of the three with the split.

Threshold ECO, eco-hold stage and final stage
=============================================

.. code-block:: text

   eco: after     func  SS  setup_wns  -34.4  setup_tns -294.4  setup_ends 20  slew_pins 17  worst_slew 431.3
   eco: after     func  FF  hold_wns   -39.4  hold_ends   40
   eco_hold: before  setup SS -34.4 ps, hold FF -39.4 ps, hold SS 9.5 ps
   eco_hold: pass 3  setup SS -34.4 ps, hold FF 0.0 ps, hold SS 25.5 ps
   eco_hold: 61 delay cells, 61 cells placed or changed

The eco-hold stage put 61 delay cells ahead of register pins in four
passes, none refused for setup, and routed 453 nets again with no
violation left in 13.4 minutes. The final stage read setup at SS -34.1 ps
(TNS -285.5 ps) and hold at SS +25.5 ps on its extracted SPEF, with 74,518
cells.

Sign-off
========

``make signoff``'s sign-off run took 22 minutes at 14 jobs:

.. code-block:: text

   SIGNOFF OPEN goldfinch_lba (not signed off): 24 passed; open: routing,
   slack, electrical, rebuilt, record; not applicable: lock, frozen,
   antenna, levels, faults

Every failed item is on the open list, so the verdict is OPEN, not PASS.

============================  ================================================
Item                          Run 26
============================  ================================================
Setup at SS                   -34.1 ps, 19 of 29,909 endpoints (TNS -0.29
                              ns), worst ``u_atomic.word_select[2]`` to
                              ``buffer_write_row[8]``
Hold                          -1.3 ps at FF in both modes, 2 endpoints each,
                              worst ``u_tile_port.u_request_queue.entry[6][41]``
                              to ``entry[6][53]`` (scan input); run 23: -27.9
                              ps on 29
Slew at most 0.32 ns          17 pins over at SS, 15 at TT, 12 at FF, in both
                              modes, worst ``_077079_/B2`` at 0.430 ns
Clock slew                    47.2 ps (at most 60)
Routing                       14 M6 spacing markers, each between a clock
                              trunk or tap net and another net (run 23: ten)
LVS, DRC (72 windows), IR     pass; static drop 0.54% (3.4 mV)
drop, power                   and 35.8 mW
Rebuilt views, record         differ from release 1.1's ``views/`` and
                              ``runs/signoff.csv``
============================  ================================================

The 14 routing markers lie on ``clock_trunk_1_0_net`` (seven),
``clock_tap_1_net`` (six) and ``clk_core_tree`` against
``clock_tap_0_net`` (one), at y = 11.8 to 12.0 um and y = 45.3 to 45.6 um.
The sign-off command holds wires of 0.16 um on M6 to the LEF's spacing
table, 0.072 um for a width over 0.033 um, the same as the trunk's rule;
the eco-route stage had found ten such signal shapes and routed their nets
again together with the trunk nets, and its router again counted no
violation.

The own checks of ``make signoff`` then ran: the scan shift (17,996 bits
through 16 chains, the longest of 1,016 flops), the divider phase and
four-state reset simulations, the SLVT share (5.5%) and the utilization
(64.2%) passed, and the clock check failed. It read, on the final
layout:

======================  ===========  ===========  ===========  ======
Figure (func mode)      SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      304.4-390.4  246.6-330.2  214.2-300.5  350
clk_core skew           86.0         83.5         86.3         80
clk_half to clk_core    63.5         83.0         97.2         80
======================  ===========  ===========  ===========  ======

The threshold ECO and the delay cells moved the skew by 1.4 to 1.6 ps
against the eco-route database. At SS the insertion and the skew are below
release 1.1's 418.6 and 89.2 ps; the skew at TT and FF and the clk_half to
clk_core pairs at TT and FF read worse than release 1.1's, so run 26 has a
new clock miss and is not a hand-off.

Trial of the median split
=========================

The split of commit 0fbf0fb, which cuts the branch's leaf buffers into two
halves at the median of their places along the longer side, ran on a copy
of run 26's route-fix database and its SPEF: the eco-route stage's prepare,
route and nothing after it, at 8 threads beside run 26's sign-off run. It
sized ``clock_balance_5`` to BUFx6f as before and moved 8 of the 15 leaf
buffers to the new buffer. Its route left no violation (8572 1145 639 63 13 13
0). The clock check, on a SPEF extracted from the
routed trial database by the same rules, read:

======================  ===========  ===========  ===========  ======
Figure (func mode)      SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      304.5-374.7  246.8-309.5  214.3-276.0  350
clk_core skew           70.2         62.7         61.7         80
clk_half to clk_core    42.2         59.9         72.6         80
clk_fab to clk_core     15.0         35.6         49.4         80
======================  ===========  ===========  ===========  ======

Every crossing pair of the func mode is within 72.6 ps. The check in the
shift mode on the same files read the clk_half to clk_core pairs at 72.2 ps
at FF, 55.0 ps at TT and -33.1 ps at SS, and every other crossing within
49.0 ps. The skew meets 80 ps at every corner; the insertion at SS still
misses 350 ps. The trial
database did not go through the threshold ECO, the eco-hold stage, the
final stage or the sign-off command, so its setup, hold, slew and routing
are not known, and a layout of the flow at commit 0fbf0fb has not been
built.

What was not run or checked
===========================

* ``signoff run --release`` was not run on run 26, since its sign-off run
  is not a pass.
* The views of run 26 were built and compared by the sign-off command; they
  were not copied to ``views/``, and ``runs/signoff.csv`` was not renewed.
* ``make estimate-correlation`` and ``make compare-views`` were not run.
