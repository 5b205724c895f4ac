.. -----------------------------------------------------------------------------
.. integration.rst: integration notes for the chip team
.. -----------------------------------------------------------------------------

================================
Goldfinch-LBA integration notes
================================

1 Design and outline
====================

Goldfinch-LBA is a flat hard block in the shape of a 4:1 strip, placed between
the host link controller to the north and the tile network stop to the south.
The AHB-Lite fabric, the chip's clock and reset and the test controller reach
it from the west, and the east edge has no pins. The zones and macro places
behind the outline are derived in the Goldfinch-LBA specification, section 12.

The figures in these notes come from run 16, the layout of release 1.1,
unless a figure names another run. Run 16 is made by one ``make signoff``
from a clean checkout, and its run record is ``runs/r16_release.rst``.
Release 1.0 was made from run 13. The two layouts share the outline, the
pins, the abstract and the pin order byte for byte, and differ in the
netlist, the clock trees, the power grid below the tag macros, the scan
chains and the timing models. Run 16 is not signed off, and section 10 lists
what is left.

The RTL of this revision mends four defects of release 1.1's behaviour
(section 10). The last finished layout is release 1.1 (run 16, commit
d445e61): the views and every layout figure in these notes are its, built
from the RTL before the mends, so the mends are in no delivered view. The
mended RTL has the same ports, and no layout of it is given.

The outline of run 16 is given below. It is the same as that of run 13 and
run 9.

==========================  ====================  ==============
Quantity                    Value                 Run
==========================  ====================  ==============
Die (width by height)       353.052 by 90.720 um  run 16
Core (width by height)      348.732 by 86.400 um  run 16
Core inset on each side     2.160 um              run 16
Origin                      South-west corner of
                            the die
==========================  ====================  ==============

The neighbours are listed below.

=====  ===========================  ==============================  =========
Edge   Neighbour                    Interface                       Clock
=====  ===========================  ==============================  =========
North  Host link controller         Host port, six CXL.cache        clk_core
                                    channels
South  Tile network stop            Tile port                       clk_half
West   Fabric                       AHB-Lite slave                  clk_fab
West   Chip clock and reset         clk_core, align, resets
West   Test controller              scan_clk, test_mode, scan_en,
                                    scan_in, scan_out
=====  ===========================  ==============================  =========

All neighbours abut the block, so each input is timed as driven by a
BUFx2_ASAP7_75t_R and each output as loaded by 4 fF.

2 Pins and routing layers
=========================

2.1 Pin sides
-------------

The pins of run 16 lie as listed below. Run 16's abstract and pin order are
the same as those of run 13 and run 9, byte for byte. Positions along the
north and south edges are x from the die's west edge, and those along the
west edge are y from its south edge. Every pin is 0.24 um long, reaching
into the block from the die edge.

=====  =====  ======  ========================================================
Edge   Pins   Layers  Placement (run 16)
=====  =====  ======  ========================================================
North  1,217  M5, M7  Host data bits 128k to 128k+127 of both data channels
                      above data slice k: slice 0 from 74.8 to 99.6 um, slice
                      1 from 100.7 to 125.4 um, slice 2 from 255.5 to 280.3
                      um and slice 3 from 281.4 to 306.1 um. The other 193
                      host pins lie above zone C, from 126.3 to 254.7 um
South  228    M5, M7  Tile port, from 126.1 to 190.4 um
West   146    M4, M6  AHB-Lite from 3.3 to 42.2 um, clk_core at 44.88 um and
                      scan_clk at 45.84 um (both M6), the resets from 48.9 to
                      50.9 um, align at 52.0 um, and test_mode, scan_en and
                      the scan ports from 53.0 to 87.1 um
East   0
=====  =====  ======  ========================================================

2.2 Pin order
-------------

The committed table ``views/goldfinch_lba_pins.txt`` lists every pin of the
final database with its interface, direction, edge, layer, position along the
edge (centre of the pin shape, in um) and order on that edge. Pins are counted
west to east on the north and south edges and south to north on the west
edge, and the table is grouped by interface: host, tile, clock, align, reset,
scan, ahb and supply. The supply rows give each M7 strap of VDD and VSS with
the x of its centre. ``make views`` writes the table from the final database
with ``flow/pin_order.tcl``.

2.3 Routing layers
------------------

The block uses the layers below.

