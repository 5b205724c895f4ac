.. -----------------------------------------------------------------------------
.. specification.rst: Goldfinch-LBA datasheet, floorplan and clocking
.. -----------------------------------------------------------------------------

===========================
Goldfinch-LBA specification
===========================

1 Design
========

Goldfinch-LBA is the lock and barrier offload agent that sits beside one
CXL.cache host link of the accelerator. Compute tiles send lock, barrier,
compare-and-swap and fetch-add requests to it over the tile port. The agent
fetches the lines that hold those variables from the host in E or M, executes
the operations locally, queues the waiters of each line, hands a released lock
to its next waiter and releases a completed barrier to all of its waiters.

The host may snoop any line at any time. No grant leaves for a line that the
agent does not hold in M or E, and a snooped line that still has waiters is
fetched again before its next grant.

The block is one flat level, ``goldfinch_lba``, in the ASAP7 PDK at 850 MHz.
It holds about 50,000 placed cells and nine SRAM macros, and it divides
clk_half (by 2) and clk_fab (by 4) from clk_core on the block. It is not
partitioned, because a partition would add boundary budgets and a second tree
level to an 80 ps crossing skew target. Cell counts in this document are
estimates until the first synthesis (section 13.2).

The ports, flit formats, host messages and registers are specified in the
Goldfinch-LBA port and register guide, which is the external contract of the
block. This document gives the design behind that contract.

2 Units
=======

2.1 Unit list
-------------

The block is divided into the units below. Each is one module, or a few.

===================  ==============  ============================================
Unit                 Clock           Function
===================  ==============  ============================================
``host_port``        clk_core        Six CXL.cache channels, each valid/ready
                                     with a registered skid buffer on both sides
``tracker``          clk_core        ``TRACKER_ENTRIES`` entries (16 planned, 8
                                     to 24 allowed). Each holds the fetched
                                     line's address, its cache slot, separate GO
                                     and data flags, the parked request, the
                                     victim's address and state, and a 512-bit
                                     line buffer. The entry number is the CQID
``line_cache``       clk_core        256 lines in 128 sets of two ways. Tags in
                                     two 128x64 macros, data in four 256x128
                                     macros. LRU, dirty and waiter bits of all
                                     lines in flops
``atomic_unit``      clk_core        64-bit compare-and-swap and fetch-add, lock
                                     and barrier word updates, row forwarding
``waiter_manager``   clk_core        Queue table in a 256x34 macro, 512-entry
                                     waiter pool in two 256x32 macros behind a
                                     write buffer, pool free list in flops
``release_ctrl``     clk_core        Handoff of a released lock to its head
                                     waiter, and the barrier walk
``agent_pipeline``   clk_core        Issue arbitration and stages P0 to P5,
                                     shared by all operations
``tile_port``        clk_half and    Flit registers and credit counters on
                     clk_core        clk_half. The 8-flit ingress queue and the
                                     egress queue on clk_core
``reg_block``        clk_fab and     AHB-Lite slave on clk_fab. The registers
                     clk_core        are held in clk_core
``clock_reset``      all             Dividers, clock muxes, clock gates and reset
                                     synchronizers, each behind a wrapper
``sram_*``           clk_core        One wrapper for each macro type, with its
                                     clock gate
===================  ==============  ============================================

2.2 Operations
--------------

A lock or barrier variable is word 0 of its own line, and its waiters queue on
that line. Compare-and-swap and fetch-add work on any 64-bit word. A 128-bit
flit cannot carry a line address and two 64-bit operands, so a compare-and-swap
takes two request flits (CAS and CAS_SWAP) and every other request takes one.
The effect and grant of each request kind, and the cases in which a request is
refused with a RETRY grant, are given in the Goldfinch-LBA port and register
guide, sections 3.2 and 3.3.

3 Issue pipeline
================

3.1 Stages
----------

One in-order pipeline on clk_core serves tile requests, snoops, fills, replays
of parked requests and steps of the barrier walk. The issue stage starts at
most one operation a core cycle. Each SRAM is read and written in a fixed
stage, so that the issue rule alone keeps two operations off one macro in the
same cycle.

The stages are listed below.

=====  =========  =============================================================
Stage  Name       Work
=====  =========  =============================================================
P0     Issue      Arbitration among snoop, fill, replay, release walk and tile
                  request
P1     Tag read   Both tag macros read, tracker address match
P2     Compare    Hit and way, line state, data-bank read and queue-table read
                  issued
