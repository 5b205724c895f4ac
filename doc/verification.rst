.. -----------------------------------------------------------------------------
.. verification.rst: test plan and results for the goldfinch_lba block
.. -----------------------------------------------------------------------------

=================================
Goldfinch-LBA verification plan
=================================

1 Approach
==========

Goldfinch-LBA is verified against the Goldfinch-LBA specification and the
Goldfinch-LBA port and register guide. The host protocol and the issue
pipeline are model-checked in Murphi. The self-checking top-level testbench is
written from the two documents by an engineer other than the RTL's author, and
it holds a reference model. One of its runs is a sustained workload that
measures the stated throughput and gives the switching activity for power.

The installed ``signoff`` command judges the testbench on the RTL and on both
netlists, coverage and mutants, equivalence, crossings, timing, layout and the
decks. Project scripts cover the targets that the command does not measure.
Every check that the project writes must be seen to fail once on a bad input,
and a check that cannot run counts as failed.

2 Testbench
===========

2.1 Structure
-------------

The testbench is a SystemVerilog top (``tb/goldfinch_lba_tb.sv``) built by
Verilator with ``--binary --timing``. It drives the block only at its ports,
and it contains the parts below.

=====================  =======================  ================================
Part                   File                     Function
=====================  =======================  ================================
Clocks and resets      goldfinch_lba_tb.sv      clk_core at ``+period_ns``
                                                (1.176 ns by default), the
                                                three resets, align and a
                                                watchdog of 200,000 core
                                                cycles
Tile network model     lba_tile_stop.sv         A stop for 64 tiles on its own
                                                clk_half, divided by the rule
                                                of the guide, section 6.1. It
                                                keeps both credit counts and a
                                                grant buffer of set size, and
                                                can withhold grant credits. A
                                                CAS_SWAP still owed when
                                                rst_half_n alone is asserted
                                                is its first flit after the
                                                reset
Host model             lba_host_model.sv        A link controller with a
                                                directory and a memory image.
                                                It answers RdOwn with GO and
                                                data in either order and at a
                                                set distance, answers
                                                DirtyEvict with GO_WritePull,
                                                sends snoops and holds readys
                                                (or the D2H data ready alone)
                                                low when told
AHB-Lite master        lba_ahb_master.sv        Register reads and writes on
                                                its own clk_fab
Reference model        lba_tb_pkg.sv            Each word, the holder and
                                                waiters of each lock, the
                                                count and generation of each
                                                barrier, and the grants that
                                                each line owes. It takes the
                                                flits as captured, and pairs
                                                a CAS with the next flit only
                                                if that is a CAS_SWAP of the
                                                same tile and tag
Tests                  lba_tests_pkg.sv         The runs of section 2.3
=====================  =======================  ================================

The run is chosen with ``+test=NAME`` and the random runs take ``+seed=N``.
Several names joined by commas run in that order after one bring-up, and each
test ends with the end-of-run checks of section 2.2. A run ends with BENCH
PASS or BENCH FAIL. The tile network model takes its divided clocks by the
stated rule, as a neighbour would, so a divider in the wrong phase fails all
runs.

2.2 Checks on every run
-----------------------

Each run makes the checks below, and ends with BENCH PASS only if all of them
held.

- The host model checks every message: CQIDs, UQIDs, the directory state, and
  fields held while ready is low.
- A monitor fails the run on any host valid or ready, request credit or grant
  while rst_core_n is asserted or the clearing pass runs.
- The reference model checks each grant's status, opcode, tile, tag and
  result, mutual exclusion on every lock, and that every barrier releases all
  of its waiters.
- No DONE grant leaves for a line that the host model does not show as held
  by the agent in M or E. The grant is mapped to its line through the tile
  and tag of its request. A line is held from the edge by which both the GO
  and the data of its fetch have been sent, until a RdOwn, a snoop response
  or the end of its write back gives it up.
- The agent sends a grant only with a credit and returns no more request
  credits than it has free slots.
- At the end of the run the counters read over AHB-Lite equal the
  testbench's counts, every line is snooped back, and memory is compared with
  the reference model.

2.3 Runs
--------

The runs are listed below with the review findings that each one covers. The
findings are given in the Goldfinch-LBA design review. The testbench is held
to twelve runs, so three tests run behind another test in the same run
(``+test=hazards,victim_grant``, ``+test=waiters,walk_generations`` and
``+test=registers,cas_pairing``). The table names each test by its own
``+test`` value.

==========================  ============  ======================================
Run                         Findings      Content
==========================  ============  ======================================
``+test=hazards``           DR1           Fetch-adds on one word one clk_half
                                          cycle apart, on words 2 and 3 one
                                          cycle apart, two CAS on a free lock, a
                                          SnpInv 0 to 7 cycles around an
                                          acquire, and a victim copy right
                                          behind an atomic. Results and final
                                          memory are checked
