.. -----------------------------------------------------------------------------
.. r13_release.rst: release 1.0, one make signoff from a clean checkout
.. -----------------------------------------------------------------------------

===========================================
Run 13: release 1.0 from a clean checkout
===========================================

How it was made
===============

Run 13 is one ``make signoff THREADS=8`` on a clean clone of commit 10a8c48,
with ``build/`` a link to an empty scratch folder, started at 20:06 UTC on
2026-12-26. Make ran every stage from synthesis through scan, the clock
trees, global and detailed routing, the routed ECO, the final stage and the
hand-off views, then the whole ``signoff run`` and the own checks. No stage
was run by hand and no database was taken from another run. The flow is
that of run 12 (commit 6958279), so run 13 is the clean-checkout run of it.

``signoff run signoff/goldfinch_lba.toml --release`` then ran on the same
build folder, and ``signoff run --record`` wrote ``runs/signoff.csv`` from
it.

Stages
======

The stage times below are read from the status lines that each stage
writes, and from the files' times for the views and the sign-off run.

==========================  =========  ========  ========  ======  =========
Stage                       Minutes    Setup     Hold      Cells   Area
                                       (ps)      (ps)              (um2)
==========================  =========  ========  ========  ======  =========
Synthesis                   1.5        \-        \-        \-      \-
Floorplan, macros, grid     2.7        \-        \-        \-      \-
Placement                   12.7       -34.0     \-        64,589  \-
Scan                        3.1        -50.8     +12.1     64,946  10,364
Clock trees and repair      6.8        -74.2     +13.6     71,358  11,337
Shift-mode hold repair      5.4        \-        +15.0     71,399  11,341
Global route and repairs    14.8       -72.3     +13.7     72,225  11,436
Detailed route              91.4       -72.0     +36.4     72,225  11,436
Routed ECO                  11.6       -126.7    +4.3      72,225  11,436
Final, SPEF at SS           4.8        -126.7    +25.1     72,225  11,436
Views and SDC checks        12         \-        \-        \-      \-
Sign-off run (8 jobs)       33         -126.7    +4.0      72,225  \-
==========================  =========  ========  ========  ======  =========

Setup and hold are the worst clk_core slacks over SS and FF, with estimated
parasitics up to detailed routing and the extracted SPEF from the ECO on.
The hold of the sign-off row is the command's worst over both modes. Detailed
routing ended without a violation.

Equal to run 12
===============

Run 13's final DEF, final and synthesized netlists, Liberty models, abstract
LEF and pin order are byte for byte those of run 12, and so are the three
pictures that ``make pictures`` draws from its folder. The GDS holds the same
182 cells with the same geometry (KLayout's layout comparison), and differs
only in the cells' time stamps. The SPEF differs only in its date line. Every
figure of run 12's record (``r12_slew_closure.rst``) therefore holds for run
13, and the documents give them as run 13's.

A second clean clone of the same commit ran ``make signoff THREADS=6`` at the
same time, in a folder of its own. Its status lines equalled run 13's up to
the final stage, and its DEF, netlists and views were the same. Its sign-off
run was stopped before it ended, since run 13's covered the same files.

Sign-off
========

``make signoff`` gave:

.. code-block:: text

   signoff: SIGNOFF OPEN goldfinch_lba (not signed off): 28 passed; open: slack;
   not applicable: lock, frozen, antenna, levels, faults
   signoff: own check check-clocks FAIL
   signoff: own check scan-sim PASS
   signoff: own check slvt-share PASS
   signoff: own check utilization PASS

The lock check is not applicable on a clean clone, because the locked
limits are compared with a folder outside the repository. The record check
passed all 23 figures against run 12's ``runs/signoff.csv``, and the rebuilt
check found the committed views equal to the ones just built. The one open
check is setup at SS, on the path of run 12:

.. code-block:: text

   fail setup/func/SS: -0.12674 ns (at least 0), u_line_cache.u_data2.u_macro/rd_out[75]
        to buffer_write_row[125]$_DFFE_PP_/D; 65 of 29693 endpoints miss, by 4.107 ns in all

The own clock check failed at SS as in run 12, with the same figures:

.. code-block:: text

   clk_core   clk_core     14130     340.6     426.0       350  FAIL
   clk_half   clk_half       223     339.4     360.1       420  PASS
   clk_fab    clk_fab         78     347.1     350.4       420  PASS
   clk_core   clk_core     14130      85.4        80  FAIL

The scan shift simulation checked 17,872 bits through the 16 chains, SLVT
cells were 4.8% of 72,227, and utilization was 63.1%.

``make signoff`` took 221 minutes. The record run, at 6 jobs, gave SIGNOFF
OPEN with the same open check and wrote a ``runs/signoff.csv`` equal to run
12's. The release run gave:

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 28 passed; failed: slack;
   not applicable: lock, frozen, antenna, levels, faults

The release bars allow no open item, so the setup miss, open in the
ordinary run, fails there. The other 28 checks passed as before, and the
record check found every figure within 2% of the record. The release run
took 41 minutes at 7 jobs. Release 1.0 is made from run 13 all the same,
with the two misses listed in ``signoff/pending``: setup at SS (-126.7 ps)
and the own clock check at SS (clk_core insertion 426.0 ps against 350,
skew 85.4 ps against 80).

What was not checked
====================

* The second run's sign-off run was stopped, so only run 13's files were
  judged.
* The lock check did not run on the clean clone. It passed in run 12,
  whose limits file is the committed one.