P3     Execute    Atomic unit, queue head taken, pool read issued
P4     Grant      Pool entry taken, grant or host message formed
P5     Write      Data bank, tag, queue table and pool written
=====  =========  =============================================================

The data banks have no write mask, so a bank write replaces a whole 128-bit
row (words 2k and 2k+1 of bank k), and the row is the unit of every data
hazard. The tag macros are written only by fills, evictions and snoops,
because the dirty and waiter bits are flops.

3.2 Stalls and bypasses
-----------------------

The pipeline has exactly the stalls and bypasses below, and the
``issue_pipeline`` model holds it to them.

====  ======  =================================================================
Name  Kind    Rule
====  ======  =================================================================
S1    Stall   Issue waits while an operation's fixed-stage access to a macro
              would meet another operation's access to the same macro.
S2    Stall   A snoop, a fill, a victim copy or a refetch waits at issue while
              an operation in P1 to P5 will write the same line's data, tag or
              queue.
S3    Stall   An operation that makes a grant or a host message issues only
              after it has reserved a slot in the egress queue (with a grant
              credit) or in the D2H channel's buffer. The release walk pauses
              otherwise.
S4    Stall   A snoop waits at issue while the egress queue or the grant flit
              register holds a grant for its line. No tile request or walk
              step on that line issues meanwhile.
B1    Bypass  A data-bank read takes the newest pending row from any operation
              in P3 to P5 that will write the same row.
B2    Bypass  A queue-table read takes the pending head, tail and count, and a
              pool read the pending link, from any operation in P3 to P5 and
              from the pool write buffer that will write the same slot or
              entry.
B3    Bypass  The P2 compare takes the pending tag state and the tracker
              allocations of the operations in P3 to P5 on the same set.
====  ======  =================================================================

B1 lets back-to-back atomics on one line forward in one core cycle. B3 covers
an operation issued one or two cycles behind a snoop or a miss of the same
line. Without it a fetch-add behind a SnpInv reads the old tag in P1, hits on
a line that the snoop is taking, and loses its increment. Two close misses to
one line would likewise both allocate tracker entries. S4 covers a grant that
has left P5 but not the port, and that S2 therefore no longer protects.

3.3 Misses, fills and victims
-----------------------------

A request that misses allocates a tracker entry, picks the LRU way that has no
waiters and no fetch in progress, and is parked in the entry, which sends
RdOwn. The victim's tag becomes unhittable at once. A clean victim is dropped.
A dirty victim is copied into the entry's line buffer and written back with
DirtyEvict. Until its write pull ends, the entry answers a snoop to the victim
from the line buffer, and a tile request to the victim is refused.

The fill is written to the data banks as it arrives. The tag is set, the
parked request replayed and a snoop waiting on the line released only when
both the GO and all the data have arrived, and the replay issues ahead of that
snoop. A request to a line that is being fetched, and a miss with no free
entry, get a RETRY grant.

3.4 Lines with waiters
----------------------

A snooped line with waiters keeps its tag and queue in state I. Any request
that matches such a tag, including the release walk before its next grant,
fetches the line back into the same way and keeps its queue.

When both ways of a set hold lines with waiters, a request for a third line in
that set runs in a tracker entry without taking a way. The line is fetched
into the entry's line buffer, the request executes there, and the line is
written back at once (or dropped, if it is clean). Such a request that would
have to wait is refused, so nested locks cannot deadlock on a set.

3.5 Waiter queues, handoff and barrier walk
-------------------------------------------

Each cache slot (a way of a set) has a queue, whose head, tail and count are
kept in the queue table. The waiters are entries of the 512-entry pool, linked
from head to tail, and the free list of the pool is kept in flops. Queueing a
waiter writes its pool entry and the link of the old tail, and a handoff reads
the head entry. Pool writes go through a small write buffer that drains in
cycles in which the pool is not read, because a P5 write would otherwise meet
the P3 read of the operation issued two cycles later. B2 covers the entries
that wait in the buffer.

A release that hits an owned line with waiters removes the head waiter, writes
its tile number plus one to word 0 and forms its DONE grant in one pass
through the pipeline.

When a barrier completes, its queue count is saved and the release controller
walks the queue in arrival order, one grant a walk step. The walk ends after
the saved number of grants. A tile that has been released and arrives again
therefore joins the next generation behind the walk, and is not granted by
it. Each step issues like any other operation, and S3 pauses the walk while no
grant credit is free.

