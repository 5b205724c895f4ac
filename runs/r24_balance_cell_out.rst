.. -----------------------------------------------------------------------------
.. r24_balance_cell_out.rst: run 23's folder through the first eco-route stage
.. -----------------------------------------------------------------------------

==========================================================================
Run 24: the eco-route stage with the balance cell taken out
==========================================================================

How it was made
===============

Run 24 takes run 23's build folder (``r23_route_fix_se_nets.rst``) on from
the route-fix stage, whose database it reads unchanged. ``make views
THREADS=14`` ran the eco-route stage of commit 026afe5 (the stage's first
attempt, at commit cdaded2, stopped at the end of its detailed route with
three nets unrouted, since repair_design's new nets had no global-route
guides), then the threshold ECO and the final stage. The make was stopped
in the views; the GDS, the views and ``make signoff`` were not run. The
clock check (``scripts/check_clocks.tcl``) ran on copies of the final
database and SPEF.

Eco-route stage
===============

On the extracted SPEF of the route-fix database, timed at SS, the latest
clk_core sinks stood behind ``clock_balance_5``, a BUFx2 ahead of the zone
buffer ``clock_registers_buffer_4``:

.. code-block:: text

   clock balance: pass 0, clk_core sinks 300.1 to 397.0 ps at SS, skew 96.9 ps
   clock balance: clock_balance_5 taken out (31.1 ps), its loads moved to clock_tap_1_net
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 10 nets.
   eco_route: 10 signal shapes within 0.072 um of a trunk shape on M6 M7
   eco_route: 1 balance cells out, 3 cells placed, 366 nets to route

The ten signal shapes within the trunk rule's spacing are those of run 23's
ten sign-off markers. The stage routed 366 nets again (351 of SE pins, the
tap net, the trunk net and the signal nets beside it, and the nets of the
three buffers) in one route session, with no DRT-1231 stop and no violation
left, in 38 minutes at 14 threads.

Timing
======

The extracted SPEF of the eco-route database read worse than run 23's on
every count, and the threshold ECO left:

.. code-block:: text

   eco: before  func SS  setup_wns -120.7  setup_ends 221  slew_pins 15  worst_slew 722.7
   eco: before  func FF  hold_wns   -50.3  hold_ends  174
   eco: after   func SS  setup_wns  -58.8  setup_tns -1671.1  setup_ends 84
   eco: after   func FF  hold_wns   -37.5  hold_ends   54
   eco: after   shift FF hold_wns   -37.5  hold_ends   48

The worst setup path, ``u_atomic.word_select[2]`` to
``buffer_write_row[119]``, ran through ``wire19440``, a BUFx3 that
repair_design had put on a net of 22 loads, and whose output slew of 141 ps
gave the next AO22x1 220.6 ps of delay. Two of repair_design's new nets
carried the worst slews (722.7 and 720.0 ps at SS). The resizer had timed
its new nets without wires.

Clock check
===========

======================  ===========  ===========  ===========  ======
Figure                  SS           TT           FF           Limit
======================  ===========  ===========  ===========  ======
clk_core insertion      301.8-399.4  244.2-340.3  211.8-311.3  350
clk_core skew           97.6         96.1         99.5         80
clk_half to clk_core    70.8         89.4         102.8        80
======================  ===========  ===========  ===========  ======

With the balance cell out, the zone buffer's input hung on the long tap net:
its arrival at SS came 11.3 ps earlier (234.5 against 245.8 ps), but its
stage to the next buffer took 55.9 ps against 42.8, and the latest sink,
``host_d2h_req_cqid[2]``, read 399.4 ps against 397.0. Every figure is
worse than run 23's. The stage was changed to size the buffers on the way
to the latest sink instead (commit e17e8ea), and to leave slew alone
(commit d13f13c).

What was not run or checked
===========================

* The GDS, the views and ``make signoff`` were not run on run 24, and the
  own checks other than the clock check were not run.
* The routing markers of run 23 were not checked by the sign-off command on
  run 24.
