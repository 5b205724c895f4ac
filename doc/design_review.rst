.. -----------------------------------------------------------------------------
.. design_review.rst: architecture review findings and their fixes
.. -----------------------------------------------------------------------------

===========================
Goldfinch-LBA design review
===========================

1 Review
========

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the architecture. They worked
concrete cases through it, recomputed its budgets, and reported only faults
that they could show with a failing case. Findings DR1 to DR16 came from that
review. A second reading of the plan against the requirements gave cases R1
to R6, each a failing case worked through by hand. R7 came from the routing
of run 6 and changed the zone order of the floorplan.

Every fix below is in the RTL, except that of R7, which is in the floorplan
scripts and placement settings. Severity is serious unless the row says
minor. The last column names the testbench run (``+test=...``), the model run
by ``make model``, a project script, or the run recorded in ``runs/`` that
covers the row. The results of the testbench runs and scripts are given in the
Goldfinch-LBA verification plan, sections 3.4 and 7, and the flow runs in
``runs/``. Runs 8 to 10, 12 and 13 covered DR12 to DR15 with a whole
``signoff run`` each: in run 13 the macros, placement and routing checks
passed with a global route that had no overflow and a detailed route without
a violation, every port register stayed within its port skew, power and drop
passed on the workload (35.6 mW, 1.94% static drop), and the layout held
72,225 cells after the clock tree and repairs.
The floorplan check passes at 320 rows (runs 8 and 9), not at the 312-row
minimum.