``+test=hazards``           DR2           Two acquires of a held lock one cycle
                                          apart, two barrier arrivals one cycle
                                          apart, and 16 tiles on one lock for
                                          three rounds. Every waiter is granted
                                          exactly once
``+test=hazards``           R1            A fetch-add 0 to 6 cycles behind an
                                          invalidating snoop of its line must
                                          refetch and keep its increment. Two
                                          close misses to one line make exactly
                                          one RdOwn
``+test=hazards``           R1            A miss that evicts a dirty line from
                                          way 0 or way 1, followed at issue 0
                                          to 4 core cycles later by a SnpInv of
                                          a third line of the set, which must
                                          get RspIHitI, or 1 to 4 cycles later
                                          by a miss on a third line of the set
                                          or on the same tag in another set,
                                          which must not be refused
``+test=protocol``          DR4           A snoop and a request on the victim
                                          between DirtyEvict and write pull,
                                          while the new fill is open and after
                                          the install. The snoop gets RspIFwdM
                                          with the write-back data and the
                                          request gets RETRY
``+test=protocol``          DR5           GO 20 cycles before the data and data
                                          20 cycles before the GO, both orders
                                          across concurrent fetches, fills with
                                          a waiting snoop and dirty victims
``+test=protocol``          DR6           Every line snooped at its RdOwn and
                                          again at its GO, with the GO held
                                          while a snoop is open. All requests
                                          must finish
``+test=protocol``          R5, tracker   A grant queued at 12 depths of the
                                          grant queue while the host snoops its
                                          line. All tracker entries busy with
                                          dirty victims, each snooped and
                                          requested, and misses with no free
                                          entry refused
``+test=protocol``          Tracker       A write back on every tracker entry,
                                          then a GO_WritePull for every entry
                                          while all DirtyEvicts wait behind
                                          write-pull data held at the pins,
                                          which must be dropped with
                                          PROTOCOL_ERROR. Write backs of
                                          neighbouring entries in both orders
``+test=waiters``           DR7           A barrier at 7 of 8 snooped away,
                                          with the other way free and with it
                                          holding waiters. The 8th arrival
                                          refetches and all 8 are granted
``+test=waiters``           DR8           A holder acquires a third lock in a
                                          pinned set and is granted, a request
                                          that would wait gets RETRY, and
                                          fetch-adds on every word of that line
                                          at five tracker occupancies
``+test=waiters``           DR9           Grant credits withheld during the
                                          release of a 64-tile and a
                                          512-arrival barrier
``+test=waiters``           R2, R6, pool  512 waiters and a refused 513th, a
                                          64-tile barrier whose tile 1 arrives
                                          again 40 cycles after its grant, the
                                          alternating acquire and release
                                          stream, and a release followed at
                                          once by a request on its line behind
                                          a full grant queue
``+test=credits``           DR9, R3       Host readys low for 8 cycles while
                                          snoops are answered. A full ingress
                                          queue, then rst_half_n alone, then
                                          rst_core_n alone, after which the
                                          first access refetches
``+test=handoff_reset``     DR10, R4      rst_half_n in each core cycle 0 to 10
                                          of a handoff, and at 12 random
                                          offsets with flits in flight.
                                          rst_fab_n at random offsets during an
                                          AHB-Lite transfer, registers kept
``+test=resets``            DR11, R4      Each reset alone and all together at
                                          minimum length in random traffic,
                                          resets in each cycle of a flit, grant
                                          and register-write crossing, and the
                                          first access after each reset.
                                          rst_half_n alone in the first or
                                          second core cycle after a CAS leaves
                                          the stop (splitting it from its
                                          CAS_SWAP) and in the third or fourth,
                                          on a hit and on a miss, with a
                                          fetch-add on the same word queued
                                          behind
``+test=resets +seed=8``    DR11, R4      The same with a seed whose random
                                          traffic splits a compare-and-swap
                                          with rst_half_n alone
``+test=resets +seed=14``   DR11, R4      The same with a second such seed
``+test=registers``         Registers     ID, CTRL, STATUS write-one-to-clear,
                                          SCRATCH, unused addresses, exact
                                          counters, ENABLE at 0 refusing every
                                          request, RELEASE_ERROR,
                                          PROTOCOL_ERROR for each unexpected
                                          message, and align pulses at the four
                                          phases
``+test=random +seed=1``    All           32 tiles mixing fetch-add, CAS, locks
                                          and barriers, with random snoops,
                                          readys, GO and data order and credit
                                          drain
``+test=random +seed=2``    All           The same with another seed
``+test=workload``          DR3, DR16     The streams of section 2.4, then mixed
                                          traffic across all units for the
                                          power activity
