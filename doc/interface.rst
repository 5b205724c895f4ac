.. -----------------------------------------------------------------------------
.. interface.rst: ports, flits, host messages and registers
.. -----------------------------------------------------------------------------

======================================
Goldfinch-LBA port and register guide
======================================

1 Overview
==========

Goldfinch-LBA connects to three neighbours. The host link controller lies on
the north edge and carries six CXL.cache channels on clk_core. The tile network
stop lies on the south edge and carries credit-based request and grant flits on
clk_half. The fabric reaches the configuration and status registers through an
AHB-Lite slave on clk_fab, on the west edge. Every transfer on every channel is
a valid/ready handshake or a credited flit, sampled on the rising edge of the
port's clock.

Addresses on the host and tile ports are line addresses. A line is 64 bytes,
the physical address is 46 bits, and a line address is bits 45 to 6 of it (40
bits). A line holds eight 64-bit words. Word ``w`` of a line is bits
``64w+63`` to ``64w`` of the 512-bit data field.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test pins are listed below. All are on the west edge.

============  ===  =====  ===================================================
Port          Dir  Width  Function
============  ===  =====  ===================================================
clk_core      in   1      Main clock, 850 MHz (1.176 ns)
scan_clk      in   1      Shift clock, 200 MHz, used only when test_mode is 1
rst_core_n    in   1      Block reset, asserted low, asynchronous assertion
rst_half_n    in   1      Tile-port reset, asserted low
rst_fab_n     in   1      Register-block reset, asserted low
align         in   1      Divider phase reference, synchronous to clk_core
test_mode     in   1      1 selects scan_clk for all three clock trees
scan_en       in   1      1 shifts the scan chains
scan_in       in   16     Scan chain inputs
scan_out      out  16     Scan chain outputs
============  ===  =====  ===================================================

In functional operation test_mode and scan_en are 0.

2.2 Host port
-------------

The host channels are listed below. Each channel has a valid output (or input)
and a ready in the other direction, and a transfer takes place on a clk_core
edge where both are 1. Valid never waits for ready, and the fields hold while
valid is 1 and ready is 0. Every input is registered at the pin and ready never
depends combinationally on valid.

=====================  ===  =====  =======================================
Port                   Dir  Width  Function
=====================  ===  =====  =======================================
host_d2h_req_valid     out  1      Request to the host
host_d2h_req_ready     in   1
host_d2h_req_opcode    out  5      RdOwn or DirtyEvict
host_d2h_req_addr      out  40     Line address
host_d2h_req_cqid      out  12     Tracker entry number
host_d2h_rsp_valid     out  1      Snoop response
host_d2h_rsp_ready     in   1
host_d2h_rsp_opcode    out  5      RspIHitI, RspIHitSE or RspIFwdM
host_d2h_rsp_uqid      out  12     UQID of the snoop
host_d2h_data_valid    out  1      Line data to the host
host_d2h_data_ready    in   1
host_d2h_data_uqid     out  12     UQID of the snoop or of GO_WritePull
host_d2h_data_data     out  512    Line data
host_h2d_req_valid     in   1      Snoop
host_h2d_req_ready     out  1
host_h2d_req_opcode    in   3      SnpData, SnpInv or SnpCur
host_h2d_req_addr      in   40     Line address
host_h2d_req_uqid      in   12     Snoop tag, returned in the response
host_h2d_rsp_valid     in   1      Response to a request
host_h2d_rsp_ready     out  1
host_h2d_rsp_opcode    in   4      GO or GO_WritePull
host_h2d_rsp_rspdata   in   12     GO state, or the UQID for the data
host_h2d_rsp_cqid      in   12     Tracker entry number of the request
host_h2d_data_valid    in   1      Fill data
host_h2d_data_ready    out  1
host_h2d_data_cqid     in   12     Tracker entry number of the request
host_h2d_data_data     in   512    Line data
=====================  ===  =====  =======================================

The opcode values that the agent uses are given below. The link controller
maps them to the link's own encoding where that differs.