4 Memories
==========

4.1 Instances
-------------

Every memory is a single-port ASAP7 fake SRAM behind an ``sram_*`` wrapper on
clk_core. The instances are listed below. A cache slot number is the way and
the set (8 bits).

==================  ================  =============  ===========  ===========================
Instance            Macro             Size (um)      Address      Content of a word
==================  ================  =============  ===========  ===========================
Tag way 0 and 1     fakeram7_128x64   16.72 x 21.60  Set          Line address bits 39 to 7
                                                                  and a valid flag
Data bank 0 to 3    fakeram_256x128   16.72 x 84.00  Cache slot   Words 2k and 2k+1 of the
                                                                  line, for bank k
Queue table         fakeram7_256x34   8.93 x 42.00   Cache slot   Head and tail entry (9 bits
                                                                  each) and count (10 bits,
                                                                  0 to 512) of the queue
Waiter pool 0, 1    fakeram7_256x32   8.36 x 42.00   Entry        Waiting tile, its tag and
                                                                  opcode, and the link to the
                                                                  next entry (9 bits). Pool k
                                                                  holds entries 256k to
                                                                  256k+255
==================  ================  =============  ===========  ===========================

The macros take 7,417.5 um2 together. Their pins all lie on the left edge, on
M4, and they block M1 to M4 over their whole area.

4.2 Wrappers and timing views
-----------------------------

The SRAM Liberty is typical-only, with 218 ps from clock to data and 50 ps of
setup and of hold. Sign-off derates the macros by 10%, and the figures that
rest on them are estimates. The Liberty charges 1.345 pJ on each clock edge
whatever the chip enable, so each wrapper gates its macro's clock with the
enable through the clock-gate wrapper. The kit has no usable simulation model
for fakeram7_128x64, so the project writes a model for each macro type.

4.3 Clearing pass
-----------------

No reset reaches the SRAM contents. After rst_core_n a clearing pass writes
all 256 queue-table entries, one a core cycle, and all tags of both ways in
the first 128 of those cycles. The pool free list and the per-line flops take
their reset directly. The data banks and the pool are not
cleared, because no row or entry is read before it has been written. No port
accepts a transfer until the pass ends, and STATUS.CLEARING reads 1 meanwhile.

5 Host protocol subset
======================

5.1 Messages
------------

The agent uses the CXL.cache messages below. Their encodings and the field
widths are given in the Goldfinch-LBA port and register guide, section 2.2.

=============  =============  ========================================  ==========================
Channel        Direction      Messages                                  Fields
=============  =============  ========================================  ==========================
D2H request    Agent to host  RdOwn, DirtyEvict                         opcode, addr, cqid
D2H response   Agent to host  RspIHitI, RspIHitSE, RspIFwdM             opcode, uqid
D2H data       Agent to host  Snoop data, write-back data               uqid, data (512 bits)
H2D request    Host to agent  SnpInv. SnpData and SnpCur are treated    opcode, addr, uqid
                              as SnpInv
H2D response   Host to agent  GO (state E or M), GO_WritePull           opcode, rspdata, cqid
H2D data       Host to agent  Fill data                                 cqid, data (512 bits)
=============  =============  ========================================  ==========================

5.2 Transactions
----------------

A fetch sends RdOwn with the tracker entry number as CQID. The host answers
with one GO, whose rspdata gives the state (E or M), and one H2D data message
with the same CQID, in either order and at any distance.

An eviction of a line in M sends DirtyEvict with the entry number as CQID. The
host answers with GO_WritePull, whose rspdata is the UQID under which the
agent sends the line on the D2H data channel. The data is sent even when a
snoop has taken the victim from the line buffer in the meantime, and the host
then drops it as a copy.

A snoop gets one D2H response with its UQID. A line in M is answered with
RspIFwdM and its data under the same UQID, a line in E with RspIHitSE, and a
line that is not held with RspIHitI. The agent keeps no line in S, so a snoop
always leaves the line in I. A snoop waits at issue under S2 and S4. Once the
GO of a fetch of its line has arrived, it also waits until the line is
installed and the parked request has executed. A snoop that arrives before
that GO is answered with RspIHitI at once.

A GO, data or GO_WritePull whose CQID names no waiting entry is dropped and
sets STATUS.PROTOCOL_ERROR. The host behaviour that the design relies on is
listed in the Goldfinch-LBA integration notes, section 5.

