.. -----------------------------------------------------------------------------
.. r17b_estimate.rst: parasitic estimate fitted on two routed layouts
.. -----------------------------------------------------------------------------

=============================================
Run 17, class 2: parasitic estimate
=============================================

Cause
=====

The values in ``flow/parasitics.tcl`` were fitted on run 13's layout alone
(``r14a_estimate.rst``). On run 16's layout, which is run 15's, ``make
estimate-correlation`` fails. The global-route estimate reads the worst
1,000 clk_core endpoints 12.3 ps optimistic on average and 48.4 ps at the
90th percentile, and its WNS is +35.6 ps against -15.0 ps on the extracted
``final.spef``. Both layouts were compared again with the method of run 14,
with ``final.spef`` as the extracted parasitics, and
``scripts/estimate_correlation.py nets`` now reads both layouts in one
pass.

Net by net the global-route estimate is close on long nets. Over the
signal nets of 20 um or more it reads 2% high in capacitance and 5% low in
resistance, and 0.2% high and 7% low on the nets of the worst paths. The
fits of each layout alone agree within 2% on M3 to M6 and within 10% on M2
and M7, so the layouts do not differ much in their wires. Short nets read
high. Below 5 um, where most nets lie, M2 and M3 read 49% high in
capacitance and 26 to 35% high in resistance.

The error is in the wire delay. The worst paths were split into cell arcs
and wire arcs (driver pin to load pin), with the following sums over the
arcs found in both sessions, as estimated over extracted.

======  ==========  ==========  ==========  ==========  ==========
Layout  Wire arcs   Wire delay  Cell delay  Driver      Wire delay
                    run 14      run 14      load        proposed
======  ==========  ==========  ==========  ==========  ==========
13      3,590       0.829       1.016       1.026       0.992
16      3,393       0.803       1.001       1.015       0.970
======  ==========  ==========  ==========  ==========  ==========

The estimate loads the cells right but delivers the edge to the load pins
about 20% early. On run 13's layout the high capacitance of the short nets
slows the cells by about as much (+15.9 ps of wire delay against -14.4 ps
of cell delay on the register paths), so the mean endpoint error was
+1.0 ps. On run 16's it does not (+21.0 ps against -1.4 ps). The total
resistance of a net does not show the deficit, so it presumably lies in how
the estimate spreads resistance along the net, which a value per layer can
only approximate.

Fit
===

The nets mode now takes each input once for each layout. Besides run 14's
fits it prints the wire values below by layout and for both together, and
with ``--paths`` the same fit over the nets of the worst paths.

The fit by net of both layouts, weighted by length over signal nets of
20 um or more, with the global route's vias taken off the extracted
resistance, gives the following values. Applied as they stand they made
the global-route estimate more optimistic, because they lower the M2 and
M3 capacitance that now offsets the short wire delay.

======  ===============  ===============  ===============  ===============
Layer   R (ohm/um),      R (ohm/um),      C (fF/um),       C (fF/um),
        run 14           net fit          run 14           net fit
======  ===============  ===============  ===============  ===============
M2      37.0             35.2             0.1845           0.1408
M3      33.8             38.4             0.1663           0.1399
M4      20.3             23.2             0.2190           0.2204
M5      17.9             18.6             0.1819           0.1690
M6      11.4             11.6             0.2400           0.2203
M7      11.9             13.8             0.1617           0.1869
Signal  34.6             35.0             0.2184           0.2235
======  ===============  ===============  ===============  ===============

The layer values were therefore set on endpoint timing, one step at a time
from run 14's values, with the global-route estimate of both layouts timed
after each step. The table gives the mean endpoint error and the clk_core
insertion error of each step.

============================  ==========  ==========  ==========  ==========
Step from run 14's values     Mean 13     Mean 16     Insertion   Insertion
                              (ps)        (ps)        13 (ps)     16 (ps)
============================  ==========  ==========  ==========  ==========
None                          +1.0        +12.3       +9.2        +2.3
Net fit as a whole            +28.4       +38.4       +8.6        +4.7
Net fit, R 20% higher         +14.5       +26.0       +21.7       +17.8
M6, M7 R 50% higher           -3.1        +8.7        +16.1       +3.4
M2, M3 R 20% higher           -2.8        +6.2        +10.1       +3.2
M4, M5 R 20% higher           -5.8        +8.0        +18.0       +12.7
M2, M3 C 15% lower            +21.7       +30.5       +8.2        +1.1
M2 R 43.9, M3 R 51.6          -5.8        +0.9        +10.2       +3.3
Proposed (below)              -5.7        -1.6        +6.4        -1.3
============================  ==========  ==========  ==========  ==========