=====  ============================================================
Layer  Use in the block
=====  ============================================================
M1     Cell pins and supply rails
M2     Supply rails and signals
M3     Signals
M4     Signals and clocks, west pins, SRAM pins and obstructions
M5     Signals, clocks, north and south pins, power straps
M6     Signals and clocks, west pins, power straps
M7     Signals and clocks, north and south pins, power straps and
       supply pins
=====  ============================================================

Signals are routed on M2 to M7 and clocks on M4 to M7. The chip may route over
the block on M8 and M9 and must route nothing on M1 to M7 inside the outline. The
abstract states this with obstructions on M1 to M7 that cover the whole
outline, beside the east edge too, where the block has no metal. The SRAMs
block M1 to M4 over their area.

3 Clocks, align and port budgets
================================

3.1 Clock entry
---------------

clk_core and scan_clk enter at mid-height on the west edge (section 2.1). The
divider registers are clocked from the clk_core root beside the clock entry,
and three clock muxes start the clk_core, clk_half and clk_fab trees. With
test_mode at 1 all three trees run from scan_clk and the dividers are
bypassed. The host link controller and the tile network stop must take their
clocks from the same root as clk_core.

The trees of run 16 reach their registers as listed below. The mean arrival is
the one that the port budgets count from, measured by the sign-off run of run
16 from the clk_core pin. It is the mean over each clock's registers that the
sign-off clock check records for each corner, and from which it measures the
port registers' skew. The insertion and skew figures come from the project's
clock check (``scripts/check_clocks.tcl``) on run 16, and the insertion is
the latest arrival at a register of the tree.

==================================  ========  ========  ========  ======
Figure (ps)                         SS        TT        FF        Target
==================================  ========  ========  ========  ======
Mean arrival, clk_core registers    358.1     287.9     251.0
Mean arrival, clk_half registers    342.8     262.2     217.8
Mean arrival, clk_fab registers     375.8     270.7     210.6
clk_core insertion                  418.6     338.6     297.1     350
clk_half insertion                  382.7     295.0     246.7     420
clk_fab insertion                   407.0     293.2     228.4     420
Skew within clk_core                89.2      77.5      72.9      80
==================================  ========  ========  ========  ======

The clk_core insertion and skew misses at SS are open items (section 10).
The skew between clk_core and a divided clock is within 67.0 ps at every
crossing register pair, against 80 ps, in both modes and at every corner
(run 16).

3.2 Divided clocks at the tile and AHB-Lite ports
-------------------------------------------------

clk_half (clk_core divided by 2) times the tile port and clk_fab (divided by
4) the AHB-Lite slave. Every divided edge is a rising edge of clk_core at the
clk_core pin. After align is sampled at 1 on clk_core edge E, clk_half rises
on edges E + 4 + 2k and clk_fab on edges E + 4 + 4k, as the Goldfinch-LBA port
and register guide, section 6.1, states with the phase after rst_core_n.
Inside the block clk_half reaches its registers earlier than clk_core
reaches its own, by 15.3 ps at SS, 25.7 ps at TT and 33.2 ps at FF. clk_fab
reaches them 17.8 ps later than clk_core at SS, and 17.2 and 40.5 ps earlier
at TT and FF (run 16, from the mean arrivals above).

The tile network stop divides its clk_half from the same root with the same
align pulse, so that its clk_half rises on the same clk_core edges as the
block's, and any divided clock of the host link controller or the fabric takes
the same pulse. The divided edges between E and E + 6 are not stated, so the
ports on the divided clocks must be idle across an align pulse (section 3.3).
The release of rst_core_n loads the divider phase without an align pulse. The
stop's divider must follow the same rule, or the chip must pulse align once
after rst_core_n and before any traffic.

3.3 align
---------

align is a pulse synchronous to clk_core, distributed from one source to the
block and to both neighbours. Its budget is 35% of the clk_core period (411.6
ps), and it is captured by one flop on the clk_core tree. The block ignores
align while rst_core_n is asserted and on edges R and R + 1 of the guide's
numbering. Successive pulses must be at least eight clk_core cycles apart.
While the dividers move to a new phase they hold their state for up to three
clk_core cycles, so that clk_half then rises at most five clk_core cycles
apart and clk_fab at most seven, and no divided phase is shortened. The tile
port and the AHB-Lite slave must be idle (no flit, credit, grant or transfer)
from edge E to E + 8 of an align pulse.

3.4 Port budgets
----------------

