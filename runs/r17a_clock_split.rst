.. -----------------------------------------------------------------------------
.. r17a_clock_split.rst: run 16's clk_core insertion split by stage at SS
.. -----------------------------------------------------------------------------

==========================================================
Run 17, class 1: run 16's clk_core insertion by stage (SS)
==========================================================

1. The tree of run 16
=====================

Run 16 carries structure D (``r14c_clock_tree.rst``). The own clock check
reads clk_core at SS, func mode, from 329.4 to 418.6 ps with a skew of 89.2
ps, against the specification's 350 and 80 ps. The latest sink is
``u_tracker.buffer[3][273]``, in the gated subtree of entry 3's bank 2 row
gate, and the earliest is the clock pin of data bank 0
(``u_line_cache.u_data0.u_macro/clk``). The earliest register is
``u_tile_port.u_grant_queue.line[3][19]`` at 355.0 ps, below the zone 2
register buffer.

The latest sink's path runs from the mux through the root buffer, a BUFx12f
repeater (``wire14305``) at x = 81.8 um, the top node at x = 150 um, tap 1
at x = 223.3 um, zone 6's gate buffer, three balance cells, the row gate and
two levels of the builder's tree. Structure D was meant to reach the top
node without a repeater. The repeater is put in by ``clock_tree_synthesis
-repair_clock_nets``, which the stage log reports right after the builder
and before the gate balance:

.. code-block:: text

   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 1 buffers in 1 nets.
   clock trunk: 8 tree top buffers taken out
   gate balance: pass 0, target 394.5 ps, 141 delay cells

2. Method
=========

Every figure is a late rising arrival at SS in func mode, read in a session
of its own with the SS Liberty of ``flow/libs.tcl`` and the SRAM NLDM views,
``read_db``, ``::clock_tree_built`` set, ``constraints/goldfinch_lba_func.sdc``
and propagated clocks. The SDC's late derate of 1.05 is in every figure.
Five columns were read.

