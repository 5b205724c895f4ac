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
It has nine SRAM macros and a target of about 50,000 placed cells, and it
divides clk_half (by 2) and clk_fab (by 4) from clk_core on the block. It is
not partitioned, because a partition would add boundary budgets and a second
tree level to an 80 ps crossing skew target. The synthesized count is above
the target even with the smallest tracker, as section 13 shows.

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
                                     through a registered buffer at the pins
                                     (``skid_buffer``)
``tracker``          clk_core        ``TRACKER_ENTRIES`` entries (8, within the
                                     allowed 8 to 24). Each holds the fetched
                                     line's address, its cache slot, separate GO
                                     and data flags, the parked request, the
                                     victim's address and state, and a 512-bit
                                     line buffer. The entry number is the RdOwn
                                     CQID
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
                     clk_core        clk_half. The 8-flit ingress queue
                                     (``request_queue``) and the 8-grant egress
                                     queue (``grant_queue``) on clk_core
``reg_block``        clk_fab and     AHB-Lite slave on clk_fab. The registers
                     clk_core        are held in clk_core
``clock_reset``      all             Dividers and align capture. Clock muxes,
                                     clock gates and reset synchronizers behind
                                     the ``clock_mux``, ``clock_gate`` and
                                     ``reset_sync`` wrappers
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
stage, and the stalls of section 3.3 keep two operations off one macro in the
same cycle.

The stages are listed below.

=====  =========  =============================================================
Stage  Name       Work
=====  =========  =============================================================
P0     Issue      Arbitration among replay, fill, snoop, walk step and tile
                  request, in that order. Egress or response slot reserved
P1     Tag read   Both tag macros read, tracker address match
P2     Compare    Hit and way, line state, data-bank read and queue-table read
                  issued, tracker entry reserved on a miss
P3     Execute    Atomic unit, release decision, queue head taken and pool
                  read issued, tracker entry written on a miss
P4     Grant      Pool entry taken, grant or host message pushed, unused
                  reservation returned. Pool writes enter the write buffer
P5     Write      Data bank, tag and queue table written
=====  =========  =============================================================

At issue, the fields that P1 does not use are registered for each source and
chosen by the P1 kind on the way to P2. A handoff grant's result is cleared in
P4.

The data banks have no write mask, so a bank write replaces a whole 128-bit
row (words 2k and 2k+1 of bank k), and the row is the unit of every data
hazard. The tag macros are written only by fills, evictions, snoops and the
clearing pass, because the dirty and waiter bits are flops.

3.2 Operations
--------------

The work of each kind of operation in each stage is given below.

=========  ====================================================================
Operation  Stages
=========  ====================================================================
Tile       P0 pops the ingress queue (both flits of a compare-and-swap) and
request    reserves an egress slot. P1 reads the tags and matches the tracker.
           P2 compares and reads one bank on a hit, and the queue table. P3
           executes and decides a release, takes the queue head and reads
           the pool (the tail entry for an enqueue, the head for a dequeue),
           and writes the tracker entry on a miss. P4 pushes the grant, or
           returns the reservation. P5 writes the bank, tag and queue table
Miss       P2 reserves a tracker entry, sets the way busy, updates LRU and
           reads all four banks of the victim's way. P3 writes the entry and
           copies the victim's line into its line buffer. Every allocation
           writes the buffer, and the copy is used only for a dirty victim.
           RdOwn and DirtyEvict leave in either order, because they name
           different lines
Fill       Issues when its data is at the head of the H2D data channel. P5
           writes all four banks and pops the data
Replay     Issues when both the GO and the data of its entry are in, ahead
           of every other operation. P2 clears busy. P3 executes and sets
           dirty if the GO granted M or the request wrote. P5 sets the tag
           valid
Snoop      P0 reserves a response slot (four-entry queue) and the single D2H
           data register. P2 releases the data register if no data is
           needed. P3 pushes the response, loads the data from the banks or
           the victim's line buffer and clears dirty. P5 invalidates the tag
           and keeps the address
Walk step  P3 takes the head waiter. P4 grants it with the waiter's opcode,
           tile and tag and the saved generation
=========  ====================================================================

A snoop to a line whose RdOwn has had no GO yet is answered RspIHitI at once,
decided at issue. A snoop that arrives after the GO waits at the head of the
H2D request channel until the line is installed and the parked request has
executed.

3.3 Stalls
----------

The stalls at issue are listed below. S1 to S3 are the stalls of the same
names in the ``issue_pipeline`` model, and S4 is its grant guard.

