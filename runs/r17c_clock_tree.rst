.. -----------------------------------------------------------------------------
.. r17c_clock_tree.rst: fifth clock structure up to global route
.. -----------------------------------------------------------------------------

=============================================================
Run 17, class 3: clock structure E up to global route (SS)
=============================================================

Changes
=======

Structure E keeps structure D's trunk, zones, gate clones and builder
settings (``r14c_clock_tree.rst``) and changes what the split of run 16's
miss (``r17a_clock_split.rst``) traced to the tree stage.

* The gate balance takes its target again after each pass, from the latest
  group that carries no balance cell, and a group that ends more than the
  tolerance above the target gives back a cell, but never its last one. Run
  16 read its target once (394.5 ps), and its first pass took load off the
  gate buffers, so that all 144 groups were padded toward a figure that no
  group held any more.
* The SRAM gates are ICGx8DC instead of ICGx4. An SRAM clock pin takes
  25 fF, and the ICGx4 took 47 ps to drive it at SS, so that the SRAM groups
  set the target once their lead was added.
* The builder repairs no wires (``-repair_clock_nets`` is gone). Its repair
  put a BUFx12f on run 16's root net, and the net after it ran on M4 and
  reached the top node 67.3 ps after the root buffer's input, against
  42.0 ps for structure D's unrepeated net on its trial route.
* The gate, crossing and shift balances time the tree on a global route of
  the whole block, held open between passes so that each pass reroutes only
  the nets that it changed. The tree and each pass's delay cells are
  legalized before they are timed. On run 16's layout the global-route
  estimate read the groups' means within 2.4 ps (standard deviation) of
  extraction, against 12.3 ps for the placement estimate
  (``r17b_estimate.rst``). The placement estimate also prices the
  unrepeated trunk at the clock wire's 27.4 ohm/um, so that it read
  structure E's clk_core 30 to 60 ps late and gave the divided trees too
  many delay cells.
* ``cts(sram_lead)`` goes from 30 to 15 ps. Run 16's worst bank read path
  had +34.9 ps with the SRAM pins 25.6 ps ahead of the earliest register,
  and about +4.9 ps with them 30 ps later (``r17a_clock_split.rst``), so
  15 ps leaves some 20 ps of slack and takes half of the lead out of the
  skew.

The trunk keeps its rule on M6 and M7. The global router has no layer range
for single nets, so the trunk below the top node may again land on M4. The
changes are in ``flow/cts.tcl``, ``flow/backend_settings.tcl`` and
``flow/backend_common.tcl`` (the global router's layer adjustments, now
shared with ``flow/route.tcl``).

Method
======

Every variant ran the tree stage as ``flow/backend.mk`` runs it
(``flow/cts.tcl``, then ``flow/shift_hold.tcl``) and the global-route stage
(``flow/route.tcl`` with ``FLOW_ROUTE_STEP=global``), at 4 threads, on run
16's scan database (``4_1_scan.odb``), in build folders of their own. Each
global-routed database was read with a scratch copy of
``scripts/check_clocks.tcl`` that times the global-route estimate
(``estimate_parasitics -global_routing``, with the values of
``r17b_estimate.rst``) in place of a SPEF, one corner and mode a session.
On run 16's own ``5_1_groute.odb`` that estimate read the latest clk_core
sink 2.9 ps below the extracted ``final.spef``, the mean 1.3 ps below and
the SRAM pins within 3.4 ps, but the divided trees about 18 ps late,
uniformly, from the divider root (``r17b_estimate.rst``). Earlier variants
were read in the tree stage with a probe that stopped the script after the
shift balance and timed the placement estimate.

Results
=======

The following table gives the clock figures of each variant on the
global-route estimate at SS in func mode. Variant E-R keeps the builder's
wire repair, E0 drops it, E0+S adds the spacing rule of the next section,
E1 adds the lead of 15 ps, the new wire values and the balances on the
global route to E0, E adds the legalization in each pass, and E+T extends
the trunk's spacing of 0.072 um to M4 and M5. Every
variant carries the first two changes. A crossing figure is the capture
arrival less the launch arrival of the worst register pair.

