.. -----------------------------------------------------------------------------
.. r30_trunk_reroute.rst: the eco-hold stage with the trunk nets routed again
.. -----------------------------------------------------------------------------

==========================================================================
Run 30: the eco-hold stage with the trunk nets routed again
==========================================================================

Why it ran
==========

Run 29 (``r29_keep_rounds.rst``) passes LVS with no short, but its
eco-hold route left 34 signal shapes within the clock trunk's spacing, and
its two rounds beside the trunk, which gave 30 signal nets the
trunk-spacing rule, still left 8, with 9 spacing markers at sign-off. The
rule also lengthened the worst path's net, ``net9878``, by 38 ps of wire
delay, for setup at SS of -44.5 ps. Run 29's eco-route stage, which routes
the trunk nets again together with the signal nets found beside them,
left no signal shape within the spacing after its route: the detailed
router keeps a net under a non-default rule at the rule's spacing from
its neighbours when it routes that net. Run 30 routes the trunk nets again
in the eco-hold stage too.

How it was made
===============

Commit beaa8a5 changes only ``flow/eco_hold.tcl``: its prepare session
puts every net under the trunk rule (``clock_trunk``) on the list of nets
that its route session routes again, in every case, beside the nets of
the new and larger cells and any signal nets found beside the trunk.

Run 29's build folder was copied into a clone of commit fa0ffc8 whose
``flow/eco_hold.tcl`` equals commit beaa8a5's, and ``make signoff
THREADS=14`` ran there. Make found the stamps of every stage up to the
threshold ECO equal and ran the eco-hold stage from its start, the final
stage, the views, the sign-off run and the own checks. Every stage up to
the threshold ECO is therefore run 29's, made with the same inputs. A
first attempt from 19:37 UTC stopped when the out-of-memory killer ended
its second route session (exit code 137), while a clean build's detailed
route and a sign-off run shared the machine; the clean build was stopped,
and ``make signoff`` ran again from 20:35 UTC.

Eco-hold stage
==============

The prepare session read the same figures as run 29's and listed the four
trunk nets beside the 75 nets of run 29:

.. code-block:: text

   eco_hold: placed  setup SS 0.7 ps, hold FF 0.2 ps, hold SS 24.7 ps
   eco_hold: 0 signal shapes beside the trunk
   eco_hold: 4 trunk nets routed again
   eco_hold: 35 cells placed, 79 nets to route

Its first route session stopped with DRT-1231 on the SE pin of
``u_tracker.buffer[3][366]``, as in run 29, and the release session took
the wire of its net off. The second route session ran from 20:55 to 21:21
UTC, ten passes (3,232, 283, 156, 31, 3, 2, 1, 1, 1 and 0 violations), and
left no signal shape within the trunk's spacing, so no round beside the
trunk ran:

.. code-block:: text

   eco_hold: 0 signal shapes within 0.072 um of a trunk shape after the route, 0 rounds beside the trunk before it
   eco_hold     ... drc 0 nets_rerouted 80 near_trunk 0 keep_nets 0

Final stage
===========

.. code-block:: text

   final        setup_wns_ps -9.3 setup_tns_ps -18.1 hold_wns_ps 25.2 ... cells 74473 area_um2 11773.8 minutes 5.5 spef SS

The worst path runs from ``u_atomic.word_select[2]`` through
``place10239`` (BUFx6f) and the bank word pick ``_077079_`` (AO22x1,
250.5 ps) to ``buffer_write_row[119]``: the bank word picks behind
``u_atomic.word_select[2]``, on which run 26's worst endpoint lay too,
and whose pin ``_077079_/B2`` was run 26's worst slew pin.

Sign-off
========

``make signoff``'s sign-off run took 26 minutes at 14 jobs:

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 23 passed; failed: routing,
   lvs, slack; open: electrical, rebuilt, record; not applicable: lock,
   frozen, antenna, levels, faults

The checks ran against the open items of commit fa0ffc8. The three failed
groups failed only on rows under which nothing fails any more (the LVS
shorts, the routing shorts, short markers and M6 and M7 spacing markers,
and hold), and on the setup miss, whose row had other figures:

============================  ================================================
Item                          Run 30
============================  ================================================
Setup at SS                   -9.3 ps, 2 of 29,909 endpoints (TNS -18.1 ps),
                              worst ``u_atomic.word_select[2]`` to
                              ``buffer_write_row[119]``; TT +178.7 ps, FF
                              +226.0 ps; shift mode +448.0 ps at SS
Hold                          met, worst +3.7 ps at FF in both modes
Slew at most 0.32 ns          15 pins over at SS, 12 at TT and 10 at FF, in
                              both modes, worst ``_077079_/B2`` at 0.446 ns
Clock slew                    48.1 ps (at most 60)
Routing                       pass: no short, no marker, 0 of 75,431 signal
                              nets open
LVS                           pass: 0 shorts, 0 nets open
DRC (72 windows), IR drop,    pass; static drop 0.54% (3.4 mV), power 35.8
power                         mW
Rebuilt views                 the Liberty models differ from release 1.1's
                              ``views/`` (6,649 entries at SS); the LEF and
                              the pin order are equal
Record                        wire length 868,380 um, 2.1% over release
                              1.1's 850,850 um; every other recorded figure
                              within its bounds
============================  ================================================

Own checks
==========

The clock check failed on the insertion at SS alone:

======================  ===========  ===========  ===========  ======
Figure (func mode)      SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      304.7-372.7  246.8-307.4  213.8-274.3  350
clk_core skew           68.0         60.6         60.5         80
clk_half to clk_core    40.6         58.2         70.8         80
clk_core to clk_half    -18.9        -29.2        -37.8        80
clk_fab to clk_core     -14.6        35.3         49.1         80
clk_core to clk_fab     15.0         -34.3        -48.1        80
======================  ===========  ===========  ===========  ======

In shift mode the crossing pairs read at most 70.4 ps (clk_half to
clk_core at FF). Against run 29's, routing the four trunk nets again
lowered the insertion at SS by 2.7 ps and the skew within clk_core by 2.6
to 3.0 ps, and the worst crossing pair by 3.2 ps. The scan shift (17,996 bits
through 16 chains, the longest of 1,016 flops, none wrong), the divider
phase (856 checks) and four-state reset (5,093 checks) simulations, the
SLVT share (5.5%) and the utilization (64.2%) passed, each with its bad
case failing as it should. ``make signoff`` ended at 22:38 UTC.

What this run decides
=====================

* Routing the trunk nets again in the eco-hold stage's route keeps every
  signal net at the trunk's spacing: no round beside the trunk was needed,
  and the sign-off command finds no routing marker and no short.
* Without the rounds' rule on the worst path's nets, the final setup at SS
  is -9.3 ps on 2 endpoints (run 29: -44.5 ps on 72, run 26: -34.1 ps on
  19); the eco-hold stage's prepare session had read +0.7 ps.
* Setup at SS and the slew limit are the items of the sign-off command
  that this layout still misses.

What was not run or checked
===========================

* The stages up to the threshold ECO are run 29's; no clean build of this
  commit's flow has run past the global route.
* ``signoff run --release`` was not run: with open items it fails by its
  definition.
* The views and ``runs/signoff.csv`` were not renewed from this run: it
  does not pass sign-off, so release 1.1 stays the hand-off.
* The compare-views step and the estimate correlation were not run.