5.3 Decisions from the protocol model
-------------------------------------

The ``host_protocol`` model settled the points below, and the design follows
them.

- A snoop waits for a fetch only from the arrival of the fetch's GO. The host
  can hold a RdOwn while a snoop of that line is open, so a snoop that waited
  for the fill before the GO would deadlock.
- A snoop that arrives before the GO belongs to an earlier owner (the host
  sends no snoop that passes a GO to the same line), so RspIHitI is correct
  for it.
- The line buffer of an evicted dirty line stays the only valid copy until the
  write pull. A snoop takes the data from it, and the entry is freed only
  after the write-back data has been sent.
- A line that runs in a tracker entry without a way is written back with
  DirtyEvict if the request modified it or the GO granted M, and dropped
  otherwise.
- The agent does not order the locks that one tile takes. Tiles must take
  nested locks in a fixed order to avoid deadlock among themselves.

6 Tile port
===========

6.1 Flit formats
----------------

The fields of both flits are summarized below. Their bit positions are given
in the Goldfinch-LBA port and register guide, section 3.1, and reserved bits
make up the rest of each flit.

=======  ========  =====  ======================================================
Flit     Field     Bits   Content
=======  ========  =====  ======================================================
Request  opcode    4      Request kind
Request  tile      6      Requesting tile, 0 to 63
Request  tag       6      Tile's own transaction tag
Request  word      3      Word within the line, for FETCH_ADD and CAS
Request  line      40     Line address
Request  operand   64     Addend, compare value, swap value or participant count
Grant    status    4      DONE or RETRY
Grant    opcode    4      Opcode of the request that is answered
Grant    tile      6      Destination tile
Grant    tag       6      Tag of the request that is answered
Grant    result    64     Result of the request, 0 for RETRY
=======  ========  =====  ======================================================

6.2 Queues and credits
----------------------

The flit registers and the credit counters run on clk_half. Accepted requests
wait in the 8-flit ingress queue and undelivered grants in the egress queue,
both on clk_core, so that rst_half_n does not clear them. S3 reserves an
egress slot and a grant credit for each grant before its operation issues, so
the depth of the egress queue does not affect correctness.

Both senders start with zero credits after either rst_core_n or rst_half_n.
Each receiver returns one credit for each free slot once it is ready, at most
one a clk_half cycle. After rst_half_n alone the queued requests keep their
slots, so the agent returns credits only for the free ones, and each queued
grant reserves a new grant credit before it leaves. The tile network stop
restarts its counters on either reset, as the Goldfinch-LBA integration
notes, section 4, require.

7 Latency and throughput
========================

7.1 Fixed latencies
-------------------

The fixed latencies are listed below, in clk_core cycles.

=============  ==========  ====================================================
Latency        Cycles      Span and condition
=============  ==========  ====================================================
Handoff        At most 10  From the release's capture to the next waiter's
                           grant on the port, for a hit on an owned line with
                           waiters and without contention
Hit            At most 10  From the capture of a request's last flit to its
                           grant on the port, without contention
Forwarding     1           From the issue of an atomic to the issue of a
                           dependent atomic on the same row (B1)
Barrier walk   2           From grant to grant, with grant credits free
Clearing pass  256         After rst_core_n
=============  ==========  ====================================================

The handoff budget below runs from the release's capture at the tile port to
its grant at the tile port, without contention.

=======  ======================================================================
Cycle    Step
=======  ======================================================================
0        Release flit captured on a clk_half edge
1        Ingress queue head visible to clk_core
2 to 6   P0 to P4. Tag, queue-table and pool reads are the three dependent
         SRAM reads
7        Grant in the clk_core egress queue
8 or 9   Grant flit registered on the next clk_half edge
=======  ======================================================================

A walk over the 63 waiters of a 64-tile barrier takes at least 126 core
cycles, and one over 512 waiters at least 1,024, because the port carries one
grant a clk_half cycle.

7.2 Throughput
--------------

The tile port carries one flit a clk_half cycle, which is one every two core
cycles, while the pipeline can issue one operation every core cycle. The rates
below are held, and the workload run measures them (the Goldfinch-LBA
verification plan, section 2.4).

================  =============  =======================  =====================
Stream            Rate           FIGURE line              Content
================  =============  =======================  =====================
Hits              1000 permille  hit_rate_permille        One-flit requests that
                                                          hit, without snoops,
                                                          including lock
                                                          acquires that queue
                                                          and releases that
                                                          hand off
