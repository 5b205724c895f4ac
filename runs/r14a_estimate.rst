.. -----------------------------------------------------------------------------
.. r14a_estimate.rst: parasitic estimate against sign-off extraction
.. -----------------------------------------------------------------------------

=============================================
Run 14, class 1: parasitic estimate
=============================================

Cause
=====

Run 12 read -72.1 ps of clk_core setup at SS on the global-route estimate
and -130.7 ps on the extracted SPEF of the same routed database
(``r12_slew_closure.rst``), so every repair before routing aimed at faster
wires than sign-off extracts. Run 13's databases were compared net by net,
with every net's routed length by layer taken from ``final.def``, its
global-route length by layer from the guides stored in ``5_1_groute.odb``
(``report_wire_length -global_route``), and its parasitics from the SPEF
that ``estimate_parasitics -spef_file`` writes and from sign-off's
``SS.spef``.

The detailed route follows the guides closely. Summed over a bin, the
routed length is 0.77 to 0.97 of the global-route length, because the
global router counts whole gcells on short nets, and no bin showed a
detour. Resistance is close as well. The capacitance of long nets is not,
since coupling makes up 55 to 68% of it and grows with the length of a
parallel run. The following table gives the nets with at least 85% of
their global-route length on one layer, summed by length, for signal nets.

=====  ============  =====  ==================  ==================  ===========
Layer  Length (um)   Nets   Extracted (fF/um)   Estimate (fF/um)    Ext./est.
=====  ============  =====  ==================  ==================  ===========
M3     5 to 20       1,160  0.163               0.151               1.08
M4     20 to 50      343    0.195               0.183               1.06
M4     50 to 100     93     0.210               0.183               1.15
M5     20 to 50      205    0.179               0.168               1.06
M6     20 to 50      359    0.190               0.173               1.10
M6     50 to 100     186    0.219               0.173               1.26
M6     100 and over  131    0.232               0.173               1.34
=====  ============  =====  ==================  ==================  ===========

The long M6 runs are those that cross the data banks, where M6 is the only
layer running east and west, so they lie side by side. Over all signal
nets of 20 um or more the estimate read 11% low in capacitance and 2% high
in resistance. Short nets read 45% high in capacitance, which costs little
delay. Clock nets read 3% low in capacitance and 18% high in resistance.
The routed layout holds 960,000 cuts against 526,000 vias in the global
route, the difference being the via stacks to the pins, about 100 ohm a
net, and the per-cut resistance that extraction shows (17.4, 17.6, 17.8,
12.2, 12.3 and 8.4 ohm for V1 to V6) matches the kit's and sign-off's
values. The placement estimate, with the kit's signal wire and M5 for
clock nets, read 26% low in capacitance on signal nets, and clock nets,
which end on M2 and M3 at their sinks, 41% high in resistance against M5.

Change
======

``flow/parasitics.tcl`` holds the project's layer, cut and wire values and
is sourced after the kit's ``setRC.tcl`` in ``set_backend_rc``,
``flow/place.tcl`` and ``flow/eco.tcl``. The layer capacitances were
scaled by the ratios above, weighted towards the long nets, and the M2 and
M3 resistances brought down to the extracted ones. The clock wire value
replaces ``set_wire_rc -clock -layer M5``, so ``cts(wire_layer)`` is gone.
The file is in the stamps of every stage from placement on.

======  ======================  ======================  =================  =================
Layer   Kit R (ohm/um)          Project R (ohm/um)      Kit C (fF/um)      Project C (fF/um)
======  ======================  ======================  =================  =================
M2      46.2                    37.0                    0.1845             0.1845
M3      36.3                    33.8                    0.1540             0.1663
M4      20.3                    20.3                    0.1894             0.2190
M5      19.3                    17.9                    0.1716             0.1819
M6      11.9                    11.4                    0.1761             0.2400
M7      12.5                    11.9                    0.1470             0.1617
Signal  32.3                    34.6                    0.1733             0.2184
Clock   19.3 (M5)               27.4                    0.1716 (M5)        0.1905
======  ======================  ======================  =================  =================