``+test=cas_pairing``       CAS pairing   A CAS followed at once by a CAS_SWAP
                                          of another tag, of another tile and
                                          of both, on a cached line whose word 2
                                          holds the compare value. Both flits
                                          must get RETRY and the word must keep
                                          its value, and a pair of matching tile
                                          and tag must still execute (port and
                                          register guide, section 3.2)
``+test=walk_generations``  Walk count    A barrier completes generations 0 and
                                          1 and takes an arrival of generation
                                          2 while its walk records wait behind
                                          the walk of another barrier, whose
                                          refetch the host holds. Generation 1
                                          completes during the walk of
                                          generation 0, with and without a
                                          waiter of its own, and a generation
                                          of N = 1 completes in the core cycle
                                          after the completion of the one before
                                          it, with two snoops ahead of the
                                          arrivals at leads of 0 to 7 cycles.
                                          Three generations complete behind a
                                          held walk in each alignment of the
                                          record ring. No walk may release an
                                          arrival of a later generation (port
                                          and register guide,
                                          section 3.2, and specification,
                                          section 3.7). A miss
                                          in the barrier's set, whose other way
                                          holds a lock with a waiter, 1 to 8
                                          cycles around the end of the first
                                          walk must be granted, and the
                                          barrier's write-back data must follow
                                          its write pull (integration notes,
                                          section 5)
``+test=victim_grant``      Victims       A barrier snooped during its walk is
                                          fetched again clean, and its walk
                                          grants wait for credits while the
                                          other way of the set is fetched. A
                                          miss on a third line then follows,
                                          once the walk is over, and 4 to 9
                                          cycles after the refetch of a walk
                                          with a single grant (walk step in P3,
                                          grant in P4 or in the egress queue),
                                          and a fetch-add on the barrier line
                                          comes last. Every DONE grant must
                                          leave while the agent holds its line
                                          (port and register guide, section
                                          3.4). The same with the grant of a
                                          failed CAS, whose line is dirty and
                                          written back (specification, section
                                          3.3)
==========================  ============  ======================================

2.4 Figures
-----------

The runs print the FIGURE lines below. Sign-off reads a line ``FIGURE name
value`` as the figure ``bench_name``. Rates are tile requests accepted per
1,000 clk_half cycles, measured once all lines of the stream are installed.

============================  =========  ======================================  ============
FIGURE line                   Run        Stream                                  Goal
============================  =========  ======================================  ============
hit_rate_permille             workload   Fetch-adds from 48 tiles on 32          At least
                                         installed lines, without snoops, over   1000
                                         1,000 clk_half cycles
snoop_hit_rate_permille       workload   The same, with a snoop to other lines   At least 500
                                         every four clk_core cycles
cas_rate_permille             workload   Compare-and-swaps, over 600 clk_half    Reported
                                         cycles
handoff_core_cycles           workload   Longest release-to-grant latency, one   At most 10
                                         lock at a time
handoff_stream_rate_permille  waiters    Alternating waiting acquires and        At least
                                         handing-over releases on one lock from  1000, checked
                                         16 tiles, all hits, over 300 flits      by the run
============================  =========  ======================================  ============

2.5 Rules chosen by the testbench
---------------------------------

The guide leaves the points below open, and the testbench holds the agent and
its own models to these choices.

- After rst_half_n alone the stop returns its grant credits 8 clk_half cycles
  after the release, or at the first request credit if that comes sooner.
  After rst_core_n it waits for the first request credit.
- A flit that is valid on the port while rst_half_n still reads 1 at the pin
  counts as accepted and must be answered. Anything on the port while
  rst_core_n is asserted is void.
- A RETRY grant leaves before any later DONE grant on the same line.
- The refusals of the guide, section 3.3, are the only ones. A miss in a set
  with a way free, with a tracker entry free and on a line that is neither
  fetched nor a victim, must not be refused.
- A GO_WritePull sent before its DirtyEvict has been queued for the pins
  names no waiting entry.
- The set of a line is bits 6 to 0 of its line address.
- A DirtyEvict may reach the host after a RspIFwdM snoop of the same line.
  The host then answers with GO_WritePull and checks that the data equals the
  snoop data.
- A snoop taken before its line's GO may be answered with RspIHitI, or after
  the install.

3 Models
========

3.1 Host protocol model
-----------------------

``model/host_protocol.m`` checks the CXL.cache subset and the line rules of
the agent, with each agent action atomic. ``make model`` checks it at three
sizes: one way with two lines (evictions, the victim rules and a nested lock
on a full set), two ways with two lines (a refetch while the other way is
free), and three tiles on one line (two waiters in order). It checks that no
line is held in two ways, that the agent holds valid data only while the host
has granted the line, that each atomic reads the newest value, that no lock
is granted to two tiles, that waiters are granted in order, and, as a
liveness property, that every request completes.