2 Findings
==========

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A bank write replaces the whole 128-bit row, but only one word was
       forwarded, and only to an atomic exactly one cycle behind. Two
       fetch-adds on one word one clk_half cycle apart both read the bank
       before the first P5 write, so both tiles get 5 and the counter ends at
       6. Words 2 and 3 one cycle apart, two compare-and-swaps on a free lock
       two cycles apart, a SnpInv one cycle after an acquire, and a victim copy
       behind an atomic fail the same way.
     - Serious
     - The row is the hazard unit. B1 forwards the row pending in P4 or P5 to
       the P3 execute of every later operation on that row. A handoff row is
       known only in P4, so a request on the line of a release in P1 waits
       one cycle. S1 holds a tile request or snoop while P3 writes any bank,
       and S2 holds a snoop while its line is in P1 to P5.
     - ``issue_pipeline``, ``+test=hazards`` (all five sequences),
       ``+test=random +seed=1``, ``+test=random +seed=2``
   * - DR2
     - The queue table is read in P2 and written in P5. Two acquires of a held
       lock one cycle apart both read the same tail, so the second waiter is
       orphaned, the count is one short and its tile is never granted. A
       barrier loses an arrival the same way. Stalling issue instead would cap
       a contended lock at 333 permille.
     - Serious
     - B2 forwards the queue-table row pending in P4 or P5, and the pool entry
       from the newest matching write-buffer entry.
     - ``issue_pipeline``, ``+test=hazards`` (two acquires one cycle apart,
       two barrier arrivals one cycle apart, 16 tiles on one lock)
   * - DR3
     - With the waiter and dirty state in the tag macros, the P5 writes of
       waiter flags and of E to M meet the P1 tag reads, so an alternating
       acquire and release stream runs at 857 permille.
     - Serious
     - The dirty and waiter bits of all 256 lines are flops. Only fills,
       evictions and snoops write the tag macros.
     - ``+test=workload`` (``hit_rate_permille``), ``+test=waiters``
       (``handoff_stream_rate_permille`` on the alternating stream), workload
       run in ``runs/``
   * - DR4
     - A miss on X evicts dirty V. Before the write pull, a snoop on V reads
       X's fill data as V's, or misses both the tag and the tracker. A tile
       request on V fetches it again while the DirtyEvict is pending, reads
       the old memory value and grants a held lock twice.
     - Serious
     - The tracker entry keeps V's address and state and matches it in P1. A
       snoop to V is answered from the line buffer, a tile request to V gets
       RETRY, and V's tag is unhittable from the moment V is chosen.
     - ``host_protocol``, ``+test=protocol`` (snoop and request on the victim
       between DirtyEvict and write pull), ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - DR5
     - GO and data arrive on separate, unordered channels. A GO 20 cycles
       ahead of its data let the parked fetch-add replay on the victim's old
       row, and released a waiting snoop with stale data.
     - Serious
     - Separate GO and data flags. The tag is set, the request replayed and
       the snoop released only when both have arrived.
     - ``host_protocol`` (both orders), ``+test=protocol`` (GO 20 cycles
       before the data, and the data 20 cycles before the GO)
   * - DR6
     - A snoop waiting on a fetch could win issue over that fetch's replay,
       so two agents could take a line from each other forever.
     - Serious
     - When a fill completes, its replay issues ahead of the waiting snoop.
     - ``host_protocol``, ``+test=protocol`` (every line snooped at its RdOwn
       and again at its GO), ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - DR7
     - A barrier at 7 of 8 with seven waiters is snooped away. The eighth
       arrival misses and LRU skips the way with waiters. Either the line is
       fetched into the other way with an empty queue, stranding seven waiters
       and holding the line twice, or no way can be evicted and the arrival
       retries forever.
     - Serious
     - A request that matches a tag in state I with waiters fetches the line
       back into the same way and keeps its queue.
     - ``host_protocol``, ``+test=waiters`` (other way free, and other way
       holding waiters)
   * - DR8
     - With both ways of a set holding lines with waiters, a holder that needs
       a third line in that set got RETRY forever.
     - Serious
     - Such a request runs in a tracker entry without taking a way, and gets
       RETRY only if it would have to wait. The same holds when one way is
       being fetched and the other holds waiters.
     - ``host_protocol`` (a nested lock on a full set), ``+test=waiters`` (a
       holder acquires a third lock in a pinned set)
   * - DR9
     - With the grant credit withheld while a 512-waiter barrier completes, or
       with host ready low during snoops, a grant or snoop response formed in
       P4 had nowhere to go and was lost.
     - Serious
     - S3 reserves an egress-queue slot, or a snoop response slot and the D2H
       data register, before issue. The release walk pauses otherwise.
     - ``+test=waiters`` (tile_gnt_credit withheld during the release of a
       64-tile and a 512-arrival barrier), ``+test=credits`` (host readys low
       for eight cycles while snoops are answered)
   * - DR10
     - rst_half_n asserted while a handoff grant sat in the egress buffer
       cleared it, although the lock already belonged to the waiter, so every
       later waiter hung. An accepted release was lost the same way, and the
       credit counts of the two ends could disagree.
     - Serious
     - Accepted requests and undelivered grants are held in clk_core queues
       that rst_half_n does not clear. The stop restarts its credit counters
       on the same reset (see R3).
     - ``+test=handoff_reset`` (rst_half_n in each core cycle 0 to 10 of a
       handoff, every waiter granted exactly once)
   * - DR11
     - No reset reaches the tag, queue-table and pool contents, so lines and
       waiters from before rst_core_n reappear after it.
     - Serious
     - A clearing pass of 256 core cycles follows rst_core_n, and neither the
       host port nor the tile port accepts a transfer until it ends.
     - ``+test=resets`` (each reset in random traffic, first access after
       each reset), ``+test=credits`` (rst_core_n alone, first access
       refetches), four-state reset simulation
   * - DR12
     - The tag pair stacked (43.2 um) over the south macro row (42 um) needs
       85.2 um against the 84.24 um minimum core, and a south-row pin edge
       facing a neighbour's body leaves no room for its hold buffers.
     - Serious
     - The tags stand side by side at the north edge, and each pin edge has
       its own channel.
     - Floorplan check at 320 rows, and the macros and placement checks of
       the whole ``signoff run`` after a global route without overflow (run
       9)
   * - DR13
     - Port registers must lie within 5% of the period or 30 ps of the mean
       clock arrival, about 300 ps into the clk_core tree, so an align
       register clocked at the root misses by about 250 ps.
     - Serious
     - align is captured by a flop on the clk_core tree near its mean arrival,
       which then feeds the root-clocked dividers. The divider registers are
       left out of the skew figure, with the reason written in the clock
       script.
     - Clocks check of the whole ``signoff run`` (port skew on the align
       register and every other port register, run 13)
   * - DR14
     - The SRAM Liberty charges 1.345 pJ on each clock edge whatever the
       enable, about 2.4 mW a macro at 850 MHz. With the 2.0 and 1.0 mW
       budgets added, the SRAMs draw about 35 mW against the 13 mW for which
       the grid was sized.
     - Serious
     - Each SRAM clock is gated by its enable in the wrapper, and the straps
       are sized for the Liberty power plus the budgets.
     - Power and ir checks of the whole ``signoff run`` on the workload
       (run 13)
   * - DR15
     - The SRAM input hold buffers (826 inputs, about five each), the scan
       hold buffers (about 0.28 a flop) and the trees add 16% or more, so a
       netlist of 50,000 cells places at 58,000 or more.
     - Serious
     - ``TRACKER_ENTRIES`` is set from the placed count after the clock tree
       and hold repair. The flow synthesizes 66,231 cells at 8 entries and
       places 72,518 before the clock tree (run 3), so no allowed value
       reaches the first aim of about 42,000, and 8 is
       the value nearest to 50,000 placed.
     - Synthesized cells (60,962) against cells after the clock tree and
       repairs (72,225, run 13), with the corrected plan in the
       specification, section 13.3
   * - DR16
     - A 128-bit flit cannot carry an address and two 64-bit operands, so a
       compare-and-swap takes two flits and a stream of them runs at 500
       permille.
     - Minor
     - No fix, because the port width sets it. The rate of one request a
       clk_half cycle is held on one-flit requests, and the specification
       says so.
     - ``+test=workload`` (``cas_rate_permille`` beside
       ``hit_rate_permille``)
   * - R1
     - A fetch-add issued two cycles behind a SnpInv of the same line reads
       the old tag (still M) and hits in P2. It executes after the snoop has
       sent the line, so the increment is lost and a grant leaves for a line
       that is not held. Two close misses to one line can both allocate
       tracker entries.
     - Serious
     - B3. The P2 compare takes the tag state pending in P3 to P5, the
       tracker allocations and dirty victims of P3 and P4, and the waiter bit
       of a queue operation in P3.
     - ``issue_pipeline``, ``+test=hazards`` (a fetch-add 0 to 6 cycles behind
       an invalidating snoop, two close misses), ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - R2
     - A barrier walk, which takes at least 126 core cycles for 64 tiles at
       one grant per two core cycles, reaches a tile that has already arrived
       again for the next generation and grants it early.
     - Serious
     - The queue count is saved when the barrier completes, and the walk ends
       after that many grants.
     - ``+test=waiters`` (tile 1 arrives again 40 cycles after its grant from
       a 64-tile barrier and waits for all 64 again)
   * - R3
     - The tile-port credits disagree with the queues after either reset
       alone. rst_half_n with a full ingress queue lets the stop send eight
       more flits. rst_core_n clears the queue but returns no credits, so the
       port hangs. A stop that kept full credits could send during the
       clearing pass.
     - Serious
     - The stop resets its counters on either reset and both senders start at
       zero. Each receiver returns one credit for each free slot once it is
       ready, and queued grants wait for new credits.
     - ``+test=credits`` (full ingress queue, then rst_half_n alone, then
       rst_core_n alone)
   * - R4
     - An asynchronous assertion of rst_half_n (or rst_fab_n) just before a
       clk_half (or clk_fab) edge can leave a flit-valid flop metastable, and
       the clk_core ingress queue samples it on a timed path without a
       synchronizer.
     - Serious
     - Both partial resets are synchronized in their own domains for
       assertion and release, by flops without asynchronous reset. The
       minimum lengths include the added cycles.
     - ``+test=handoff_reset`` (rst_half_n at 12 random offsets with flits in
       flight, rst_fab_n during an AHB-Lite transfer), ``+test=resets``
       (resets at minimum length, and in each cycle of a flit, grant and
       register-write crossing), ``signoff run --only crossings``
   * - R5
     - A grant waiting in the egress queue can leave after a snoop has taken
       its line, because the grant's operation has left P5 and S2 no longer
       holds the snoop. While rst_half_n is asserted the gap has no bound.
     - Serious
     - S4. A snoop waits at issue while the egress queue or the grant flit
       register holds a grant for its line, and no new tile request or walk
       step on that line issues meanwhile.
     - ``issue_pipeline``, ``+test=protocol`` (a grant queued at 12 depths of
       the grant queue while the host snoops its line),
       ``+test=random +seed=1``, ``+test=random +seed=2``
   * - R6
     - With the free list inside a single-port waiter pool, an acquire and a
       release need five pool accesses against four in two clk_half cycles,
       so a contended lock runs at 800 permille at most.
     - Serious
     - The free list is in flops. Pool writes go through an eight-entry write
       buffer that drains in cycles without a pool read, and B2 covers it.
     - ``issue_pipeline``, ``+test=waiters`` (alternating acquire and release
       stream, ``handoff_stream_rate_permille``), ``+test=workload``
   * - R7
     - With all four data slices east of zone C, every wire between zone C
       and slices 1 to 3 crosses one or more data banks, where only M6 runs
       east and west. Trial placements counted up to 1,064 nets across one
       bank column against about 1,100 free M6 tracks, and detailed routing
       stalled near 200 violations at a bank's pin edge.
     - Serious
     - Slices 0 and 1 lie west of zone C and slices 2 and 3 east of it. Every
       bank's pin edge faces zone C, with each side's banks as a pair at its
       outer end, so the slices' logic lies between the pair and zone C and
       only the outer bank's nets and zone W's cross a bank. The tags end at
       the middle of zone C, clear of the south macro row, and placement
       packs zone C at density 0.7. With each slice's logic behind its own
       bank, run 7 counted 1,177 nets across one bank column; run 8 counted
       540 at most after global route and left no routing violation over a
       bank.
     - Runs 6 to 8 in ``runs/`` (nets across each bank column, global route
       overflow, detailed route violations), floorplan check