The port budgets are listed below. For an input, the neighbour's output must
reach the pin within the budget after the clock edge, and must not change
before the edge. For an output, the neighbour's path from the pin to its
register, setup included, must fit in the budget, and its shortest path from
the pin must cover its register's hold time. Both count from the mean arrival
of the port's clock at the block's registers. The stand-alone SDC of each mode
names the register that stands for that arrival (section 9.2).

=============  ========  =========  ===============  ==========  ======
Ports          Mode      Clock      Share of period  Budget      Ways
=============  ========  =========  ===============  ==========  ======
host_*         func      clk_core   45%              529.2 ps    in, out
tile_*         func      clk_half   40%              940.8 ps    in, out
ahb_*          func      clk_fab    50%              2,352 ps    in, out
align          func      clk_core   35%              411.6 ps    in
scan_in,       func      clk_core   50%              588 ps      in, out
scan_out
Every port     shift     scan_clk   40%              2,000 ps    in, out
=============  ========  =========  ===============  ==========  ======

In func mode scan_en holds the chains still, but scan_out still shows the
last flop of each chain, so the scan ports keep a clk_core budget. The resets
have no budget. They are asynchronous, and inside the block their paths to
the synchronizers are bounded to 588 ps in func and 500 ps in shift.

4 Tile network stop
===================

The tile port is credit based in both directions, and its rules are given in
the Goldfinch-LBA port and register guide, section 3.5. The stop has the
duties below, which keep the two ends' credit counts equal to the free slots
across all resets.

- The stop clears its request credit count whenever rst_core_n or rst_half_n
  is asserted, so it must receive both resets. It then holds no credit and
  sends no flit until the agent returns one.
- Both senders start at zero credits. The agent holds no grant credit after
  either reset. The stop returns one grant credit (a tile_gnt_credit pulse) for
  each free slot of its grant buffer once it is out of reset, at most one a
  clk_half cycle. The agent counts grant credits in 8 bits, so the grant
  buffer may hold at most 255 grants.
- After rst_half_n alone the stop starts returning its grant credits 8
  clk_half cycles after the release, or at the agent's first request credit if
  that comes sooner. After rst_core_n it waits for the agent's first request
  credit. This is the stop behaviour that the testbench checks, and a stop
  that returns credits earlier is not covered by it.
- The agent returns one request credit for each free ingress slot once it is
  ready, at most one a clk_half cycle. After rst_core_n it is ready when the
  clearing pass (256 clk_core cycles) has ended and rst_half_n is released,
  and it then returns eight. After rst_half_n alone it returns credits only
  for the free slots, and one more as each queued request is taken.
- Grants that were queued at a reset of rst_half_n alone answer requests that
  were accepted before it. The agent sends them after the reset as grant
  credits arrive, and the stop must deliver them.
- The stop synchronizes rst_half_n on its clk_half, as the agent does. A flit
  that is valid on the port on a clk_half edge at which rst_half_n still reads
  1 at the pin is accepted by the agent, and the stop must expect its grant
  after the reset. A grant on the port at the clk_half edge on which
  rst_half_n first reads 0 at the pin has been sent and is not sent again, so
  the stop must take it. The stop must send no flit once its own pin reads 0,
  because the agent may or may not take such a flit. Anything on the port
  while rst_core_n is asserted is void.
- Grant credits must not wait for any progress on the host port. A snoop
  waits while a grant for its line sits in the agent's egress queue, so a stop
  that withheld grant credits until the host answered would stall snoop
  responses for good.
- The two flits of a compare-and-swap are sent back to back, and each uses a
  credit.

5 Host link controller
======================

The agent uses a subset of CXL.cache, whose messages and encodings are given
in the Goldfinch-LBA port and register guide, sections 2.2 and 4. The design
relies on the host behaviour below, and the testbench's host model follows
it.

- Each RdOwn is answered by one GO (state E or M) and one H2D data message
  with its CQID, in either order and at any distance.
- Each DirtyEvict is answered by one GO_WritePull, with the DirtyEvict's
  CQID. That CQID is the entry number with bit 11 set. The host accepts the
  write-back data even for a line that a snoop has already taken from the
  agent (the data then equals the snoop data), and for a line that the agent
  held in E and did not modify, which happens for a line that ran without a
  cache way.
- No snoop passes a GO to the same line. A snoop that the host sends after a
  GO arrives after that GO.
