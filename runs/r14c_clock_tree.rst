.. -----------------------------------------------------------------------------
.. r14c_clock_tree.rst: clock trunk without repeaters, fourth tree structure
.. -----------------------------------------------------------------------------

===================================================
Run 14, class 3: clock trunk ahead of the zones (D)
===================================================

Diagnosis of the release tree
=============================

Run 13's final database (``final.odb``) was read with its own SPEF
(``final.spef``) in one session at SS, func mode, with the SDC's derates.
The clock check gives 340.6 to 426.0 ps and a skew of 85.4 ps there. The
latest sink, ``u_tracker.g_entry[7].entry_operand[46]``, hangs below the
first clone of entry 7's fields gate, and its clock path reads as follows,
each arrival taken at the input of the next cell.

=============================================  =====  ============
Part                                           Cells  Arrival (ps)
=============================================  =====  ============
Mux (AO22x2, SLVT)                             1      33.6
Root buffer and 78 um to the first repeater    1      69.5
Repeater (BUFx12f) and 76 um to the top        1      116.4
Builder's top buffer at x = 160 um             1      155.7
First tree level and a repeater                2      208.4
Builder's delay buffers                        4      309.4
Leaf buffer                                    1      329.9
Clock gate                                     1      352.2
Gated subtree, two levels                      2      426.0
=============================================  =====  ============

The earliest sink (340.6 ps, ``u_tracker.buffer[5][14]``) shares the path
up to the top buffer, turns west through two delay buffers, a tree level
and a leaf buffer 71 um further on, and reaches entry 5's bank 0 row gate at
275.3 ps. The stages ahead of the delay buffers take 208 ps, and the delay
buffers another 101 ps. The nine SRAM clock pins read 355.2 to 396.2 ps.

Structure D
===========

Structure D keeps structure B (``r11a_clock_trunk.rst``) below the zone
buffers and changes what lies ahead of them.

* The root buffer of each tree is a BUFx24 (SLVT) instead of a BUFx16f.
  The mux stays an AO22x2 (SLVT), the largest of the kit.
* The root buffer drives the top node at the middle of the strip (x = 150
  um) over 145 um of wire without a repeater, and the top node drives two
  taps at 76 and 223 um, also without one. Top node and taps are BUFx24
  (SLVT). Each zone buffer is thus three trunk buffers from the mux, the
  root buffer included, instead of four.
* Each tap drives the register and gate buffers (BUFx16f, SLVT) of four
  zones. These zone buffers stand on the trunk line at their zone's middle,
  so that the wire down to their loads hangs on them and not on the tap.
* The trunk nets take a non-default rule on M6 and M7 only, 0.16 um wide
  with 0.072 um spacing. The layers' width table allows 0.032 or 0.16 um,
  so double width is not legal there.
* Gate clones per zone, the builder's local trees and the gate balance are
  structure B's, with the SRAM gates held 30 ps ahead of the target.

The settings below are new or changed in ``flow/backend_settings.tcl``.

===========================  ======================
Setting                      Value
===========================  ======================
``cts(entry_buffer)``        BUFx24_ASAP7_75t_SL
``cts(trunk_buffer)``        BUFx24_ASAP7_75t_SL
``cts(zone_buffer)``         BUFx16f_ASAP7_75t_SL
``cts(tap_zones)``           4
``cts(trunk_spacing)``       160 um
``cts(trunk_width)``         M6 and M7, 0.16 um
``cts(trunk_spacing_rule)``  M6 and M7, 0.072 um
===========================  ======================

Structure B's other settings (``cts(trunk_zones)``, ``cts(gate_min_loads)``,
``cts(gate_buffers)``, ``cts(balance_cell)``, ``cts(balance_passes)``,
``cts(sram_lead)``) come with it, and ``cts(gate_span)`` and
``cts(trunk_segment)`` are gone. Variant D1 put all eight zones on the top
node (``cts(tap_zones)`` 8), so that the node drove 19 zone buffers over 280
um, and is reported beside it.

Trial route
===========

Both structures ran the whole stage as ``backend.mk`` runs it, ``flow/cts.tcl``
and then ``flow/shift_hold.tcl`` with ``FLOW_STAGE=4_2_cts``, at 4 threads on
run 13's scan database (``4_1_scan.odb``). Every ``4_2_cts.odb``, run 13's
among them, was then routed in the same way.