Only M2 and M3 resistance moves the endpoints without delaying the clock
tree. The tree reacts to M4 and M5 on both layouts and to M6 on run 13's.
The next to last step takes the M2 and M3 values of the fit by net over
all signal nets with the via stacks left in the extracted resistance (43.9
and 51.6 ohm/um). It brings the mean error within 10 ps on both layouts,
but run 13's tree then reads 10.2 ps late. The proposed values therefore
set M4 and M5 10% below run 14's, towards the fit by net of the clock nets
(16.8 and 16.2 ohm/um, as the global-route estimate reads clock nets 11%
high in resistance), and raise M2 and M3 by another 10% to make up for the
signal paths.

Note that the M2 and M3 values serve timing and not the net. The same fit
on the estimate's own resistance gives 56.8 and 64.2 ohm/um, so the
estimated nets already carry more total resistance on these layers than
the extracted ones. The capacitances stay as in run 14, since the long
nets agree within a few per cent. The placement estimate's signal wire
takes the values of the fit by net. The clock wire and the cuts are
unchanged, for the reasons in the section on the clock tree.

The following table gives the proposed values.

======  ===============  ===============  ===============  ===============
Layer   R (ohm/um),      R (ohm/um),      C (fF/um),       C (fF/um),
        run 14           proposed         run 14           proposed
======  ===============  ===============  ===============  ===============
M2      37.0             48.3             0.1845           0.1845
M3      33.8             56.8             0.1663           0.1663
M4      20.3             18.3             0.2190           0.2190
M5      17.9             16.1             0.1819           0.1819
M6      11.4             11.4             0.2400           0.2400
M7      11.9             11.9             0.1617           0.1617
Signal  34.6             35.0             0.2184           0.2235
Clock   27.4             27.4             0.1905           0.1905
======  ===============  ===============  ===============  ===============

Figures
=======

All figures are at SS, func mode, on each layout's ``5_1_groute.odb``, with
``final.spef`` as the extracted parasitics. The endpoint error is the
estimated slack less the extracted one over the worst 1,000 clk_core
endpoints on the extracted SPEF, so a positive error is optimistic. The
following table gives the global-route estimate before and after the
change.

==================================  ==========  ==========  ==========  ==========
Global-route estimate               Run 13,     Run 13,     Run 16,     Run 16,
                                    run 14      proposed    run 14      proposed
==================================  ==========  ==========  ==========  ==========
WNS (ps), extracted                 -130.7      -130.7      -15.0       -15.0
WNS (ps), estimate                  -100.1      -106.0      +35.6       +9.3
Endpoint error, mean (ps)           +1.0        -5.7        +12.3       -1.6
Endpoint error, 90% of abs. (ps)    36.7        40.3        48.4        44.9
Endpoint error, worst (ps)          +73.6       +61.3       +65.9       -52.8
Insertion, average (ps)             387.1       384.3       387.7       384.1
Insertion error, average (ps)       +9.2        +6.4        +2.3        -1.3
Insertion, latest sink (ps)         433.4       431.3       417.7       415.7
Insertion error, latest (ps)        +7.4        +5.2        -0.9        -2.9
==================================  ==========  ==========  ==========  ==========

The placement estimate is reported by the judge and not judged. The
following table gives it on the same terms.

==================================  ==========  ==========  ==========  ==========
Placement estimate                  Run 13,     Run 13,     Run 16,     Run 16,
                                    run 14      proposed    run 14      proposed
==================================  ==========  ==========  ==========  ==========
WNS (ps)                            -163.1      -173.5      +14.1       +6.7
Endpoint error, mean (ps)           -2.2        -9.5        +20.3       +13.8
Endpoint error, 90% of abs. (ps)    41.3        46.4        72.5        64.7
Endpoint error, worst (ps)          -106.7      -112.2      +105.8      +95.5
Insertion error, average (ps)       -4.6        -4.4        -3.0        -2.9
Insertion error, latest (ps)        -13.4       -13.2       -13.4       -13.1
==================================  ==========  ==========  ==========  ==========

``make estimate-correlation`` still fails on run 16's layout, with these
lines in its ``judge.txt`` (folders shortened)::

    source                 wns_ps   tns_ns failing err_mean  err_p90  err_max  ins_avg  ins_max ins_err_avg ins_err_max
    corr16_after/extracted  -15.0    -0.05       9      0.0      0.0      0.0    385.4    418.6         0.0         0.0
    corr16_after/groute       9.3     0.00       0     -1.6     44.9    -52.8    384.1    415.7        -1.3        -2.9
      corr16_after/groute: 90th percentile endpoint error 44.9 ps
      corr16_after/groute: WNS 9.3 ps