- The host may hold a RdOwn while a snoop or a write pull of the same line is
  open. The agent answers a snoop that it takes before the GO of the fetch at
  once, with RspIHitI. A snoop taken on the same clk_core edge as the GO may
  be answered RspIHitI or after the install with the line's state, and the
  link controller must accept either. One taken on a later edge is answered
  after the install.
- Ready on any channel may be low for any time. The agent holds its messages
  and loses none.

The agent has ``TRACKER_ENTRIES`` entries (8), whose numbers are the RdOwn
CQIDs (0 to 7). The DirtyEvict CQIDs are 0x800 to 0x807. The TRACKER register
gives the number of entries. A GO or data is taken once its RdOwn has been
queued for the pins, and a GO_WritePull once its DirtyEvict has. The link
controller must not answer a request before it has taken it, and such an
answer is not detected once the request has been queued.

Two properties of the agent need care at the chip level. A snoop response can
be delayed without bound while a grant for the snooped line waits at the tile
port, which happens while rst_half_n is asserted or while the stop withholds
grant credits. The delay ends when the grant leaves. rst_core_n discards all
lines that the agent holds, modified lines included, so the host link must be
reset together with it, or the contents of those lines treated as lost.

6 Fabric and registers
======================

The register block is an AHB-Lite slave on clk_fab with 32-bit word
transfers. Its register map is given in the Goldfinch-LBA port and register
guide, section 5. A read takes one wait state and a write none. ahb_hresp is
always OKAY, and ahb_haddr bits 31 to 12 and ahb_htrans bit 0 are not used.
The registers are held in clk_core, so rst_fab_n resets only the transfer in
progress and leaves the registers as they are.

7 Resets and test
=================

7.1 Resets
----------

The chip may assert any reset asynchronously and release the three in any
order, because the block synchronizes each one. The minimum lengths and what
each reset alone does at the ports are listed below, after the Goldfinch-LBA
port and register guide, section 6.2.

==========  ==================  ===============================================
Reset       Minimum length      Alone, at the ports
==========  ==================  ===============================================
rst_core_n  16 clk_core cycles  Every port. Host valids and readys and
                                tile_gnt_valid are 0 and no request credit is
                                returned until the clearing pass of 256
                                clk_core cycles after the release has ended.
                                The pass holds only the host and tile ports,
                                and the AHB-Lite slave leaves reset as after
                                rst_fab_n alone, with ahb_hreadyout at 1 in
                                reset. All lines that the agent held are lost
rst_half_n  8 clk_core cycles   The tile port only. tile_gnt_valid is 0 and no
                                request credit is returned. Queued requests,
                                unsent grants, lines and waiters stay, and the
                                host port keeps working, but a snoop to a line
                                with a queued grant waits for the grant
rst_fab_n   16 clk_core cycles  The AHB-Lite slave only. ahb_hreadyout stays 1,
                                and a transfer started meanwhile is ignored (a
                                write changes nothing and a read returns 0).
                                The registers stay
==========  ==================  ===============================================

rst_half_n and rst_fab_n are synchronized for assertion and release, and each
reaches its domain's flops on the third edge of the domain's clock (clk_half
or clk_fab) that samples the pin at its new level. The first AHB-Lite address
phase that the agent acts on after rst_fab_n is therefore the one sampled on
the third clk_fab edge that reads rst_fab_n at 1. A release of rst_half_n
during the clearing pass does not shorten the pass.

7.2 Test
--------

In functional operation test_mode and scan_en are 0. For scan shift both are
1, all three clock trees run from scan_clk at up to 200 MHz and the dividers
are bypassed. The block has 16 chains, from scan_in[15:0] to scan_out[15:0].
The chains of run 16 are listed below.

===================  ==========  =======================
Chains               Tree        Flops in each (run 16)
===================  ==========  =======================
0                    clk_half    221
5                    clk_fab     76
1 to 4 and 6 to 14   clk_core    1,009
15                   clk_core    1,010
===================  ==========  =======================

In run 13 the clk_fab chain was chain 4, so the test program must take the
chain order from the layout that it tests. The ASAP7 scan flop has only an
inverted output, so values invert along a chain. Run 16's chains passed the
shift simulation of ``scripts/scan_shift_sim.sh`` on the final netlist,
17,896 bits through all 16 with none wrong.

8 Power
=======

8.1 Supply pins and grid
------------------------