* In a scratch session the clock nets were kept and the other 70,259 to
  70,816 signal nets removed. The clock nets are every net from the three
  muxes down through buffers, inverters and clock gates to the register and
  SRAM clock pins, and the nets from the clock ports and the dividers up to
  the mux inputs (1,499 nets for run 13, 1,729 for D, 1,863 for D1).
* Global routing ran with the stage's layers (signals M2 to M7, clock nets
  M4 to M7) and adjustments, and detailed routing ran passes 0 and 1 at 4
  threads. About 4,000 violations were left (shorts 2,142, end-of-line
  keep-out 1,441, spacing 268 for D), most of them pin access next to cells
  whose other pins had lost their nets.
* The cut resistances were set as the sign-off extraction sets them (V1 to
  V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm), the nets were
  extracted with ``rcx_patterns.rules``, and the clock check ran in the func
  mode at SS, TT and FF on the stage database with that SPEF.
* In a second session the trunk nets alone were routed on M6 and M7, with
  every track of M2 to M5 taken away in the global router, and their
  parasitics replaced those of the first SPEF (rows "trunk on M6-M7").

Routed this way, run 13's tree reads 66 ps below its final SPEF at SS at
the latest sink. Most of it lies in the long nets ahead of the delay
buffers (169.0 ps against 208.4 at their input) and in the gated subtree,
since the nets see neither the detours nor the neighbours of the full
route. The trial route therefore ranks the trees, and only run 13's row can
be set against a final figure.

Results
=======

The clk_core figures of each tree, routed, compare as follows.

===========================  ===========  =====  ===========  =====  ===========  =====
Tree (clk_core, routed)      SS (ps)      Skew   TT (ps)      Skew   FF (ps)      Skew
===========================  ===========  =====  ===========  =====  ===========  =====
Run 13, final route          340.6-426.0  85.4   271.7-342.1  70.4   235.6-303.3  67.7
Run 13, trial route          283.4-360.1  76.7   229.0-285.7  56.7   200.3-248.5  48.1
D1, trial route              271.3-336.6  65.3   214.8-267.2  52.4   184.3-236.1  51.8
D1, trunk on M6-M7           264.3-336.2  71.8   207.5-265.4  57.9   176.7-231.0  54.3
D, trial route               274.1-331.5  57.4   214.5-263.6  49.1   182.3-230.0  47.8
D, trunk on M6-M7            267.5-320.8  53.3   209.7-254.9  45.2   178.6-223.2  44.6
===========================  ===========  =====  ===========  =====  ===========  =====

In the trial route of D the clock router already took 143 of the 144 um
from the root buffer to the top node on M6, so the forced layers gain
another 10.7 ps at SS. The divided trees, the crossing pairs and the clock
slew read as follows, at SS unless a corner is named.

=====================================  ===========  ===========  ===========  ===========
Figure (routed)                        Run 13       Run 13       D1           D
                                       final        trial        trial        trial
=====================================  ===========  ===========  ===========  ===========
clk_half insertion (ps)                339.4-360.1  319.1-336.8  328.1-347.1  328.1-347.2
clk_fab insertion (ps)                 347.1-350.4  343.7-347.0  369.9-373.3  369.9-373.3
Worst crossing pair, SS (ps)           43.5         -34.4        -72.1        -74.3
Worst crossing pair, TT (ps)           54.0         20.3         -29.5        -33.3
Worst crossing pair, FF (ps)           71.3         32.0         24.4         22.9
Worst clock slew, SS (ps)              161.7        91.4         127.4        72.2
Worst clock slew, TT (ps)              161.4        91.9         \-           61.5
Worst clock slew, FF (ps)              166.2        96.3         \-           63.0
=====================================  ===========  ===========  ===========  ===========

The worst crossing pair of D at SS runs from ``u_reg_block.read_index[3]``
(clk_fab) to ``u_reg_block.snapshot[21]`` (clk_core). With the trunk forced to M6 and M7 it reads
-81.9 ps at SS and misses the 80 ps target. The crossing balance times
clk_fab against clk_core on the placement estimate, which prices the
unrepeated trunk at M5's resistance, so that it gave clk_fab eight delay
cells where the routed trunk needs fewer. D1's worst slew stands at the
input of a zone buffer on the top node's 280 um net.