====  ============  ===========================================================
Name  Cause         Rule
====  ============  ===========================================================
S1    Macro ports   A tag reader waits if the operation in P4 writes a tag. A
                    tile request or snoop waits if P3 writes any bank, because
                    it may read all four. A replay waits only for its own
                    bank. A queue reader waits if P3 has a queue operation
S2    Snoop line    A snoop waits while its line is in P1 to P5, or is being
                    fetched after its GO
S3    Slots         A tile request, walk step or replay needs an egress
                    reservation. A snoop needs a response slot and a free D2H
                    data register
S4    Queued grant  A snoop waits while a grant for its line is in the egress
                    queue or the grant flit register and not yet sampled by
                    the stop. While a snoop or a write pull is held at issue,
                    no tile request or walk step on its line issues
====  ============  ===========================================================

The other stalls are these:

- The pool write buffer must have room for two entries for each operation in
  P1 to P4 that can enqueue, plus two for the new one.
- A barrier that completes needs a free walk record. The four records are a
  FIFO, each holding the line, the generation and the number of the
  barrier's own waiters.
- A compare-and-swap waits until its second flit is in the ingress queue.
- Only one walk step is in P1 to P3 at a time.
- A request or replay on the line of a release in P1 waits one cycle, because
  a handoff learns its new row only in P4.
- Nothing issues in the cycle behind a replay without a way in P1.

Every grant for a line must leave before the line's write-back data, which
matters most for a line that runs without a way (section 3.6) and is written
back right after its grant. The tile port's grant guard serves a waiting write
pull ahead of the H2D snoop, and the write-back data is held while a grant for
that line is queued or in P1 to P4. New requests on the line wait at issue
meanwhile.

3.4 Bypasses
------------

The bypasses are listed below. Each compare is made in P2 and the value is
used in P3.

====  ==============  =========================================================
Name  Value           Sources
====  ==============  =========================================================
B1    Data row        The row pending in P4, unless it is a handoff row, or
                      in P5
B2    Queue and pool  Queue-table rows from P4 and P5. Pool entries from the
                      newest matching entry of the write buffer
B3    Line state      Tag state from P3 to P5, tracker allocations and dirty
                      victims from P3 and P4, and the waiter bit from a queue
                      operation in P3
====  ==============  =========================================================

B1 lets back-to-back atomics on one row forward in one core cycle. B3 covers
an operation issued one or two cycles behind a snoop or a miss of the same
line. Without it a fetch-add behind a SnpInv reads the old tag in P1, hits on
a line that the snoop is taking, and loses its increment. Two close misses to
one line would likewise both allocate tracker entries. S4 covers a grant that
has left P5 but not the port, which S2 no longer protects.

The forwarded row runs through the 64-bit add of the atomic unit to the new
row within P3. This is the longest logic path, and it stays in one cycle so
that dependent atomics issue back to back. The old word is picked in one level
from the bank word, the rows pending in P4 and P5 and the line-buffer row. The
bank word is picked from each data bank by one-hot selects registered from
P2, and the OR of the four picks reaches the execute logic. The selects are
clear for a line-buffer row and for a row forwarded from P5, because both are
known in P2. The 128-bit row keeps its select on the P3 word. The
64-bit adder, the increments and the barrier compare share one sparse prefix
tree, because a plain ``+`` maps to a carry chain of about 1.9 ns. The carry
into every fourth bit comes from a Kogge-Stone tree over 16 blocks of four
bits, and each block's sum is formed for a carry of zero and inverted where
the block carry propagates. This keeps the six levels of a full Kogge-Stone
tree with about a quarter of its long wires, which overflowed global routing
in run 11. Synthesis maps the tree's cells apart from the rest, since ABC's
default script turns any prefix tree back into a chain. The barrier test
compares the arrival count with N - 1, which is formed in P2.

Each update of the busy, LRU, dirty and waiter flops is held in a register for
one cycle and written from there. The set is read in P1 and registered, and the
update held in P2 is laid over the registered value, and over the victim's
dirty bit in P3, so every read sees every earlier update. The B3 compares
against the tag state, allocations and victims in P3 to P5 are made one cycle
ahead, against the operation then in P1, and registered. No stall or bypass is
added by either.

3.5 Misses, fills and victims
-----------------------------