The supply pins VDD and VSS are the block's M7 straps. Each is 0.544 um wide
and runs from y = 2.151 to 88.569 um, and each net has 33 of them, one every
10.8 um, with VSS and VDD side by side 1.088 um apart (centres). The first
VSS strap is centred at x = 4.160 um and the last VDD strap at x = 350.848 um
(run 16). The layers of the grid are listed below.

=====  ==========  =========  ===============  ================================
Layer  Direction   Width      Pitch per net    Role
=====  ==========  =========  ===============  ================================
M1     Along rows  0.018 um   0.54 um          Rails on the rows
M2     Along rows  0.018 um   0.54 um          Rails on the rows
M5     Vertical    0.12 um    5.4 um           Straps, also over the macros,
                                               joined to their M4 supply pins
M6     Horizontal  0.288 um   5.4 um           Straps
M7     Vertical    0.544 um   10.8 um          Top straps and supply pins
=====  ==========  =========  ===============  ================================

Every M2 rail reaches a via stack to M5 at least every 5.4 um, the M5 strap
pitch, and the grid stage stops if one does not. All 1,864 rails of run 16
pass. The keep-out that the grid sets around each SRAM is 2.160 um wide on
the west, north and east sides and 2.025 um, half a row less, on the south
side. At the full width the ground rail at y = 64.800 um, along the south
edge of the tag macros' halo, lost its seven stacks under the tags in run 13
(``runs/r14d_vss_rail.rst``). In run 16 it has a stack under every VSS M5
strap from x = 159.06 to 191.46 um.

8.2 Feeding the grid
--------------------

The chip connects to the block from M8. The chip's M8 straps of each net must
cross the block's M7 straps of that net at most 20 um apart along each strap,
with vias at every crossing, in rows centred on the core height. For the
core of run 16 that puts the rows 13.2, 33.2, 53.2 and 73.2 um above the core's
south edge (15.36, 35.36, 55.36 and 75.36 um above the die's). The drops of
the two levels add, so the chip's drop from its bumps to these crossings must
be budgeted on top of the block's share of the 18.9 mV limit (3% of 0.63 V at
SS).

8.3 Power and static drop
-------------------------

The figures below come from the sign-off run of run 16, on the workload run
(test=workload) in func mode at SS. They rest on the typical-only SRAM models
and the SRAM power budgets of the Goldfinch-LBA specification, section 11.1,
so they are estimates. The switching activity comes from a simulation without
cell delays, so glitch power is left out.

========================  ===============================  ==============
Figure                    Value                            Run
========================  ===============================  ==============
Total power               35.76 mW (estimate)              run 16
SRAM power                17.39 mW (estimate)              run 16
Clock network power       8.57 mW (estimate)               run 16
Leakage power             3.02 mW (estimate)               run 16
Static drop on VDD        5.01 mV, 0.80% (estimate)        run 16
Static drop on VSS        5.00 mV, 0.79% (estimate)        run 16
========================  ===============================  ==============

The sign-off drop analysis held each net at its supply along all 33 of its M7
straps, so it leaves out the drop along the M7 straps between the chip's feed
rows. The Goldfinch-LBA specification, section 12.6, estimates that part at
22 uV for each mW, about 0.8 mV at the workload's power of run 16.

9 Hand-off views
================

9.1 Views
---------

The views are written from the final database that sign-off judges
(``build/goldfinch_lba/final.odb``), each in an OpenROAD session of its own.
The finishing stage (``make finish``) writes the GDS, the netlist and the
parasitics, and ``make views`` writes the rest, checks each stand-alone SDC
and copies the committed views to ``views/``. Sign-off compares the committed
views with the ones just built. The views are listed below.

==========  ==========================================  ======================
View        File                                        Corners and modes
==========  ==========================================  ======================
GDS         ``build/goldfinch_lba/final.gds``
Netlist     ``build/goldfinch_lba/final.v``, with scan
SPEF        ``build/goldfinch_lba/final.spef``          The kit's single RC
                                                        model
LEF         ``views/goldfinch_lba.lef``
Liberty     ``views/goldfinch_lba_SS.lib``,             SS, TT and FF, func
            ``views/goldfinch_lba_TT.lib``,
            ``views/goldfinch_lba_FF.lib``
SDC         ``build/goldfinch_lba/views/``              func and shift
            ``goldfinch_lba_func.sdc`` and
            ``goldfinch_lba_shift.sdc``
Pin order   ``views/goldfinch_lba_pins.txt``
==========  ==========================================  ======================

