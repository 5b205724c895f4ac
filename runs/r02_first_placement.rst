.. -----------------------------------------------------------------------------
.. r02_first_placement.rst: first placement at full size
.. -----------------------------------------------------------------------------

===============================
Run 2: first placement (timing)
===============================

The RTL with TRACKER_ENTRIES of 16 and the clock-gated line buffers of run 1
was taken through ``make place``: synthesis, the 4:1 floorplan at 53%, macro
and pin placement, the power grid, taps and timing-driven global placement at
8 threads. The floorplan and placement reports gave the figures below.

.. code-block:: text

   core_rows                    360
   core_width_um                386.856
   core_height_um               97.200
   utilization_pct              52.9
   check: 9 SRAMs legally placed
   check: all 1591 pins placed
   check: every supply pin connected, grid complete

   group            wns_ps       tns_ps  endpoints
   clk_core         -568.3   -3805341.0      22468
   clk_fab           833.8          0.0        110
   clk_half          298.2          0.0        306
   placed_cells             89806

The core is 360 rows tall, so the 84 um data banks stand upright with room to
spare at 53% and 4:1. ``signoff run --early`` on this database passed lock,
placement (taps), exceptions, constrained and sdc, once the project's
configuration gave every port a budget in shift mode.

The worst clk_core path starts at the tracker's line-buffer read select, runs
through the 16-to-1 read of the buffer row, the forwarding multiplexer into
the atomic unit and the 64-bit adder, and ends at the buffer write row: 1,649
ps of logic against 1,176 ps. ABC mapped the adder, which the RTL writes as a
parallel-prefix tree, into a chain of OA21 cells 20 deep, because the synthesis
script recovers area after mapping for delay. The TNS shows that thousands of
clk_core endpoints fail, most of them on the same adder and read paths.

Placement took 35 minutes at 89,806 cells, longer than the CI aim allows.

The changes that followed were TRACKER_ENTRIES of 8 (fewer cells and a
4-way narrower buffer read) in run 3. The adder path and the buffer read still
need pipelining or a delay-driven map of the adder, which was not done in this
revision.