The comparison is rerun with ``make estimate-correlation``. It times the
placement estimate, the global-route estimate and the extracted SPEF on
``5_1_groute.odb`` in one session each, func mode at SS with scan_en held
at 0 as sign-off holds it, and ``scripts/estimate_correlation.py judge``
fails when the global-route estimate of the worst 1,000 clk_core endpoints
on the extracted SPEF, or of the clk_core insertion to the register and
SRAM clock pins, lies more than 10 ps away. On run 13's database it fails
on the worst endpoints, as the figures below show. The comparison by net
is ``scripts/estimate_correlation.py nets``, which also reads the
global-route lengths that ``report_wire_length -global_route -verbose
-file`` writes after ``estimate_parasitics -global_routing``. That file
was written in a separate session and is not made by the make target. ``make
estimate-correlation-cases`` shows the judge failing on an estimate made
30 ps optimistic, a missing file, an unparsed line and an empty list.

Figures
=======

All figures are run 13's ``5_1_groute.odb`` at SS, with sign-off's
``SS.spef`` as the extracted parasitics. The eco stage's
``5_3_eco_in.spef`` gave the same slack at every endpoint. The endpoint
error is the estimated slack less the extracted one over the worst 1,000
clk_core endpoints on the extracted SPEF, so a positive error is
optimistic.

==================================  =========  ==========  =========  ==========  =========
Figure (SS, func)                   Extracted  Global      Global     Placement   Placement
                                               route,      route,     estimate,   estimate,
                                               kit         project    kit         project
==================================  =========  ==========  =========  ==========  =========
WNS (ps)                            -130.7     -72.3       -100.1     -66.9       -163.1
TNS (ns)                            -8.28      -2.03       -5.19      -1.55       -10.27
Failing endpoints                   149        74          136        43          160
Endpoint error, mean (ps)           \-         +23.1       +1.0       +61.9       -2.2
Endpoint error, 90% of abs. (ps)    \-         55.9        36.7       96.8        41.3
Endpoint error, worst (ps)          \-         +116.7      +73.6      +170.0      -106.7
Insertion, average (ps)             377.9      372.0       387.1      350.2       373.3
Insertion, latest sink (ps)         426.0      420.8       433.4      390.8       412.6
==================================  =========  ==========  =========  ==========  =========

The global-route estimate now meets the 10 ps on its mean endpoint error
and on both insertion figures (+9.2 and +7.4 ps), but not on the worst
endpoints. The worst path, from ``u_line_cache.u_data2.u_macro/rd_out[75]``
to ``buffer_write_row[61]``, still reads 30.6 ps optimistic. Its clock
reads 13.9 ps late at the SRAM and 4.6 ps late at the register, and its
data 47.9 ps early, of which 24 ps lie on the SRAM's read data net
(60.4 fF extracted, 99 um on M6 and 72 um on M4) and 13 ps on the buffer
after it. A value per layer cannot follow a capacitance per um that grows
with the length of the run, and higher M4 and M6 values push the clock
insertion past 10 ps.

Margin
======

With the project's values, the signed endpoint error of the global-route
estimate is +5.9 ps at the median, +26.6 ps at 90%, +33.1 ps at 95% and
+42.1 ps at 99%, and 35% of the endpoints read more than 10 ps optimistic.
The repair's ``repair(setup_margin)`` therefore goes from 10 to 30 ps,
which covers nine endpoints in ten and the worst path's 30.6 ps. It applies
to the repairs after the tree, in the shift-mode hold pass and after global
route, and run 14 is the first run with it.

What was not checked
====================

* The fit was made on run 13's databases alone. Run 14 is the first run
  with the new values, and its figures are in its own record. On run 13's
  database the placement estimate's WNS moved from -66.9 to -163.1 ps.
* Hold, slew and the FF and TT corners were not compared.
* The fit is run 13's layout alone. The per-layer values were tried in two
  steps (M4 at 0.2160 and M6 at 0.2290 fF/um first, which read -95.2 ps and
  +6.9 ps of insertion) and not searched further.
* The via stacks to the pins were left out of the estimate's values, as
  they add about 1% to a net's resistance.