The ASAP7 extraction rules hold one RC model, so there is a single SPEF and no
separate minimum and maximum RC corner. Sign-off times the slow and the fast
corner with the same parasitics.

The abstract holds every signal pin, the VDD and VSS straps on M7 as supply
pins, and obstructions on every layer that the block uses, each covering the
whole outline. The abstract, the timing models and the pin order name their
generator in their first line.

The divider phase flops (``phase`` in ``u_clock_reset``) have no reset,
because they run through reset. A four-state gate-level simulation of the
netlist must give them a start value, or they stay unknown for good.

9.2 Stand-alone SDC
-------------------

Each stand-alone SDC is written from the project's SDC of its mode, with every
number and object resolved and no Tcl variable or expression left. It holds
the clocks, the generated clocks with their phase given as clk_core edges, the
case analysis, the port budgets, the drivers and loads, and the exceptions
with their reasons. A port budget counts from the clock arrival at a named
reference register, the register of the port's clock nearest that clock's
mean arrival over SS, TT and FF. ``make views`` reads each SDC in OpenSTA
against ``final.v`` and fails on any warning. Both modes of run 16 read
without one.

Read with ``final.v`` and ``final.spef`` of run 9 at SS, each stand-alone SDC
gave the same worst setup slack as the project's SDC of its mode, and a worst
hold slack within 1.1 ps of it (18.2 against 19.1 ps in func, -0.8 against
-1.9 ps in shift). The difference comes from the reference register, which the
project's SDC chooses for one corner at a time. These figures are run 9's, as
this comparison was not repeated on run 13 or run 16.

9.3 Timing models
-----------------

Each timing model is a Liberty cell ``goldfinch_lba`` in a library of its
corner (``goldfinch_lba_SS`` and so on), written for func mode from the
final database and SPEF. The SDC is read without its driving cells, loads and
port budgets, so the arcs count from ideal pins. The models follow the rules
below.

- Every arc relates to clk_core, the block's only clock pin in func mode.
- Each input has a setup and a hold arc, the worst over the registers it
  reaches. They include the block's derates (0.95 early, 1.05 late), as
  sign-off times them, and the chip applies no check derate to them.
- Each registered output has a clock-to-output arc with a table over the load
  (1.44 to 92.16 fF). These arcs and the clock tree arcs are nominal, so the
  chip's own cell derates apply to them as to any cell.
- clk_core carries minimum and maximum clock tree arcs to the clk_core
  registers. The divider registers, clocked at the root, are left out.
- The resets, test_mode, scan_en, scan_clk, the unread inputs and the
  constant outputs carry no arc.
- VDD and VSS are supply pins, and the area is that of the die.

The clock tree arcs of run 16 are listed below.

==========================  ========  ========  ========
Arc (ps, rise)              SS        TT        FF
==========================  ========  ========  ========
min_clock_tree_path         308.0     244.9     211.0
max_clock_tree_path         393.0     318.8     280.4
==========================  ========  ========  ========

The tile and AHB-Lite arcs relate to clk_core too, although their registers
run on clk_half and clk_fab. At the chip these ports therefore need the
multicycle relations below, counted in clk_core cycles, so that each path
gets the divided period and its hold stays on the same edge.

===========================  =================================  ==========
Ports                        Multicycle (chip SDC)              Hold
===========================  =================================  ==========
tile_* inputs                -setup 2 -end                      -hold 1 -end
tile_* outputs               -setup 2 -start                    -hold 1 -start
ahb_* inputs                 -setup 4 -end                      -hold 3 -end
ahb_* outputs                -setup 4 -start                    -hold 3 -start
===========================  =================================  ==========

9.4 Timing models against the netlist
-------------------------------------

Each model was checked against the full netlist at SS and FF with
``scripts/compare_views.tcl``, as ``make compare-views`` runs it. The
netlist figures come from OpenSTA on ``final.v`` and ``final.spef`` with the
project's func SDC and no uncertainty. Each input is launched from clk_core
with no delay, its setup is one clk_core period less the setup slack, and
its hold is the negated hold slack. The clock-to-output figure is the
arrival at the pin under 4 fF, without derates, and the model's table is
read at the same load. The results of run 16's views are listed below, rise
and fall.

