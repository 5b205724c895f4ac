.. -----------------------------------------------------------------------------
.. verification.rst: test plan for the goldfinch_lba block
.. -----------------------------------------------------------------------------

=================================
Goldfinch-LBA verification plan
=================================

1 Approach
==========

Goldfinch-LBA is verified against the Goldfinch-LBA specification and the
Goldfinch-LBA port and register guide, which were written before the RTL. The
host protocol and the issue pipeline are model-checked in Murphi before their
RTL is written. The self-checking top-level testbench is written from the two
documents by an engineer other than the RTL's author, and it holds a reference
model. One of its runs is a sustained workload that measures the stated
throughput and gives the switching activity for power.

The installed ``signoff`` command judges the testbench on the RTL and on both
netlists, coverage and mutants, equivalence, crossings, timing, layout and the
decks. Project scripts cover the targets that the command does not measure.
Every check that the project writes must be seen to fail once on a bad input,
and a check that cannot run counts as failed.

2 Testbench
===========

2.1 Structure
-------------

The testbench is one SystemVerilog top built by Verilator with ``--binary
--timing``. It drives the block only at its ports, and it contains the parts
below.

=====================  =========================================================
Part                   Function
=====================  =========================================================
Clocks and resets      clk_core at the period that the run is given, the three
                       resets and align
Tile network model     A stop for 64 tiles that divides clk_half from
                       clk_core by the rule of the Goldfinch-LBA port and
                       register guide, section 6.1. It keeps both credit counts, can withhold
                       grant credits, and sends request flits
Host model             A link controller with a memory image. It answers
                       RdOwn with GO and data in either order and at a set
                       distance, answers DirtyEvict with GO_WritePull, sends
                       snoops at a set rate or to each fetched line as soon as
                       it may, and holds ready low when told
AHB-Lite master        Register reads and writes on clk_fab
Reference model        The value of each word, the holder and waiter queue of
                       each lock, the arrival count and generation of each
                       barrier, and the grants that each line owes, in order
Watchdog               Ends a run that stops making progress, with BENCH FAIL
=====================  =========================================================

The tile network model takes its divided clocks by the stated rule, as a
neighbour would, so a divider in the wrong phase fails all runs.

2.2 Checks on every run
-----------------------

Each run makes the checks below, and ends with BENCH PASS only if all of them
held.

- Each grant matches the reference model in status, opcode, tile, tag and
  result.
- Grants on one line leave in arrival order, and a handoff grant leaves after
  all earlier grants on its line.
- No grant leaves for a line that the host model does not show as owned by
  the agent at that moment.
- Each snoop gets one response, and forwarded and written-back data equal
  the reference value. A snoop and a request on one line give the outcome of
  one of the two orders.
- The agent sends a grant only with a credit, returns no more request credits
  than it has free slots, and shows no valid, ready or credit during a reset
  or the clearing pass.
- At the end of the run the counters read over AHB-Lite equal the testbench's
  counts.

2.3 Runs
--------

The runs are listed below. Together they take under 40 seconds, because the
gate-level simulations and the mutants repeat them many times.

==========================  ====================================================
Run                         Content
==========================  ====================================================
``+test=directed``          Every request kind on hits, misses and retries, CAS
                            pairs, a release by a tile that does not hold the
                            lock, CTRL.ENABLE at 0, every register, and a GO
                            whose CQID names no waiting entry
``+test=hazards``           The five stale-row sequences, two acquires one cycle
                            apart, 16 tiles on one lock, a fetch-add two cycles
                            behind a SnpInv of its line, two close misses to one
                            line, and a snoop to a line whose grant waits in the
                            egress queue
``+test=host``              A snoop and a request on a victim between DirtyEvict
                            and its write pull, GO 20 cycles before the data and
                            the data before the GO, a snoop to each fetched line
                            as soon as the host may, and a snoop before the GO
``+test=limits``            A full tracker, a full waiter pool, a barrier snooped
                            at 7 of 8 with the other way free and with it holding
                            waiters, a third lock in a full set, tile_gnt_credit
                            withheld during a 512-waiter release, and host ready
                            low for eight cycles during snoops
