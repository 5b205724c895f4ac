.. -----------------------------------------------------------------------------
.. r21_walk_count_layout.rst: layout of the walk-count mends
.. -----------------------------------------------------------------------------

=================================================================
Run 21: the walk count's consecutive completions, laid out
=================================================================

RTL
===

Two completions of one barrier line in consecutive core cycles released an
arrival of the next generation: the owed sum of the walk count covered only
the records already counted, and the first completion's record was still
pending in the cycle of the second. Commit c4e5afd adds the pending record's
own count to the sum when its line is the completing line and it is
counted, and a case of ``walk_generations`` that fails before the mend
(``doc/verification.rst``, section 7.8).

The placement of that RTL read -130.7 ps at SS (ideal clocks), against
-21.6 ps for run 19's RTL, and its second worst path ran from
``alloc_line[12]`` through ``complete_line``, the five line compares and
five chained adds into ``u_release.owed_count[9]`` (-95.7 ps). Commit
245690d computes each record's share and the sums of the two record pairs
from flops and lets the late compares pick a pair sum, one share or none,
so that two adds follow the compares. The release controller of 245690d was
proven equal to that of c4e5afd in Yosys (review row S3). Its placement read
-24.7 ps at the scan stage (run 19: -35.3).

Trials
======

Placer density caps over the tracker
------------------------------------

Commit 3c2a8ef added a third capped spot south of the tag macros, where run
20's detailed route had stalled. Three builds of the RTL of c4e5afd, from
clean clones with empty build folders started at 04:00 UTC on 2026-12-29,
capped x = 160 to 195 um, y = 20 to 62 um at 60% and at 50% of the free
area, and x = 160 to 195 um, y = 10 to 62 um at 55%. Their scan stages read
-340.0, -393.7 and -464.1 ps (the same RTL without the cap: -139.7 ps). The
worst paths, from the allocation registers through the tracker's compares
into the atomic unit's word selects, run through the box, and the cap
stretched them: on the placement of the 60% build one BUFx6f took 160 ps
into 1.8 fF of pin load. The builds were stopped in the tree stage, and
commit e2fae38 takes the cap out.

Global-route screens on run 20's tree database
----------------------------------------------

A scratch script ran the global-route stage's first route, electrical repair
and setup repair (worst endpoint only) on run 20's tree-stage database (the
RTL of run 19) and read at SS, in ps:

=========================================================  ========  =========
Session                                                    Built     After the
                                                                     setup
                                                                     repair
=========================================================  ========  =========
Resistance-aware 10%, M2 and M3 adjustment 0.5 everywhere   -22.5     +8.6
Stock layer assignment, M2 and M3 adjustment 0.5            -160.5    stopped
CUGR router, resistance-aware 10%                           -259.1    stopped
=========================================================  ========  =========

The first left 17 global-route cells over capacity on its first route at
y = 40.5 um, x = 158 to 170 um. None of the three went further.

Three routes of one tree database
---------------------------------

Commit 245690d was built from a clean clone with an empty build folder, ``make
cts THREADS=8`` started at 04:43 UTC, and the tree-stage folder was copied
for each of three global-route stages (``make views THREADS=7``), started at
05:07 and 05:15 UTC. Their global-route stages read:

===================================  ========  ==========  ========  =======
Route                                Built     Stage end   Hold end  Minutes
===================================  ========  ==========  ========  =======
Resistance-aware 10% (run 20's)      -49.8     +32.4       +12.2     25.4
Stock layer assignment (run 19's)    -210.5    stopped     \-        \-
Resistance-aware 10% and the box     -42.0     -46.9       -8.3      35.6
===================================  ========  ==========  ========  =======

The box is the region adjustment of commit 6db38d5: over x = 150 to 185 um,
y = 15 to 60 um the router keeps 0.4 of M2 and M3 and 0.3 of M4 for the
detailed router (the block's adjustments are 0.25, 0.25 and 0.15). The
stock route was stopped after its built route. The first route's detailed
route read 37491 14342 13337 3484 1972 1590 in its first six passes (run
20: 47580 15557 14949 4954 3504 3095) and was stopped in its seventh at
06:34 UTC, since it followed run 20 and would not reach none in 14 passes.
The third is run 21.

Detailed route and the route-fix stage
======================================

Run 21's detailed route took 78.9 minutes and left 5 violations after its
fifteen passes:

.. code-block:: text

   34554 8784 8429 773 356 271 204 180 180 110 66 32 32 6 5

The stage's status line read setup -47.2 ps and hold +31.9 ps on its
estimate. The tenth pass still had violations over the west tag macro
(x = 156 to 168 um, y = 70 to 74 um, M5 and M6) and at x = 164 to 168 um,
y = 7 to 8 um (M2 to M4). The five left were an M2 violation at the tag
macro's ``tag_address0[5]`` pin, an M3 spacing and an end-of-line keep-out
between a pin of ``load_slew14575`` and a VSS via, and an M6 violation
between a VDD strap and ``read_data[119]``.

The route-fix stage stopped three times on this database:

* It moved ``load_slew14575`` one site for each of the two violations at
  its pin, and the detailed route then stopped on DRT-1231 (a pin without
  an access point) at the SE pin of a neighbouring flop. Commit fe530bb
  moves a cell once, however many violations name its pin.
* With one move, the detailed route stopped on DRT-1231 at the SE pin of
  ``u_tracker.buffer[3][153]``, a line-buffer flop at (91.5, 42.4) um that
  no moved cell or rerouted net touched. Commit 88b26d5 reads such pins
  from the stage's log, removes their nets' wires as well, and routes
  again, up to three times.
* That commit's first run stopped on a Tcl error, since its pin list took
  the name of the flow's ``pins`` array. Commit d955a4c renames it.

The build folder did not outlast the session, so run 21 has no route-fix
stage, final database or sign-off run. Run 22 (``r22_route_fix_sessions.rst``)
builds the same flow again from a clean clone, with the three route-fix
commits.