It leaves out barriers and compare-and-swap (a lock acquire stands for both),
writers of the lines on the host side, credits and back-pressure, and the
clearing pass. The host grants E or M only and snoops only lines that it has
granted, and a snoop response and its data travel as one message.

3.2 Issue pipeline model
------------------------

``model/issue_pipeline.m`` models stages P0 to P5 cycle by cycle, one rule a
clk_core cycle, with the tag macros, the data rows, the queue table, the pool
and its write buffer, the tracker entries and the egress queue. It checks that
no grant leaves for a line that is not held in M or E, that each atomic reads
the newest row, that no two accesses meet on one macro, and that every grant
has an egress slot. ``make model`` checks it in three parts: lock operations
with three tiles, compare-and-swap and fetch-add with four tiles, and
fetch-adds on two lines with misses, victims and fills.

It leaves out barriers and so the release walk, the second way and the line
run without a way (both are in the host protocol model), data rows other than
words 0, 2 and 3, the ingress queue, the two flits of a compare-and-swap, and
the order of GO and data.

3.3 Running the models
----------------------

``make model`` runs ``scripts/run_models.sh``, which generates each case with
rumur, compiles it with gcc at ``-O2 -mcx16`` and runs it for at most five
minutes. It is run outside CI. Besides the passing cases, it runs each model
with each rule switched off and expects the error named for that switch. The
switches are listed below with the testbench run that repeats the case.

==========================  ==============  ============================================  ======================
Switch                      Model           Error when off                                Testbench run
==========================  ==============  ============================================  ======================
VICTIM_MATCH                host_protocol   "snoop on victim answered without its data"   ``+test=protocol``
FILL_NEEDS_GO_AND_DATA      host_protocol   "replay reads a row that the fill has not     ``+test=protocol``
                                            written"
REPLAY_BEFORE_SNOOP         host_protocol   "snoop takes a fetched line before its        ``+test=protocol``
                                            replay"
REFETCH_INTO_SAME_WAY       host_protocol   "line held in two ways"                       ``+test=waiters``
THIRD_LINE_WITHOUT_WAY      host_protocol   Deadlock                                      ``+test=waiters``
VICTIM_SKIPS_REPLAY         host_protocol   "replay reads a row that the fill has not     ``+test=protocol``
                                            written"
PENDING_TAG_BYPASS (B3)     issue_pipeline  "atomic on a line that the host has taken"    ``+test=hazards``
GRANT_HOLDS_SNOOP (S4)      issue_pipeline  "grant leaves for a line not held in M or E"  ``+test=protocol``
PORT_STALL (S1)             issue_pipeline  "two accesses to one macro in a cycle"        All runs
LINE_STALL (S2)             issue_pipeline  "grant leaves for a line not held in M or E"  ``+test=hazards``
SLOT_RESERVE (S3)           issue_pipeline  "grant formed with no egress slot"            ``+test=waiters``
ROW_BYPASS (B1)             issue_pipeline  "atomic reads a stale row"                    ``+test=hazards``
QUEUE_BYPASS (B2)           issue_pipeline  "queue read is stale"                         ``+test=hazards``
==========================  ==============  ============================================  ======================

3.4 Model results
-----------------

``make model`` was run on the models as committed. All 21 cases passed in 9.5
minutes with eight threads: the six passing configurations below and the 15
cases that switch a rule off, each of which reported its expected error. The
passing configurations are listed below.

==============  ==============================================  ===========  =======
Model           Configuration                                   States       Time
==============  ==============================================  ===========  =======
host_protocol   1 way, 2 lines, 2 tiles, 2 entries              4.08M        112 s
host_protocol   2 ways, 2 lines, 2 tiles, 1 entry               5.86M        153 s
host_protocol   1 way, 1 line, 3 tiles                          4,152        0 s
issue_pipeline  Locks on one line, 3 tiles                      3.01M        32 s
issue_pipeline  CAS and fetch-add on one line, 4 tiles          6.02M        93 s
issue_pipeline  Misses, victims and fills, 2 lines, 2 tiles     7.36M        59 s
==============  ==============================================  ===========  =======

Liveness is checked in the host protocol model only, because the pipeline
model leaves arbitration free. Locks and counters on one line together were
not run within five minutes (47M states after 460 s with no error), so they
are checked only in separate configurations. The host protocol model answers
a release that finds no waiter with an acknowledgement, where the block sends
none. No property that the model checks depends on that grant.

