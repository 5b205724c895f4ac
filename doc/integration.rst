.. -----------------------------------------------------------------------------
.. integration.rst: integration notes for the chip team
.. -----------------------------------------------------------------------------

================================
Goldfinch-LBA integration notes
================================

1 Placement
===========

Goldfinch-LBA is a flat block in the shape of a 4:1 strip. It is placed
between the host link controller, which lies north of it, and the tile network
stop, which lies south of it. The clock, align, reset, test and AHB-Lite pins
are on the west edge, and the east edge has no pins. The outline, the zones and
the macro places are derived in the Goldfinch-LBA specification, section 12.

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

2 Pins and layers
=================

The pins are placed as listed below. Positions are given for the minimum
outline (336.96 by 84.24 um core), and move with the zones if the outline
grows.

=====  =====  ======  =========================================================
Edge   Pins   Layers  Placement
=====  =====  ======  =========================================================
North  1,217  M5, M7  Host data bits 128k to 128k+127 of both data channels
                      above data slice k. Each slice is 46.3 um wide; slices
                      0 and 1 start 27.0 um from the west end of the core and
                      slices 2 and 3 at 244.3 um. The other 193 host pins lie
                      above zone C, between 119.6 and 244.3 um
South  228    M5, M7  Tile port, in the western half of zone C (119.6 to
                      about 182 um)
West   146    M4, M6  clk_core and scan_clk at mid-height. AHB-Lite pins
                      below them, align, resets and test pins above
East   0
=====  =====  ======  =========================================================

Signals and clocks are routed on M1 to M7 only, so the chip can route over the
block on M8 and above. The supply pins are described in section 8.

.. note::

   Not yet run in this revision. The pin order file, with the edge, layer and
   position of every pin, is written by the flow and named here from its run.

3 Clocks and align
==================

The block takes clk_core from the chip's clock root and divides clk_half and
clk_fab from it. The host link controller and the tile network stop must take
their clocks from the same root. The stop divides its clk_half with the same
align pulse, so that its clk_half rises on the same clk_core edges as the
block's. Any divided clock of the link controller takes
the same align pulse as well. The phase that follows an align pulse, and the
phase after rst_core_n, are given in the Goldfinch-LBA port and register
guide, section 6.1.

align is a pulse synchronous to clk_core, distributed from one source to the
block and to both neighbours. The insertion delays inside the block are held
to the targets of the Goldfinch-LBA specification, section 8.3. The timing
views carry the built latencies, so that the chip can balance the neighbours'
port registers against the block's.

The port budgets are listed below. The neighbour's output must reach the pin
within the budget after the clock edge, and the neighbour's path from the pin
to its register, setup included, must fit in the budget. Both count from the
mean clock arrival at the port registers.

=============  =========  ===============  ==========
Interface      Clock      Share of period  Budget
=============  =========  ===============  ==========
Host port      clk_core   45%              529.2 ps
Tile port      clk_half   40%              940.8 ps
AHB-Lite       clk_fab    50%              2,352 ps
align (input)  clk_core   35%              411.6 ps
=============  =========  ===============  ==========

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
  after the reset. The stop must send no flit once its own pin reads 0,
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
  once, with RspIHitI. A snoop that crosses that GO, for example while the GO
  waits in the agent's input buffer, may therefore be answered with RspIHitI,
  or after the install with the line's state, and the link controller must
  accept either.
- Ready on any channel may be low for any time. The agent holds its messages
  and loses none.

The agent has ``TRACKER_ENTRIES`` entries (8), whose numbers are the RdOwn
CQIDs (0 to 7). The DirtyEvict CQIDs are 0x800 to 0x807. The TRACKER register
gives the number of entries. A GO or data that arrives before its RdOwn has
left the agent, or a GO_WritePull before its DirtyEvict, is dropped and sets
STATUS.PROTOCOL_ERROR, so the link controller must not answer ahead of the
request.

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
guide, section 5. The registers are held in clk_core, so rst_fab_n resets only
the transfer in progress and leaves the registers as they are.

ahb_hreadyout is 1 during every reset, and a transfer started then is ignored.
After rst_fab_n the first address phase that the agent acts on is the one
sampled on the second clk_fab edge after the pin reads 1. The fabric must
hold off until then, or expect that transfer to be ignored. ahb_hresp is
always OKAY, and ahb_haddr bits 31 to 12 and ahb_htrans bit 0 are not used.

7 Resets and test
=================

The minimum lengths of the three resets are given in the Goldfinch-LBA port
and register guide, section 6.2. The chip may assert any of them
asynchronously and release them in any order, because the block synchronizes
each one.

The release of rst_core_n loads the divider phase without an align pulse. The
stop's divider must follow the same rule, or the chip must pulse align once
after rst_core_n and before any traffic, so that both ends agree.

In functional operation test_mode and scan_en are 0. For scan shift both are
1, all three clock trees run from scan_clk at up to 200 MHz and the dividers
are bypassed. The block has 16 chains, from scan_in[15:0] to scan_out[15:0].
Their lengths are given in the Goldfinch-LBA specification, section 10.3.

8 Power
=======

The supply pins VDD and VSS are the block's M7 straps. They are 0.544 um wide,
run over the whole core height, and each net has one every 10.8 um. The chip
connects to them from its M8 straps.

The chip's M8 straps of each net must cross the block's M7 straps of that net
at most 20 um apart along each strap, with vias at each crossing. The block's
drop analysis is fed at those crossings, in rows 20 um apart and centred on
the core height, and it is held to the drop limit and the SRAM power budgets
of the Goldfinch-LBA specification, section 11.1. The drops of the two levels
add, so the chip's drop from its bumps to these crossings must be budgeted on
top of the block's share.

9 Hand-off views
================

The block is handed over when its GDS, netlist, constraints for each mode,
timing views and pin order pass sign-off together in one clean run. The views
are listed below.

==========  ===========================================  ====================
View        Content                                      Corners and modes
==========  ===========================================  ====================
GDS         Final layout
LEF         Abstract with pins, supply pins on M7 and
            obstructions on M1 to M7
Liberty     Timing view of the block, one corner for     SS and FF, func
            each session
Netlist     Final Verilog netlist, with scan
SPEF        Parasitics extracted from the final layout
SDC         Constraints of the block                     func and shift
Pin order   Edge, layer and position of every pin
==========  ===========================================  ====================

The timing views rest on typical-only SRAM models derated by 10%, so their
figures are estimates.

.. note::

   Not yet run in this revision. The make targets that build each view and
   the file names of the views are entered here from the flow's run.