================================  ===========  =====  ===========  ===========  =======  =======  =======  =======
Tree (global-route estimate,      clk_core     Skew   clk_half     clk_fab      core to  half to  core to  fab to
SS, func; ps)                                                                   half     core     fab      core
================================  ===========  =====  ===========  ===========  =======  =======  =======  =======
Run 16, structure D               326.0-415.7  89.7   368.5-407.0  422.7-426.4  49.9     33.2     66.6     -65.2
E-R                               302.9-381.8  78.9   346.0-384.7  398.3-402.0  60.9     -35.3    75.3     -74.3
E0                                280.2-353.1  72.9   368.8-407.5  422.7-426.4  104.0    -76.3    120.2    -118.8
E0+S                              305.9-379.6  73.6   369.4-406.9  422.3-426.1  75.8     -52.2    92.2     -91.2
E0+S, lead 15, new values         327.9-390.8  62.9   369.2-406.7  422.6-426.4  71.4     -49.0    88.3     -87.3
E1                                324.9-386.6  61.7   321.4-358.5  347.2-350.4  -31.9    38.2     10.4     -10.4
E                                 311.8-352.7  40.9   318.4-356.6  345.1-348.8  36.9     -24.4    26.3     -25.1
E+T                               314.7-364.4  49.6   318.1-356.5  345.1-348.8  37.1     29.1     26.2     -25.5
================================  ===========  =====  ===========  ===========  =======  =======  =======  =======

E0 drops the latest sink by 28.7 ps against E-R, but its crossing balance,
timed on the placement estimate, gave the divided trees four and nine
delay cells, so that they arrive 100 to 120 ps after clk_core on the global
route. Balancing on the global route (E1) gives them two and six, and every
crossing pair comes within 40 ps. E1's latest sink sat behind a row gate
whose third BUFx2 balance cell had been left 22 um from the gate by the
last legalization. That cell took 45.9 ps and its net 12.3 ps, with a slew
of 95.5 ps at the gate. E0's second cell on the same gate stood as far off
and took 45.6 ps with its net. With the cells legalized before each pass is
timed (E), the latest sink comes to 352.7 ps and the earliest sink, a
register, to 311.8 ps. Structure E at the other corners and in the shift mode
reads as follows on the same estimate.

=============================  ===========  =====  ===========  ===========  ===========
Structure E (global-route      clk_core     Skew   clk_half     clk_fab      Worst
estimate; ps)                                                                crossing
=============================  ===========  =====  ===========  ===========  ===========
SS, func                       311.8-352.7  40.9   318.4-356.6  345.1-348.8  36.9
TT, func                       243.5-285.2  41.7   243.1-278.7  249.1-252.6  28.4
FF, func                       206.4-251.1  44.7   202.0-236.7  195.2-198.7  -32.6
SS, shift (from scan_clk)      333.2-374.1  40.9   348.3-386.5  375.8-379.6  45.4
=============================  ===========  =====  ===========  ===========  ===========

The placement estimate of E's tree stage database reads clk_core from
341.6 to 384.0 ps at SS (skew 42.4 ps), 31 ps above the global route at
the latest sink, mostly in the unrepeated trunk. The stages' own status
lines give the following figures, on the placement estimate for the tree
stage and on the global-route estimate after the global-route stage's
repairs. Hold is the worst over SS and FF in the stage's session.

===========================  =========  =========  ========  =========  =========  ========
Stage figure                 Run 16     E-R        E0        E0+S       E1         E
===========================  =========  =========  ========  =========  =========  ========
Tree stage setup (ps)        +30.6      +32.4      +32.3     +32.3      +5.6       +23.4
Tree stage hold (ps)         +12.7      +13.1      +13.1     +13.1      +8.8       +13.0
Global route setup (ps)      +35.6      +11.6      +28.7     -3.4       +31.7      +28.6
Global route hold (ps)       +14.3      +11.4      +7.4      +13.0      +10.7      +1.8
Congested cells              0          0          0         0          0          0
Cells after global route     73,823     73,514     73,807    73,652     73,676     73,619
===========================  =========  =========  ========  =========  =========  ========

