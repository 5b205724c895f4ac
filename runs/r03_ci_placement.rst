.. -----------------------------------------------------------------------------
.. r03_ci_placement.rst: placement at TRACKER_ENTRIES of 8 from a clean checkout
.. -----------------------------------------------------------------------------

=====================================
Run 3: placement at eight entries
=====================================

``.ci/run`` was run on a clean clone of commit c9b7c1b with an empty home
folder, at 8 threads. It took 36 minutes 48 seconds and passed every step:
the bench, coverage and mutants through ``signoff``, the phase and four-state
simulations and their bad cases, the flow through global placement, the
floorplan check and its ten bad cases, and ``signoff run --early``.

The synthesis and floorplan reports gave the figures below.

.. code-block:: text

   tracker_entries          8
   cells                    66231
   std_cell_area_um2        9646.9
   core_rows                    336
   core_width_um                361.044
   core_height_um               90.720
   utilization_pct              52.1

The standard-cell area is above the 7,630 um2 that 312 rows need at 53% and
4:1, so the data banks stand upright. The flow rounds the core up to a
multiple of eight rows, which leaves the starting utilization at 52.1%.

The placement summary and the early sign-off run are below.

.. code-block:: text

   group            wns_ps       tns_ps  endpoints
   clk_core         -513.0   -2843197.0      16241
   clk_fab           832.4          0.0        110
   clk_half          340.3          0.0        306
   placed_cells             72518

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

The comparison with run 2 is given below.

=====================  ==========  ==========
Figure                 Run 2 (16)  Run 3 (8)
=====================  ==========  ==========
Synthesized cells      81,242      66,231
Placed cells           89,806      72,518
Standard-cell area     13,441      10,328
clk_core WNS (ps)      -568.3      -513.0
clk_core TNS (ns)      -3,805      -2,843
=====================  ==========  ==========

Eight entries give the placed count nearest 50,000 that the allowed range
reaches, so TRACKER_ENTRIES stays at 8. The placed count is 45% over the
plan's figure, before the clock tree and hold repair add more (DR15).

The worst clk_core path is still the tracker's line-buffer read feeding the
atomic unit's adder, now ending at a dirty bit of the line cache after 1,624
ps. The WNS target of -59 ps is missed by 454 ps. Nothing in this run checked
hold, clock trees, routing or power.