====================  ===============  ======  =============================
Channel               Message          Value   Meaning here
====================  ===============  ======  =============================
D2H request           RdOwn            5'h02   Fetch a line in E or M
D2H request           DirtyEvict       5'h0A   Write back a modified victim
D2H response          RspIHitSE        5'h05   Line was held clean, now I
D2H response          RspIHitI         5'h04   Line not held
D2H response          RspIFwdM         5'h0F   Line was M, data sent, now I
H2D request           SnpData          3'h1    Snoop, treated as SnpInv
H2D request           SnpInv           3'h2    Invalidating snoop
H2D request           SnpCur           3'h3    Snoop, treated as SnpInv
H2D response          GO               4'h4    Global observation of RdOwn
H2D response          GO_WritePull     4'h5    Observation of DirtyEvict
====================  ===============  ======  =============================

For GO, rspdata bits 3 to 0 give the granted state: 4'b0010 for E and 4'b0110
for M. rspdata bits 11 to 4 of a GO are ignored. For GO_WritePull, rspdata is
the UQID that the agent puts on the D2H data channel with the victim's line.
The agent keeps no line in S, so every snoop leaves the line in I.

2.3 Tile port
-------------

The tile-port signals are listed below. All are sampled and driven on the
rising edge of clk_half. The stop derives its own clk_half from the same root
and the same align pulse (section 6).

===============  ===  =====  =================================================
Port             Dir  Width  Function
===============  ===  =====  =================================================
tile_req_valid   in   1      A request flit is on tile_req_flit
tile_req_flit    in   128    Request flit
tile_req_credit  out  1      One request credit returned to the stop
tile_gnt_valid   out  1      A grant flit is on tile_gnt_flit
tile_gnt_flit    out  96     Grant flit
tile_gnt_credit  in   1      One grant credit returned to the agent
===============  ===  =====  =================================================

2.4 AHB-Lite slave
------------------

