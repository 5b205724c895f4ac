.. -----------------------------------------------------------------------------
.. r09_closure_pass.rst: first closure pass, trees, repair and views
.. -----------------------------------------------------------------------------

==============================================
Run 9: first closure pass
==============================================

Changes
=======

Run 9 is the first pass against run 8's misses, class by class. The flow of
commit c7a372f builds SLVT clock trees with each clock gate beside its
registers and cloned along their span, reorders the scan chains by leaf
after the tree, repairs shift-mode hold after the functional repair of the
tree stage, repairs slew and capacitance at global route with margin, and
pads the pin-dense cells in legalization. The records of the classes are
``r09a_clock_trees.rst`` (clock trees), ``r09b_setup.rst`` (setup),
``r09d_slew.rst`` (slew) and ``r09e_routing_spot.rst`` (routing); the hold
figures are given below.

How it was made
===============

``make groute THREADS=7`` ran in a worktree of the flow that commit c7a372f
holds, in a build folder that held run 8's files. Every stage from synthesis
on was built again, because the settings had changed; the stamps of every
stage were afterwards found to match the committed files. Detailed routing
was started by hand with the same script, settings and thread count as the
stage's rule (``FLOW_ROUTE_STEP=detailed``), because a make call at that
point would have rebuilt the placement for an edit that was then taken back.
``make -j4 signoff THREADS=7`` then wrote the final database, the GDS and the
views of commit 297107c, and ran the whole ``signoff run`` and the own checks.
The routed ECO stage was not in the chain and did not run.

Stages
======

Setup and hold are the worst clk_core slacks over SS and FF with estimated
parasitics, except in the final row, which is read at SS from the extracted
SPEF (``reports/backend_status.txt``).

=================  =======  =========  ========  =========  ======  =========
Stage              Setup    Setup TNS  Hold      Hold TNS   Cells   Area
                   (ps)     (ns)       (ps)      (ns)               (um2)
=================  =======  =========  ========  =========  ======  =========
Placement          -21.8    -0.09      \-        \-         64,511  9,195
Scan               -38.8    -0.85      +12.1     0          64,864  10,352
Clock tree         -59.3    -4.71      -70.2     -25.18     67,032  10,908
Tree repair        -41.8    -0.67      +14.2     0          71,043  11,318
Shift-mode hold    \-       \-         +14.6     0          71,097  11,323
Global route       -73.6    -4.37      -5.6      -0.01      71,097  11,323
Route repair       -58.3    -1.77      +13.1     0          71,768  11,400
Detailed route     -58.2    -1.76      +38.1     0          71,768  11,400
Final (SS, SPEF)   -144.1   -15.65     +35.7     0          71,768  11,400
=================  =======  =========  ========  =========  ======  =========

The shift-mode pass read -2.5 ps of hold (7 ps in all) after the functional
repair and added 54 cells. Global route ended without overflow, with 29.6%
of the tracks used (run 8: 29.2%). Detailed routing took 102 minutes at 8
threads and left 811 violations, all but one in zone C (``r09e``).

Sign-off
========

The whole ``signoff run`` took 43 minutes at 7 jobs and gave:

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 22 passed; failed: lock, drc,
   slack, rebuilt, record; open: routing, lvs, electrical

Lock failed because the worktree still held the limits before the outline
goal, rebuilt because ``views/`` still held run 8's views, record because
the cell area and power had moved from run 8's recorded figures, and slack
and drc partly because the open list still held run 8's rows for hold and
M4.AUX.3, which run 9 met. The misses of the layout were these:

=============  ===============================================================
Check          Miss
=============  ===============================================================
slack          setup -144.1 ps at SS (241 of 29,685 endpoints, 15.65 ns), from
               the line-buffer read select through the atomic unit into
               buffer_write_row; output hold -8.6 ps at FF in shift mode on
               33 ports; every other hold met, the worst +2.6 ps at FF (func)
electrical     4 pins over the 0.32 ns slew at SS (worst 0.345 ns) and 3 at
               FF (worst 0.322 ns), against 250 at SS in run 8
routing        817 router markers, in the spot of zone C
lvs            68 shorts, in the same spot
drc            30 markers (M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3, V6.S.1-2-3), in
               the same spot
=============  ===============================================================

With the open list of commit 97485de and the limits of commit 1b572af, a
second ``signoff run --record`` on the same files (57 minutes at 5 jobs,
beside the own checks) gave:

.. code-block:: text

   SIGNOFF OPEN goldfinch_lba (not signed off): 24 passed; open: routing,
   drc, lvs, slack, electrical

and wrote its figures to ``runs/signoff.csv``. Gatesim passed all 24 items,
equiv and rtl passed, the clock slew at the
register pins was 42.9 ps against 60, and every port register stayed within
its port skew (63.5 ps at most). Power on the workload was 35.4 mW at the
sign-off command's corner (run 8: 32.8 mW), of which 8.3 mW in the clock
network, and the static drop 5.5 mV (0.88%).

The own checks on the final layout gave:

=====================  ========================================================
Check                  Result
=====================  ========================================================
Clock trees            FAIL at SS only: clk_core insertion 312.9 to 413.4 ps
                       against 350, skew 100.5 ps against 80 (also in shift);
                       TT 331.9 ps and 78.8 ps, FF 293.5 ps and 71.8 ps;
                       clk_half 383.8 ps and clk_fab 344.3 ps at SS against
                       420; crossing register pairs within 73.4 ps
Scan shift             PASS: 17,872 bits through the 16 chains, none wrong
SLVT share             PASS: 4.3% (3,081 of 71,770 cells)
Utilization            PASS: 62.9% of the core (53.0% at the start)
=====================  ========================================================

``make -j4 signoff`` took 79 minutes from the final stage to the last own
check.