``+test=resets``            Each reset alone in mid-traffic at its minimum
                            length, an access in the first cycle after each reset
                            ends, the resets together from random traffic,
                            assertion in each clk_core cycle of a divided cycle,
                            rst_half_n in each core cycle 0 to 10 of a handoff,
                            a snoop whose line has a grant queued while
                            rst_half_n is asserted, and the credits after each
                            reset with full and empty queues
``+test=barrier``           A 64-tile barrier whose tiles arrive again during the
                            walk, successive generations, and a barrier line
                            snooped away during its walk
``+test=random +seed=1``    Mixed traffic from 64 tiles on few lines in few sets,
                            with snoops, back-pressure and random GO and data
                            order
``+test=random +seed=2``    The same with another seed
``+test=workload``          The sustained streams of section 2.4, which give the
                            FIGURE lines and the activity for power
==========================  ====================================================

2.4 Workload figures
--------------------

The workload run prints the FIGURE lines below. Each rate is measured over at
least 1,000 clk_half cycles in steady state, once all lines of the stream are
installed. Sign-off reads a line ``FIGURE name value`` as the figure
``bench_name``.

=========================  ===================================================  ============
FIGURE line                Stream                                               Goal
=========================  ===================================================  ============
hit_rate_permille          One-flit hits from 64 tiles without snoops. The mix  At least
                           holds fetch-adds and alternating acquires and        1000
                           releases on contended locks, in which each acquire
                           queues and each release hands off
snoop_hit_rate_permille    The same, with a snoop to other lines every four     At least 500
                           clk_core cycles
handoff_core_cycles        Longest release-to-grant latency without             At most 10
                           contention, in clk_core cycles
cas_rate_permille          A stream of compare-and-swaps                        Reported
=========================  ===================================================  ============

3 Models
========

3.1 Host protocol model
-----------------------

``host_protocol`` checks the CXL.cache subset and the line rules of the agent,
with each agent action atomic. It runs at the smallest size at which requests
collide: three tiles, three lines in one set of two ways, two tracker entries
and a fetch-add count taken modulo 2. It checks that no line is held in two
ways, that each line has at most one valid copy and only while the host has
granted it, that the lock word agrees with its holder, that host memory is
current while the agent holds nothing, that each atomic reads the newest
value, that no lock is granted to two tiles, that waiters are granted in
order, and that each request completes.

It leaves out barriers and compare-and-swap (a lock acquire stands for both),
writers of the lines on the host side, clean or shared grants from the host,
credits and back-pressure, and the clearing pass. A snoop response and its
data travel as one message.

3.2 Issue pipeline model
------------------------

``issue_pipeline`` models stages P0 to P5 cycle by cycle, with the tag macros,
the data rows, the queue table, the pool and its write buffer, the free list,
the tracker entries and the egress queue. It has exactly the stalls S1 to S4,
the bypasses B1 to B3 and the saved walk count of the Goldfinch-LBA
specification, section 3, and nothing else. It checks that no grant leaves
for a line that is not held in M or E, that each atomic reads the newest row,
that grants on a line leave in arrival order and waiters in queue order, and
that the pipeline cannot deadlock.

3.3 Running the models
----------------------

``make model`` runs both models with rumur, and compiles the generated C with
``-O2 -mcx16``. It is run outside CI. Each model must finish in under five
minutes, and idle fields are undefined to keep the state count down. ``make
model`` also builds each model with each of its rule switches off, and expects
the error named beside that switch.

Each counterexample that a model has shown becomes a bench case. The
switches of ``host_protocol`` are listed below with the error that each one
gives when it is off and the run that repeats the case.

==========================  ================================================  ================
Switch                      Error when off                                    Bench run
==========================  ================================================  ================
VICTIM_MATCH                "snoop on a victim answered without its data"     ``+test=host``
FILL_NEEDS_GO_AND_DATA      "replay reads a row that the fill has not         ``+test=host``
                            written"