The models found one case that the review of the plan did not: a second miss
can choose as its victim a way whose fill has completed and whose parked
request has not yet replayed. The block pins the way from allocation until the
replay, and ``VICTIM_SKIPS_REPLAY`` shows the failure without that rule.

4 Project scripts
=================

The project's scripts cover the targets below, which the ``signoff`` command
does not measure. Each has a bad case that it must fail once. The block is
flat, so no flat-timing script across a hierarchy is needed.

================================  ================================================  ========================================
Script                            Check                                             Bad case
================================  ================================================  ========================================
``scripts/phase_sim.sh``          Verilator simulation of the RTL with the kit's    ``tests/cases/phase_wrong_expectation.args``
                                  clock cells. Both divided clocks in the stated    expects the phase one clk_core edge late
                                  phase after rst_core_n and after align pulses at
                                  every offset and the closest spacing, and no
                                  high or low phase shorter than in steady state
``scripts/reset_xcheck.sh``       Four-state simulation in Icarus from power-up.    ``tests/cases/reset_xcheck_unreset_valid.v``
                                  The host valids and readys, tile_req_credit,      is a stand-in top with an unreset grant
                                  tile_gnt_valid, ahb_hreadyout, ahb_hresp and      valid
                                  scan_out are known on every edge after the
                                  minimum reset, through all resets together and
                                  each partial reset alone
``scripts/scan_shift_sim.sh``     A pattern shifted through every chain of the      A broken chain
                                  final netlist comes out with the chain's length
                                  and inversion
``scripts/check_floorplan.tcl``   Utilization, keep-outs, pin sides, macro          ``tests/cases/floorplan/``
                                  orientation, chains and routing layers of the
                                  placed design
``scripts/check_clocks.tcl``      Insertion delay, skew within each clock and at    A tree over its insertion target
                                  each crossing register pair, and the clock slew
                                  at each corner and mode
SLVT share                        At most 28% of the cells of the final layout      A layout over 28%
================================  ================================================  ========================================

Each script is run with no argument for the design, and with its bad case as
the only argument. The record of the bad case's failure is kept with the run
that showed it.

5 Sign-off checks
=================

The checks of the ``signoff`` command are run as listed below, with
``signoff run signoff/goldfinch_lba.toml --only GROUPS`` while working.

====================================  =========================================
When                                  Checks
====================================  =========================================
Every landing, in CI                  lock, design and bench. ``signoff run
                                      --early`` on the placed database. The
                                      flow through global placement, which
                                      fails on an unconstrained endpoint, a
                                      constraint that matches nothing, an
                                      illegal macro or an unconnected supply
From the first passing testbench, in  mutants, caught at 26 of 30 over all
CI                                    modules and 14 of 20 in control logic
From RTL freeze, in CI                coverage, 90% of lines and of branches
``make signoff``, outside CI          Every check from a clean checkout, with
                                      gatesim, equiv, rtl, crossings, timing,
                                      layout, decks and goals
====================================  =========================================

A mutant that survives is answered with a better test, not an exclusion.

6 Test against finding
======================

The tests are listed below with the review findings that each one covers.

======================================  =======================================
Test                                    Findings
======================================  =======================================
``+test=hazards``                       DR1, DR2, R1
``+test=protocol``                      DR4, DR5, DR6, R5
``+test=waiters``                       DR7, DR8, DR9, R2, R6
``+test=credits``                       DR9, DR11, R3
``+test=handoff_reset``                 DR10, R4
``+test=resets``                        DR11, R4
``+test=resets +seed=8``                DR11, R4
``+test=resets +seed=14``               DR11, R4
``+test=registers``                     None (every register and counter)
``+test=cas_pairing``                   None (guide, section 3.2)
``+test=walk_generations``              None (guide, section 3.2)
``+test=victim_grant``                  None (guide, section 3.4)
``+test=random +seed=1``                DR1, DR4, DR6, R1, R5
``+test=random +seed=2``                DR1, DR4, DR6, R1, R5
``+test=workload``                      DR3, DR16, R6
``host_protocol``                       DR4, DR5, DR6, DR7, DR8
``issue_pipeline``                      DR1, DR2, R1, R5, R6
Four-state reset simulation             DR11
Floorplan check at the minimum height   DR12
Macro and placement run, global route   DR12
``signoff run --only clocks``           DR13
``signoff run --only power,ir``         DR14
``signoff run --only crossings``        R4
Synthesized against placed cell count   DR15
Workload run in ``runs/``               DR3
======================================  =======================================

7 Results
=========

7.1 Testbench runs
------------------

The runs below are from ``signoff run signoff/goldfinch_lba.toml --only
design,bench,coverage,mutants`` of the RTL as committed at 8d3e9b5, with the
testbench before the tests of section 7.8. Every run ended with BENCH PASS.
The times are the wall-clock times that each run's log reports, 3.3 s for all
twelve.

