.. -----------------------------------------------------------------------------
.. r14e_bank_picks.rst: setup at SS, bank word picked per bank
.. -----------------------------------------------------------------------------

=====================================
Run 14, class 2: bank word picks
=====================================

Cause
=====

With the sparse-tree add of ``r14b_setup.rst`` the worst clk_core paths no
longer pass through the add, but the bank part of the path is unchanged. The
bank word select is one 8:1 multiplexer of the 512-bit line on ``word``, a
P3 register, and its first gate stands in zone C, so a bit of bank 2 or 3
crosses the strip to reach it. In run 13 that wire alone took 139.0 ps (bank
2 at x = 316 um to an AO222 at x = 129.7 um).

Run 13 was tried with the word and the 128-bit row of each bank picked by
one-hot selects registered from P2. It gained about 22 ps on the bank part,
but the 512 row picks added wire. Global route then needed twenty extra
passes and ended with 117 overflows and 1,103,832 um of wire against 931,378
um, and the placed WNS fell to -81.3 ps. This record takes the word picks
alone on top of the sparse-tree add and leaves the row on its old select.

Change
======

``rtl/atomic_unit.v`` picks the old word of each data bank with eight one-hot
selects (``word_select``), one for every bank and word half, registered from
``word_p2`` (now ``exec_next_word``). Each bank's pick is an AND-OR of its
two 64-bit halves, and the four picks are ORed into ``word_from_bank``. A
keep attribute on ``bank_word_part`` holds the picks apart from the OR
through flat synthesis. The selects are flops with the synchronous core
reset and are cleared in P2 for a request without a way (``buffer_read_next``)
and for a row forwarded from P5 (``write_next``, the input of
``execute_write``). The bank term of the old-word pick is therefore gated by
the P4 forward alone, which waits for the commit of the operation ahead. The
128-bit row (``bank_row``) keeps its select on the P3 word, and
``sparse_add`` and its uses are untouched. ``rtl/agent_pipeline.v`` and
``rtl/goldfinch_lba.v`` carry the wider port, and section 3.4 of the
specification describes the picks.

The synthesized netlist holds the picks as 248 AO22 cells and 8 inverters
that drive the remaining picks, the OR as 244 OR4 and 4 OR5 cells, and the 8
select flops. It has 61,869 cells against 61,744 with the sparse-tree add
alone, with the same 1,019 cells mapped apart for the add.

``make bench`` passed (lock, design, bench, coverage and mutants), with the
workload figures of run 13: hits 1000, with snoops 750, compare-and-swap
stream 500, release to grant 10 core cycles and 13,265 bench cycles. It
caught 30 of 30 mutants and 19 of 20 in control, whose survivor is the known
one in ``u_waiter.lookup_valid``. ``make phase-sim reset-xcheck`` passed, and
both bad cases failed as they must. The testbench is unchanged. The one-cycle
forward of back-to-back atomics keeps its timing, because no register was
added in the execute path. The old and the new atomic unit were also
simulated side by side with Icarus Verilog for 20,000 cycles of random
operands, slots, buffer requests, commits and resets, with ``word``, ``slot``
and ``use_buffer`` following their P2 values. No output differed over 14,140
bank reads, 4,849 buffer rows, 305 P4 forwards and 452 P5 forwards, and a
copy with the bank term always enabled differed in 212 cycles. That check is
not part of the flow.

Layout
======

The change was taken through ``make groute`` with 6 threads from an empty
build folder, with the flow of run 14 (the corrected parasitic estimate,
the new clock tree and the 30 ps setup margin). The reference is the same
flow on the sparse-tree add alone. The placer gathered the picks and their
selects in zone C, as it did in run 13's trial. The following table gives
the x ranges of the cell centres in the global-route database, against zone
C at x = 126.8 to 256.7 um. The placed database differs by under 2 um.

====  ===============  ==================  ===============
Bank  Bank x (um)      Word picks x (um)   Selects x (um)
====  ===============  ==================  ===============
0     31.4 to 48.1     92.7 to 216.8       163.0, 163.2
1     56.7 to 73.4     79.5 to 216.4       161.8, 162.3
2     310.0 to 326.7   167.9 to 268.2      163.8, 164.1
3     335.4 to 352.1   169.0 to 250.4      163.8, 164.2
====  ===============  ==================  ===============

The median pick of each bank stands at x = 152 to 191 um, and the placed OR
cells at x = 163.4 to 217.4 um (median 180.9 um). The bit still crosses the
strip, so the picks act as a select decoded in P2 rather than as a pick
beside the bank.

