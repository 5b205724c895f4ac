.. -----------------------------------------------------------------------------
.. r07_slices_both_sides.rst: floorplan trials and the full pass of commit 07d330d
.. -----------------------------------------------------------------------------

==============================================
Run 7: data slices on both sides of zone C
==============================================

Diagnosis of run 6
==================

Detailed routing of run 6 stalled with 212 violations after eight passes, most
of them on M6 at the pin edge of data bank 1. A bank is 84.00 um tall in an
86.40 um core and blocks M1 to M4, so the only layer that runs east and west
over it is M6: 1,312 tracks, of which the straps take about 14%.

The nets that cross each bank column were counted on the run 6 global-route
database, from the x positions of their pins:

.. code-block:: text

   u_line_cache.u_data0.u_macro crossing 576
   u_line_cache.u_data1.u_macro crossing 1169
   u_line_cache.u_data2.u_macro crossing 848
   u_line_cache.u_data3.u_macro crossing 0

The line-buffer flops of slice 0 (1,024 of them) all lay east of bank 0, in
slice 1, and those of the other slices had moved east by part of a slice: the
logic of zone C had spread into slice 0 at the placement density of 0.6, and
the write bus and read multiplexer that the buffer rows of the four slices
share held the rows together.

Whole sign-off on a trial route of run 6
========================================

To try the stages after global route before the new floorplan reached them,
the run 6 global-route database was routed in detail with the pass limit
set to 8 in a scratch copy of the flow (184 violations left after 93
minutes at 8 threads), then finished with the fillers of every flavour,
given its views, and judged by a whole ``signoff run`` at 4 cores. This
database is not the product of any commit's ``make signoff``; its figures
only showed what the configuration and the flow still lacked.

.. code-block:: text

   FAIL  structure    5 of 7 items passed
   FAIL  lvs          6 of 7 items passed   (44 shorts)
   FAIL  crossings    1 of 2 items passed   (3 resets without an entry)
   FAIL  electrical   11 of 13 items passed (82 pins over the 0.32 ns slew)
   FAIL  slack        35 of 42 items passed (setup -176.4 ps at SS,
                                             hold -114.3 ps at FF)
   FAIL  routing      4 of 19 items passed  (the router's leftovers, at the
                                             east edge of data bank 1)
   FAIL  clocks       14 of 16 items passed (clock slew 253 ps at TT
                                             against 60, 1,334 of 14,424 pins)
   FAIL  sdc          19 of 21 items passed (no func budget for the scan ports)
   FAIL  gatesim      23 of 24 items passed (final netlist, +test=registers)
   PASS  design, grid, equiv, parasitics, corners, bench, power, coverage,
         macros, ir, exceptions, constrained, drc, size, placement

What followed: reset [[crossing]] entries and [[allow]] entries for the
reserved flit bits and the undecoded snoop opcode (commit 3eab74c), a func
port budget for the scan ports (commit aa5f6e4), and clock-tree leaf
clusters of 20 sinks within 30 um in place of 50 within 60 (commit b9c60d1),
since the 524 flops behind the D2H data gate hung on 12 leaf buffers with
230 um of wire a sink on average.

The gate-level run of ``+test=registers`` on the final netlist stops at the
first AHB-Lite transfer after reset with ``address phase met ahb_hreadyout
low`` from every start state, while the same run passes on the synthesized
netlist. The netlist's hreadyout logic matches the RTL (not-read-wait or
not-fab_rst_n); the cause has not been found and the item is open.

The hold ECO (``flow/eco.tcl``) was tried on the same database: extraction
read hold -114.3 ps over SS and FF; repair took it to +15.0 ps with 2,334
cells (3% of the design), and left 11,476 nets to route again. Its first
version stopped in setup repair with RSZ-0074 and its second in the
incremental global route with GRT-0116 on that floorplan; the committed
stage repairs hold alone and passes congestion on to the detailed router,
and has not yet run to its end.

Trial placements
================