Hits with snoops  500 permille   snoop_hit_rate_permille  The same, with a snoop
                                                          to other lines every
                                                          four clk_core cycles
Compare-and-swap  500 permille   cas_rate_permille        Two flits a request
================  =============  =======================  =====================

Rates are tile requests accepted per 1,000 clk_half cycles. A stream of
compare-and-swaps runs at half rate because each takes two flits. A snoop of a
line in M reads all four banks in P2, where it can meet the P5 bank write of
the tile request issued three cycles earlier, so S1 can cost a tile request
for each snoop.

The single-port macros set the rate of a contended lock. The table below
counts their accesses for one acquire that queues and one release that hands
off, which arrive in four core cycles at the full rate.

===============  ===========================  =======  =======  ===============
Macro            Stages                       Acquire  Release  Used of 4 slots
===============  ===========================  =======  =======  ===============
Each tag way     P1 read                      1        1        2
Data bank 0      P2 read, P5 write            1        2        3
Queue table      P2 read, P5 write            2        2        4
Waiter pool      P3 read, P5 write            2        1        3
===============  ===========================  =======  =======  ===============

The queue table is fully used, so this stream leaves it no slot for any other
access. With the free list inside the pool, each pair would need two pool
accesses more, five in all, and the rate would be at most 800 permille. With
waiter and dirty bits in the tag macros, the tag writes would cap the stream
at 857 permille.

8 Clocks
========

8.1 Clock list
--------------

The clocks are listed below, with the uncertainty used for setup and for hold.

==========  ======================  =========  ========  =========  =====  =====
Clock       Source                  Frequency  Period    Setup      Hold   Mode
==========  ======================  =========  ========  =========  =====  =====
clk_core    Pin                     850 MHz    1.176 ns  35.28 ps   8 ps   func
clk_half    clk_core divided by 2   425 MHz    2.352 ns  70.56 ps   8 ps   func
clk_fab     clk_core divided by 4   212.5 MHz  4.704 ns  141.12 ps  8 ps   func
scan_clk    Pin                     200 MHz    5.000 ns  150 ps     8 ps   shift
==========  ======================  =========  ========  =========  =====  =====

8.2 Dividers and align
----------------------

The neighbours divide the same ratios from the same root, so both dividers
take their phase from the align input. The phase that follows an align pulse,
and the phase after rst_core_n, are stated as clk_core edge numbers in the
Goldfinch-LBA port and register guide, section 6.1.

The divider registers sit beside the clock entry and are clocked from the
clk_core root, ahead of the clk_core tree. align is captured by a flop on the
clk_core tree near the tree's mean arrival, so that it meets the skew rule for
port registers, and that flop drives the dividers directly. The path from the
capture flop to the root-clocked dividers loses about the insertion delay from
its period, so it holds no more than a gate or two.

The dividers run during reset. The release of rst_core_n loads the stated
phase, and align is ignored while rst_core_n is asserted. An align pulse moves
both dividers to the new phase by holding their state for up to three core
cycles, which lengthens divided phases and never shortens one.

8.3 Clock trees
---------------

The clock entry sits at mid-height on the west edge, with the divider
registers and the three clock muxes beside it. Each of the three trees starts
at its mux. The SRAM clock pins hang on the clk_core register tree, behind
their wrappers' clock gates. The clk_half logic (tile port) and the clk_fab
logic (AHB-Lite slave) are kept compact near the west end, so that their trees
do not stretch along the strip.

The tree targets are listed below. Insertion is measured from the clk_core pin.

============================================================  ======
Target                                                        Value
============================================================  ======
Insertion delay of clk_core                                   350 ps
Insertion delay of clk_half and clk_fab, through the divider  420 ps
Skew within each clock                                        80 ps
Skew between clk_core and a divided clock at a crossing pair  80 ps
============================================================  ======

The divider registers are left out of the clk_core skew figure, with the
reason written in the clock script, because they are clocked at the root ahead
of the tree.

8.4 Crossings
-------------

Crossings among clk_core, clk_half and clk_fab are timed single-cycle paths,
with no synchronizer and no multicycle path. Every divided edge coincides with
a clk_core edge, so clk_core to clk_half and clk_half to clk_core get one core
period by the timer's default, and the same holds for clk_fab. The logic on
both sides of a crossing is therefore designed for one clk_core period. The
clk_core side takes a divided-clock signal once a divided cycle, with an
enable that it derives from the divider phase. A port on a divided clock is
constrained against that generated clock.