REPLAY_BEFORE_SNOOP         "snoop takes a fetched line before its replay"    ``+test=host``
REFETCH_INTO_SAME_WAY       "line held in two ways"                           ``+test=limits``
THIRD_LINE_WITHOUT_WAY      Liveness "every request completes"                ``+test=limits``
==========================  ================================================  ================

3.4 Model results
-----------------

.. note::

   Open. The sizes and switches of ``issue_pipeline``, the state counts and
   run times of both models, and any further counterexample are entered here
   from the first runs of ``make model``.

=================  =======  ==========  ========  ===========================
Model              States   Rules       Time      Result
=================  =======  ==========  ========  ===========================
host_protocol      Open     Open        Open      Open
issue_pipeline     Open     Open        Open      Open
=================  =======  ==========  ========  ===========================

4 Project scripts
=================

The project's scripts cover the targets below, which the ``signoff`` command
does not measure. The block is flat, so no flat-timing script across a
hierarchy is needed.

=============================  =================================================  ==============
Script                         Check                                              Bad input
=============================  =================================================  ==============
Divider phase simulation       Both dividers in the stated phase after            A divider that
                               rst_core_n and after an align pulse in each of     shortens a
                               the four phases, with no divided phase shorter     phase
                               than in steady state
Four-state reset simulation    No control output is unknown after reset, in       A valid flop
                               Icarus. The outputs are the host valids and        without reset
                               readys, tile_req_credit, tile_gnt_valid,
                               ahb_hreadyout and ahb_hresp
Scan shift simulation          A pattern shifted through every chain of the       A broken
                               final netlist in shift mode comes out with the     chain
                               chain's length and inversion
Floorplan and scan check (CI)  Utilization, keep-outs, pin sides, macro           A macro in
                               orientation, chains and routing layers of the      R180
                               placed design and the flow's settings
Clock measurement              Insertion delay, skew within each clock and at     A tree over
                               each crossing register pair, and the slew at       its insertion
                               each clock-tree pin at each corner and mode        target
                               against the constraints' limit
SLVT share                     At most 28% of the cells of the final layout       A layout over
                                                                                  28%
=============================  =================================================  ==============

Each script must fail on its bad input once, and the record of that failure is
kept with the run that showed it.

5 Sign-off checks
=================

The checks of the ``signoff`` command are run as listed below.

====================================  =========================================
When                                  Checks
====================================  =========================================
Every landing, in CI                  lock, design and bench. ``signoff run
                                      --early`` on the placed database. The
                                      flow through global placement, which
                                      fails on an unconstrained endpoint, a
                                      constraint that matches nothing, an
                                      illegal macro or an unconnected supply
From the first passing bench, in CI   mutants, caught at 26 of 30 over all
                                      modules and 14 of 20 in control logic
From RTL freeze, in CI                coverage, 90% of lines and of branches
``make signoff``, outside CI          Every check from a clean checkout, with
                                      gatesim, equiv, rtl, crossings, timing,
                                      layout, decks and goals
====================================  =========================================

A mutant that survives is answered with a better test, not an exclusion.

6 Test against finding
======================

The tests are listed below with the review findings that each one covers. The
findings are given in the Goldfinch-LBA design review.

======================================  =======================================
Test                                    Findings
======================================  =======================================
``+test=directed``                      None (function of every request kind,
                                        register and message)
``+test=hazards``                       DR1, DR2, R1, R5
``+test=host``                          DR4, DR5, DR6
``+test=limits``                        DR7, DR8, DR9
``+test=resets``                        DR10, DR11, R3, R4, R5
``+test=barrier``                       R2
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

.. note::

   Open. The result of each run, model and script above, the measured
   figures and what was not run are entered here from the first complete
   ``make signoff`` run.

==============================  ==========  ==================================
Item                            Result      Figure
==============================  ==========  ==================================
Bench runs on the RTL           Open
hit_rate_permille               Open        Open
snoop_hit_rate_permille         Open        Open
handoff_core_cycles             Open        Open
cas_rate_permille               Open        Open
Coverage                        Open        Open
Mutants                         Open        Open
Gate-level runs                 Open
Models                          Open
Project scripts                 Open
==============================  ==========  ==================================