======================  ============  ======  ================  ================
Port                    Arc           Corner  Model (ps)        Netlist (ps)
======================  ============  ======  ================  ================
host_h2d_req_valid      Setup         SS      -121.7 / -93.4    -121.7 / -93.4
host_h2d_req_valid      Hold          SS      238.3 / 233.1     238.3 / 233.1
host_h2d_req_valid      Setup         FF      -127.7 / -118.3   -127.7 / -118.3
host_h2d_req_valid      Hold          FF      200.3 / 200.1     200.3 / 200.1
tile_req_valid          Setup         SS      148.8 / 141.7     148.8 / 141.7
tile_req_valid          Hold          SS      256.9 / 267.7     256.9 / 267.7
tile_req_valid          Setup         FF      68.7 / 55.2       68.7 / 55.2
tile_req_valid          Hold          FF      172.7 / 175.5     172.7 / 175.5
ahb_hwrite              Setup         SS      -86.0 / -51.3     -86.0 / -51.3
ahb_hwrite              Hold          SS      284.2 / 221.8     284.2 / 221.8
ahb_hwrite              Setup         FF      -65.6 / -58.3     -65.6 / -58.3
ahb_hwrite              Hold          FF      164.8 / 138.4     164.8 / 138.4
align                   Setup         SS      -73.7 / -24.2     -73.7 / -24.2
align                   Hold          SS      169.9 / 133.5     169.9 / 133.5
align                   Setup         FF      -97.0 / -84.1     -97.0 / -84.1
align                   Hold          FF      153.4 / 148.8     153.4 / 148.8
host_d2h_req_valid      Clock to out  SS      546.2 / 552.7     545.3 / 552.0
host_d2h_req_valid      Clock to out  FF      351.4 / 349.6     351.2 / 349.4
tile_gnt_flit[0]        Clock to out  SS      512.1 / 505.0     512.1 / 505.0
tile_gnt_flit[0]        Clock to out  FF      303.9 / 304.8     303.9 / 304.8
ahb_hrdata[0]           Clock to out  SS      605.4 / 582.2     605.4 / 582.2
ahb_hrdata[0]           Clock to out  FF      323.1 / 316.8     323.1 / 316.8
======================  ============  ======  ================  ================

The model and the netlist agree within 0.9 ps at SS and within 0.2 ps at FF
(run 16). The largest difference, on host_d2h_req_valid, is the
straight-line reading of the load table between 2.88 and 5.76 fF.

10 Open items
=============

The hand-off views (``views/``) and the figures of these notes are release
1.1's, run 16, built from the RTL before the mends. Release 1.1 gives SIGNOFF
PASS from the sign-off command, also with ``--release``, and is not signed
off, because the project's clock check misses two of the specification's
clock targets:

============================  ====================================================
Item                          Release 1.1 (run 16)
============================  ====================================================
Clock trees                   clk_core insertion 329.4 to 418.6 ps and skew 89.2
                              ps at SS, against 350 and 80 ps. Both are met at
                              TT and FF, and every crossing register pair is
                              within 80 ps at every corner in both modes (67.0
                              ps at most, shift mode at FF)
============================  ====================================================

Release 1.1's netlist and views carry four defects that the RTL of this
revision mends:

* A CAS is paired with a following CAS_SWAP of another tile or tag, so the
  swap is done where both should be refused with RETRY.
* A barrier walk may grant a waiter of the next generation, and may then
  hang the agent, when an earlier walk of the same line still owes grants.
* A barrier walk may grant a waiter of the next generation when two
  completions of one line reach the release controller in consecutive core
  cycles.
* A clean line may be dropped as a victim while a grant of it waits to
  leave, so the grant leaves for a line that the agent no longer holds.

The mends are in no delivered view. No layout of the mended RTL is given.
The last, run 30, passes LVS, routing and hold and meets every clock
target but the clk_core insertion at SS (372.7 ps, below release 1.1's
418.6 ps), but misses setup at SS by 9.3 ps on 2 endpoints and the slew
limit on 15 pins. The run table (``runs/index.rst``)
and the run records give each layout's figures.

Paths that start at an SRAM are timed on the SRAMs' typical-only models, so
their setup figures are estimates too.

The sign-off run of run 16 traced the GDS's metal and vias to the cells'
pins, because the kit has no LVS deck, and extracted no device. Its DRC deck
ran on 72 of the die's 360 windows and passed there, and it does not judge
the markers in 16 rules that stock blocks break too. The SRAMs have no
layout in the kit and are checked as their LEF pins. Hold, slew and output
hold are met in both modes at every corner, and the worst hold slack is
+5.0 ps in shift mode at FF.