9 Resets
========

9.1 Reset list
--------------

Each reset is listed below with what it resets alone. The minimum lengths are
given in the Goldfinch-LBA port and register guide, section 6.2.

==========  ==============  ====================================================
Reset       Domain          What it resets alone
==========  ==============  ====================================================
rst_core_n  Whole block     Every domain, the dividers' phase and, through the
                            clearing pass, all lines, waiters and entries
rst_half_n  Tile port       The clk_half flit registers and credit counters.
                            Accepted requests and undelivered grants stay in
                            the clk_core queues, and lines and waiters stay
rst_fab_n   AHB-Lite slave  The transfer in progress. The registers, held in
                            clk_core, stay
==========  ==============  ====================================================

No port accepts a transfer while the logic behind it is in reset, and no
output shows one. Valids and readys are 0 and no credit is returned.

9.2 Synchronizers and minimum lengths
-------------------------------------

rst_core_n is asserted asynchronously at its reset synchronizer and released
through two stages. rst_half_n and rst_fab_n are synchronized in their own
domains for assertion as well as release, by two flops without asynchronous
reset. An asynchronous assertion just before a clk_half edge could otherwise
leave a flit-valid flop metastable where the clk_core ingress queue samples it
on a timed path. All other flops take their reset synchronously, because the
ASAP7 scan flops have no reset pin.

Each minimum length is four cycles of the slowest clock that the reset
reaches. One cycle covers the sampling of the asynchronous edge, two cover the
synchronizer stages, and one is the edge that applies the reset. The table
below gives the result.

==========  ==============  ===============================
Reset       Slowest clock   Minimum length
==========  ==============  ===============================
rst_core_n  clk_fab         4 clk_fab = 16 clk_core cycles
rst_half_n  clk_half        4 clk_half = 8 clk_core cycles
rst_fab_n   clk_fab         4 clk_fab = 16 clk_core cycles
==========  ==============  ===============================

9.3 Resets together
-------------------

The resets may be asserted and released in any order and in any cycle.
rst_core_n covers what the other two reset. After rst_core_n the tile port
returns its first request credit only when the clearing pass has ended and
rst_half_n has been released, whichever comes later. A release of rst_half_n
or rst_fab_n during the clearing pass does not shorten it.

10 Modes and scan
=================

10.1 Modes
----------

The block has the two modes below.

=====  =========  =======  ====================================  ============
Mode   test_mode  scan_en  Clock trees                           Dividers
=====  =========  =======  ====================================  ============
func   0          0        clk_core, and clk_half and clk_fab    Running
                           from the dividers
shift  1          1        All three from scan_clk, through      Bypassed
                           their muxes
=====  =========  =======  ====================================  ============

10.2 Scan chains
----------------

The design has full scan with 16 chains, from scan_in[15:0] to
scan_out[15:0]. Each chain is kept to one clock tree, with a lockup latch
wherever a chain must cross trees. The ASAP7 scan flop has only an inverted
output, so values invert along a chain. No chain ends on the first stage of a
synchronizer. The SRAMs and the rst_core_n synchronizer flops are not in the
chains.

Clock gates are inferred into a wrapper around ICGx1, whose SE pin is driven
by scan_en or test_mode, so that gated clocks run in shift mode.

10.3 Chain assignment
---------------------

.. note::

   Open. The number of chains on each tree and the chain lengths follow from
   the flop count of each clock domain in the first scan netlist, and are
   entered here then.

11 Timing targets
=================

11.1 Limits
-----------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and at FF,
in both modes. The specification's limits are listed below.

=======================  ===================================================
Item                     Limit
=======================  ===================================================
Setup uncertainty        3% of each period
Hold uncertainty         8 ps
Host port budget         45% of clk_core (529.2 ps), in and out
Tile port budget         40% of clk_half (940.8 ps), in and out
AHB-Lite budget          50% of clk_fab (2,352 ps), in and out
align budget             35% of clk_core (411.6 ps), input
Port drive and load      BUFx2_ASAP7_75t_R on each input, 4 fF on each
                         output
SLVT cells               At most 28% of the cells
Routing layers           M1 to M7
Static IR drop           Under 3% of the supply (18.9 mV) on each rail, at SS
SRAM power budget        2.0 mW for each 256x128 and 1.0 mW for each other
                         macro, added to the Liberty power