3 Closure plan
==============

The plan for release 1.1 was read against the RTL and the records of runs 9
to 13 before work on it began, and corrected as C1 to C5 below. Each row
names the record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The bank word select alone hands the miss to the line-buffer read,
       which already has registered one-hot selects per 64 bits and reaches
       the same register (-107.2 ps in run 11).
     - Serious
     - The bank select (attempt B) is judged only together with the add
       (attempt A), and every trial reports both path classes.
     - ``r14b_setup.rst``, ``r14e_bank_picks.rst`` (worst path of each class
       at placement and global route), run 14, and setup at sign-off in
       runs 15 and 16 (+11.3 ps at SS)
   * - C2
     - A carry-free word test does not touch the failing path. The word
       tests read the old word and never the sum, and the barrier compare is
       a greater-or-equal that a sum-equals-constant test cannot give.
     - Serious
     - The carry-free tests and the add moved into P4 form one attempt (C),
       with the barrier compare formed from P4 registers, and are tried only
       if A and B leave a miss.
     - ``r10b_setup.rst`` (the path into ``u_waiter.ready_entry`` that ended
       the earlier retime)
   * - C3
     - Sizing on the routed database costs more than it gains: 269 of 273
       changes of run 8's routed repair were flavour swaps, which are spent
       now, and its incremental route of 1,055 nets read 8,411 violations
       after one pass.
     - Serious
     - Routed sizing is no counted attempt. The routed stage stays a
       flavour-only ECO that moves no wire.
     - ``r09f_eco_stage.rst``, and the ECO of runs 15 and 16 (78 threshold
       swaps, -15.0 to +11.3 ps at SS, no wire moved), ``r15_release.rst``
   * - C4
     - The tree records were misread. The rebalanced gated subtrees were
       routed (411.6 ps, 67.1 ps of skew at SS) and met the skew, and the
       trunk structure spent 203 to 220 ps before any zone buffer.
     - Serious
     - The routed rebalanced tree is the figure to beat. The new structure
       (D) is aimed at the entry, trunk and tap stages and keeps the gate
       balance with the SRAM gates early.
     - ``r14c_clock_tree.rst`` (clock check on a trial route at SS, TT and
       FF), and the own clock check on the full routes of runs 15 and 16
       (418.6 ps, 89.2 ps at SS, still a miss), ``r16_release.rst``.
       Structure E on the global-route estimate (352.7 ps, 40.9 ps at SS,
       not routed in detail), ``r17c_clock_tree.rst``
   * - C5
     - The release run would fail its own comparisons, since ``make
       signoff`` compares the committed views with the built ones, and the
       figures with ``runs/signoff.csv`` within 2%.
     - Serious
     - Views and record are renewed from a full run of the final flow and
       committed first. The clean-checkout run and ``--release`` then run on
       that commit.
     - Views and record renewed from the record build and committed
       (d445e61), then run 16 and its release run on that commit,
       ``r16_release.rst``

