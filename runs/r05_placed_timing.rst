.. -----------------------------------------------------------------------------
.. r05_placed_timing.rst: placement after the RTL depth cuts
.. -----------------------------------------------------------------------------

=====================================
Run 5: placement after the RTL cuts
=====================================

Run 4 left 5,228 failing clk_core endpoints in the same register families
as run 3. The RTL was then changed unit by unit to cut logic depth without
changing any latency at the ports (commits 3eaa082, d4c3adc and 8d3e9b5).

- Wide enables start at flops. The tracker's line-buffer write select, replay
  pick, write-pull pick and read select are chosen a cycle ahead and held
  one-hot in flop copies, one per 128-bit bank or 64-bit word.
- The H2D request and both host data channels use a one-entry buffer that
  loads only while it is empty, so a ready reaches only a valid flag.
- Per-line state updates are held one cycle in a register, the set is read in
  P1, and the B3 compares are made one cycle ahead.
- The free-list search is a tree of groups of eight. Walk records, queue-row
  forward compares, tile-port counts and event counters start from registers.

Commit 8d3e9b5 went through ``make place`` at 3 threads with the flow of the
working tree, which removes the synthesis buffers before placement. The
reports gave the figures below.

.. code-block:: text

   cells                    60971
   std_cell_area_um2        8786.1
   core_rows                    320
   core_width_um                348.732
   core_height_um               86.400
   utilization_pct              53.8

   group            wns_ps       tns_ps  endpoints
   clk_core          -45.3       -416.7      15536
   clk_fab           881.4          0.0        110
   clk_half          528.9          0.0        306
   placed_cells             64027

The floorplan check and its bad cases passed, and ``signoff run --early`` on
the placed database passed placement, exceptions, constrained and sdc.

==========================  =============  =============  =============
Figure                      Run 3          Run 4 (D)      Run 5
==========================  =============  =============  =============
Synthesized cells           66,231         63,933         60,971
Placed cells                72,518         68,536         64,027
Standard-cell area (um2)    10,328         10,013         9,140
clk_core WNS (ps)           -513.0         -162.6         -45.3
clk_core TNS (ns)           -2,843         -399           -0.42
Core rows                   336            336            320
==========================  =============  =============  =============

The placed clk_core WNS is within 5% of the period (-59 ps), which closes the
placed timing target. The core shrank to 320 rows with the smaller netlist,
which still holds the 84 um data banks upright (312 rows at least). The placed
count stays 28% above the plan's 50,000. Hold, the clock tree and routing were
not part of this run.
