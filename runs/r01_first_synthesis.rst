.. -----------------------------------------------------------------------------
.. r01_first_synthesis.rst: first synthesis and the tracker size
.. -----------------------------------------------------------------------------

===============================
Run 1: first synthesis (sizing)
===============================

The first full RTL was synthesized by ``make synth`` with TRACKER_ENTRIES of
16, the size that the plan starts from. The summary that the flow printed is
below.

.. code-block:: text

   design                   goldfinch_lba
   tracker_entries          16
   cells                    112026
   macros                   9
   std_cell_area_um2        15426.8

The count was 2.7 times the first aim of 42,000 synthesized cells. A
hierarchical generic synthesis put 70,209 of 112,309 cells in the tracker,
12,713 of them flops: each entry's 512-bit line buffer had a hold
multiplexer on every flop and the buffer had several read ports. There were
also 13,222 BUFx2 cells from ABC's buffering.

The tracker was rewritten with one shared write bus and one read port for the
line buffers, and the buffers and the fields written only at allocation were
put behind clock gates, so that no flop needs a hold multiplexer. Run 2 shows
the result. In a separate ASAP7 map of the same RTL, one tracker entry costs
about 1,830 cells, the rest of the core about 23,900 and the periphery about
15,000, so the first aim of 42,000 cannot be reached at any TRACKER_ENTRIES
from 8 to 24 with a 512-bit buffer in every entry.

The results are given below.

=====================  ========  ========
Figure                 Before    After
=====================  ========  ========
Synthesized cells      112,026   81,242
Standard-cell area     15,427    12,482
Flops                  21,278    21,322
=====================  ========  ========

TRACKER_ENTRIES was then set to 8, the value within 8 to 24 whose placed count
comes nearest 50,000 (run 3).
