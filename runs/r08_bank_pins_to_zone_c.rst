.. -----------------------------------------------------------------------------
.. r08_bank_pins_to_zone_c.rst: bank pairs at the core's ends, full pass
.. -----------------------------------------------------------------------------

==============================================
Run 8: bank pins facing zone C
==============================================

Diagnosis of run 7
==================

Run 7 counted 1,177 nets across the column of data bank 0 and 1,135 across
bank 1 on its global-route database. Traced back through the placement
buffers to the registers and macro pins that drive them, the nets across bank
0 were mostly these:

.. code-block:: text

   170  bank 0 write data from row_write_data in zone C
   165  bank read data (rd_out) towards zone C
   122  buffer_write_row to the line buffers and D2H data
   101  row_write_data to the line buffers and D2H data
   171  line-buffer read multiplexer towards zone C
    93  host data pins and registers

Bank 0 stood in R0 with its pins facing west, so its own write and read data
crossed bank 0 and bank 1 to reach zone C, and the line buffers of slice 0,
which lay west of the pair, reached zone C the same way. Folding the read
multiplexer into the slices would not have removed the bank data, so the
floorplan was changed first.

Fix
===

Commit d0a73d3 faces every data bank's pins to zone C. The banks of slices 0
and 1 stand in MY as a pair at the west end of the western slices, those of
slices 2 and 3 in R0 at the core's east end, and the outer bank of each pair
faces the back of the inner one across a pin channel of 8.64 um. The logic and
host data pins of the slices lie between each pair and zone C. Detailed
routing also gets ten passes instead of seven. The floorplan check and its
bad cases were moved to the new rule and pass on the placed database.

Full pass
=========

``make signoff THREADS=7 SIGNOFF_RUN_ARGS=--record`` ran on a clean clone of
commit d0a73d3. Before the sign-off command started, the clone was moved to
commit ebdd23d, which changed only documents, the testbench's pin drivers
and the shift-mode sessions of the clock check, none of them an input of a
flow stage. The stages gave the figures below, from
``reports/backend_status.txt``. Setup and hold are the worst clk_core slacks
over SS and FF with estimated parasitics, except in the final row, which
is read at SS from the extracted SPEF.

=================  =======  =========  ========  =========  ======  =========
Stage              Setup    Setup TNS  Hold      Hold TNS   Cells   Area
                   (ps)     (ns)       (ps)      (ns)               (um2)
=================  =======  =========  ========  =========  ======  =========
Placement          -21.5    -0.09      \-        \-         64,511  9,195
Scan               -38.5    -0.82      +12.1     0          64,863  10,352
Clock tree         -101.0   -10.74     -96.9     -71.39     66,797  10,862
Tree repair        -76.9    -2.65      -14.9     -0.45      77,481  11,952
Global route       -113.3   -5.33      -36.0     -2.35      77,481  11,952
Route repair       -123.9   -5.66      +7.3      0          78,423  12,051
Detailed route     -123.9   -5.63      +16.9     0          78,423  12,051
Final (SS, SPEF)   -150.7   -13.98     +18.6     0          78,423  12,051
=================  =======  =========  ========  =========  ======  =========

The nets across each bank column, counted on the placed database from the
pins' x positions, fell from 1,160, 1,112, 719 and 601 in run 7 to 183, 520,
267 and 0, and on the global-route database from 1,177, 1,135, 738 and 620
to 202, 540, 266 and 0. The first global route ended without overflow (run 7: 2 on M6),
and took 4.3 minutes against 15.0. The worst setup path at global route runs
from data bank 1 through the atomic unit's add into buffer_write_row; in run
7 it started at the line-buffer read select and lost 260 ps on one net that
crossed the banks.

Detailed routing took 114 minutes at 7 threads. Its violations after each
pass, against run 7 (resumed from its global-route database at 8 threads to
finish its seven passes):

