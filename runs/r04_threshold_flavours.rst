.. -----------------------------------------------------------------------------
.. r04_threshold_flavours.rst: synthesis flavour and mapping script trials
.. -----------------------------------------------------------------------------

=========================================
Run 4: threshold flavours for synthesis
=========================================

Run 3 missed the clk_core WNS target by 454 ps with about 9,400 failing
endpoints, most of them between -350 and -500 ps. The synthesized netlist
alone, with ideal wires and clocks, already failed by up to 705 ps, and its
worst paths ran through 20 to 35 levels of RVT gates. The cause was the depth
of the control logic at RVT speed, not the placement.

Four netlists of the RTL at commit 63d02cd were compared. Each went through
the committed floorplan stages, and then through a plain global placement with
``repair_design`` and no setup repair, as a quick estimate that reads about
twice as pessimistic as the flow. Netlist D went through the full ``make
place`` instead.

====  ==========================================  ======  =========  =========
Net   Synthesis                                   Cells   WNS (ps)   TNS (ns)
====  ==========================================  ======  =========  =========
A     RVT, ABC ``-D`` script (committed)          66,231  -1,788     -5,496
B     LVT, ABC ``-D`` script                      63,933  -1,337     -3,624
C     LVT, delay script with SOP balancing        76,635  -1,389     -2,527
D     LVT, repair may use RVT and SLVT            63,933  -162.6     -399
====  ==========================================  ======  =========  =========

The WNS and TNS of A to C come from the quick estimate, and those of D from
the timing-driven placement of the flow. The delay-oriented ABC script (C)
gave 20% more cells for little gain, so it was not taken. Netlist D, placed
by the flow, gave the figures below.

.. code-block:: text

   group            wns_ps       tns_ps  endpoints
   clk_core         -162.6    -398917.2      16241
   clk_fab           880.7          0.0        110
   clk_half          441.2          0.0        306
   placed_cells             68536

   L 66845 97.5%   R 213 0.3%   SL 1478 2.2%

Synthesis now maps to LVT alone, and placement and repair may also use RVT and
SLVT. The SLVT share of 2.2% is far below the 28% allowed. The failing
endpoints fell from about 9,400 to 5,228, all but 103 of them within 150 ps,
in the same register families as before: the tracker line buffers, the host
data skid buffers, the free list, the per-line state flops and the walk
records. The RTL changes that followed address those families.

Removing the synthesis buffers before placement was tried on the quick
estimate and made it worse, because ``repair_design`` rebuffers for slew and
load only. The flow keeps it, because timing repair follows there, and because
ABC's buffer trees tied the four data slices together across the data banks.
On the older RVT netlist, development routes went from 18,257 global-route
overflows without it to none with it, with the route settings of run 6.