A request that misses reserves a tracker entry and is parked in it, and the
entry sends RdOwn. The victim is the invalid way of the set if there is one,
and the LRU way otherwise. A way that has waiters or a fetch in progress is
never chosen, and neither is a way whose line has a grant formed in P3 or P4,
queued in the egress queue or on the port until the stop samples it. Each
egress entry holds the cache slot of its grant's line for that compare, so it
needs only the set of the request in P2. The victim's tag becomes unhittable at
once. A clean victim is dropped. A dirty victim is copied into the entry's line
buffer and written back with DirtyEvict, whose CQID is the entry number with
bit 11 set. Until the write-back data has left the line buffer, the entry
answers a snoop to the victim from it, and a tile request to the victim is
refused. A GO_WritePull sets its entry's pull flag one cycle after it is taken.
The replay entry, the waiting write pull and the line-buffer read select are
chosen a cycle ahead from the next state of the entry flags and held one-hot in
flops.

The fill is written to the data banks as it arrives. The tag is set, the
parked request replayed and a snoop waiting on the line released only when
both the GO and all the data have arrived, and the replay issues ahead of that
snoop. A request to a line that is being fetched, and a miss with no free
entry, get a RETRY grant.

A GO or data is taken once its RdOwn has been queued for the pins, and a
GO_WritePull once its DirtyEvict has. Any other H2D response or data is
dropped and sets STATUS.PROTOCOL_ERROR. The link controller must not answer a
request before it has taken it, and such an answer is not detected once the
request has been queued.

3.6 Lines with waiters
----------------------

A snooped line with waiters keeps its tag and queue in state I. Any request
that matches such a tag, including the release walk before its next grant,
fetches the line back into the same way and keeps its queue.

A request runs in a tracker entry without a way whenever no way of its set is
free of waiters, fetches and grants that have not left. This covers both ways
holding waiters, and one way fetching while the other holds waiters. The line is fetched into the
entry's line buffer, the request executes there, and the line is always
written back with DirtyEvict afterwards. Such a request is refused only if it
would have to wait, so nested locks cannot deadlock on a set.

3.7 Waiter queues, handoff and barrier walk
-------------------------------------------

Each cache slot has a queue, whose head, tail and count are kept in the queue
table. The waiters are entries of the 512-entry pool, linked from head to
tail. Queueing a waiter writes its pool entry and the link of the old tail,
and a handoff reads the head entry. The pool is read for every head or tail
lookup, also of an empty queue, whose entry is then not used. Pool writes enter an eight-entry write
buffer at the end of P4, which drains in cycles in which the pool is not read,
because a P5 write would otherwise meet the P3 read of the operation issued
two cycles later. B2 covers the entries that wait in the buffer.

A release that hits an owned line with waiters removes the head waiter, writes
its tile number plus one to word 0 and forms its DONE grant in one pass
through the pipeline.

When a barrier completes, its line, generation and number of waiters are
saved in a walk record, and the release controller walks the queue in arrival
order, one grant a walk step. The walk ends after the saved number of grants.
The saved number is the queue count at completion less the grants that open
records of the same line still owe, taken one cycle later, and a completion
that leaves no waiter of its own saves no record. The open records include
the record of a completion of the same line in the previous cycle, which is
not yet written. A tile that has been released and arrives again therefore
joins the next generation behind the walk, and is not granted by it. Each step issues like any other
operation, and S3 pauses the walk while no egress slot is free. A record is
written in the cycle after its barrier completes, and until then the walk reads
the line and generation from the completion registers.

3.8 Refusals and errors
-----------------------

A request is refused with a RETRY grant in the cases of the Goldfinch-LBA port
and register guide, sections 3.2 and 3.3. The set rule there also covers a set
in which one way is being fetched and the other holds waiters, since such a
request runs without a way as well.

CTRL.ENABLE is checked at issue, so a request parked in a tracker entry before
ENABLE falls to 0 is still replayed and granted.

4 Memories
==========

4.1 Instances
-------------

Every memory is a single-port ASAP7 fake SRAM behind an ``sram_*`` wrapper on
clk_core. The instances are listed below.

==================  ================  =============  ===========  ===========================
Instance            Macro             Size (um)      Address      Content of a word
==================  ================  =============  ===========  ===========================
Tag way 0 and 1     fakeram7_128x64   16.72 x 21.60  Set          Line address bits 39 to 7
                                                                  and a valid flag
Data bank 0 to 3    fakeram_256x128   16.72 x 84.00  Cache slot   Words 2k and 2k+1 of the
                                                                  line, for bank k
