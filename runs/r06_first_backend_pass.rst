.. -----------------------------------------------------------------------------
.. r06_first_backend_pass.rst: scan, clock tree and routing of commit 8d3e9b5
.. -----------------------------------------------------------------------------

======================================
Run 6: first pass beyond placement
======================================

The RTL of commit 8d3e9b5 went through ``make place`` and then ``make
signoff`` at 8 threads (4 up to the clock tree), in ``build/goldfinch_lba``.
Placement repeated run 5 exactly. The stages after it gave the figures below,
from ``reports/backend_status.txt``. Setup and hold are the worst clk_core
slacks over SS and FF, with propagated clocks from the clock tree on.

=============  =======  =========  ========  =========  ======  =========  ======
Stage          Setup    Setup TNS  Hold      Hold TNS   Cells   Area       Time
               (ps)     (ns)       (ps)      (ns)               (um2)      (min)
=============  =======  =========  ========  =========  ======  =========  ======
Placement      -45.3    -0.42      \-        \-         64,027  9,140      13
Scan           -91.7    -1.99      +12.1     0          64,384  10,298     3.1
Clock tree     -132.9   -7.72      -91.5     -91.0      65,882  10,686     4.0
Tree repair    -82.6    -2.19      -11.4     -0.04      76,315  11,751     19.9
Global route   -154.2   -13.67     -101.5    -6.56      76,350  11,756     16.4
=============  =======  =========  ========  =========  ======  =========  ======

Scan stitching made 16 chains over 14,416 flops, 221 on the clk_half tree, 76
on clk_fab and the rest on clk_core. Hold repair after the tree added about
10,400 cells, most of them for scan shift paths and SRAM inputs, which brings
the count after the tree to 76,315 against the plan's 50,000.

The first global route ended with 13 overflows (M4 10, M6 3) at the pin edge
of data bank 1 after 20 extra iterations:

.. code-block:: text

   M4              654978        173358           26.47%             1 /  0 / 10
   M6              773676        212658           27.49%             1 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

M4 then kept 15% of its tracks instead of a quarter, and global route ended
with no overflow. The worst hold paths after it run along scan chains into the
D2H data register, whose gated subtree (``u_tracker.data_clk``) comes about
170 ps after the register tree at FF. The hold repair after the tree had
judged them on placement parasitics.

Detailed routing did not converge. The violation count fell quickly at first
and then stalled near 200:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27427.
   [INFO DRT-0199]   Number of violations = 4612.
   [INFO DRT-0199]   Number of violations = 3223.
   [INFO DRT-0199]   Number of violations = 339.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0199]   Number of violations = 226.
   [INFO DRT-0199]   Number of violations = 212.

A development run of the same scripts on an older netlist stalled the same
way, with 192 violations at the tenth iteration, 134 of them on M6 (shorts,
end-of-line keep-outs and metal spacing), and 170 of the 192 at x 240 to 250
um, at the pin edge of data bank 1, where the nets of its 270 pins meet the
wires that climb to M6 to cross the bank. M6 is the only layer that crosses
the data banks east and west, and global route gave it no track reserve, so
it left the detailed router no room there. The run was stopped in the eighth
iteration, at about four minutes an iteration, so that no final database,
GDS, hand-off view or whole ``signoff run`` exists from it.

To test that cause, global route was run again on the same clock-tree
database with M6 keeping 15% of its tracks. It ended with 12,783 overflows
after 20 extra iterations, 9,299 of them on M6 and 2,799 on M4:

.. code-block:: text

   M4              730038        204072           27.95%            11 /  1 / 2799
   M6              597926        168859           28.24%            12 /  0 / 9299
   Total          4263389       1226004           28.76%            35 / 10 / 12783

So the east-west demand across the bank columns fills M6 with or without a
reserve. The data banks cover 84 of the core's 86.4 um and block M1 to M4, and
every signal between a data slice and the middle zone crosses the banks west
of it on M6. The next run needs a floorplan that takes that traffic off the
bank columns, for example banks grouped at the east edge with their pin edges
facing the logic through shared channels, or each slice's share of the line
buffers held beside its own bank, rather than more router effort.

Not run or not checked: detailed routing to completion, fill, GDS, the
hand-off views, the whole ``signoff run`` in both modes, the clock-tree check,
the scan shift simulation, the SLVT share and the utilization scripts on a
final layout.