The register block is an AHB-Lite slave on clk_fab. It accepts 32-bit
transfers (ahb_hsize of 3'b010) at word-aligned addresses. ahb_hresp is always
0 (OKAY). A transfer of another size or at an address that is not
word-aligned is refused, so it completes with OKAY, changes nothing and reads
0. Every read takes one wait state, also a refused one, and a write takes
none.

==============  ===  =====
Port            Dir  Width
==============  ===  =====
ahb_hsel        in   1
ahb_haddr       in   32
ahb_htrans      in   2
ahb_hwrite      in   1
ahb_hsize       in   3
ahb_hwdata      in   32
ahb_hready      in   1
ahb_hreadyout   out  1
ahb_hrdata      out  32
ahb_hresp       out  1
==============  ===  =====

3 Tile requests and grants
==========================

3.1 Flit formats
----------------

The request flit is laid out as below. Reserved bits are sent as 0 and
ignored.

=========  =======  =========================================================
Bits       Field    Content
=========  =======  =========================================================
3:0        opcode   Request kind (section 3.2)
9:4        tile     Requesting tile, 0 to 63
15:10      tag      Tile's own transaction tag, returned in the grant
18:16      word     Word within the line, for FETCH_ADD and CAS
23:19      \-       Reserved
63:24      line     Line address
127:64     operand  Addend, compare value, swap value or participant count
=========  =======  =========================================================

Fields that a request kind does not use are ignored: the word of lock and
barrier requests, the operand of lock requests and operand bits 63:16 of
BARRIER_ARRIVE.

The grant flit is laid out as below.

=========  ======  ==========================================================
Bits       Field   Content
=========  ======  ==========================================================
3:0        status  4'h1 DONE, 4'h2 RETRY
7:4        opcode  Opcode of the request that is answered
13:8       tile    Destination tile
19:14      tag     Tag of the request that is answered
31:20      \-      Reserved, 0
95:32      result  Result of the request (section 3.2), 0 for RETRY
=========  ======  ==========================================================

The grant of a compare-and-swap carries opcode CAS (4'h5).

3.2 Request kinds
-----------------

The request kinds are listed below. A lock or barrier variable is word 0 of its
line, and its waiters queue on that line. A line serves either a lock or a
barrier. LOCK_ACQUIRE and LOCK_RELEASE must not be sent to a line that takes
BARRIER_ARRIVE, nor the reverse. FETCH_ADD and CAS may be used on any word of
either.

======  ==============  ====================================================
Value   Request         Effect and grant
======  ==============  ====================================================
4'h1    LOCK_ACQUIRE    If word 0 is 0 it becomes tile + 1, and a DONE grant
                        with result 0 is sent. Otherwise the tile is queued
                        as a waiter and gets its DONE grant when the lock is
                        handed to it.
4'h2    LOCK_RELEASE    Only the holder (word 0 equal to tile + 1) may
                        release. With no waiter, word 0 becomes 0. Otherwise
                        the head waiter is removed, word 0 becomes its
                        tile + 1, and the waiter's DONE grant is sent with
                        the waiter's opcode and tag. A release gets no grant
                        of its own unless it is refused with RETRY.
4'h3    BARRIER_ARRIVE  operand bits 15:0 give the participant count N.
                        Word 0 holds the arrival count A in bits 15:0 and the
                        generation G in bits 63:32. If A + 1 is less than N,
                        A is incremented and the tile is queued. Otherwise A
                        becomes 0, G is incremented, the arriving tile gets a
                        DONE grant, and then every waiter that was queued
                        when the barrier completed gets one, in arrival
                        order. The result of each is the old G.
4'h4    FETCH_ADD       The word is replaced by its sum with the operand
                        (modulo 2^64). The result is the old word.
4'h5    CAS             First flit of a compare-and-swap. The operand is the
                        compare value.
4'h6    CAS_SWAP        Second flit, sent as the next flit after its CAS,
                        with the same tile and tag. The operand is the swap
                        value. The line and word of a CAS_SWAP are ignored,
                        and those of its CAS are used. The word is replaced
                        by the swap value if it equals the compare value.
                        The result is the old word.
======  ==============  ====================================================

A request with an opcode outside 1 to 6, a CAS_SWAP that does not follow its
CAS, and a CAS whose next flit is not its CAS_SWAP are refused with RETRY. A
release by a tile that does not hold the lock changes nothing and sets
STATUS.RELEASE_ERROR. An arrival that queues after its barrier has completed
belongs to the next generation, however soon it arrives, and is not released
by the walk that is in progress.

3.3 Refused requests
--------------------

A request that cannot be executed is answered with a RETRY grant and changes
nothing. The tile sends it again later. The agent refuses a request when:

- its line is being fetched for an earlier request, or is a victim whose write
  back has not ended
- it misses and no tracker entry is free
- it would queue a waiter and the waiter pool (512 entries) is full
- it misses in a set in which no way is free of waiters, fetches and grants
  that have not left the port, and it would have to wait (a request that
  completes at once runs in a tracker entry without taking a way)
- CTRL.ENABLE is 0.

The participant count N of a barrier is at most 513, and the barriers waiting
at one time may need at most 512 waiters together, because an arrival that
finds the pool full is refused.

3.4 Order and outcome
---------------------

Requests are taken from the port in arrival order. Requests on one line that
are executed (not refused) take effect in arrival order, and their grants
leave in that order. Grants for different lines may leave in any order. A
handoff grant leaves after every earlier grant on its line.

A snoop and a tile request on the same line may take effect in either order.
The outcome is always that of one order, with the whole request either
visible to the host in the snooped data or applied after the line is fetched
again. No grant leaves for a line that the agent does not hold in M or E when
the grant leaves, and a line with waiters that was taken by a snoop is fetched
again before its next grant.

3.5 Credits
-----------

Each end holds a credit for every free slot at the other end. The agent has an
ingress queue of eight flits and the stop has a grant buffer whose size is its
own, at most 255 grants. Whenever rst_core_n or rst_half_n is asserted, the
agent's grant credit count is 0, and the stop must clear its request credit
count as well. Once the agent is ready it returns one request credit (one pulse
of tile_req_credit) for each free ingress slot, at most one a clk_half cycle,
and the stop returns one grant credit for each free slot of its buffer.
Requests that were accepted before a reset of rst_half_n alone stay queued and
keep their slots, and grants that were not sent stay queued until new credits
arrive.

The stop may send a flit only while it holds a credit, and each flit uses one.
A compare-and-swap uses two. The agent sends a grant only while it holds a
grant credit. The two flits of a compare-and-swap are consecutive on the port.
A reset of rst_half_n alone clears no flit held by the stop, so a
compare-and-swap whose CAS was accepted before the reset is completed by its
CAS_SWAP as the next flit after the reset.

3.6 Throughput and latency
--------------------------

On a stream of one-flit requests that hit, without snoops, the agent accepts
one request every clk_half cycle. With a snoop to other lines every four
clk_core cycles it accepts one every two clk_half cycles. A stream of
compare-and-swaps runs at one request every two clk_half cycles, because each
takes two flits. A release that hits an owned line with waiters puts the next
waiter's grant on the port within 10 clk_core cycles of its capture, without
contention.

4 Host protocol
===============

4.1 Fetch
---------

A request that misses allocates a tracker entry and sends RdOwn with the entry
number as CQID (bit 11 clear). The host answers with exactly one GO (state E or
M) and exactly one H2D data message with the same CQID, in either order and at
any distance. The line is installed and the parked request executed only when
both have arrived.

Messages that depend on each other leave in order. A RdOwn is queued for the
pins only when every snoop that has left the H2D request buffer has had its
response taken at the pins. Write-pull data leaves after the responses to
earlier snoops. A DirtyEvict is queued for the pins only when no line data
waits in the agent or at the pins, so that no CQID is reused while its data is
in flight.

4.2 Eviction
------------

A victim in E is dropped without a message. A victim in M is copied into the
entry's line buffer and written back with DirtyEvict, whose CQID is the entry
number with bit 11 set, so that it never shares a CQID with the entry's RdOwn.
The host answers with GO_WritePull carrying that CQID, and the agent sends the
line on the D2H data channel with the UQID from rspdata. Until the write-back
data has left the line buffer, a snoop to the victim is answered from it with
RspIFwdM and the line, and a tile request to the victim is refused.

4.3 Snoops
----------

The agent answers every snoop with one D2H response carrying its UQID. A line
in M is answered with RspIFwdM and the line on the D2H data channel with the
same UQID. The response and the data may leave in either order. A line in E is
answered with RspIHitSE, and a line that is not held with RspIHitI. Whether an
executed request that leaves the data unchanged (a failing CAS or a FETCH_ADD
of 0) makes the line M is not specified, and the host accepts RspIFwdM and a
DirtyEvict with unchanged data.

A snoop to a line whose RdOwn has not yet received its GO is answered with
RspIHitI at once, because the host has not yet given the line to the agent. A
snoop taken on a later clk_core edge than the GO waits until the data has also
arrived, the line is installed and the parked request has executed, and is then
answered as above. A snoop taken on the same clk_core edge as the GO may be
answered RspIHitI or after the install. A snooped line with waiters keeps its
tag and queue in state I, and the next request on it fetches it again into the
same way.

A message that the agent does not expect (a GO, data or GO_WritePull whose CQID
names no waiting entry) is dropped and sets STATUS.PROTOCOL_ERROR.

5 Registers
===========

The registers are listed below. Addresses are byte offsets of ahb_haddr bits 11
to 0. Other addresses, and bits that the table does not list, read 0 and ignore
writes. The registers are held in clk_core, so a write made through AHB-Lite
takes effect in clk_core at the end of the transfer.

=======  ===============  ====  ===========  =================================
Offset   Name             Type  Reset        Content
=======  ===============  ====  ===========  =================================
0x000    ID               RO    0x474C4241   Block identifier
0x004    CTRL             RW    0x00000001   Bit 0 ENABLE: tile requests are
                                             executed (0 refuses them all).
                                             Handoffs and barrier walks of
                                             requests executed before ENABLE
                                             fell go on while it is 0
0x008    STATUS           RW1C  0x00000000   Bit 0 CLEARING (RO), bit 1
                                             PROTOCOL_ERROR, bit 2
                                             RELEASE_ERROR
0x00C    SCRATCH          RW    0x00000000   Free for software
0x010    REQUESTS         RO    0            Tile requests taken from the
                                             ingress queue (a CAS with its
                                             CAS_SWAP once)
0x014    GRANTS           RO    0            Grants sent, DONE and RETRY
0x018    RETRIES          RO    0            RETRY grants, counted when
                                             formed
0x01C    SNOOPS           RO    0            Snoops answered, counted when
                                             the response is formed
0x020    FETCHES          RO    0            RdOwn requests sent
0x024    TRACKER          RO    entries      TRACKER_ENTRIES
=======  ===============  ====  ===========  =================================

The counters are 32 bits wide, wrap, and count in clk_core. An event is
counted on the second clk_core edge after it occurs. A status event in the
clk_core cycle in which a clearing write takes effect sets the bit. rst_fab_n
alone does not reset CTRL, SCRATCH, the status bits or the counters.

6 Clocks, phase and resets
==========================

6.1 Divider phase
-----------------

clk_half and clk_fab are divided from clk_core on the block. Number the rising
edges of clk_core. After align is sampled at 1 on edge E, clk_half rises on
edges E + 4 + 2k and clk_fab on edges E + 4 + 4k, for every k of 1 or more.
Between E and E + 8 no high or low phase of either divided clock is shorter
than in steady state (one clk_core period for clk_half, two for clk_fab),
because the dividers reach the new phase only by holding their state. After
rst_core_n is released, let R be the first rising edge of clk_core at which it
reads 1. The dividers then take the phase that an align pulse sampled on edge
R + 1 gives. align is ignored while rst_core_n is asserted and on edges R and
R + 1. Successive align pulses must be at least eight clk_core cycles apart.
The tile port and the AHB-Lite slave must be idle (no flit, credit, grant or
transfer) from edge E to E + 8 of an align pulse.

6.2 Resets
----------

Each reset is listed below with what it does alone and its minimum length.

==========  =====================  ============================================
Reset       Minimum length         Alone, it resets
==========  =====================  ============================================
rst_core_n  16 clk_core cycles     Everything. The clearing pass then takes 256
                                   clk_core cycles, during which no host
                                   channel is ready and no request credit is
                                   returned
rst_half_n  8 clk_core cycles      The clk_half flit registers and credit
                                   counters. Queued requests and unsent grants,
                                   lines and waiters stay
rst_fab_n   16 clk_core cycles     The AHB-Lite transfer in progress. The
                                   registers stay
==========  =====================  ============================================

rst_core_n is asserted asynchronously and released through a synchronizer.
rst_half_n and rst_fab_n are synchronized in their own domains for both
assertion and release, so a partial reset never corrupts the clk_core state
that must survive it. While a reset is in effect, no port behind it accepts a
transfer and its outputs are quiet: valids are 0, readys are 0 and no credit is
returned. ahb_hreadyout is the exception, as AHB-Lite requires: it stays 1
during reset, and a transfer started then is ignored (a write changes nothing
and a read returns 0). After rst_core_n falls, each output is quiet from the
second rising edge of its port's clock, and ahb_hreadyout is 1 at once.

rst_half_n and rst_fab_n each reach their domain's flops on the third edge of
the domain's clock that samples the pin at its new level (clk_half for
rst_half_n, clk_fab for rst_fab_n), both when the reset is asserted and when
it is released. The first AHB-Lite address phase acted on after rst_fab_n is
therefore the one sampled on the third clk_fab edge that reads rst_fab_n at 1.
The first transfer after a reset ends is accepted normally.

The clearing pass after rst_core_n holds only the host and tile ports. The H2D
readys are first 1 after clk_core edge R + 258 (R as in section 6.1). After
rst_core_n the AHB-Lite slave leaves reset as after rst_fab_n alone, so
STATUS.CLEARING can be read during the pass.