Each trial took the run 6 netlist (commit 8d3e9b5) through the flow's
floorplan, macro, pin, tap and grid scripts, then plain global placement,
repair_design and detailed placement at 2 threads, and a global route with
25% of M2, M3 and M5 and 15% of M4 and M6 held back, ten extra iterations and
congestion allowed. These figures come from that trial script,
not from the flow's placement, and serve only to compare floorplans. Crossing
nets are those whose pins lie on both sides of a bank column, bank 0 first.

========================================  =======  ========================  =====================
Floorplan                                 Density  Nets across bank columns  Overflow (M2, M4, M6)
========================================  =======  ========================  =====================
All slices east of zone C (run 6)         0.60     466, 1064, 788, 0         7, 183, 494
Same                                      0.72     563, 1026, 680, 0         4, 15, 51
Same                                      0.80     556, 1016, 639, 0         0, 1, 17
Same, zone C 46% and zone D 46%           0.60     993, 1079, 754, 0         12, 23, 154
Same, zone C 46% and zone D 46%           0.72     966, 976, 693, 0          1, 2, 11
Slices 0, 1 west and 2, 3 east of zone C  0.70     908, 860, 681, 605        156, 762, 1298
Same                                      0.80     806, 827, 530, 273        64, 396, 771
Same, tags west of the south macro row    0.70     1083, 986, 624, 508       8, 69, 213
Same, tags west of the south macro row    0.80     868, 815, 530, 274        0, 0, 1
========================================  =======  ========================  =====================

With the slices on both sides of zone C and the tag pair over the west end of
the south macro row, the overflow gathered between x = 180 and 220 um, where
the tags and the queue table left only a 22.8 um band between them. With the
tags moved west of the middle, that band widened to the 44 um above the south
row and the overflow fell to one.

Two trials fenced the line-buffer flops, the host data registers and the
logic grown around them (3,094 cells a slice) into regions of their slices.
The global placer treats a region as closed to every other cell, so the rest
of the design had 0.81 of its free area to fill, and the trials were stopped.

Fix
===

Commit 07d330d put slices 0 and 1 west of zone C and slices 2 and 3 east of
it, with the banks of each pair back to back, moved the tag pair west of the
middle of zone C, and placed at density 0.8. The global route also repairs
hold again (within 5% more buffers).

First pass at density 0.8
=========================

``make signoff`` on a clean clone of commit 07d330d (8 threads; moved to
03e5761, which changed only the finishing script and documents, before the
clock tree) placed
64,279 cells with clk_core WNS -42.7 ps and TNS -0.30 ns at SS (run 5:
-45.3 ps and -0.42 ns). Scan gave setup -60.3 ps and hold +12.1 ps, and the
built tree setup -120.8 ps and hold -92.6 ps. Hold repair after the tree
then stopped the stage:

.. code-block:: text

   [INFO DPL-0035]  h2d_data_data\[351\]$_DFFE_PN_
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 306 DPL-0036

The placed standard-cell area, summed in 10 um columns and three bands of
the core height, stood at 75 to 80% of the free area from x = 240 to 280 um
(slice 2, beside zone C), against 0.8 as the target, while slice 3 behind
its bank was nearly empty. The tree and hold repair add about a quarter to
the cell area (run 6: 9,140 to 11,751 um2), which those columns could not
take. Commit 3eab74c places at density 0.7, where the trial kept its
crossing counts near those of 0.8, and stops detailed routing after its
seventh pass.

Full pass at density 0.7
========================

``make signoff THREADS=10 SIGNOFF_RUN_ARGS=--record`` then ran on the same
clone, moved to each later commit before the stage that it changed: commit
3eab74c from synthesis, b9c60d1 (leaf clusters of 20 sinks within 30 um)
from scan, and f61047e (global route passes congestion on) from global
route. The stages gave the figures below, from ``reports/backend_status.txt``;
setup and hold are the worst clk_core slacks over SS and FF.

=================  =======  =========  ========  =========  ======  =========
Stage              Setup    Setup TNS  Hold      Hold TNS   Cells   Area
                   (ps)     (ns)       (ps)      (ns)               (um2)