The whole stage gave the following figures. The stage status lines are the
script's own, and the hold buffers are counted as instances in each
``4_2_cts.odb``.

=====================================  ===========  ===========  ===========
Figure (tree stage, placement RC)      Run 13       D1           D
=====================================  ===========  ===========  ===========
Gate balance target, SS (ps)           \-           382.2        374.4
Setup after repair (ps)                -74.2        -74.1        -70.9
Setup TNS after repair (ns)            -1.55        -1.12        -0.95
Hold after repair (ps)                 +13.6        +13.2        +13.7
Hold after the shift pass (ps)         +15.0        +15.0        +14.3
Hold buffers in the stage database     4,347        4,041        3,791
Delay cells and delay buffers          42           505          369
Cells after the stage                  71,399       71,453       71,069
=====================================  ===========  ===========  ===========

.. code-block:: text

   D   cts           setup_wns_ps -70.9 setup_tns_ps -945.0 hold_wns_ps 13.7 hold_tns_ps 0.0 cells 71014
   D   4_2_cts_shift setup_wns_ps 452.6 setup_tns_ps 0.0 hold_wns_ps 14.3 hold_tns_ps 0.0 cells 71069

Stages before and after
=======================

The next table follows the latest sink of each tree at SS, both on the
trial route. The release row of the first tree level is the input of its
delay buffers, and D's row is the input of the zone buffer.

=================================  ============  ============
Arrival at SS, trial route (ps)    Run 13        D
=================================  ============  ============
Mux output, root buffer input      32.9          31.6
First repeater or top node input   61.1          73.6
Top buffer or tap input            95.6          119.7
First tree level or zone buffer    169.0         161.0
Clock gate input                   277.4         250.7
Latest sink                        360.1         331.5
=================================  ============  ============

D reaches its zone buffers 8 ps earlier than run 13 reaches its delay
buffers, through three buffers instead of five. Its latest sink,
``u_tracker.buffer[0][48]`` behind the first clone of entry 0's bank 0 row
gate, carries three balance cells (61 ps) against run 13's four delay
buffers (88 ps on this route). The nine SRAM clock pins read 274.1 to 284.3
ps, against 283.4 to 342.3 ps in run 13's tree on the same route, so that
the bank read paths keep their lead.

Decision
========

On the trial route, structure D takes 28.6 ps off the latest sink at SS and
19.3 ps off the skew against run 13's tree routed in the same way, and it
is as good or better at TT and FF. Setup after the stage is 3.3 ps better,
and it needs 556 fewer hold buffers. Every crossing pair stays within 80 ps
with the stage's own layers. The change is therefore applied to
``flow/cts.tcl`` and ``flow/backend_settings.tcl``. Run 13's flow files are
kept in the build folder (``orig/``).

D1 reads 5.1 ps later and 7.9 ps wider at SS, and its worst slew (127
ps) is the worst of the trial trees, so one tap for all zones was not
taken.

What limits the tree
====================

Set against run 13's own gap between trial and final route, D's 331.5 ps
stands for about 397 ps on a full route. That would beat run 10's 411.6 ps
and still miss 350 ps at SS. The long nets ahead of the zones carry most of
that gap, and D has two unrepeated ones of 145 and 75 um. The global router
takes no layer range for single nets, so in a full route the trunk may leave
M6. The wide rule does not show in the SPEF either, because the extraction
rules hold one width a layer (0.032 um on M6), and the trunk nets read
about 13.5 ohm/um extracted, vias included. The balance cells below the zone buffers (369
in all) are the next largest part, and they are placed against the
placement estimate.

What was not checked
====================

* Neither a full global route nor a full detailed route was run on D, so
  the final routed figures are not known. The estimate of 397 ps rests on
  run 13's gap alone.
* The trial routes stopped after detailed routing pass 1 with about 4,000
  violations.
* The shift-mode clock figures were not read, and the own clock check was
  not run through ``make check-clocks``, which needs ``final.odb``.
* The sign-off clock slew check (60 ps at the register pins) was not run.
  The slews above are the clock check's worst pin over each tree.
* Whether the detailed router drew the trunk at 0.16 um was not checked.