=======================  ===================================================

Port budgets count from the mean clock arrival at the port registers. Long
paths are cut in the RTL until placed timing at SS, with scan flops, clock
gates, OCV and uncertainty in, is within 5% of the period.

11.2 Path budgets
-----------------

The budgets below follow from the limits. They set which ports are registered
at the pins.

===================================  ===========  =============================
Path                                 Budget       Derivation
===================================  ===========  =============================
clk_core register to register        1,141 ps     1,176 less 35 of uncertainty
From an SRAM output                  901 ps       Less 240 of derated clock to
                                                  data
Into an SRAM input                   1,086 ps     Less 55 of derated setup
clk_core to a divided clock or back  1,061 ps     One core period, less 80 of
                                                  crossing skew
Host input pin to its register       612 ps       1,176 less 529 less 35
Host output register to its pin      612 ps       The same
Tile input pin to the flit register  1,341 ps     2,352 less 941 less 71
AHB-Lite input pin to its register   2,211 ps     4,704 less 2,352 less 141
align pin to its capture flop        729 ps       1,176 less 412 less 35
===================================  ===========  =============================

All host inputs and outputs are registered at the pins, and ready never
depends combinationally on valid. The tile flit registers also sit at their
pins.

12 Floorplan
============

12.1 Outline
------------

The outline is a strip of 4:1 (width to height) at 53% starting utilization,
which is the synthesized netlist's standard-cell area plus the macro area over
the core area. The host link controller lies north of the strip and the tile
network stop south of it.

The data banks are 84.00 um tall and stand upright (R0 or MY only, as for any
FinFET SRAM) flush with the south edge of the core, and this sets the minimum
height. The derivation is given below for the ASAP7 site of 0.054 by 0.27 um.

=================================  ==============  ============================
Quantity                           Value           Derivation
=================================  ==============  ============================
Minimum core height                84.24 um        84.00 um rounded up to 312
                                                   rows
Core width at that height          336.96 um       4 times the height, 6,240
                                                   sites
Core area                          28,385.5 um2
Cell and macro area at 53%         15,044.3 um2
Macro area                         7,417.5 um2     Section 4.1
Standard-cell area needed          7,626.8 um2     The difference
=================================  ==============  ============================

With a standard-cell area S from synthesis, the core area is
(S + 7,417.5 um2) / 0.53, and the height is the square root of a quarter of
it, rounded up to a multiple of eight rows (2.16 um). Eight rows are the
common pitch of the rows and of M4, so that an SRAM flush with either core edge
keeps its pins on track. The width is four times the height in whole sites. If S falls short of 7,626.8 um2, the outline keeps 4:1 and 312
rows, and the starting utilization stands as a listed miss with its figure.
The figures below are for the minimum outline, and scale with the width.

12.2 Zones
----------

The strip is divided into three zones, from west to east, as listed below.

====  =====  ==========  ======================================================
Zone  Share  Width (um)  Content
====  =====  ==========  ======================================================
W     8%     26.96       Clock entry, dividers, clock muxes, reset
                         synchronizers, AHB-Lite slave, test ports
C     37%    124.68      Tile port along the south edge, pipeline, atomic unit,
                         release controller, waiter manager, tracker control.
                         Tag pair at the north edge, queue table and pool pair
                         at the south edge
D     55%    185.33      Four data slices of 46.33 um. Slice k holds data bank
                         k, the tracker line-buffer bits and the host data
                         registers of data bits 128k to 128k+127, under their
                         pins. Slice 0 is the westmost
====  =====  ==========  ======================================================

12.3 Macros
-----------

Each data bank stands in R0 at the east side of its slice, flush with the south
edge of the core, so that its pins face west into its slice. It leaves
0.24 um above it, less than a row, so no short row is left over a bank.

In zone C the tag pair stands side by side at the north edge, back to back,
with tag way 0 in R0 on the west and tag way 1 in MY on the east. The tags are
80 rows (21.60 um) tall. The queue table and the pool pair stand at the south
edge in the eastern half of zone C and take 156 rows (42.12 um). That leaves a
band of 76 rows (20.52 um) between the rows of macros at the minimum height.
Stacked, the tag pair alone would have needed 43.2 um, which does not fit
above the south row in 84.24 um.