Queue table         fakeram7_256x34   8.93 x 42.00   Cache slot   Head, tail and count of the
                                                                  queue
Waiter pool 0, 1    fakeram7_256x32   8.36 x 42.00   Entry        Waiting tile, its tag and
                                                                  opcode, and the link to the
                                                                  next entry. Pool k holds
                                                                  entries 256k to 256k+255
==================  ================  =============  ===========  ===========================

The macros take 7,417.5 um2 together. Their pins all lie on the left edge, on
M4, and they block M1 to M4 over their whole area.

4.2 Word formats
----------------

The set of a line is bits 6 to 0 of its line address, and its cache slot is
the way and the set ({way, set}, 8 bits). The word formats are given below.

===============  ========  ====================================================
Memory           Bits      Field
===============  ========  ====================================================
Tag              33        Valid
Tag              32:0      Line address bits 39 to 7
Data bank k      63:0      Word 2k
Data bank k      127:64    Word 2k+1
Queue table      27:18     Count, 0 to 512
Queue table      17:9      Tail entry
Queue table      8:0       Head entry
Waiter pool      24:21     Opcode of the waiting request
Waiter pool      20:15     Tile
Waiter pool      14:9      Tag
Waiter pool      8:0       Next entry
===============  ========  ====================================================

4.3 State in flops
------------------

The state below is held in flops rather than in the macros.

=================  ============================================================
State              Content
=================  ============================================================
Per-line bits      Dirty, waiter and busy for each of the 256 lines, and LRU
                   for each of the 128 sets
Pool free list     A 512-bit vector, searched as a tree of groups of eight,
                   that feeds a two-entry prefetch queue. A found entry is
                   cleared from the vector one cycle later, and the search
                   leaves it out meanwhile. The pool is full when the queue
                   is empty
Tracker entry      Line address, victim line address, cache slot, no-way
                   flag, GO, GO-in-M and data flags, RdOwn, DirtyEvict, sent
                   and write-pull flags, the parked request with 128 bits of
                   operands, the write-pull UQID and the 512-bit line buffer
Walk records       Four, each with the line, the generation and the
                   number of the barrier's own waiters, written one cycle
                   after the completion
Pool write buffer  Eight pool writes waiting for a cycle without a pool read
=================  ============================================================

The line buffers, the allocation fields and the D2H data register sit behind
81 clock gates, which cut the synthesized tracker from about 56,500 to 32,500
cells.

4.4 Wrappers, models and timing views
-------------------------------------

The SRAM Liberty is typical-only, with 218 ps from clock to data and 50 ps of
setup and of hold. Sign-off derates the macros by 10%, and the figures that
rest on them are estimates. The Liberty charges 1.345 pJ on each clock edge
whatever the chip enable, so each wrapper gates its macro's clock with the
enable through the clock-gate wrapper, and the macro sees an edge only when it
is enabled. Read data is valid in the cycle after an enabled read, and is not
used otherwise.

The kit has no usable simulation model for fakeram7_128x64, so the project
writes a behavioural model for each macro type, with the kit's module and pin
names. A write replaces the whole word. On every enabled edge, read or write,
rd_out takes the addressed word's old content, and it holds while ce_in is 0.

4.5 Clearing pass
-----------------

No reset reaches the SRAM contents. After rst_core_n a clearing pass of 256
core cycles writes every tag entry of both ways and every queue-table entry,
and fills the pool free list. The per-line flops take their reset directly.
The data banks and the pool are not cleared, because no row or entry is read
before it has been written. Neither the host port nor the tile port accepts a
transfer until the pass ends, and STATUS.CLEARING reads 1 meanwhile.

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

An eviction of a line in M sends DirtyEvict with the entry number plus 0x800
as CQID (bit 11 set), so that it never shares a CQID with a RdOwn. The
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
- A line that runs in a tracker entry without a way must be written back with
  DirtyEvict if the request modified it or the GO granted M. The design
  writes it back in every case, which costs a write pull for a clean line
  and keeps the entry logic simpler.
- The agent does not order the locks that one tile takes. Tiles must take
  nested locks in a fixed order to avoid deadlock among themselves.

5.4 Host port
-------------

Every host channel passes through a registered buffer at the pins with a
registered ready, so every host input and output is registered and no ready
depends on a valid. The D2H request, D2H response and H2D response buffers
hold two entries and take a transfer every core cycle. The H2D request and
both data buffers hold one entry, which loads only while it is empty, so their
ready reaches only the valid flag and none of the data enables. They take a
transfer at most every other core cycle. Until the clearing pass has ended, the H2D readys and the
D2H valids at the pins are held at 0.

