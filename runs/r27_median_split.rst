.. -----------------------------------------------------------------------------
.. r27_median_split.rst: run 26's folder through the median split
.. -----------------------------------------------------------------------------

==========================================================================
Run 27: the median split of the late clock branch
==========================================================================

How it was made
===============

Run 27 takes a copy of run 26's build folder (``r26_branch_split.rst``)
up again at commit 0fbf0fb, whose eco-route stage cuts the late branch at
the median. ``make signoff THREADS=14`` ran on it from 06:41 UTC on
2026-12-31; the stamps of every stage up to the route-fix stage matched,
so it began at the eco-route stage.

Eco-route stage and threshold ECO
=================================

The stage read the same route-fix database as run 26 and made the same
choices as the trial of the median split in run 26's record: it sized
``clock_balance_5`` to BUFx6f, moved 8 of the 15 leaf buffers of
``clkbuf_2_0__f_clock_registers_4`` to ``clock_split_0``, and routed 364
nets again with no violation left, in 21.1 minutes. Its status line read
the same figures as the trial's (setup -47.2 ps, TNS -1,195.3 ps, on the
estimate).

The threshold ECO left, on the extracted SPEF of the eco-route database:

.. code-block:: text

   eco: after  func  SS  setup_wns  -34.3  setup_tns -293.6  setup_ends 21  slew_pins 17  worst_slew 431.2
   eco: after  func  FF  hold_wns   -29.8  hold_ends   10

Its hold at FF before the eco-hold stage is 9.6 ps better than run 26's
(-39.4 ps on 40 endpoints), with 519 swaps against 706.

Eco-hold stage and final stage
==============================

.. code-block:: text

   eco_hold: before  setup SS -34.3 ps, hold FF -29.8 ps, hold SS 19.8 ps
   eco_hold: pass 2  setup SS -34.3 ps, hold FF 0.2 ps, hold SS 24.7 ps
   eco_hold: 16 delay cells, 16 cells placed or changed

The stage put 16 delay cells ahead of register pins in three passes (run
26: 61), none refused for setup, and routed 378 nets again with no
violation left in 14.9 minutes. The final stage read setup at SS -33.6 ps
(TNS -279.6 ps) and hold at SS +25.0 ps on its extracted SPEF, with 74,473
cells.

Clock check
===========

The own clock check (``scripts/check_clocks.tcl``) ran on copies of run
27's final database and SPEF, in both modes at every corner, beside the
GDS and the views:

======================  ===========  ===========  ===========  ======
Figure                  SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      304.6-375.0  246.8-309.7  214.3-276.6  350
clk_core skew           70.4         62.9         62.3         80
clk_half to clk_core    43.0         60.5         73.1         80
clk_fab to clk_core     15.0         35.6         49.4         80
clk_half to clk_core,   -33.0        55.6         72.8         80
shift mode
clk_fab to clk_core,    -24.9        30.8         49.0         80
shift mode
======================  ===========  ===========  ===========  ======

Every pair out of clk_core reads at most 25.3 ps at every corner in both
modes. The one failure is the clk_core insertion at
SS, 375.0 ps against 350, the miss listed before the mends; release 1.1
read 418.6 ps. The skew is within 80 ps at every corner, and every
crossing register pair between clk_core and clk_half or clk_fab is within
80 ps at every corner in both modes. The clock figures are those of the
trial of the median split in run 26's record within 0.6 ps.

What was not run or checked
===========================

* The sign-off run of ``make signoff`` on run 27 started at about 07:50
  UTC and had not ended when this record was written; its verdict, its
  setup, hold, slew and routing figures and the other own checks are not
  known here. Setup at SS after the final stage (-33.6 ps) already misses.
* ``signoff run --release`` was not run, the views were not copied to
  ``views/``, and ``runs/signoff.csv`` was not renewed.