=========================  ========  ===============
Run                        Time (s)  clk_core cycles
=========================  ========  ===============
``+test=workload``         0.28      13,265
``+test=hazards``          0.37      10,633
``+test=protocol``         0.52      14,141
``+test=waiters``          0.56      23,043
``+test=credits``          0.09      3,317
``+test=handoff_reset``    0.16      4,696
``+test=resets``           0.25      7,462
``+test=resets +seed=8``   0.21      7,481
``+test=resets +seed=14``  0.33      7,324
``+test=registers``        0.10      2,924
``+test=random +seed=1``   0.23      4,277
``+test=random +seed=2``   0.20      4,480
=========================  ========  ===============

7.2 Figures
-----------

The figures of the same sign-off run are given below against their goals,
with the testbench run that printed each one.

============================  =========  ======  =============  ======
Figure                        Run        Value   Goal           Result
============================  =========  ======  =============  ======
hit_rate_permille             workload   1000    At least 1000  Met
snoop_hit_rate_permille       workload   750     At least 500   Met
cas_rate_permille             workload   500     Reported
handoff_core_cycles           workload   10      At most 10     Met
handoff_stream_rate_permille  waiters    1000    At least 1000  Met
cycles                        workload   13,265  Reported
============================  =========  ======  =============  ======

handoff_core_cycles sits exactly on its limit, so any added stage on the
handoff path fails the goal.

7.3 Coverage and mutants
------------------------

The coverage and mutant results of the same sign-off run are given below,
with the counts of the RTL after its two changes after freeze (the bench
run of CI on commit 87b3bf7) beside them. No coverage exclusion is used.

===================================  ===============  ===========  ======
Item                                 Value            Bar          Result
===================================  ===============  ===========  ======
Line coverage                        1,044 of 1,044   90%          Met
Line coverage, commit 87b3bf7        1,080 of 1,080   90%          Met
Branch coverage                      558 of 558       90%          Met
Branch coverage, commit 87b3bf7      562 of 562       90%          Met
Mutants over all modules             30 of 30 caught  26 of 30     Met
Mutants in control logic             19 of 20 caught  14 of 20     Met
===================================  ===============  ===========  ======

In the control draw, one mutant (a stuck term of the arrival borrow chain in
``atomic_unit.v``) was proved equivalent and replaced. One mutant survived,
and no test at the ports can reach it, for the reason below. It is not a
proof of equivalence.

======================================  =======================================
Mutant                                  Reason no port-visible test reaches it
======================================  =======================================
``lookup_valid`` reset removed          The flag reloads every cycle from the
(``waiter_manager.v``)                  P2 queue read. That read is 0 from the
                                        first reset edge on, because the P2
                                        stage valid is reset, so the flag is 0
                                        from the second edge, and rst_core_n
                                        lasts at least 16 cycles
======================================  =======================================

The ingress queue entries in ``request_queue.v`` no longer have a reset, so
the mutant that removed it in the previous revision no longer exists.

7.4 Victim compare and tracker write backs
------------------------------------------

The timing cut of the issue pipeline made the B3 victim compare one cycle
ahead. Each way's tag is compared with the line of the operation in P1, and
the compare of the victim way is registered for P2. A mutant that holds the
compare of way 0 at 1 (``tag_next_p2[0]``) passed every run. It takes effect
only when a miss that evicts a dirty line from way 0 is followed one core
cycle later by an operation on another line of the same set. A snoop to a
line that is not held is then answered RspIFwdM with the victim's data, and a
miss is refused with RETRY. No run issued an operation in that cycle, because
tile requests arrive at most one a clk_half cycle and no snoop was placed
there.

``+test=hazards`` now sweeps both cases over both victim ways. The snoop is
queued so that it reaches issue 0 to 4 core cycles after the miss (at 0 both
reach it together and the snoop goes first). The second miss is queued behind
a snoop that a withheld grant holds at issue, so that the ingress queue
issues back to back once the grant leaves, and requests on the snooped line
set a gap of 1 to 4 core cycles. The issue cycles were confirmed on a copy of
the testbench that prints the pipeline's issue choice. A last round puts the
second miss on the same tag in another set.

The first sign-off run of this revision left two more survivors. One holds
at 1 the set compare of the allocation in P3 (``line_set_same_p3``), and the
last round above kills it. The other, in ``tracker.v``, sets the write-back
flag of tracker entry 6 again when its write pull ends, so that a later
GO_WritePull is taken before the entry's next DirtyEvict has left.
``+test=protocol`` now runs a write back on every entry, then holds the
write-pull data of one more at the pins, which holds the DirtyEvicts of eight
misses behind it, and sends a GO_WritePull for every entry. Each must be
dropped with PROTOCOL_ERROR.