4 Changes after RTL freeze
==========================

Two RTL changes were made after the freeze, both in the atomic unit, for the
setup miss at SS that run 13's worst paths show: the 64-bit add as a sparse
prefix tree (``r14b_setup.rst``) and the bank word picked per bank from
selects registered in P2 (``r14e_bank_picks.rst``). Each was read against
the released RTL by one reviewer, with formal proofs in Yosys, and its
findings are listed below with S1 and S2 for the changes themselves. S3 is
a third change for timing, in the release controller's walk count
(``r21_walk_count_layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The sparse add must equal a + b + carry in, with its carry out, at
       each of its four uses (fetch-add, both increments, barrier compare).
     - Serious
     - None needed. Each use was proven equal to a plain reference and to
       the released Kogge-Stone form by SAT, the proof failed on a copy with
       one term removed, and the whole unit was proven equivalent to the
       released one (2,014 equivalence cells, registers matched by name).
     - ``make bench`` (coverage, mutants), the proofs in ``r14b_setup.rst``
   * - S1a
     - The synthesis guard on the carry selection counted wires as well as
       cells, so it would pass with no cell selected, and the summary
       reported 1,019 objects as cells.
     - Minor
     - The guard and the count take the selection's cells (701). The guard
       was seen to fail on a small design whose selection held wires only.
     - ``flow/synth.tcl``, synthesis summary
   * - S1b
     - The selection misses 95 of the function's cells: 63 propagate gates
       merged into the compare-and-swap test, and 32 barrier-compare cells
       that lost their source line in optimisation. Which cells are caught
       depends on what the optimisation passes keep.
     - Minor
     - None yet. The prefix tree itself is selected and its depth holds
       (``r14b_setup.rst``). A module of its own, kept through synthesis,
       would fix the selection.
     - Listed
   * - S2
     - The per-bank picks take the selects one cycle ahead. A stalled P3, a
       bubble, a flush or a reset could leave a select that does not match
       the operation in P3.
     - Serious
     - None needed. Every P3 register loads from P2 on every edge, as the
       released row-forward compares already assume. The unit was proven
       equal to the released one in every valid cycle and in every cycle
       after a cycle without reset (unbounded, with the real pipeline in
       front), and mutants without either select mask were caught.
     - ``make bench`` (coverage, mutants), ``r14e_bank_picks.rst``
   * - S2a
     - The select's input gains one gate after the P5-forward term, whose
       way bit settles last in P2, and drives eight more flops.
     - Minor
     - Read at SS on run 15's final netlist and SPEF (func mode, 5% derate,
       3% uncertainty): the worst path into ``u_atomic.word_select`` (from
       ``u_line_cache.busy_held``) meets setup by 46.5 ps, and the worst
       from it, into ``buffer_write_row``, by 92.4 ps. No change is needed.
     - Run 15, sign-off netlist
   * - S2b
     - ``write_next`` reads like a command, and the select loop uses an
       integer where the file uses genvars.
     - Minor
     - Not taken in this release, since a rename changes the netlist after
       the run that the views come from.
     - Listed
   * - S3
     - The owed sum of the walk count, with the pending record's share,
       chained five adds after the late line compares (-95.7 ps at SS on the
       placement of commit c4e5afd). Its new form picks pair sums of shares
       read from flops after the compares. It must be the same function of
       the same registers.
     - Serious
     - None needed. The release controller of commit 245690d was proven
       equal to that of commit c4e5afd in Yosys (equiv_make, equiv_simple
       and equiv_induct over 5 cycles; 578 equivalence cells proven, none
       unproven), and the proof failed (10 unproven cells) on a copy
       without the pending record's share. The proof ran as a scratch
       script that is not in the tree.
     - ``make bench`` (coverage, mutants), ``r21_walk_count_layout.rst``