On run 13's layout it fails on the 90th percentile (40.3 ps) and on WNS
(+24.7 ps). The mean error and both insertion figures now lie within 10 ps
on both layouts. The spread does not. What remains is mostly in the cells.
On run 16's layout the 215 worst paths from the SRAMs read 36.9 ps slow in
their cells. On the path from ``u_waiter.u_pool0.u_macro/rd_out[8]``, for
example, the second gate drives 9.5 fF on the estimate against 6.5 fF
extracted, a short net. The register paths read 6.0 ps fast in their
wires. A value per layer cannot follow both.

Clock tree
==========

The clock figures of run 16's layout were taken with
``scripts/check_clocks.tcl`` on ``final.odb`` and ``final.spef``, and with
a scratch copy of it in the build folder that times ``5_1_groute.odb`` on
an estimate instead of a SPEF. The placement estimate was timed with run 14's values, whose clock
wire is unchanged, and the global-route estimate with both sets. The
following table gives the figures in ps.

==================================  ==========  ============  ============  ==========
Figure (SS, func)                   Placement   Global route  Global route  Extracted
                                                run 14        proposed
==================================  ==========  ============  ============  ==========
clk_core insertion, mean            382.4       387.7         384.1         385.4
Register sink, latest               405.3       417.7         415.7         418.6
Register sink, earliest             364.9       356.5         354.4         355.0
SRAM clock pins (9), earliest       340.7       328.6         326.0         329.4
SRAM clock pins (9), latest         357.0       370.8         367.7         366.9
clk_half insertion, mean            399.6       385.9         384.8         369.3
clk_fab insertion, mean             412.1       423.8         424.2         404.8
Worst pair, clk_core to clk_half    62.5        48.6          49.9          27.2
Worst pair, clk_half to clk_core    -27.7       35.5          33.2          46.3
Worst pair, clk_core to clk_fab     37.4        63.8          66.6          45.7
Worst pair, clk_fab to clk_core     -37.4       -63.0         -65.2         -44.1
==================================  ==========  ============  ============  ==========

A pair's figure is the capture arrival less the launch arrival of the
worst register pair. The global-route estimate finds the extracted worst
pair in three of the four directions. Its error on the divided clocks is a
uniform offset (+16.7 ps on clk_half and +19.0 ps on clk_fab with run 14's
values, with a spread of 5.2 and 0.3 ps over the sinks), and the divider
registers' clock already reads 4.3 ps late, so the error lies at the root
and not in the trees. The same holds for the placement estimate on clk_fab
(+7.3 ps, spread 0.4 ps). The latest and earliest register sinks are not
the same registers on the three sources.

The balance groups of the tree stage were timed with a scratch script of
the build folder (``groups.tcl``), the
eight zone register buffers (``clock_registers_buffer_*``) and the 136
clock gates with register sinks. The following table gives the error of
each group's mean arrival, with the standard deviation over the groups as
the spread.

========================  ==========  ======  ===========  ===========  ================
Estimate                  Groups      Count   Mean (ps)    Spread (ps)  Range (ps)
========================  ==========  ======  ===========  ===========  ================
Global route, run 14      Zone        8       +3.1         1.9          -0.9 to +5.8
Global route, run 14      Clock gate  136     +1.5         2.3          -4.5 to +7.4
Global route, proposed    Zone        8       -0.4         2.4          -4.6 to +4.3
Global route, proposed    Clock gate  136     -1.7         2.3          -7.9 to +5.3
Placement                 Zone        8       -0.9         12.3         -16.1 to +16.5
Placement                 Clock gate  136     -2.3         10.0         -20.3 to +18.5
========================  ==========  ======  ===========  ===========  ================

The placement estimate's clk_core figures lie within 3.4% of extraction
(mean -0.8%, latest sink -3.2%, SRAM pins -2.7 to +3.4%), so the clock wire
value was left as it is. By net it is further off. On the clock nets of
20 um or more it reads 10% high in capacitance and about 25% low in
resistance, and the fit by net gives 38.5 ohm/um and 0.1732 fF/um. Timed
with those values, the placement estimate's clk_core insertion read
+17.7 ps on run 16's layout and +15.3 ps on run 13's, against -2.9 and
-4.4 ps, and clk_half +51.2 ps, so the fit by net is not proposed for the
clock. The cut values match extraction (``r14a_estimate.rst``) and were
left as well.

What was not checked
====================

* No stage was run with the proposed values. Placement, the tree stage and
  the repairs after it will see a different estimate, and their results
  were not compared.
* The steps were tried one at a time and then twice together, and not
  searched further.
* Hold, slew, shift mode and the FF and TT corners were not compared.
* The offset of the divided clocks at the root was not traced to a net.
* The placement column of the clock table and the groups was taken with
  run 14's signal wire value. The judge shows the placement estimate's
  clk_core insertion moving by 0.1 ps with the new one.
* ``5_3_eco_in.spef`` was not used. Run 13's figures with ``final.spef``
  equal those in ``r14a_estimate.rst`` with sign-off's ``SS.spef``.