6 Tile port and register block
==============================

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
wait in the 8-flit ingress queue and undelivered grants in the 8-grant egress
queue, both on clk_core, so that rst_half_n does not clear them. S3 reserves
an egress slot for each grant before its operation issues, and a queued grant
leaves only with a grant credit, so the depth of the egress queue does not
affect correctness. The head of the ingress queue is visible to clk_core one
core cycle after its capture, and a grant leaves on the first clk_half edge
after its push.

Both senders start with zero credits after either rst_core_n or rst_half_n.
The credit logic is listed below.

==================  ===========================================================
Item                Implementation
==================  ===========================================================
Free slots          A clk_core register holding 8 less the ingress queue
                    count, and 0 until the clearing pass has ended. It changes
                    only on clk_core edges where clk_half does not rise
Request credits     The clk_half side returns one credit whenever the credits
                    it has returned since the reset fall short of the free
                    slots, at most one a clk_half cycle
Grant credits       An 8-bit counter, so the stop's grant buffer may hold at
                    most 255 grants. A credit sampled on one clk_half edge can
                    be used on the next
Grant count         gnt_sent pulses when the flit register loads a grant. The
                    grant stays under the S4 guard until the stop samples it
==================  ===========================================================

After rst_half_n alone the queued requests keep their slots, so the agent
returns credits only for the free ones, and the queued grants wait for new
grant credits. The tile network stop restarts its counters on either reset,
as the Goldfinch-LBA integration notes, section 4, require.

6.3 Register block
------------------

The AHB-Lite slave runs on clk_fab and the registers are held in clk_core. A
read takes one wait state and a write none. A write takes effect on the first
clk_core edge after its data phase ends. ahb_hresp is tied to OKAY, and
ahb_haddr bits 31 to 12 and ahb_htrans bit 0 are not used.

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
Barrier walk   4           From walk step to walk step, with egress slots free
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

Only one walk step is in P1 to P3 at a time, so a walk over the 63 waiters of
a 64-tile barrier takes at least 252 core cycles, and one over 512 waiters at
least 2,048. The walk uses half of the port's grant rate, and grants of other
lines fill the rest.

7.2 Throughput
--------------

The tile port carries one flit a clk_half cycle, which is one every two core
cycles, while the pipeline can issue one operation every core cycle. The rates
below are held, and the testbench measures them (the Goldfinch-LBA
verification plan, section 2.4).

================  =============  ============================  ================
Stream            Rate           FIGURE line                   Content
================  =============  ============================  ================
Hits              1000 permille  hit_rate_permille             One-flit
                                                               requests that
                                                               hit, without
                                                               snoops
Handoffs          1000 permille  handoff_stream_rate_permille  Lock acquires
                                                               that queue and
                                                               releases that
                                                               hand off, all
                                                               hits
Hits with snoops  500 permille   snoop_hit_rate_permille       Hits, with a
                                                               snoop to other
                                                               lines every
                                                               four clk_core
                                                               cycles
Compare-and-swap  500 permille   cas_rate_permille             Two flits a
                                                               request
================  =============  ============================  ================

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
port registers. The path from the phase logic on the tree to the root-clocked
divider flops loses about the insertion delay from its period, so it holds no
more than a gate or two.

The dividers run during reset. The release of rst_core_n loads the stated
phase. align is ignored while rst_core_n is asserted and on the edges up to
R + 1 of the guide's numbering, because the pulse on R + 1 would give the
reset phase anyway. An align pulse moves both dividers to the new phase by
holding their state for up to three core cycles, which lengthens divided
phases and never shortens one. During such a hold clk_half rises at most five
core cycles apart and clk_fab at most seven.

The divider flops are listed below, all in ``u_clock_reset``.

====================  =========================================================
Flop                  Function
====================  =========================================================
``u_align_capture``   align captured on the clk_core tree. A capture, or the
                      release of rst_core_n, restarts a 2-bit reference
                      counter
``phase``             Divider phase on the clk_core tree. It advances only
                      when its next value equals the reference counter's, and
                      holds otherwise. half_edge and fab_edge are decoded
                      from it
``half_divider``      Root-clocked copy of the clk_half bit of ``phase``.
                      Drives only ``u_mux_half``
``fab_divider``       Root-clocked copy of the clk_fab bit of ``phase``.
                      Drives only ``u_mux_fab``