Results
=======

Each pair below is the clk_core setup WNS in ps and the TNS in ns from
``reports/backend_status.txt``, and for placement from
``reports/3_place_timing_summary.txt``. The hold WNS is in ps.

=====================  ==================  ==================
Stage                  Sparse-tree add     Word picks
=====================  ==================  ==================
Placement              -3.2, -0.01         +3.6, 0.00
Scan                   -43.8, -1.58        -21.4, -0.36
Tree built             -338.0, -9.05       -357.5, -4.45
Tree repair            -27.4, -0.83        -14.7, -0.05
Global route built     -38.8, -1.21        -149.1, -8.71
Route repair           +5.1, 0.00          +25.0, 0.00
Hold, route repair     +2.0                +9.0
Cells, route repair    72,708              73,680
=====================  ==================  ==================

The global-route figures of the two runs are compared below.

=================================  ===============  ===============
Global route                       Sparse-tree add  Word picks
=================================  ===============  ===============
Extra passes                       4                7
Overflow left                      0                0
Wirelength (um)                    953,754          1,009,256
Placed wirelength, HPWL (um)       564,346          586,659
M5 and M7 demand (tracks)          126,170, 19,330  151,828, 29,839
Congested cells after repair       0                0
=================================  ===============  ===============

The two path classes read as follows, in ps. At placement the clock is
ideal, at global route it is the built tree. The bank part runs from the
SRAM output to the last gate of the old-word pick.

=================================  ==========  ==========  ==========  ==========
Path (SS)                          Add,        Picks,      Add,        Picks,
                                   placed      placed      groute      groute
=================================  ==========  ==========  ==========  ==========
Bank to buffer_write_row, slack    +3.5        +3.6        +70.3       +55.0
Bank part                          343.0       298.6       300.2       343.7
Cells on the path (count, ps)      22, 751.7   23, 774.5   19, 742.1   20, 747.9
Wires on the path                  137.7       106.1       82.7        79.8
Line buffer, slack                 -3.2        +8.2        +5.1        +26.8
Cells on the path (count, ps)      27, 997.4   26, 1008.6  26, 971.2   25, 973.9
Wires on the path                  136.3       116.6       107.7       83.8
=================================  ==========  ==========  ==========  ==========

At placement the worst bank path of the change leaves bank 0 (x = 39.5 um)
through a buffer at x = 51.4 um and a wire of 85.9 ps to its pick at x =
206.3 um, beside the OR4 at x = 206.8 um. The add then runs at x = 182 to
201 um and the row select at x = 201.3 um, y = 62.0 um. With the sparse-tree
add alone the path went through a buffer at x = 163.8 um and the word select
at x = 224.5 um.

At global route the worst bank path leaves bank 1 (x = 64.9 um) through a
buffer at x = 104.9 um to its pick at x = 160.8 um. The pick is a weak AO22
that drives 40 um to the OR4 at x = 200.3 um and takes 108.1 ps, so the bank
part is 43 ps longer than the reference, whose select stands at x = 230.7 um
with its OR3 beside it. The worst clk_core path (+25.0 ps) starts at
``u_atomic.word_select[1]`` (x = 163.0 um), runs through three buffers of 15
to 25 loads to a pick of bank 0 at x = 93.2 um (127.2 ps) and back to the
OR4 at x = 168.9 um, and then through the add into ``buffer_write_row``.
The worst line-buffer path starts at ``u_tracker.read_select[53]`` (x =
263.6 um) and runs through the tracker's row pick at x = 237 um, two wire
buffers at y = 67.6 um and the add at x = 168 to 183 um.

Both classes meet at global route, and the change ends 19.9 ps above the
reference. It pays with 55,502 um of wire (5.8%), three more extra passes,
972 more cells and a global route that reads 110 ps worse before repair. The
gain does not come from the picks standing beside the banks, which the
placer does not do, but from the decode moved into P2 and from a
different placement of the line-buffer path.

What was not checked
====================

* Each flow was placed once, so part of the difference, in particular on
  the line-buffer path, may be placement noise.
* Detailed route, the routed ECO and sign-off were not run, so the result
  has not been read on extracted parasitics.
* The paths before route repair were not reported, so the -149.1 ps of the
  built global route is not located. The extra wire was not attributed to
  nets either.
* No region, group or duplicate select was tried to hold the picks beside
  their banks.