Each macro has a halo of 2.16 um on every side that is not a core edge. Each
pin edge in zone C also faces a channel of free rows 6.48 um wide, which no
other macro or macro channel overlaps. The south row therefore stands in R0,
each macro east of its own channel. Each macro input needs about five hold
buffers, so a tag macro needs about 27 um2 of them and a data bank about
50 um2. A 6.48 um channel beside a tag holds more than twice that at 50%
density, and a data bank's pins face the open rows of its slice.

12.4 Pins
---------

The pins are placed by edge as listed below. The track counts are for the
minimum outline.

=====  ======================================  =====  ======  ======  =====
Edge   Interface                               Pins   Layers  Tracks  Share
=====  ======================================  =====  ======  ======  =====
North  Host port                               1,217  M5, M7  12,285  10%
South  Tile port                               228    M5, M7  12,285  2%
West   Clocks, align, resets, test, AHB-Lite   146    M4, M6  3,071   5%
East   None                                    0
=====  ======================================  =====  ======  ======  =====

The host data pins of bits 128k to 128k+127, in both directions, lie above
slice k, which puts 256 pins on the 1,689 M5 and M7 tracks of a slice (15%).
The other 193 host pins lie above zone C. The tile-port pins lie in the western
half of the south edge of zone C, next to zone W, so that the clk_half flops
stay compact. That puts 228 pins on about 2,270 tracks (10%). On the west edge
clk_core and scan_clk sit at mid-height. The AHB-Lite pins lie below them,
and align, the resets and the test pins above.

12.5 Routing over the data banks
--------------------------------

Each data bank spans the core height and blocks M1 to M4, so signals between
zone C and slices 1 to 3 cross the banks on M5 to M7, and east-west only on
M6. A bank has 1,312 M6 tracks over it, and the power straps take about 14%
of them. If all data, address and control pins of banks 1 to 3 were routed to
zone C, about 800 signals would cross bank 0 against about 1,100 free tracks.
This is the tightest routing margin of the floorplan, and the placement run
with global route at the minimum outline checks it.

12.6 Power grid
---------------

The grid is a mesh of the layers below, one set of straps for VDD and one for
VSS. The M1 to M6 layers follow the kit's standard grid.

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

The drop limit is given in section 11.1. For the drop analysis the grid is
fed where the chip's M8 straps would cross the M7 straps, in rows 20 um apart
and centred on the core height (12.12, 32.12, 52.12 and 72.12 um above the
south edge of the minimum core). The chip's side
of this is stated in the Goldfinch-LBA integration notes, section 8.

The estimate below takes the kit's layer and via resistances, one cut for
each via, and power spread evenly over the minimum core.

========================  =========================  ===========
Part                      Span                       Drop per mW
========================  =========================  ===========
M1 and M2 rails           5.4 um between M5 straps   3 uV
Vias M2 to M5             At each M5 crossing        8 uV
M5 straps                 5.4 um between M6 straps   4 uV
Vias M5 to M6             At each crossing           19 uV
M6 straps                 10.8 um between M7 straps  6 uV
Vias M6 to M7             At each crossing           27 uV
M7 straps                 20 um between feed rows    22 uV
Total                                                89 uV
========================  =========================  ===========

The 18.9 mV limit therefore holds up to about 200 mW of evenly spread power.
The SRAMs draw their power in a small area, up to about 4.3 mW for a data
bank with its budget, so the straps over them are sized for the Liberty power
plus the budgets. The estimate is checked by the sign-off drop analysis on the
workload.

13 Sizing
=========

13.1 Tracker entries
--------------------

Synthesis counts the cells first. The SRAM input hold buffers (826 inputs,
about five each), the scan hold buffers (about 0.28 for each flop), the clock
trees and timing repair then add about 16% or more. ``TRACKER_ENTRIES`` is
therefore set, within 8 to 24, to bring the placed count after the clock tree
and hold repair nearest to 50,000, which is about 42,000 synthesized cells as
a first aim. Each entry adds 128 line-buffer bits to each data slice. The
design is neither padded nor cut to reach a size.

13.2 Figures from the first synthesis
-------------------------------------

.. note::

   Open. The values below are entered from the first synthesis and the first
   run through clock tree and hold repair, with the outline that section 12.1
   derives from them.

====================================================  =======
Figure                                                Value
====================================================  =======
``TRACKER_ENTRIES``                                   Open
Synthesized cells                                     Open
Standard-cell area S (um2)                            Open
Core height and width (um)                            Open
Starting utilization                                  Open
Placed cells after clock tree and hold repair         Open
====================================================  =======
