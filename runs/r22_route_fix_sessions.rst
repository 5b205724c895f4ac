.. -----------------------------------------------------------------------------
.. r22_route_fix_sessions.rst: run 21's flow again, to the route-fix stage
.. -----------------------------------------------------------------------------

=====================================================================
Run 22: the mended RTL from a clean clone, and the route-fix sessions
=====================================================================

How it was made
===============

Run 22 builds the flow of run 21 (``r21_walk_count_layout.rst``) with the
three route-fix commits that run 21 needed (fe530bb, 88b26d5, d955a4c). Its
RTL is that of commit 245690d: the three mends after release 1.1 and the
walk count's consecutive-completion mend, with the owed sum taken from
flops. ``make views THREADS=8`` ran on a clean clone of commit d955a4c with
``build/`` a link to an empty scratch folder, started at 14:31 UTC on
2026-12-29.

Stages
======

Every status line up to the detailed route read the same figures as run
21's (setup and hold in ps at SS and FF on each stage's estimate):

==================  =========  ============  =========  ======  =======
Stage               Setup WNS  Setup TNS     Hold WNS   Cells   Minutes
==================  =========  ============  =========  ======  =======
Placement           -7.2       -16           \-         67,153  \-
Scan                -24.7      -375          +12.8      67,527  2.1
Clock tree          -5.8       -13           +9.2       72,930  13.3
Shift-mode hold     \-         \-            +14.2      73,211  3.1
Global route        -46.9      -1,179        -8.3       74,456  60.1
Detailed route      -47.2      -1,137        +31.9      74,456  117.8
==================  =========  ============  =========  ======  =======

The placement line is clk_core at SS with ideal clocks, from
``3_place_timing_summary.txt``. The global route was built at -42.0 ps.
Its electrical repair inserted 718 buffers, its setup repair, which works
on the worst endpoint only, read -8.0 ps at its end, the hold repair
inserted 443 hold buffers, and the electrical repair on the final route 75
more. The stage ended at -46.9 ps with no congested cell.

The detailed route left five violations after its fifteen passes, the same
as run 21's:

.. code-block:: text

   34554 8784 8429 773 356 271 204 180 180 110 66 32 32 6 5

Route-fix stage
===============

The stage read the five violations, moved three cells one site each
(``load_slew14575``, ``place9893`` and ``_095832_``) and removed the wires
of 12 nets. Its detailed route then stopped on the same pin as run 21's:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_tracker.buffer\[3\]\[153\]$_DFF_P_/SE does not have access point

The stage of commit 88b26d5 read the pin from the log file, which did not
yet hold the line when the error reached the script. Commit 0db39f6 read it
from the route's own output, removed the wires of its net (``net14589``)
and ran the detailed route again in the same session. That route's first
pass read no violation at 20% of the block and then 12,482, 24,002 and
29,832 at 30, 60 and 80%, against none at the same points of the first
route, and it was stopped at 19:17 UTC. Commit 1839867 runs each detailed
route of the stage in a session of its own: the first session writes the
prepared database, a route session that stops on DRT-1231 writes the pins
and exits with code 3, and a release session removes their nets' wires
before make starts the next route.

The stage of commit 1839867 ran at 19:18 UTC from the detailed route's
database, and failed after its third route session at 20:20 UTC:

=========  ==========================================  =====================
Session    Stop                                        Last progress line
=========  ==========================================  =====================
Route 1    DRT-1231, ``u_tracker.buffer[3][153]`` SE   20%, 0 violations
Route 2    DRT-1231, ``u_tracker.buffer[6][259]`` SE   50%, 91 violations
Route 3    DRT-1231, ``u_tracker.buffer[4][401]`` SE   70%, 169 violations
=========  ==========================================  =====================

The release sessions removed the wires of ``net14589`` and ``net14499``.
Each fresh route took the block further than the one before and read no
violations beyond the rerouted spots, so the session per route works, but
every route stopped on the scan-enable pin of another line-buffer flop,
none of them near a moved cell. Releasing one net at a time does not
converge, and the cause of the missing access points was not found. The
main detailed route met none of these pins' access problems.

What was not checked
====================

* Run 22 has no route-fix database, ECO, extraction, final database,
  views or sign-off run, so its setup at SS is known only on the detailed
  route's estimate (-47.2 ps), and its clock tree, slew and hold are not
  known from an extraction.
* Whether the line-buffer flops' SE pins lose their access points because
  of the three moves, the incremental global route or the router's pin
  access of a routed database was not isolated. A route of the prepared
  database without any move was not tried.


