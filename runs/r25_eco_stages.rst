.. -----------------------------------------------------------------------------
.. r25_eco_stages.rst: run 23's folder through the eco-route and eco-hold stages
.. -----------------------------------------------------------------------------

==========================================================================
Run 25: the eco-route stage with buffer sizing, and the eco-hold stage
==========================================================================

How it was made
===============

Run 25 takes run 23's build folder (``r23_route_fix_se_nets.rst``) on from
the route-fix stage, whose database it reads unchanged, as run 24 did
(``r24_balance_cell_out.rst``). ``make views THREADS=14`` ran at commit
e17e8ea from about 05:40 UTC on 2026-12-30: the eco-route stage, which sizes
the buffers on the way to the latest clk_core sink, the threshold ECO, the
eco-hold stage and the final stage. The GDS and the views were still
running when the build folder was lost at the end of the session, so the
views, the clock check, the other own checks and ``make signoff`` were not
run on run 25. The figures below were read from the stages' status lines
while the run went on; the logs did not outlast the folder.

Eco-route stage
===============

Before the run, the stage's clock step was tried on a copy of run 23's
route-fix database and its extracted SPEF. The latest clk_core sinks stood
behind ``clock_balance_5``. Sizing it from BUFx2 to BUFx6f lowered the
clk_core skew at SS from 96.9 to 90.1 ps, and no larger size of any other
buffer on the way to the latest sink lowered it further. Run 25's stage read
the same database. It sized the buffers, found the same ten signal shapes
within the trunk rule's spacing as run 24, and routed 361 nets again (the
SE pins' nets, the trunk and tap nets and the signal nets beside them) in
one route session with no violation left. The skew at the stage's end was
not read.

Threshold ECO
=============

The ECO on the eco-route database left, on its extracted SPEF:

======================  =================================================
Figure                  After the threshold ECO
======================  =================================================
Setup at SS, func       -34.6 ps on 22 endpoints (TNS -301.9 ps)
Hold at FF, func        -32.6 ps on 32 endpoints
Slew at SS              17 pins over 0.32 ns, worst 0.431 ns
======================  =================================================

Every figure is better than run 24's after its ECO (-58.8 ps, -37.5 ps,
0.639 ns) and worse than or equal to run 23's (-31.7 ps, -27.9 ps, 17 pins
at 0.431 ns).

Eco-hold stage
==============

The stage put 65 HB1xp67 delay cells ahead of register pins that missed
hold at FF, keeping each only where setup at SS kept its guard, took the
cell count from 74,456 to 74,521, and routed 449 nets again with no
violation left, in 31.4 minutes at 14 threads. The final stage then read
setup at SS -31.6 ps (TNS -246.6 ps) and hold at SS +21.8 ps on its
extracted SPEF. Hold at FF after the stage was not read.

What was not run or checked
===========================

* The GDS, the views, ``make signoff`` and every own check were not run on
  run 25, so its clock figures, its hold at FF and TT after the eco-hold
  stage, its slew after that stage and the sign-off routing check of the
  ten shapes that the eco-route stage routed again are not known.
* The standard-cell area was not read.
