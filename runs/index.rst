.. -----------------------------------------------------------------------------
.. index.rst: table of implementation runs
.. -----------------------------------------------------------------------------

=============
Run table
=============

Every run that decided something is listed below, with its record where it has
one. WNS and TNS are clk_core setup at SS with 5% derates and the setup
uncertainty, with ideal clocks before the clock tree and propagated clocks
after it. Hold is the worst hold slack over SS and FF. The DRC counts of runs
6, 11, 14 and 20 are those of the last detailed-routing iteration before the
run was stopped, and the WNS, TNS and hold of runs 11, 14 and 20 are those of
their global route. Run 21's figures are those of its detailed route's status
line. Run 28's WNS, TNS and hold are its final stage's status line (hold
at SS only), and its DRC count is its eco-hold route's; it was stopped
before the views. Run 14's figures before routing rest on the fitted parasitic values,
which read the worst paths about 23 ps less optimistic on average than the
kit's values that runs 6 to 13 used. Runs 7 to 10, 12, 13, 15, 16, 18, 19, 23,
26, 29 and 30 reached the whole sign-off run: their WNS and TNS are read at SS from the
final SPEF, and their hold is the sign-off command's worst hold over both
modes, output ports included.

===  =======  ============  =============  ========  ========  =====  ========  ======  ==========  ===============================
Run  Entries  Stage         Cells          WNS (ps)  TNS (ns)  Hold   Overflow  DRC     Area (um2)  Record
===  =======  ============  =============  ========  ========  =====  ========  ======  ==========  ===============================
1    16       Synthesis     112,026        \-        \-        \-     \-        \-      15,427      ``r01_first_synthesis.rst``
2    16       Placement     89,806 placed  -568.3    -3,805    \-     \-        \-      13,441      ``r02_first_placement.rst``
3    8        Placement     72,518 placed  -513.0    -2,843    \-     \-        \-      10,328      ``r03_ci_placement.rst``
4    8        Placement     68,536 placed  -162.6    -399      \-     \-        \-      10,013      ``r04_threshold_flavours.rst``
5    8        Placement     64,027 placed  -45.3     -0.42     \-     \-        \-      9,140       ``r05_placed_timing.rst``
6    8        Global route  76,350         -154.2    -13.67    -101   0         212     11,756      ``r06_first_backend_pass.rst``
7    8        Sign-off      80,252         -355.4    -89.49    -30    0         623     12,250      ``r07_slices_both_sides.rst``
8    8        Sign-off      78,423         -150.7    -13.98    -12    0         222     12,051      ``r08_bank_pins_to_zone_c.rst``
9    8        Sign-off      71,768         -144.1    -15.65    -8.6   0         811     11,400      ``r09_closure_pass.rst``
10   8        Sign-off      72,208         -124.2    -3.97     +4.2   0         0       11,434      ``r10_routed_closure.rst``
11   8        Detailed      74,302         -107.2    -9.75     +7.4   0         18,749  11,683      ``r11b_setup.rst``
12   8        Sign-off      72,225         -126.7    -4.11     +4.0   0         0       11,436      ``r12_slew_closure.rst``
13   8        Sign-off      72,225         -126.7    -4.11     +4.0   0         0       11,436      ``r13_release.rst``
14   8        Detailed      73,680         +25.0     0.00      +9.0   0         48      11,621      ``r14_closure.rst``
15   8        Sign-off      73,825         +11.3     0.00      +5.0   0         1       11,657      ``r15_release.rst``
16   8        Sign-off      73,825         +11.3     0.00      +5.0   0         0       11,657      ``r16_release.rst``
17   8        Global route  73,619         +28.6     0.00      +1.8   0         \-      11,656      ``r17c_clock_tree.rst``
18   8        Sign-off      75,263         -102.7    -18.11    +2.0   0         0       11,866      ``r18_structure_e_routed.rst``
19   8        Sign-off      75,098         -74.3     -1.95     -0.5   0         0       11,822      ``r19_mended_layout.rst``
20   8        Detailed      74,829         +29.0     0.00      +12.8  0         937     11,772      ``r20_resistance_aware_route.rst``
21   8        Detailed      74,456         -47.2     -1.14     +31.9  0         5       11,772      ``r21_walk_count_layout.rst``
22   8        Route fix     74,456         -47.2     -1.14     +31.9  0         5       11,772      ``r22_route_fix_sessions.rst``
23   8        Sign-off      74,456         -31.7     -0.27     -27.9  0         0       11,772      ``r23_route_fix_se_nets.rst``
24   8        Final         74,458         -58.8     -1.67     -37.5  0         0       11,772      ``r24_balance_cell_out.rst``
25   8        Final         74,521         -31.6     -0.25     \-     0         0       \-          ``r25_eco_stages.rst``
26   8        Sign-off      74,518         -34.1     -0.29     -1.3   0         0       11,776      ``r26_branch_split.rst``
27   8        Final         74,473         -33.6     -0.28     \-     0         0       11,773      ``r27_median_split.rst``
28   8        Final         74,483         -74.6     -4.36     +24.6  0         9       11,775      ``r28_drive_sizes.rst``
29   8        Sign-off      74,473         -44.5     -0.93     +1.0   0         0       11,774      ``r29_keep_rounds.rst``
30   8        Sign-off      74,473         -9.3      -0.02     +3.7   0         0       11,774      ``r30_trunk_reroute.rst``
===  =======  ============  =============  ========  ========  =====  ========  ======  ==========  ===============================

