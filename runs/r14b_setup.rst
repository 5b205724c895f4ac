.. -----------------------------------------------------------------------------
.. r14b_setup.rst: setup at SS, sparse-tree add mapped for delay
.. -----------------------------------------------------------------------------

=====================================
Run 14, class 2: setup at SS
=====================================

Cause
=====

Run 13 misses setup at SS by 126.7 ps on 65 endpoints. The worst paths run
from a data bank's read data through the bank word select, the old-word
pick and the 64-bit fetch-add into buffer_write_row, and the default ABC
script maps the add as a chain of fourteen carry cells (``r10b_setup.rst``).
Run 11 mapped the Kogge-Stone carries apart and met timing placed, but the
full tree's wire overflowed global route below the tag macros
(``r11b_setup.rst``).

Change
======

The carry function of the atomic unit is replaced by ``sparse_add``, which
returns the carry out and the sum. Only every 4th carry is formed, by a
Kogge-Stone tree over the 16 blocks of 4 bits, and each block sum is formed
for a zero block carry and flipped where the block carry propagates. This
keeps the 6 prefix levels of the full tree with about a quarter of its long
spans. Han-Carlson would need 7 levels with half the spans, Brent-Kung 11.
The fetch-add, both barrier increments and the barrier compare use it.

A SAT proof in Yosys (``miter -equiv``, ``sat -prove``) shows that
``sparse_add`` equals ``a + b + carry_in`` with its carry out for every
input, so no function or latency moves.

``flow/synth.tcl`` maps the function's cells first, selected by its source
lines as in commit b6b14e8, with the script in ``synth(prefix_script)``.
With the kit's lack of a 2:1 mux, the script ``strash; dch; map -D 50``
mapped the sparse tree best.

Trials
======

A 64-bit add between two registers was synthesized alone with the flow's
LVT libraries and timed at SS with ideal clocks and no wires. Depth counts
the logic cells from the register to the sum register.

=========================================  ===========  =====  =====  ==========  =====  =====  =====
Add and ABC script                         Arrival      Depth  Logic  XOR2,       AO,    AO221  AND
                                           (ps)                cells  XNOR2       OA
=========================================  ===========  =====  =====  ==========  =====  =====  =====
Kogge-Stone, default script                709.1        21     561    89, 32      157    5      74
Kogge-Stone, ``&nf -D 50`` (run 11)        333.5        9      909    127, 0      274    39     315
Sparse, mux select, ``&nf -D 50``          414.4        10     663    \-          \-     \-     \-
Sparse, flip select, ``&nf -D 50``         374.4        9      603    80, 92      88     23     151
Sparse, flip select, ``dch; map -D 50``    349.6        9      862    128, 40     201    0      57
=========================================  ===========  =====  =====  ==========  =====  =====  =====

The whole design was timed the same way on its synthesized netlist.

=====================================  ===============  ===============  ===============
Whole design, synthesized (SS)         Run 13           Run 11 mapping   Sparse tree
=====================================  ===============  ===============  ===============
Cells                                  60,971           62,508           61,744
Cells mapped apart                     \-               2,202 objects    701
Bank to buffer_write_row (ps)          -91.2            +178.0           +210.1
Bank to any register (ps)              -91.2            +43.3            +37.3
Line buffer to buffer_write_row (ps)   -245.3           +74.6            +64.4
=====================================  ===============  ===============  ===============

The run 11 count is that of the selection in commit b6b14e8, which holds
wires as well as cells. The sparse tree's count is of cells alone: the same
selection held 1,019 objects, of which 701 are cells.

Layout
======

The change was taken through ``make place`` and ``make groute`` with 4
threads from an empty build folder. The core grew to 351.1 by 88.6 um (328
rows) from 348.7 by 86.4 um, since the floorplan then followed the cell
area. That die (33,007 um2) lies above the outline goal, so the outline is
now sized from release 1.0's netlist and stays at 320 rows (run 14).

=====================================  ================  ================  ================
Figure (WNS ps, TNS ns)                Run 13            Run 11            Sparse tree
=====================================  ================  ================  ================
Placement                              -34.0, -0.30      +0.5, 0.00        -0.4, 0.00
Scan                                   -50.8, -0.71      \-                -20.2, -0.29
Tree built                             -81.3, -1.73      \-                -94.8, -8.64
Tree repair                            -74.2, -1.55      -15.5, -0.06      +13.6, 0.00
Global route built                     -82.1, -2.43      -144.0, -25.07    -84.7, -7.22
Route repair                           -72.3, -2.03      -107.2, -9.75     -14.3, -0.11
Hold before and after route repair     -13.3, +13.7      -37.3, +7.4       -15.1, +8.7
Placed wirelength (um)                 553,558           585,401           580,377
Global-route wirelength (um)           931,378           1,037,875         993,721
Extra global-route passes              5                 11                7
Cells after route repair               72,225            74,302            72,514
=====================================  ================  ================  ================

No overflow was left after the extra passes. In the area below the tag
macros where run 11 overflowed (x = 160 to 188 um, y = 0 to 60 um), the
global-route database holds 235 XOR2, 111 XNOR2, 59 AO221 and 164 AND2
cells, against 56, 16, 26 and 194 in run 13 and 385, 146, 170 and 345 in
run 11.

The worst paths of both classes no longer pass through the add. The
fetch-add paths were found by holding the P3 opcode registers at fetch-add
by case analysis. Slacks are in ps.

=====================================  ==========  ============
Path class                             Placement   Global route
=====================================  ==========  ============
Bank read, run 13 (through the add)    -34.0       -72.3
Bank read, fetch-add                   +53.7       +82.1
Bank read, worst                       +2.3        +69.0
Line buffer, run 13 (through the add)  +7.9        -53.2
Line buffer, fetch-add                 +12.5       +11.3
Line buffer, worst                     -0.4        -2.8
=====================================  ==========  ============

At global route, run 13's bank path spends 240 ps in the SRAM, 292 ps in
the word select and pick, 567 ps in the add (20 cells at x = 189 to 224 um,
y = 51 to 61 um) and 71 ps in the new word and row selects. The fetch-add
path spends 240, 353, 278 (8 cells at x = 138 to 165 um, y = 22 to 28 um)
and 149 ps. The row selects grow because the buffer_write_row registers
stand at y = 55 to 63 um, above the add. The word select still crosses the
strip: bank 3 at x = 335 um reaches its first buffer at x = 272 um and the
pick at x = 185 um.

The worst bank and line-buffer paths now run through the 16-bit barrier
compare and the fan-out of barrier_last into the new word, and at placement
the worst line-buffer path ran through the compare-and-swap equality test.
The worst clk_core path after route repair (-14.3 ps) runs from
``u_tracker.read_select[60]`` through the word tests into
``u_waiter.ready_entry[0][0]``.

What was not checked
====================

* Detailed route, the routed ECO and sign-off were not run.
* Placement and global route were run once, so a few ps may be noise.
* No placement group or region was tried. Synthesis flattens the design
  and writes the netlist without attributes, so the carry cells have no
  name that a group could select, and global_placement takes no region.