.. code-block:: text

   run 7:  44046  11795  10664  1917  1123  760  623
   run 8:  41019  11287  10223  2272  1135  701  631  461  377  222

Of the 222 left, 208 lie between x = 140 and 160 um and y = 30 and 55 um, in
the western part of zone C below the tag pair, on M2 to M4 (105 end-of-line
keep-out, 59 shorts, 28 spacing). No violation is left over a bank; run 7's
623 lay mostly between x = 60 and 120 um, over its west bank pair. The
routed database holds 2,028 cells in that 20 by 25 um box, 287 um2 of cell
area (57%), among them 282 XOR2 cells next to the alloc_line, match_line
and host request address registers: a spot of high pin density that the
placement density of 0.7 did not spread.

Sign-off
========

The final database read setup -150.7 ps at SS from its SPEF. The views were
written one corner a session, and the whole ``signoff run`` took 43 minutes
at 7 jobs, the rtl check ending last. Against the open list of the time,
whose rows still named the trial route, it gave:

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 21 passed; failed: drc,
   slack, clocks, record; open: routing, lvs, electrical

The misses were these, and ``signoff/pending`` now lists each of them:

=============  ===============================================================
Check          Miss
=============  ===============================================================
slack          setup -150.7 ps at SS (208 of 29,649 endpoints), from data bank
               1's read data through the atomic unit's add into
               buffer_write_row; hold -4.0 ps at FF on 2 func and 6 shift
               endpoints; output hold -12.0 ps at FF on 44 shift-mode ports
electrical     250 pins over the 0.32 ns slew at SS, worst 0.473 ns
routing        the router's leftovers in the spot of zone C named above
lvs            32 shorts, in the same spot
drc            M4.AUX.3 twice at (137.60, 50.50) um and V6.S.1-2-3 once at
               (141.36, 52.05) um, in 72 of the die's 360 windows
=============  ===============================================================

The clocks and record checks failed only because the open list still held
rows for the clock slew and the missing record, which this run met. With
the open list of commit d71c324, a second ``signoff run`` on the same files
(38 minutes at 8 jobs) gave:

.. code-block:: text

   SIGNOFF OPEN goldfinch_lba (not signed off): 22 passed; open: routing,
   drc, lvs, slack, electrical

and wrote the same figures to ``runs/signoff.csv``. Gatesim
passed all 24 items with the testbench fix of commit 1951aea. The clock
slew at the register clock pins, which read 253 ps at TT on the trial route
and 197 ps in run 7, is 42.7 ps against 60, and every port register is
within its port skew.

The own checks on the final layout gave:

=====================  ========================================================
Check                  Result
=====================  ========================================================
Clock trees            FAIL: clk_core insertion 570 ps at SS (448 at TT, 380
                       at FF) against 350, skew 127 ps at SS against 80;
                       clk_half 478 ps and clk_fab 454 ps at SS against 420;
                       crossing register pairs within 78.8 ps
Scan shift             PASS: 17,872 bits through the 16 chains, none wrong
SLVT share             PASS: 2.0% of 78,425 cells
Utilization            PASS: 65.1% of the core (53.0% at the start)
=====================  ========================================================

The shift-mode sessions of the clock check stopped on run 7's layout with no
clock at the D2H data registers, because OpenSTA passes no edge through a
clock gate whose test enable is held at 1; commit ebdd23d frees scan_en in
those sessions, and run 8's shift figures come from it.

``make signoff`` took 4 hours 3 minutes from synthesis to the last own check
at 7 threads, of which detailed routing took 114 minutes.

Hold ECO trial
==============

The hold ECO (``flow/eco.tcl``) was tried on run 6's routed database at 4
threads: its repair took hold from -114.3 ps to +15.0 ps with 1.2% more
area, and after detailed placement 11,476 nets on new, resized or moved
cells lost their wires. The incremental detailed route read 1,021,233
violations at 30% of its first pass and was stopped. The stage stays out of
the chain until its reroute keeps to the repaired nets.