====================  =========================================================

Because the root flops drive nothing but the clock muxes, no data path starts
at the clock root, and none needs hold repair against the tree. ``phase`` has
no reset value, as it must run through reset. It is written as a case
statement so that a four-state RTL simulation settles from unknown. The
mapped flops do not settle, so a gate-level simulation must give ``phase`` a
start value.

8.3 Clock trees
---------------

The clock entry sits at mid-height on the west edge, with the divider
registers and the three clock muxes beside it. Each of the three trees starts
at its mux. The SRAM clock pins hang on the clk_core register tree, behind
their wrappers' clock gates. The clk_half logic (tile port) and the clk_fab
logic (AHB-Lite slave) are kept compact near the west end, so that their trees
do not stretch along the strip.

The muxes, root buffers, tree buffers and clock gates are SLVT cells. The
top of the clk_core tree is built by the clock script, and the tree builder
makes only the local trees below it. The span of the registers is cut into
eight zones of equal width. The root buffer drives a top node at the middle
of the strip, which drives two taps, each feeding the zone buffers of four
zones, so that every zone buffer is three buffers from the mux. These trunk
nets run without repeaters on a wide rule on M6 and M7. Each clock gate is
cloned once for every zone that holds at least 12 of its registers and
stands at the middle of them, and each SRAM gate, a larger one, stands
beside its macro's clock pin. The groups of registers behind each zone
buffer and each gate are then balanced with delay cells to the latest group
that needs none, timed on a global route of the block, and the SRAM gates
are held 15 ps ahead of it, which gives the bank read paths time. After the tree
is built, each scan chain takes its flops leaf by leaf, so that most shift
paths start and end on one leaf buffer and need no hold buffer.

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
domains for assertion as well as release, by two flops that only rst_core_n
clears asynchronously. Each reaches its domain's flops on the third edge of its
own clock that samples the pin at its new level. An asynchronous assertion of
rst_half_n just before a clk_half edge could otherwise leave a flit-valid flop
metastable where the clk_core ingress queue samples it on a timed path. All
other flops take their reset synchronously, because the ASAP7 scan flops have
no reset pin. Storage that is always written before it is read has no reset:
the line buffers and allocation fields of the tracker, the host data buffers,
the request-queue entries and the grant-queue flits, lines and slots. Their
valid flags are reset, and the four-state reset simulation shows no control
output unknown after reset.

The synchronizers are listed below. Each has the flops ``stage1`` and
``stage2``.

=================  ===========  ============================================
Instance           Clock        Output
=================  ===========  ============================================
``u_core_reset``   clk_core     Reset of every clk_core flop
``u_half_reset``   clk_half     Reset of the tile port's clk_half side
``u_fab_reset``    clk_fab      Reset of the AHB-Lite slave
=================  ===========  ============================================

Each minimum length is four cycles of the slowest clock that the reset
reaches. One cycle covers the sampling of the asynchronous edge, two cover the
synchronizer stages, and one is the edge that applies the reset. Because an
align hold spaces clk_half edges at most five core cycles apart and clk_fab
edges at most seven, 8 and 16 core cycles always span one clean sample. The
table below gives the result.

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

The 8-entry synthesis has 15,575 flops, so the 16 chains average about 970
flops each.

.. note::

   Not yet run in this revision. The number of chains on each tree and the
   chain lengths are set from the flop count of each clock domain in the
   first scan netlist.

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
clk_core to a divided clock or back  1,061 ps     One core period, less 35 of
                                                  uncertainty and 80 of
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

With a standard-cell area S from synthesis, the core area is (S + 7,417.5 um2)
/ 0.53, and the height is the square root of a quarter of it, rounded to a
multiple of eight rows (2.16 um). Eight rows are the common pitch of the rows
and of M4, so that an SRAM flush with either core edge keeps its pins on track.
Of the two multiples of eight rows next to the height, the one whose width,
held within 0.9% of 4:1, comes nearest to 53% is taken, and the width is then
set in whole sites. If S falls short of 7,626.8
um2, the outline keeps 4:1 and 312 rows, and the starting utilization stands as
a listed miss with its figure. The figures below are for the minimum outline,
and scale with the width.

The outline was set at RTL freeze from release 1.0's netlist, with 8,799.9
um2 of standard cells: 320 rows by 348.732 um, a core of 30,130.4 um2 and a
die of 32,028.9 um2 with the 2.16 um margin. It stays fixed for every later
netlist, which is sized from that area (``floorplan(std_area)``), so that the
die keeps within the outline goal of 31,500 to 32,500 um2. A later netlist's
own starting utilization is reported beside it by the floorplan check.