=================  =======  =========  ========  =========  ======  =========
Placement          -56.0    -0.76      \-        \-         64,450  9,218
Scan               -86.0    -2.57      +12.1     0          64,807  10,376
Clock tree         -162.0   -11.44     -88.0     -90.19     66,727  10,865
Tree repair        -143.8   -7.95      -29.8     -0.34      77,719  11,986
Global route       -269.0   -43.03     -86.3     -9.28      77,719  11,986
Route repair       -237.1   -46.40     -2.3      -0.002     80,252  12,250
=================  =======  =========  ========  =========  ======  =========

The placed database counted 1,160, 1,112, 719 and 601 nets across the bank
columns, bank 0 first, and the global-route database 1,177, 1,135, 738 and
620, against 576, 1,169, 848 and 0 in run 6: the largest count did not fall.
The placed counts are more than the trial placement at the same density
(1,083, 986, 624, 508). In the placed database, logic of zone C lay west of
the bank pair of slices 0 and 1: 160 of the 256 dirty flops, 160 of the 256
waiter flops and 119 of the 656 grant-queue flit flops, and 1,451 line-buffer
flops against the 1,024 of slice 0. The first global route left 2 overflows
on M6 after 20 extra iterations (GRT-0116), which stopped the stage until
commit f61047e passed them on to the detailed router.

Detailed routing was stopped in its fourth pass when the work was landed.
It was later resumed from the global-route database on the same clone
(commit f61047e, ``make signoff THREADS=8``), and its seven passes left 623
violations, most of them between x = 60 and 120 um over the west bank pair.
The final database read setup -355.4 ps at SS from its SPEF, and the whole
``signoff run`` failed lvs (99 shorts), electrical (528 pins over the
0.32 ns slew at SS), slack (setup -355.4 ps at SS, hold -2.2 ps at FF in
func and -29.7 ps at FF on the shift-mode output ports), gatesim
(``+test=registers`` on the final netlist, the bench fault fixed in commit
1951aea), routing, drc (four rules at two to four spots each, in 72 of
360 windows) and clocks (clock slew 197 ps at TT against 60 on 155 of 14,424
pins, and two port registers 1 ps over the port skew), and passed the other
20 checks. Of the own checks, scan shift (16 chains, no bit wrong), SLVT
share (2.4%) and utilization (65.7%) passed; the clock check failed on
insertion and skew (clk_core 642 ps and 222 ps at SS) and its shift-mode
sessions stopped with no clock at the D2H data registers, which commit
ebdd23d fixed. Run 8 replaced this run.

Setup repair at global route took the worst slack from -232.3 to -163.8 ps
(17 buffers, 508 cells resized); hold repair then inserted about 2,400
cells and took hold from -86.3 to -2.3 ps, and setup read -237.1 ps after
it. The incremental route after repair left no congested cell.

Detailed routing started from more violations than in run 6:

.. code-block:: text

   run 6:  27427  4612  3223  339  263  226  212
   run 7:  44046  11795  10664

Diagnosis
=========

Moving slices 0 and 1 west of zone C did not lower the largest number of
nets across one bank column in the flow's own placement (1,177 against
1,169), and the bank pair of slices 0 and 1 now carries both zone W's and
slice 0's traffic, and zone C's logic that the placer put west of it. The
trial placements had promised 815 at most; the difference lies in the
timing-driven placement and its repair, which the trial script left out.
The trials therefore misjudged the floorplan, and the next runs need to be
judged on the flow's own placement and global route.

The plain cause is the RTL's data path across the slices: the line-buffer
rows of the four slices share one 128-bit write bus and one 128-bit read
multiplexer, and the atomic unit reads the whole 512-bit line and returns
it, so some 600 signals run between each slice and zone C. Fences that keep
each slice's logic by its bank, or a read multiplexer and atomic word select
that fold inside each slice, are the candidates; neither was tried in a full
pass.