The three mutants were run on every run of the previous testbench and of this
one, on the mutant netlist of the sign-off run, as the table below shows. The
failure of each is the first line of its log.

==============================  ============  =============================================
Mutant                          Previous      This revision
==============================  ============  =============================================
``tag_next_p2[0]`` stuck at 1   12 runs pass  ``+test=hazards`` fails: "snoop to 00000601ad,
(``agent_pipeline.v``)                        not held, answered 0f"
``line_set_same_p3`` stuck at   12 runs pass  ``+test=hazards`` fails: "miss on 0000060943
1 (``agent_pipeline.v``)                      right behind a miss on 000006093f was refused"
Write-back flag set again at    12 runs pass  ``+test=protocol`` fails: "D2H data with UQID
the pull (``tracker.v``)                      4095 that nothing waits for"
==============================  ============  =============================================

The first mutant was also applied by hand to a copy of the RTL outside the
repository, with the same result.

7.5 Compare-and-swap split by rst_half_n
----------------------------------------

An earlier revision of the testbench failed ``+test=resets`` with seeds 8,
14 and 24 ("grant for tile 11 tag 13 with no request waiting" for seed 8).
In each case rst_half_n alone fell between the two flits of a
compare-and-swap. The stop model then sent the whole compare-and-swap again
after the reset, but the agent had kept the accepted CAS, as the port guide
(section 3.5) requires. The agent refused the kept CAS with RETRY, because
its next flit was the repeated CAS, and executed the repeated pair. The stop
model sent the refused request once more, and its second DONE grant found no
request waiting. The fault was in the testbench, not in the RTL.

The stop model now keeps the CAS_SWAP that is owed across a reset of
rst_half_n alone and sends it as its first flit after the reset, once it holds
a new request credit. A reset that involves rst_core_n still drops it. The
split is now a directed phase of ``+test=resets``, which counts the splits and
fails if the planned ones do not happen, and seeds 8 and 14 are committed
runs. The table below compares the two stop models on the same RTL, both with
the directed phase.

=========================  ===================  ==============
Run                        Previous stop model  Corrected stop
=========================  ===================  ==============
``+test=resets``           FAIL (split phase)   PASS
``+test=resets +seed=8``   FAIL                 PASS
``+test=resets +seed=14``  FAIL                 PASS
=========================  ===================  ==============

7.6 Seed sweep
--------------

Outside CI, ``+test=random`` and ``+test=resets`` were run with seeds 1 to 50
each on the RTL of 8d3e9b5. With the testbench as first written for this
revision, seeds 4, 24 and 40 of ``+test=random`` failed ("end of run: waiter
op 3 tile 62 tag 0 line 0000038018 word 0 never granted" for seed 4). The
fault was in the testbench, not in the RTL. At the end of the run, tiles 60
to 63 complete every barrier that is left part-way, from the model's count.
A random tile that such a pass had released arrived at the same barrier,
completed it early, and left an arrival of the pass waiting in the next
generation, and the run ended with it. A last pass now follows the random
tiles. The same seeds had passed on the RTL of 4d8737d, whose timing differs.
The results are given below.

==============================  ===============  =================
Runs                            First testbench  Corrected
==============================  ===============  =================
``+test=random``, seeds 1-50    47 pass          50 pass
``+test=resets``, seeds 1-50    50 pass          50 pass
==============================  ===============  =================

The passing seeds ran the same number of cycles in both. Seed 24 of
``+test=resets`` from the earlier sweep of 200 seeds on 4d8737d is still not committed, because the
directed phase covers its case and the testbench has twelve runs, which is
the limit.

7.7 Project scripts
-------------------

The results of the scripts on the RTL of commit 6724edc are given below. They
were not repeated in this revision.

=============================  =============================  ==================
Script                         Design                         Bad case
=============================  =============================  ==================
``scripts/phase_sim.sh``       PASS, 856 phase checks         FAIL (exit 1)
``scripts/reset_xcheck.sh``    PASS, 5,093 checks             FAIL (exit 1)
=============================  =============================  ==================

7.8 Compare-and-swap pairing, walk counts and victims with grants
------------------------------------------------------------------

The tests ``cas_pairing``, ``walk_generations`` and ``victim_grant`` were run
on the RTL of commit e962eac, before its three mends, and on the RTL of commit
c17c1cf, in which a CAS pairs only with a CAS_SWAP of the same tile and tag,
a walk record saves only the completion's own waiters (and a completion with
none counts no record), and a way whose line has a grant between P3 and the
stop's sample is never chosen as a victim. The results are given below.