12.2 Zones
----------

The strip is divided into three zones, and the data slices lie on both sides
of zone C. From west to east: zone W, the bank pair and then the logic of
data slices 0 and 1, zone C, and the logic and then the bank pair of data
slices 2 and 3.

====  =====  ==========  ======================================================
Zone  Share  Width (um)  Content
====  =====  ==========  ======================================================
W     8%     26.96       Clock entry, dividers, clock muxes, reset
                         synchronizers, AHB-Lite slave, test ports
C     37%    124.68      Tile port along the south edge, pipeline, atomic unit,
                         release controller, waiter manager, tracker control.
                         Tag pair at the north edge, queue table and pool pair
                         at the south edge
D     55%    185.33      Four data slices of 46.33 um, two west and two east
                         of zone C. Slice k holds data bank k, the tracker
                         line-buffer bits and the host data registers of data
                         bits 128k to 128k+127. The two banks of each side
                         stand as a pair at its outer end, and the logic of
                         the two slices lies between the pair and zone C,
                         under their host data pins
====  =====  ==========  ======================================================

Each data bank spans the core height, so every wire between the two sides of
a bank crosses it on M6 (section 12.5). The logic of a slice therefore lies
on zone C's side of every bank, and only the nets of the outer bank of each
pair, and on the west those of zone W, cross a bank. Two earlier floorplans
put a slice's logic behind its own bank: all four slices east of zone C
(run 6) and slices 0 and 1 west of it with their banks back to back (run 7).
Both counted over 1,160 nets across one bank column after global route,
against about 1,100 free M6 tracks, and detailed routing stalled. The
present floorplan counted 540 at most after global route (run 8), and its
detailed routing left no violation over a bank.

12.3 Macros
-----------

Every data bank's pin edge faces zone C. The banks of slices 0 and 1 stand in
MY (pins east) at the west end of the western slices, bank 0 next to zone W,
and those of slices 2 and 3 stand in R0 (pins west) at the east end of the
core, bank 3 outermost. Within a pair, the outer bank's pin edge faces the
back of the inner bank across a pin channel 8.64 um wide, and the inner
bank's pins face the open rows of its side's slices. The banks stand flush
with the south edge of the core. A bank leaves 0.24 um above it, less than a
row, so no short row is left over a bank.

In zone C the tag pair stands side by side at the north edge, back to back,
with tag way 0 in R0 on the west and tag way 1 in MY on the east, and ends at
the middle of zone C. The tags are 80 rows (21.60 um) tall. The queue table and
the pool pair stand at the south edge in the eastern half of zone C and take
156 rows (42.12 um). No column of zone C has a macro at both edges, so the
wires between the slices and zone C keep at least the 44 um above the south
row; with the tags over the west end of the south row, a trial placement
overflowed 771 times on M6 in that band (run 7). Stacked, the tag pair alone
would have needed 43.2 um, which does not fit above the south row in 84.24 um.

Each macro has a halo of 2.16 um on every side that is not a core edge. Each
pin edge in zone C also faces a channel of free rows 6.48 um wide, which no
other macro or macro channel overlaps. The south row therefore stands in R0,
each macro east of its own channel. Each macro input needs about five hold
buffers, so a tag macro needs about 27 um2 of them and a data bank about
50 um2. A 6.48 um channel beside a tag holds more than twice that at 50%
density. The bank channel keeps 4.32 um of rows between the halos, about
360 um2, for the outer bank's hold buffers.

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
the logic of slice k, half of the span between its side's bank pair and zone
C. That puts 256 pins on about 900 M5 and M7 tracks (28%) of the minimum
outline.
The other 193 host pins lie above zone C. The tile-port pins lie in the western
half of the south edge of zone C, next to slice 1, so that the clk_half flops
stay compact. That puts 228 pins on about 2,270 tracks (10%). On the west edge
clk_core and scan_clk sit at mid-height. The AHB-Lite pins lie below them,
and align, the resets and the test pins above.

12.5 Routing over the data banks
--------------------------------

Each data bank spans the core height and blocks M1 to M4, so signals that
cross a bank run east and west only on M6. A bank has 1,312 M6 tracks over
it, and the power straps take about 14% of them, which leaves about 1,100.
Each slice exchanges some 600 signals with zone C, because the tracker's
line-buffer rows share their write bus and read multiplexer across the four
slices and the atomic unit reads the whole line. With every slice's logic on
zone C's side of the banks, a bank column carries only the outer bank's own
nets (about 270 for data, row and control) and, on the west, zone W's. The
nets across each bank column, counted from the pins' x positions, were:

=====================================  ===============  =====  =====  =====  =====
Floorplan                              Database         Bank0  Bank1  Bank2  Bank3
=====================================  ===============  =====  =====  =====  =====
All slices east of zone C (run 6)      Global route     576    1,169  848    0
Slices behind their banks (run 7)      Global route     1,177  1,135  738    620
Bank pins facing zone C (run 8)        Placement        183    520    267    0
Bank pins facing zone C (run 8)        Global route     202    540    266    0
=====================================  ===============  =====  =====  =====  =====

The global and detailed routes of each run check this margin. Run 8's first
global route ended without overflow, and the 222 violations that its detailed
routing left lie in one spot of zone C, away from the banks.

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

The SRAM input hold buffers (826 inputs, about five each), the scan hold
buffers (about 0.28 for each flop), the clock trees and timing repair add
about 16% or more to the synthesized cell count. ``TRACKER_ENTRIES`` is set,
within 8 to 24, to bring the placed count after the clock tree and hold repair
nearest to 50,000. The design is neither padded nor cut to reach a size.

The synthesized counts of the flow's synthesis are given below for two
values (runs 2 and 3 in ``runs/``).

=====================  ==========  ==========
Figure                 8 entries   16 entries
=====================  ==========  ==========
Synthesized cells      66,231      81,242
Placed cells           72,518      89,806
=====================  ==========  ==========

Each entry adds about 1,800 cells, most of them for its 512-bit line buffer.
Even at 8 entries the placed count is above 50,000 before the clock tree, so
8 is the value nearest to it, and ``TRACKER_ENTRIES`` is 8. No allowed value
reaches the first aim of about 42,000 synthesized cells while every entry
holds a whole line.

13.2 Figures from the flow
--------------------------

The figures below come from the flow's synthesis, placement and clock tree on
the RTL of commit 8d3e9b5 (runs 5 and 6), and set the outline of section 12.1.

====================================================  ===================
Figure                                                Value
====================================================  ===================
``TRACKER_ENTRIES``                                   8
Synthesized cells                                     60,971
Standard-cell area S (um2)                            8,786.1
Core height and width (um)                            86.400 x 348.732
Die height and width (um)                             90.720 x 353.052
Starting utilization                                  53.8%
Placed cells                                          64,027
Placed cells after clock tree and hold repair         76,315
====================================================  ===================

13.3 Planned size
-----------------

The first aim of about 50,000 placed cells was an estimate made before the
RTL existed. The corrected plan is the count that the frozen RTL gives at 8
tracker entries, about 72,000 cells after the clock trees and repairs, with
5,003 tap cells and the nine macros besides. The design is neither padded
nor cut to reach it.

The synthesized cells and flops of each unit are given below. They come from
a synthesis of the frozen RTL with the flow's settings and the hierarchy
kept (``flow/synth.tcl`` without ``-flatten``), which counts 64,151 cells,
against 60,971 for the flow's flat synthesis that merges logic across units.

=========================================  ==========  ==========
Unit                                       Cells       Flops
=========================================  ==========  ==========
Tracker (8 entries, 512-bit line buffers)  17,513      6,907
Tile port with request and grant queues    12,110      2,429
Waiter manager                             8,049       993
Line cache                                 7,058       951
Issue pipeline                             5,947       1,313
Host port (skid buffers)                   5,254       1,330
Atomic unit                                4,804       306
Release control                            1,849       421
Register block                             1,447       309
Clocks and resets                          44          14
Total, hierarchical synthesis              64,151      14,973
=========================================  ==========  ==========

The layout adds the cells below to the flat synthesis. The figures are
those of run 9 after global route, counted by cell name and type.

=========================================  ==========
Cells of the layout                        Run 9
=========================================  ==========
Logic from synthesis                       42,988
Flops (14,416 of them scan flops)          14,424
Clock tree buffers, clones and loads       2,164
Clock gates                                50
Hold buffers                               4,452
Placement and timing repair buffers        7,690
Total without taps                         71,768
Tap cells                                  5,003
=========================================  ==========

Run 13, the release run, holds 72,225 cells without taps after global route
and its repairs, and the same 5,003 tap cells. Its cells were not counted
again by type.