=======  ================================  =============================================
Column   Database                          Parasitics
=======  ================================  =============================================
\(a)     ``final.odb``                     ``final.spef``
\(a')    ``final.odb``                     ``final.spef`` less every coupling capacitor
                                           between a clock net and another net
\(a0)    ``final.odb``                     ``final.spef`` read with
                                           ``-coupling_reduction_factor 0``
\(b)     ``4_2_cts.odb``                   ``setRC.tcl``, ``flow/parasitics.tcl``,
                                           ``estimate_parasitics -placement``
\(c)     trial route of the clock nets     its own extraction (``clock_all.spef``)
=======  ================================  =============================================

The sessions ran a scratch script, ``split_stages.tcl``, from the
repository root at 4 threads. It and the other scratch scripts named below
were kept in the build folder beside the raw tables and are not part of the
flow. One session read, for example:

.. code-block:: text

   env SPLIT_ODB=rel16/build/goldfinch_lba/final.odb \
       SPLIT_SPEF=rel16/build/goldfinch_lba/final.spef SPLIT_OUT=split/final/final \
       SPLIT_SINKS='u_tracker.buffer[3][273]$_DFF_P_/CLK u_line_cache.u_data0.u_macro/clk d2h_data_data[443]$_DFF_P_/CLK' \
       FLOW_LIB_DIR=rel16/build/goldfinch_lba/lib \
       openroad -no_init -no_splash -exit -threads 4 split/tools/split_stages.tcl

The script walks each sink's clock path back to the mux, lists every balance
group (each zone register buffer and each clock gate) with the gate
balance's own mean, and with ``SPLIT_REPLAY`` takes every
``clock_balance_*`` cell out of ``4_2_cts.odb``, estimates again and pads one
pass as ``flow/cts.tcl`` pads it. Routed lengths by layer and cut counts are
``report_wire_length -detailed_route -verbose`` on the odb wires.
``spef_nets.py`` sums each net's capacitance, coupling
(to clock and to other nets) and resistance from the SPEF, and
``drop_signal_coupling.py`` wrote the SPEF of column (a'), leaving out
347,860 capacitors.

The trial route ran ``clock_trial_route.tcl``, a copy of the run
13 tool that also strips the kept nets of their final wires and guides and
writes its odb, on a copy of ``6_final.odb``:

.. code-block:: text

   env TRIAL_KEEP=all TRIAL_LAYERS=M4-M7 TRIAL_THREADS=4 TRIAL_END_ITER=1 \
       TRIAL_ODB=split/trial/6_final.odb TRIAL_OUT=split/trial/clock_all \
       FLOW_LIB_DIR=rel16/build/goldfinch_lba/lib \
       openroad -no_init -no_splash -exit -threads 4 split/tools/clock_trial_route.tcl

It kept 1,923 clock nets, removed the other 72,769 signal nets, and ran
global routing and detailed passes 0 and 1 at 4 threads in 20 minutes. The
router left 4,034 violations (shorts 2,155 and end-of-line keep-out 1,515,
nearly all on M2, metal spacing 289). The trial database lost the mux select
nets, so the mux is timed there without the functional case and reads 21.8
ps slower. Column (c) is therefore shifted by 21.3 ps to meet (a) at the
root buffer input.

The raw tables stayed in the build folder. They are ``stages.txt``
(every column, stage by stage), ``nets.txt``, ``shares.txt``,
``slew_share.txt``, ``sinks.txt``, ``trial_route.txt``, ``setup_ss.txt`` and
the group lists ``groups_final.txt``, ``groups_cts.txt``,
``groups_cts_unpadded.txt`` and ``groups_cts_pass0.txt``.

3. Stages of the latest sink
============================

The latest sink's path reads as follows, each arrival taken at the input of
the cell and the stage delay running from there to the next cell's input.

=====================================  ======  ======  ======  ======  =====  =====
Cell (arrival at its input, ps)        \(a)    \(b)    \(c)    \(a')   Stage  Slew
                                                                       \(a)   \(a)
=====================================  ======  ======  ======  ======  =====  =====
Mux (AO22x2)                           4.4     5.5     4.4     2.0     27.8   14.4
Root buffer (BUFx24), 77 um on M6      32.2    33.9    32.2    29.1    33.5   25.2
Repeater (BUFx12f), 68 um on M4        65.7    83.0    64.2    60.2    37.4   26.8
Top node (BUFx24)                      103.1   127.4   99.5    95.0    64.9   59.5
Tap 1 (BUFx24)                         168.0   179.5   147.4   141.5   53.3   94.5
Gate buffer 6 (BUFx16f)                221.3   226.0   188.8   182.2   40.1   54.0
Balance cells (3 BUFx2)                261.4   261.9   220.4   214.8   64.2   45.6
Row gate (ICGx4)                       325.6   325.7   278.8   274.8   21.4   19.7
Builder level 0 (BUFx16f)              347.0   346.8   299.4   295.5   39.1   13.6
Leaf buffer (BUFx16f)                  386.1   378.7   329.1   328.3   32.5   54.8
Sink                                   418.6   408.9   355.1   356.4   \-     23.8
=====================================  ======  ======  ======  ======  =====  =====

Column (a0) reads 331.3 ps at the sink. The placement estimate (b) comes
within 10 ps of the final figure at this sink, but it reads 24 ps slow at
the top node and 21 ps fast from tap 1 down. The other sinks read
as follows at four points of their paths.

=========================================  ======  ======  ======  ======
Sink and point (ps)                        \(a)    \(b)    \(c)    \(a')
=========================================  ======  ======  ======  ======
Earliest register, tap 0 input             157.3   180.3   147.3   142.3
Earliest register, first balance input     204.7   225.8   190.3   184.9
Earliest register, zone 2 register buffer  263.1   284.6   247.8   242.4
Earliest register, sink                    355.0   381.3   336.0   328.4
Data bank 0, first balance input           239.0   265.1   218.3   214.3
Data bank 0, bank gate input               280.6   307.4   257.9   253.6
Data bank 0, clock pin                     329.4   356.9   306.5   302.2
Target group, gate buffer 7 input          227.4   \-      192.4   185.4
Target group, clone 4 input                299.2   \-      257.4   248.7
Target group, ``d2h_data_data[443]``       398.5   \-      343.1   341.2
=========================================  ======  ======  ======  ======

Over the whole tree, clk_core reads 298.3 to 364.4 ps in (a'), 270.1 to
331.8 ps in (a0), 356.9 to 421.4 ps in (b) and 306.5 to 371.7 ps in (c).

4. Nets of the latest path
==========================

The nets above the last level on the latest sink's path, and its leaf net,
were routed and extracted as follows in the final route. Their stage delays
are those of section 3, and slew is the worst at the net's loads. The trial
route's lengths and capacitances stand in the last two columns.

===========================  =====  =====  ====================  ====  =====  =====  =====  =====  =====  =====
Net                          Route  Box    Layers (um)           Cuts  C      CC to  R      Slew   Trial  Trial
                             (um)   (um)                               (fF)   sig.   (ohm)  (ps)   (um)   C (fF)
===========================  =====  =====  ====================  ====  =====  =====  =====  =====  =====  =====
``core_clk``                 1.3    1.5    M3 1.2                7     0.2    0.1    164    25.2   1.3    0.1
``clk_core_tree``            76.6   76.2   M6 74.6               10    8.4    2.7    1085   26.8   75.6   7.6
``net14305``                 67.6   67.9   M4 67.4               6     16.3   1.5    1326   59.5   67.5   14.6
``clock_trunk_1_0_net``      181.1  147.0  M4 146.8, M5 33.5     36    38.5   18.6   3846   94.5   147.4  22.5
``clock_tap_1_net``          136.9  132.7  M4 130.4, M5 3.4      54    29.1   19.3   3406   68.9   135.6  17.4
``clock_gates_1_6``          64.7   52.6   M4 20.0, M5 39.5      76    14.0   7.7    2514   51.0   63.8   6.9
``clock_balance_net_30``     4.8    4.9    M4 1.7, M5 2.4        8     0.9    0.3    226    13.9   4.9    0.4
``clock_balance_net_173``    1.8    1.8    M4 0.7, M5 1.0        8     0.4    0.1    164    9.8    1.6    0.2
``clock_balance_net_311``    3.7    4.0    M4 2.1, M5 1.5        7     0.9    0.3    181    19.7   3.7    0.5
Row gate output              2.1    2.1    M4 2.0                6     0.5    0.2    146    13.6   2.1    0.3
Builder level 0 net          89.3   60.1   M4 28.8, M5 48.7,     61    19.7   11.4   2555   54.8   88.3   8.4
                                           M6 9.2
Leaf net (``clknet_3_3``)    44.6   40.3   M2 20.3, M3 15.1,     45    9.1    4.5    2022   23.8   43.6   4.6
                                           M4 9.0
===========================  =====  =====  ====================  ====  =====  =====  =====  =====  =====  =====

The row gate's seven other leaf nets hold 22 to 49 um of wire, 4.3 to 9.8
fF of which 1.5 to 4.6 fF couple to signal wires, with slews of 18 to 30 ps
(``nets.txt``). Two trunk nets also couple to each other. ``net14305``
carries 11.4 fF to other clock nets, 6.1 fF of it to ``clock_trunk_1_0_net``
and 5.3 fF to ``clock_tap_0_net``, because the top node's branch back west to
tap 0 and tap 0's own net run beside the incoming trunk on M4.

On this path only ``clk_core_tree`` uses M6. The router put the rest of the trunk on M4
in the final route and again in the trial route with every signal net
removed, so congestion did not push it down. The clock_trunk rule only sets
width and spacing on M6 and M7, and the global router has no layer range for
single nets (``r14c_clock_tree.rst``). The one detour of the final route
against the trial route is ``clock_trunk_1_0_net``, 34 um longer with 33.5
um on M5 and 23 more cuts. Every other net lies within 1 um of its trial
length. The larger ratios of route to box on the multi-pin nets are tree
length, not detour.

5. Causes of the latest insertion and of the skew
=================================================

The causes were read as differences between the columns, and the shares of
the trunk's layer, the cuts and the detour were estimated where no column
isolates them.

* Coupling to signal wires is (a) less (a'). The split between wire and
  cell delay comes from the path's own stage delays. The part of the cell
  delay due to input slew alone was looked up in the SS tables at both
  slews with the final load held (``slew_share.py``).
* The trunk's layer was estimated from the extracted resistance per um of
  ``clk_core_tree`` on M6 (14.2 ohm/um with its cuts) against ``net14305``
  on M4 (19.6 ohm/um), applied to the (a') wire delay of the three trunk nets
  on M4.
* The cuts were estimated as Elmore delays of the stacks at each driver
  (V1 to V3, 51.6 ohm) into the net's capacitance without signal coupling.
* The balance cells are their own cell and net delays in (a'), 59.3 and 0.8
  ps.

The latest sink's 418.6 ps splits as follows.

=============================================  =====  =====
Cause (latest sink)                            ps     Share
=============================================  =====  =====
Coupling to signal wires, wire delay           34.4   8%
Coupling to signal wires, cell delay by slew   14.6   3%
Coupling to signal wires, cell delay by load   10.8   3%
Coupling to signal wires, clock input net      2.4    1%
Balance cells (3 BUFx2 and their nets)         60.1   14%
Trunk on M4 instead of M6 and M7               11     3%
Cut stacks                                     5      1%
Detour of ``clock_trunk_1_0_net``              2      0%
Other wire delay                               46.6   11%
Tree cells at their own slew and load          229.7  55%
Clock port to mux input                        2.0    0%
Total                                          418.6  100%
=============================================  =====  =====

Coupling to signal wires is the largest part that the route adds, 62.2 ps,
and (a) less (c) reads 63.5 ps, so the trial route's lower figure is mostly
the missing neighbours. The coupling falls mainly on the trunk below the top
node, where ``clock_trunk_1_0_net`` and ``clock_tap_1_net`` carry 18.6 and
19.3 fF to signal wires and the slew at tap 1 grows from 47.7 to 94.5 ps.
With coupling in, the trunk's layer is worth about 17 ps and the cuts about
8 ps. The repeater and the M4 net after it also cost time against run 14's
structure D, whose trial route reached the top node 42.0 ps after the root
buffer input over one unrepeated M6 net. Run 16's trial route takes 67.3 ps
for the same stretch. Columns (a') and (c) agree within 1.3 ps at the sink,
so the detour, the extra cuts and the different clock-to-clock coupling of
the two routes nearly cancel. Of the 60.1 ps of balance cells, about one
cell (20 ps) is due to the balance target being set once (section 6).

The skew of 89.2 ps splits as follows.

===============================================  =====
Cause (skew)                                     ps
===============================================  =====
SRAM lead (``cts(sram_lead)``)                   25.6
Coupling to signal wires                         35.6
Group means left by the balance on the estimate  18.6
Spread inside the two groups on the estimate     9.0
Route other than signal coupling                 0.4
Total                                            89.2
===============================================  =====

The SRAM lead is data bank 0's pin against the earliest register, in (a).
Signal coupling adds 62.2 ps at the latest sink on the east side and 26.6
ps at the earliest register on the west side. Tap 1 is reached 10.7 ps
after tap 0 in (a), while both taps are reached within 1 ps of each other in
(c) and in (b). On the estimate, the latest sink's group averages 408.6 ps
and the zone 2 register buffer's 390.0 ps. A group more than 10 ps below the
target gets a whole BUFx2 step of 20 to 25 ps at SS, so groups end up as
much as 14 ps above it.

6. The gate balance target
==========================

The stage sets its target once, from the group means before any balance
cell is placed, and every one of the 144 groups in ``4_2_cts.odb`` carries 1
to 4 balance cells (3 groups with 1, 20 with 2, 84 with 3, 37 with 4). The
replay took the 443 balance cells out of ``4_2_cts.odb``, estimated again
and found the target at 396.5 ps, against the stage's 394.5. The group that
sets it is the fourth clone of the D2H data gate
(``u_tracker.u_data_gate.u_icg_clone4``), 13.5 ps above the next group. One
replayed pass padded 141 groups, as the stage's pass 0 did, and the groups
then read as follows.

=============================================  =========  ======  =========  ======  =========
Group (mean, ps)                               Before     Cells   After      Cells   Final (a)
                                               balance            pass 0             mean
=============================================  =========  ======  =========  ======  =========
``u_data_gate.u_icg_clone4`` (164 registers)   396.5      0       375.0      0       393.7
``g_entry[6].g_bank[2]`` row gate clone 1      383.0      0       380.1      1       390.0
``g_entry[3].g_bank[2]`` row gate (latest)     368.0      0       368.5      1       412.7
=============================================  =========  ======  =========  ======  =========

The padding itself makes the tree faster. On the gate buffer and tap nets a
padded gate's ICGx4 clock pin (2.20 fF) is replaced by a BUFx2 input (0.53
fF), and so is a padded zone register buffer's BUFx16f input (2.34 fF), so
these nets lose load. Sixteen of the 19 gates on gate buffer 7 were padded,
which took some 27 fF off that net, and the clone's clock input moved from
300.1 to 281.1 ps. The clone then read 19.5 ps below the stage's target and
was padded in pass 1 like every other group, and the latest sink's group
gained only 0.5 ps from its first cell of 24.7 ps. The target was never
lowered, so every group was padded toward a figure that no group held after
pass 0. In the final database the clone carries one balance cell (26.9 ps).
Its mean less that cell reads 366.8 ps, which misses its 396.5 ps at the
target because the nets it hangs on were lighter by then.

The clone is slow for four reasons, read on the estimate before balance.

* Position and wire. It stands at x = 284.9, y = 73.4 um, at the far end of
  gate buffer 7's net (x = 286.4, y = 45.6 um), which holds 19 clock gates
  over a 96 um box, the largest gate buffer net. Its clock input sees a slew
  of 106.8 ps, after 32.7 ps in the gate buffer and 31.2 ps of wire.
* Load. It clocks the 164 D2H data registers (``d2h_data_data``), the
  largest group behind a gate (the next hold 158 and 93).
* Depth of the builder's tree. Two levels of BUFx16f follow the gate, the
  first driving 16 leaf buffers over a 43 um box (32.1 ps and 10.4 ps of
  wire).
* Fanout of the tap. Gate buffer 7 hangs on tap 1, which drives 11 loads
  over 133 um.

7. Setup of the bank read and line-buffer paths
===============================================

Setup was read on ``final.odb`` and ``final.spef`` at SS in func mode
(``split_setup.tcl``). The worst path of each class is listed.

====================================================  =========  ===========================================
Class                                                 Slack      Path
                                                      (ps)
====================================================  =========  ===========================================
Bank read (from ``u_line_cache.*u_macro/rd_out*``)    +34.9      ``u_data0`` ``rd_out[9]`` to
                                                                 ``buffer_write_row[62]``
Line buffer (from ``u_tracker.buffer*``)              +77.6      ``u_tracker.buffer[0][9]`` to
                                                                 ``buffer_write_row[62]``
Line-buffer read class (into ``buffer_write_row``)    +11.3      ``u_tracker.read_select[43]`` to
                                                                 ``buffer_write_row[41]``
Into the SRAMs                                        +67.1      ``u_line_cache.busy_held`` to
                                                                 ``u_data3`` ``addr_in[7]``
====================================================  =========  ===========================================

With every SRAM clock pin 30 ps later, the bank read path starts 30 ps later
and reads +4.9 ps. The shift lies below the last common point of the launch
and capture clocks, so the clock reconvergence credit (18.6 ps) stays. The
line-buffer paths neither start nor end at an SRAM and keep their slack, and
the paths into the SRAMs gain up to 30 ps. The shift was applied by
arithmetic, because ``set_annotated_delay`` is not available in this
OpenROAD build.

8. What was not checked
=======================

* Only SS was read. TT, FF and the shift mode were not, nor was hold with the
  SRAM clock pins moved.
* The trial route stopped after detailed pass 1 with 4,034 violations, and
  its mux is timed without the functional case (section 2).
* Dropping coupling capacitors grounds nothing in their place, and the
  timer grounds every coupling capacitor at its full value. Column (a')
  therefore measures the sign-off model's coupling, not a switching-aware
  figure.
* The shares of the trunk's layer, the cuts and the detour are estimates
  from resistance per um and Elmore sums, not from a route with the trunk on
  M6 and M7, which was not made.
* The replay ran on ``4_2_cts.odb``, after the stage's timing repair and
  hold buffers, and read the target 2 ps above the stage's log. A stage run
  with the target set again after each pass was not made.
* The slew part of the cell delay uses the rise tables of each cell with an
  estimated pin load on every net.
* No flow file was changed for these readings.