===================================  ==========================================  =================
Run                                  RTL of commit e962eac                       Commit c17c1cf
===================================  ==========================================  =================
``+test=registers,cas_pairing``      FAIL: "op 5 tile 18 tag 0 line 000000e00c   PASS, 3,495
                                     word 2 answered with status 1 result        cycles
                                     0000000000000006, expected RETRY"
``+test=waiters,walk_generations``   FAIL: "op 3 tile 34 tag 31 line 000000e815  PASS, 27,569
                                     word 0 granted before its barrier           cycles
                                     completed"
``+test=hazards,victim_grant``       FAIL: "grant for line 000000f0bf that the   PASS, 16,444
                                     agent does not hold"                        cycles
===================================  ==========================================  =================

Each part was also run alone on the RTL of commit e962eac, from a copy of the
testbench with switches that skip the others. Both generation cases of
``walk_generations`` release tile 43 early, and its miss sweep leaves the
barrier's write back open at offsets 4 and 5 ("write-back data of 000000e922
did not follow its write pull in 2000 cycles"). The single-grant sweep of
``victim_grant`` fails at offsets 5 to 9 and passes at offset 4. The
failed-CAS part passes on both, because the CAS marks its line dirty and the
write-back data is held while the grant waits. With the held line counted from
the GO alone, as the model did before these tests, ``victim_grant`` passes on
the RTL of commit e962eac.

On the mended RTL with single terms of the victim guard removed,
``victim_grant`` fails without the P4 term (first at offset 5 of the
single-grant sweep) and without the egress-queue term (in the first walk
case). Removing the P3 term or the term for the grant flit register changes no
result. A walk step in P3 still holds its waiter bit, and a grant in the flit
register is sampled before any refetch, so no test at the ports separates
those two terms. These removals were run on the first form of the walk count
mend, which summed the owed grants one cycle after the completion, and were not
repeated on the registered sum of this revision.

The weaknesses below are known. The host cannot see a clean line being dropped
until that line's next RdOwn, so ``victim_grant`` forces a refetch before it
returns the credits. Every committed atomic, lock or barrier operation marks
its line dirty, so only walk grants wait for a clean line, and grants of other
kinds reach the victim guard only through the dirty path. The hang of
``walk_generations`` shows at two offsets (4 and 5) of its 1 to 8 sweep, and
a timing change of the RTL could move it out of the sweep. The test checks the
open write back, the lock waiter and the drain at the end of the run, not a
grant stall on other lines.

The case of two completions of one line in consecutive core cycles was added
to ``walk_generations`` after the runs above, with a mend of the walk count:
a completion now also counts the grants of the record that the previous
cycle's completion of the same line has not yet written. Tile 1 waits in
generation 0x20, two snoops to lines that the agent does not hold take issue
slots, and tiles 40 (N = 2), 41 (N = 1) and 42 (N = 2) arrive on consecutive
clk_half edges, swept over snoop leads of 0 to 7 core cycles. Tile 42 must
wait for the completion of generation 0x22. On the RTL before that mend
(commit e95874d), with a copy of the testbench that runs one lead at a time,
leads 0 and 1 fail ("op 3 tile 42 tag 2 line 000000ea8a word 0 granted before
its barrier completed") and leads 2 to 7 pass; the committed sweep fails at
lead 0. On commit c4e5afd, with the mend, ``+test=waiters,walk_generations``
passes, as do ``+test=hazards,victim_grant``, ``+test=workload`` and
``+test=random`` with seeds 1 and 2. The case shows at two of the eight leads,
and a timing change of the RTL could move it out of the sweep. No random test
sends arrivals of various N to a few barrier lines.

``signoff run signoff/goldfinch_lba.toml --only lock,design,bench,coverage,mutants``
(``make bench``) on commit 245690d, whose walk count picks pair sums of the
record shares after the line compares (review row S3), passed every check,
but left ``rtl/release_ctrl.v`` line 183 uncovered (1,107 of 1,108 lines, 571
of 572 branches): no run completed a barrier while two open records of its
line stood in ring slots 2 and 3. ``walk_generations`` then gained the case of
three generations behind a held walk in each alignment of the ring. The same
command on the commit that adds it (its RTL is 245690d's) passed every check.
Every run ended with BENCH PASS, lines and branches were covered at 1,108 of
1,108 and 572 of 572, and 30 of 30 mutants over all modules and 19 of 20 in
control logic were caught. The survivor is the ``lookup_valid`` reset of
section 7.3. The longest run took 33,946 core cycles.

7.9 Not yet run
---------------

The sign-off runs of runs 18 and 19 (``runs/index.rst``) ran the testbench
of their own commits, 182edf1 and c228c4d, without the three tests of
section 7.8, on RTL, on the synthesized netlist and on the final netlist,
and every run passed. The three tests have not been run on a netlist, and
nothing is claimed for them there.