E's global-route stage left hold at +1.8 ps, against the margin of 15 ps
that the stage asks of its repair. That path is a scan hop at FF, from
``buffer_write_row[9]`` to ``buffer_write_row[111]``, whose capture leaf in
zone 5's register tree took 56.2 ps against 18.7 ps for the launch leaf.
The stage's status line before its repair read -94.9 ps of setup (TNS
-7.16 ns) and -19.3 ps of hold, and those paths were not read.

Tried and not taken
===================

The first two were read on the global-route estimate as above. The others
were read in the tree stage with the probe, on the placement estimate,
where run 16's stage read 354.7 to 406.4 ps, the new balance target alone
339.0 to 390.3 ps, and the target with the larger SRAM gates 331.0 to
387.8 ps.

* A rule of one free track on each side (0.072 um of spacing on M4 and M5,
  0.096 um on M6 and M7, no width) on the trunk and on the 551 other clock
  nets above the leaves. The estimates hold no coupling, so the rule's gain
  can only show on an extracted route. On the global-route estimate it cost
  26.5 ps at the latest sink (E0+S against E0), since the global router took
  longer or lower ways for the spaced nets, so it was not taken without a
  routed reading.
* The trunk's spacing of 0.072 um extended to M4 and M5, where run 16's
  trunk ran below the top node (E+T). On the global-route estimate it cost
  11.7 ps at the latest sink and 8.7 ps of skew, and the global-route
  stage ended at -38.0 ps of setup (TNS -1.01 ns) against +28.6 ps.
* Cutting every gate share of over 80 registers by height into clones of
  its own: 391.8 ps, as the 95 clones load the gate buffers more. With
  three gate buffers per zone as well: 394.0 ps. With each group's latest
  sink balanced in place of its mean: 392.2 ps.
* ICGx8DC for every register gate of 60 registers or more: the slowest group
  read 415.1 ps before the balance, against 400.7 ps, as the larger clock
  pins slow every gate buffer. The balance of that version, which could take
  a group's last cell, did not settle, and the run was stopped.
* The builder's top buffer taken out behind gates with at most three leaves
  (no change) or eight leaves (402.1 ps).

Decision
========

Structure E reads 352.7 ps at the latest clk_core sink and 40.9 ps of skew
on the global-route estimate at SS, 63.0 ps and 48.8 ps below run 16's tree
on the same estimate, with every crossing pair within 37 ps and the divided
trees within their 420 ps. It is in the flow. A full route is made only
when a structure reads about 330 ps at the latest sink and 65 ps of skew
before routing, and E misses the first figure by 23 ps, so it was not
routed in detail and has no extracted figure. The estimate read run 16's
latest sink 2.9 ps early, so E would miss 350 ps on extraction unless the
route adds less coupling than run 16's did.

What limits the tree
====================

Coupling to signal wires added 62.2 ps to run 16's latest sink, mostly on
the trunk's nets below the top node (``r17a_clock_split.rst``), and
neither estimate holds it, so the margin that E leaves on the global route
is spent on extraction again unless the trunk is kept apart from signal
wires. Both spacing rules tried here cost time on the global route (26.5 ps on
every upper net, 11.7 ps on the trunk alone), and their gain in coupling
can only be read on a detailed route. A full route of E, and one of E+T,
would read both on a SPEF.
The tree itself still has the mux, three trunk buffers, a zone buffer, a
gate and two builder levels in its latest path, with 20 to 40 ps of
balance cells.

What was not checked
====================

* No variant was routed in detail, so structure E has no extracted figure,
  and hold at FF in both modes, the clock slew and the router's passes were
  not read on a route.
* The variants start from run 16's scan database, which was placed with
  run 14's wire values. E's stages from placement with the values of
  ``r17b_estimate.rst`` were not run.
* The divided trees and crossing pairs are read on the global-route
  estimate, which reads the divided trees about 18 ps late on run 16's
  layout.
* The bank read slack with a lead of 15 ps is estimated from run 16's final
  database (``r17a_clock_split.rst``), not read on structure E.
* M4 to M7 use over the data banks, below the east tag macro and at the
  spot of zone C was not read for any variant.
