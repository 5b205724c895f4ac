.. -----------------------------------------------------------------------------
.. r18_structure_e_routed.rst: first full route of clock structure E
.. -----------------------------------------------------------------------------

=================================================================
Run 18: the mended RTL and clock structure E routed in full
=================================================================

How it was made
===============

Run 18 is ``make signoff THREADS=8`` on a clean clone of commit 182edf1,
with ``build/`` a link to an empty scratch folder, started at 16:19 UTC on
2026-12-28. Commit 182edf1 holds three RTL mends (a CAS pairs only with a
CAS_SWAP of the same tile and tag, a barrier's walk record holds only its
own waiters, and a way whose line has a grant that has not left is no
victim), and its flow is run 17's with structure E in the clock tree stage
(``r17c_clock_tree.rst``). It is the first layout placed with the wire
values fitted on runs 13 and 16 (``r17b_estimate.rst``).

The tree stage stopped in the gate balance after its first pass:

.. code-block:: text

   gate balance: pass 0, target 351.9 ps, 125 delay cells in, 0 out
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 4%
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The incremental route that follows each pass ended with overflow, and the
route opened after it held no routes to estimate. Commit d740558 opens the
incremental routes of the tree and global-route stages with
``-allow_congestion`` as well, and routes the block again in full if an
estimate still finds none. The clone was fast-forwarded to d740558, whose
other changes are documents, and ``make signoff THREADS=8`` was started
again at 16:39 UTC. It took up the build at the tree stage, with synthesis,
floorplan, placement and scan from the first call. The later passes again
ended with overflow and were estimated without the fallback. The global
route of the next stage ended without overflow.

Stages
======

The status lines of the stages read as below (setup and hold in ps at SS
and FF on each stage's estimate, and on the extracted SPEF from the ECO on).

==============  =========  ============  =========  ======  ===========
Stage           Setup WNS  Setup TNS     Hold WNS   Cells   Area (um2)
==============  =========  ============  =========  ======  ===========
Placement       -41.4      -6,480        \-         67,651  9,609.7
Scan            -75.2      -18,538       +12.6      68,020  10,778.3
Clock tree      -97.1      -30,412       +10.2      73,981  11,698.3
Global route    -195.0     -56,605       -9.6       75,261  11,866.1
Detailed route  -195.1     -56,640       +23.7      75,261  11,866.1
ECO             -102.7     -18,110       +2.0       75,261  11,866.1
==============  =========  ============  =========  ======  ===========

The detailed route took 57 minutes and left no violation after 14 passes:

.. code-block:: text

   43132 12001 10312 1311 494 197 110 84 43 28 10 5 5 0

The route-fix stage therefore changed nothing. The ECO read -223.1 ps at
SS on the extracted SPEF and made 1,932 threshold swaps, 1,819 of them L
to SL for setup, which took the worst endpoint to -102.7 ps with 441
endpoints missing.

Setup
=====

The placement and tree stages' worst path was the first form of the walk
record mend, from the completion's line through the owed-grant compare and
sum into the record enables (-41.4 ps placed, -97.1 ps after the tree).
The comment of the original record logic had kept a late compare off those
enables, and the mend added one. Commit c228c4d sums the owed grants from
flops in the completion cycle and registers the sum, so that the enables
stay on ``push_pending``. Run 18 builds the first form.

The whole layout misses, not that path alone. Read with the sign-off
command's constraints on run 18's final database and SPEF at SS, the
classes end as below.

====================================================  ==========
Endpoint class                                        Worst (ps)
====================================================  ==========
Paths from the data banks                             -102.7
Walk record registers                                 -98.6
Line-buffer read select (``u_tracker.read_select``)   -83.8
Line buffer (``buffer_write_row``)                    -79.3
Waiter ready entries (``u_waiter.ready_entry``)       -63.1
Paths from the tag macros                             +40.4
====================================================  ==========

Run 17 took structure E to +28.6 ps at global route on run 16's placement,
so the miss comes from this placement and not from the tree. Run 19 places
the registered walk count and shows the same kind of miss on the word
select and bank paths (``r19_mended_layout.rst``).

Clock trees
===========

The own clock check read structure E on the extracted SPEF as below, in
both modes. Its latest sink at SS is 43 ps earlier than run 16's and its
skew 7.8 ps smaller, but both still miss.

==========================  ==========  ==========  ==========  ==========
clk_core (ps)               SS          TT          FF          Run 16, SS
==========================  ==========  ==========  ==========  ==========
Earliest sink               294.2       237.6       205.6       329.4
Latest sink                 375.6       311.0       278.6       418.6
Skew                        81.4        73.4        73.0        89.2
==========================  ==========  ==========  ==========  ==========

clk_half reads 303.6 to 322.4 ps and clk_fab 321.4 to 325.9 ps at SS
(limit 420). The worst crossing pair per corner is within 47.3 ps (FF,
clk_half to clk_core), against 80. The earliest sink at SS is tag macro
0's clock pin, and the latest a register of tracker entry 6.

The sign-off command's clock check failed on clock slew at TT: 73.1 ps at
``u_tracker.g_entry[4].entry_swap[52]`` against 60, on 13 of 14,514 pins.
Run 16's worst was 57.6 ps.

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 24 passed; failed: slack,
   clocks, electrical, rebuilt, record

* slack: setup at SS -102.7 ps, 441 of 29,897 endpoints. Hold passed.
* clocks: the clock slew above.
* electrical: four pins over the 0.32 ns slew limit at every corner, the
  worst ``_069079_/A1`` at 0.380 ns at SS. The ECO's slew step took the
  count from eight pins to these four by threshold swaps.
* rebuilt: the views built from this layout differ from the committed
  ones, which are release 1.1's.
* record: the setup slack against ``runs/signoff.csv``.

Bench, gate-level runs, equivalence, crossings, LVS, the deck's DRC (72
windows), routing, IR drop and power passed. Of the own checks, the clock
check failed as above, and the scan shift, divider phase and four-state
reset simulations, the SLVT share (7.8% of 75,263 cells) and utilization
passed.

What was not checked
====================

* The layout was placed once. Run 16's placement of the RTL before the
  mends, timed with the new wire values from the tree stage on, reached
  +28.6 ps at global route (run 17), and no run separates the RTL change
  from the new wire values at placement.
* M4 to M7 usage over the data banks, below the east tag macro and at the
  spot of zone C was not read.
* The divided trees' delay cells were not set from the extracted arrivals.
