.. -----------------------------------------------------------------------------
.. r09d_slew.rst: slew repair with margin at global route
.. -----------------------------------------------------------------------------

=====================================
Run 9, class 4: slew
=====================================

Diagnosis of run 8
==================

Run 8's sign-off found 250 pins over the 0.32 ns slew limit at SS, on 30
nets. Each net was looked up on the final database with its extracted
parasitics:

=====================================================  ======  ==============
Cause                                                  Nets    Worst (ns)
=====================================================  ======  ==============
Long net (60 to 190 um) from a small gate (OR2x2,      13      0.406
AND3x1, INVx1, OR3x1)
Long net (94 to 168 um) from a scan flop's QN          8       0.402
(row_write_data, buffer_write_row, gnt_line)
Placement buffer with 26 to 91 loads                   5       0.383
Placement buffer on a long net (94 to 157 um)          4       0.473
=====================================================  ======  ==============

No net of the list was added by the clock tree or the hold repair. Each had
passed repair_design at global route, whose parasitics read low on long
nets against the extracted ones.

Fix
===

The global-route stage runs repair_design with a slew margin of 30% and a
capacitance margin of 20% (``repair(slew_margin)``, ``repair(cap_margin)``).
The worst net of run 8 read 48% over the limit once extracted, so the
margin alone cannot cover every net. The repair on extracted parasitics in
the routed ECO stage is to take the rest.

Result
======

=====================================  ==============  ==============
Sign-off, slew over 0.32 ns            Run 8           Run 9
=====================================  ==============  ==============
Pins over at SS                        250             4
Worst at SS (ns)                       0.473           0.345
Pins over at FF                        0               3
Worst at FF (ns)                       \-              0.322
=====================================  ==============  ==============

The worst pins at SS are the enable inputs of two tracker row gates. A gate
and its clones share one enable net, which now reaches gates up to 50 um
apart, and repair_design at global route read it under the limit with its
margin. The pins at FF miss by under 2 ps. Run 9 did not run the routed ECO
stage.
