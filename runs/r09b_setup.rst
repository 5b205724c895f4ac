.. -----------------------------------------------------------------------------
.. r09b_setup.rst: setup at SS, paths and a synthesis trial
.. -----------------------------------------------------------------------------

=====================================
Run 9, class 2: setup at SS
=====================================

Paths
=====

Run 8's worst path ran from data bank 1's read data through the atomic
unit's old-word select and the 64-bit add into buffer_write_row: 240 ps of
SRAM clock to output, then 36 gates, among them a chain of nine OA31 cells
and, in the synthesized netlist, four AND5 cells in a row. The RTL builds the
add and the barrier compare as Kogge-Stone prefix trees, but the mapped
netlist holds chains: synthesis sees the SRAM outputs as arriving at time 0
and recovers area on what it takes for slack.

Run 9's stages read as follows, worst clk_core setup at SS:

=================  ========  ========
Stage              Run 8     Run 9
=================  ========  ========
Placement          -21.5     -21.8
Tree repair        -76.9     -41.8
Route repair       -123.9    -58.3
Final (SPEF)       -150.7    -144.1
=================  ========  ========

The faster trees halved the loss up to global route. The final path of run
9 starts at the line-buffer read select (``u_tracker.read_select[58]``) and
ends at ``buffer_write_row[99]``. Two of its gates take 134 ps each, an
OA222 of the line-buffer read multiplexer and a NAND3 behind it, both on
nets that run around the dense spot of zone C (class 5). On extracted
parasitics the path loses 86 ps against global route, against 27 ps in run
8.

Synthesis trial
===============

Two changes of synthesis were tried on their own, with the netlist timed at
SS with ideal clocks and no wires:

=========================================================  ==========  ================
Synthesis                                                  Cells       Bank-to-row path
=========================================================  ==========  ================
ABC delay target 1,176 ps (the flow)                       60,971      1,198 ps
ABC delay target 850 or 700 ps                             60,971      1,198 ps
Atomic unit kept apart, ABC target 500 or 300 ps for it    61,673      1,249 ps
=========================================================  ==========  ================

A lower delay target changed nothing. The likely cause, not checked inside
ABC, is that its own estimate of the whole design, with the unbuffered
high-fanout selects, already exceeds every target, so that it maps every
cone the same way. Mapping the atomic unit apart
made the path longer. Neither change was kept.

Next
====

The routed ECO stage repairs setup on extracted parasitics: in a trial on
run 8's routed database it took the worst setup from -167.5 to -103.5 ps. What it
leaves needs the RTL change that the paths point to, a register on the old
word between the bank read and the execute logic that keeps the one-cycle
forward of back-to-back atomics, with its review row, bench, coverage and
mutants. Both are left to the next runs.