The hand-off is run 16, release 1.1, of commit d445e61, the last layout
to pass the sign-off command, whose RTL has the defects that the RTL of
later commits mends. Runs 29 and 30, layouts of the mended RTL through
the whole sign-off run, do not pass it, so the mends are in no delivered
view. Run 30 takes run 29's stages up to the threshold ECO and runs the
eco-hold stage onward with the trunk nets routed again.

Area is the standard-cell area, without the 7,417.5 um2 of the macros. Run 3
is the placement that ``make ci`` produced on a clean checkout.

Run 9's classes have records of their own: ``r09a_clock_trees.rst``,
``r09b_setup.rst``, ``r09d_slew.rst`` and ``r09e_routing_spot.rst``, and
the routed ECO stage was first run on a copy of run 9 (``r09f_eco_stage.rst``).
Run 10's are ``r10a_clock_structure.rst``, a second clock structure and a
rebalancing of the gated subtrees, tried on run 9's scan database,
``r10b_setup.rst``, with a retiming trial of the add at placement, and
``r10e_routing_spot.rst``.
Run 11's setup record is ``r11b_setup.rst``, and ``r11a_clock_trunk.rst``
records the third clock structure, tried on run 10's scan database. Run
12's slew class is recorded in ``r12d_slew.rst``. Run 13 is release 1.0,
one ``make signoff`` from a clean checkout, whose layout and views equal
run 12's. Run 14 is the closure pass for release 1.1 (``r14_closure.rst``).
Its classes have records of their own: the parasitic estimate fitted on
run 13's databases (``r14a_estimate.rst``), the sparse-tree add
(``r14b_setup.rst``) and the bank word picks (``r14e_bank_picks.rst``), each
taken through global route, the fourth clock structure on a trial route
(``r14c_clock_tree.rst``) and the via stacks of the tags' ground rail
(``r14d_vss_rail.rst``). Run 15 was the first layout of release 1.1, the closure flow with a
density cap below the east tag macro's corner and a route-fix stage, made
from clean clones (``r15_release.rst``), and it left one router violation.
Run 16 is release 1.1, one ``make signoff`` from a clean checkout of the
flow whose route-fix stage moves a cell away from a supply via, with the
views and record taken from run 15's folder rebuilt from that stage
(``r16_release.rst``).
Run 17 split run 16's clock miss by stage (``r17a_clock_split.rst``),
fitted the estimate before routing on runs 13 and 16 together
(``r17b_estimate.rst``), and took the fifth clock structure, E, through
the tree and global-route stages on run 16's scan database
(``r17c_clock_tree.rst``). Its row gives structure E's global-route stage,
with setup and hold on the global-route estimate.
Run 18 is the first full build of the three RTL mends after release 1.1
and of structure E, one ``make signoff`` from a clean checkout, and the
first layout placed with the wire values of run 17
(``r18_structure_e_routed.rst``). It routed without a violation and
misses setup at SS.
Run 19 is the same flow on the RTL whose walk record count is summed from
flops, and the layout of this RTL (``r19_mended_layout.rst``). It routed
without a violation and misses setup at SS by less than run 18.
Run 20 is run 19's tree-stage database taken through a global route that
weighs each layer's resistance for the worst tenth of the nets, which met
setup at the global route, and a detailed route that did not converge and
was stopped (``r20_resistance_aware_route.rst``).
Run 21 is the RTL with the walk count's consecutive-completion mend, whose
owed sum is taken from flops, placed without the third density cap that
placement trials of that RTL had tried, and routed with the resistance-aware
layer assignment and fewer M2 to M4 tracks over the tracker's line buffers
(``r21_walk_count_layout.rst``). Its route-fix stage stopped three times,
and its build folder did not outlast the session.
Run 22 is run 21's flow built again from a clean clone, whose stages read
the same figures up to the detailed route. Its route-fix stage, changed to
run each detailed route in a session of its own, stopped three times on the
scan-enable pins of line-buffer flops without an access point
(``r22_route_fix_sessions.rst``). Its figures are those of the detailed
route's status line.
Run 23 is run 22's build folder taken on from the route-fix stage of the
flow that routes the nets of every SE pin again, through the ECO, the
final stage, the views and ``make signoff`` (``r23_route_fix_se_nets.rst``).
Its DRC count is the router's; the sign-off command's routing check found
ten M6 spacing markers.
Run 24 is run 23's folder taken on from the route-fix stage through the
first eco-route stage, which took out the clock balance cell ahead of the
latest clk_core group, the threshold ECO and the final stage
(``r24_balance_cell_out.rst``). Its figures are read from the threshold
ECO's extracted timing (hold at FF), and its DRC count is the router's; the
sign-off command was not run on it.
Run 25 is run 23's folder taken on from the route-fix stage through the
eco-route stage that sizes the buffers on the way to the latest clk_core
sink, the threshold ECO, the eco-hold stage and the final stage
(``r25_eco_stages.rst``). Its setup figures are the final stage's; its
hold at FF after the eco-hold stage and its area were not read, and its
build folder was lost in the views, before the sign-off command and the
clock check.
Run 26 is one ``make signoff`` from a clean clone of the flow with the
eco-route and eco-hold stages, whose eco-route stage split the late clock
branch by two means (``r26_branch_split.rst``). Its DRC count is the
router's; the sign-off command's routing check found 14 M6 spacing markers.
The record also holds a trial of the median split on run 26's route-fix
database, taken through the eco-route stage alone.
Run 27 is a copy of run 26's folder taken on from the eco-route stage at
commit 0fbf0fb, whose median split brings the skew within 80 ps at every
corner (``r27_median_split.rst``). Its figures are the final stage's; its
hold is left out, since its sign-off run had not ended when it was
recorded.
