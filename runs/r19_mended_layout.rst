.. -----------------------------------------------------------------------------
.. r19_mended_layout.rst: layout of the mended RTL with the registered walk count
.. -----------------------------------------------------------------------------

=================================================================
Run 19: the mended RTL with the registered walk count
=================================================================

How it was made
===============

Run 19 is one build of commit c228c4d from a clean clone, with ``build/`` a
link to an empty scratch folder. Commit c228c4d is run 18's commit d740558
with the walk record count summed from flops in the completion cycle
(``r18_structure_e_routed.rst``). ``make build/goldfinch_lba/5_1_groute.odb
THREADS=4`` started at 18:02 UTC on 2026-12-28 and ran synthesis to the
global route. ``make signoff THREADS=4`` took the build up at 18:57 UTC and
ran the detailed route, the route-fix stage, the ECO, the final stage and
the views. When it started the sign-off command, it was stopped and
``make signoff THREADS=8`` was started on the same folder, which found every
stage and view up to date and ran the sign-off command at 8 jobs and the
own checks. The thread count is not an input of any stage's stamp, and the
detailed route runs at its own fixed 8 threads.

The testbench, its plan and the documents went on changing on main after
commit c228c4d, and the clone was not fast-forwarded, so the sign-off
command's bench, coverage and mutant checks ran the testbench of commit
c228c4d, without the three new tests. Those tests pass on the same RTL on
commit c17c1cf (``doc/verification.rst``, section 7.8). The RTL of the
later commits differs from c228c4d's only by one comment line in
``rtl/agent_pipeline.v``, and synthesis of commit f2136cd gave a netlist
equal byte for byte to run 19's.

Stages
======

The status lines read as below (setup and hold in ps at SS and FF on each
stage's estimate, and on the extracted SPEF from the ECO on), with run 18's
beside them.

==============  =========  =========  ============  =========  ======
Stage           Setup WNS  Run 18     Setup TNS     Hold WNS   Cells
==============  =========  =========  ============  =========  ======
Placement       -21.6      -41.4      -181          \-         67,672
Scan            -35.3      -75.2      -685          +12.6      68,045
Clock tree      -29.1      -97.1      -894          +12.6      73,819
Global route    -148.0     -195.0     -11,731       +6.2       75,096
Detailed route  -148.4     -195.1     -11,789       +32.0      75,096
ECO             -74.3      -102.7     -1,949        +2.3       75,096
==============  =========  =========  ============  =========  ======

The registered walk count took the record path out of the worst paths,
and placement, scan and the tree stage read 20 to 68 ps better than run
18's. The global-route stage then lost about 120 ps. Its setup repair took
the global-routed tree from -115.9 to -91.6 ps, and the hold and electrical
repairs that follow it left -148.0 ps. The worst path at global route runs
from ``u_atomic.word_select[3]`` through four buffers on a long net (101
and 116 ps on two of them) into the bank word picks and the waiter's ready
entries.

The detailed route took 49 minutes and left no violation after 14 passes:

.. code-block:: text

   43305 11384 10342 1209 458 227 130 101 42 22 8 7 7 0

The ECO read -118.5 ps at SS on the extracted SPEF and made 655 threshold
swaps, 585 of them L to SL for setup, which took the worst endpoint to
-74.3 ps with 82 endpoints missing. Its slew step left four pins over the
limit, the worst at 435.6 ps.

The tree stage's gate balance took all ten passes (run 18: five), and its
groups ended 326.3 to 408.3 ps on the global-route estimate, against 312.0
to 372.8 ps in run 18.

Setup
=====

Read with the sign-off command's constraints on run 19's final database and
SPEF at SS, the classes of run 18's record end as below.

====================================================  ==========  ==========
Endpoint class                                        Run 19      Run 18
====================================================  ==========  ==========
Waiter ready entries (``u_waiter.ready_entry``)       -74.3       -63.1
Line buffer (``buffer_write_row``)                    -56.3       -79.3
Paths from the data banks                             -47.4       -102.7
Line-buffer read select (``u_tracker.read_select``)   +47.8       -83.8
Paths from the tag macros                             +48.0       +40.4
Walk record registers                                 +159.5      -98.6
====================================================  ==========  ==========

The walk record registers now meet with room, and the miss lies in the
word select, bank read and waiter classes that the atomic unit's changes
of runs 14 and 15 had closed on run 16's placement.

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL goldfinch_lba (not signed off): 25 passed; failed: slack,
   electrical, rebuilt, record

* slack: setup at SS -74.3 ps on 82 of 29,910 endpoints, from
  ``u_atomic.word_select[3]`` to ``u_waiter.ready_entry[0][7]``, and hold
  in shift mode at FF -0.5 ps on one endpoint, from ``scan_in[2]`` to
  ``u_tile_port.u_grant_queue.flit[4][67]/SI``.
* electrical: four pins over the 0.32 ns slew limit at every corner, the
  worst ``_074022_/B`` at 0.436 ns at SS.
* rebuilt and record: the committed views and ``runs/signoff.csv`` are
  release 1.1's.

The clock check passed, with a clock slew of 33.9 ps (run 18: 73.1 ps at
TT). Bench, gate-level runs, equivalence, crossings, LVS, the deck's DRC
(72 windows), routing, IR drop (0.69%) and power (36.08 mW) passed.

Clock trees
===========

The own clock check read structure E as below on the extracted SPEF.

==========================  ==========  ==========  ==========  ==========
clk_core (ps)               SS          TT          FF          Run 18, SS
==========================  ==========  ==========  ==========  ==========
Earliest sink               299.7       238.3       205.1       294.2
Latest sink                 379.6       311.3       276.4       375.6
Skew                        79.9        73.0        71.3        81.4
==========================  ==========  ==========  ==========  ==========

It fails on the latest sink at SS and on the clk_half to clk_core register
pairs at FF (80.3 ps against 80, from ``u_tile_port.capture_valid`` to the
request queue), and meets skew at every corner. The earliest sink is the
clock pin of the queue table's macro.

Of the other own checks, the scan shift simulation checked 17,996 bits
through the 16 chains (the longest 1,016 flops) with none wrong, the divider
phase simulation passed 856 checks and the four-state reset simulation 5,093,
each with its bad case failing as it must, SLVT cells were 6.2% of 75,098,
and utilization was 64.3%. ``make signoff`` ended with an error after the
own checks, as it is written to do when the command or a check fails.

What was not checked
====================

* No run separates the RTL change from the new wire values at placement.
  The global-route stage's repairs after the setup repair were not read
  path by path.
* The three new tests did not run in this build's sign-off run (see
  above).
* M4 to M7 usage at the three spots of the clock record was not read.
