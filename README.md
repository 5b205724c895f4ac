# Goldfinch-LBA

Goldfinch-LBA is the coherent lock and barrier agent that sits beside one
CXL.cache host link of a data-center accelerator. Compute tiles send lock,
barrier, compare-and-swap and fetch-add requests over a credit-based tile port.
The agent fetches the lines that hold those variables from the host in E or M,
executes the operations locally, queues waiters per line in SRAM, hands a
released lock to its next waiter and releases a completed barrier to all of its
waiters. The host may snoop any line at any time.

The block is one flat level, `goldfinch_lba`, in the ASAP7 PDK at 850 MHz, with
nine SRAM macros and on-block divide-by-2 (clk_half) and divide-by-4 (clk_fab)
clocks. `make signoff` runs from a clean checkout through scan, clock trees,
global and detailed routing, the stages that mend the routed layout, fill and
GDS to the hand-off views, the whole `signoff run` in both modes at every
corner, and the own checks on the final layout.

The block is not signed off. The hand-off is release 1.1 (run 16, commit
d445e61): its GDS, netlist, views in `views/` and `runs/signoff.csv` give
SIGNOFF PASS from the sign-off command, also with `--release`, but the own
clock check misses clk_core's insertion and skew at SS (see Status).
Release 1.1's RTL has the defects that this commit's RTL mends (see Status,
and the integration notes, section 10), one of which can hang the agent,
and the mends are in no delivered view. No layout of this commit's RTL
passes sign-off. The last, run 30 (`runs/r30_trunk_reroute.rst`), has every
stage of this commit's flow: it passes LVS and routing with no short and
no marker, meets hold in both modes at every corner and every clock target but
clk_core's insertion at SS (372.7 ps),
and misses setup at SS by 9.3 ps on 2 endpoints and the slew limit on 15
pins, each an open item (see Open). The layout,
sign-off and view figures below and the pictures are release 1.1's, from
commit d445e61.

Release 1.1 is run 16 (`runs/r16_release.rst`): one `make signoff
THREADS=6` on a clean clone of commit 3ba1dee with an empty build folder,
started on 2026-12-27, whose clone was fast-forwarded during the detailed
route to commit d445e61. That commit adds only the hand-off views, the
recorded figures and the open items of the same flow, which no stage reads,
so the sign-off run and the own checks read commit d445e61's files.
`signoff run --release` ran on the same build folder, with an output
folder of its own, beside the sign-off run of `make signoff`. Both gave
SIGNOFF PASS with 29 checks passed, and `make signoff` then failed on the
own clock check. The hand-off views in `views/` and `runs/signoff.csv` were
taken from a build of the same flow that began at the route-fix stage from
run 15's folder, and run 16 rebuilt the views byte for byte. Release 1.1
stays buildable from commit d445e61.

Release 1.0 is run 13: one `make signoff THREADS=8` on a clean clone of
commit 10a8c48 with an empty build folder, on 2026-12-26, followed by
`signoff run --release` on its files (`runs/r13_release.rst`). It stays
buildable from that commit.

![Floorplan of run 16](doc/layout.png)

The picture, drawn by `scripts/floorplan_picture.py` from the final DEF of
run 16, shades the standard-cell area in 2 um tiles (darker is denser), draws
the SRAM macros in blue and the clock buffers and gates in red. From west to
east it shows zone W at the west edge, the bank pair of data slices 0 and 1,
the logic of those slices, zone C with the tag pair at the north edge and the
queue table and waiter pools at the south edge, the logic of slices 2 and 3,
and their bank pair at the east edge. Every bank's pins face zone C. The
two lighter patches are the spots where the global placer's density is
capped: the comparator spot in zone C, and the corner below the east tag
macro, whose pins face east.

![Global-route usage of run 16 around the spot of zone C](doc/congestion.png)

The picture, drawn by `scripts/congestion_picture.py` from the table that
`scripts/congestion_table.tcl` writes from run 16's global-routed database
(`make pictures`), colours each global-route cell by the share of its tracks
left after the layer adjustment that wires and blockages take. The top strip
adds M2, M3 and M4 over the whole block, and the panels below show each layer
from x = 100 to 180 um, with the spot of zone C (x = 120 to 160 um, y = 25 to
75 um) outlined in blue and the macros in grey. In the spot 72.4% of the M2
tracks are taken (run 13: 73.4%), 59.1% of M3 (66.3%) and 67.1% of M4
(67.7%), and 1,027 cells are full on M2 (1,114). Run 9's picture is
`doc/congestion_r09.png`. Blockages count as used, so the router's own
report, which leaves them out, reads lower figures.

![The clk_core tree of run 16](doc/clock_tree.png)

The picture, drawn by `scripts/clock_tree_picture.py` from the table that
`scripts/clock_tree_table.tcl` writes from run 16's final database, follows
clk_core from its port on the west edge through the clock mux, the root
buffer and trunk of structure D, 1,734 buffers and 136 clock gates and gate
clones over 13 levels, coloured by level. Coloured flight lines join each
driver to the tree cells that it drives, and grey ones to its 14,841
register, SRAM and dummy-load clock pins.

## Targets and results

The coverage and mutant figures come from `make bench` on commit c2649de,
whose RTL is this commit's. The workload figures come from `signoff run
--only design,bench,coverage,mutants` on commit c17c1cf, whose RTL holds
the first three mends and whose workload figures equal those of the frozen
RTL (commit 8d3e9b5). The flow and sign-off figures
come from run 16, release 1.1 (`runs/r16_release.rst`): its stages were
built from commit 3ba1dee, and its sign-off run and own checks ran from
commit d445e61. Runs are listed in `runs/index.rst`, and
`runs/signoff.csv` holds the figures recorded from the same flow and
layout (the record build of `runs/r16_release.rst`). Release 1.0's figures
are in `runs/r13_release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile requests on hits | 1000 permille | 1000 | bench `+test=workload` |
| Tile requests with a snoop every 4 core cycles | 500 permille | 750 | bench `+test=workload` |
| Release to next waiter's grant | at most 10 core cycles | 10 | bench `+test=workload` |
| Compare-and-swap stream | 500 permille (two flits) | 500 | bench `+test=workload` |
| Line and branch coverage | 90% each | 100% (1,108 lines, 572 branches) | `make bench` on c2649de |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` on c2649de |
| Divider phase after reset and align | stated phase | 856 checks pass | `make phase-sim` |
| No control output unknown after reset | none | 5,093 checks pass | `make reset-xcheck` |
| Placed clk_core WNS at SS | -59 ps or better | -10.2 ps | run 16 |
| Die area (outline goal) | 31,500 to 32,500 um2 | 32,028.9 um2 | run 16, sign-off |
| Starting utilization, 4:1 strip | 53% | 53.8% (outline set by release 1.0's netlist; 54.4% for run 16's) | run 16 |
| Data banks upright, core at least 312 rows | 312 rows | 320 rows, upright | run 16 |
| Placed instances | about 50,000 (estimate; corrected plan about 72,000, specification 13.3) | 66,081 placed, 73,825 after the clock tree and repairs | run 16 |
| Scan chains | 16, one tree each | 16 over 14,424 flops | run 16 |
| Global route overflow | none | none | run 16 |
| Detailed route DRC | none | none, after the route-fix stage moved one cell a site (run 15: 1) | run 16 |
| LVS and DRC | clean | LVS clean; the deck's DRC clean on the windows it ran | run 16, sign-off |
| Setup at SS | met | +11.3 ps (met; run 13: -126.7 ps) | run 16, sign-off |
| Hold at SS and FF, both modes | met | met (worst +5.0 ps, shift mode at FF) | run 16, sign-off |
| Slew at most 0.32 ns | met | met at every corner in both modes | run 16, sign-off |
| Clock slew | at most 60 ps | 57.6 ps | run 16, sign-off |
| clk_core insertion delay | 350 ps | 419 ps at SS (miss; run 13: 426), 339 ps at TT, 297 ps at FF | run 16, own check |
| Divided clocks' insertion delay | 420 ps | clk_half 383 ps, clk_fab 407 ps at SS | run 16, own check |
| Skew within clk_core | 80 ps | 89 ps at SS (miss; run 13: 85), 78 ps at TT, 73 ps at FF | run 16, own check |
| Skew at clk_core/clk_half and clk_core/clk_fab register pairs | 80 ps | 67.0 ps at most (shift mode, FF) | run 16, own check |
| SLVT share | at most 28% | 4.3% (3,187 of 73,825 cells) | run 16, own check |
| Utilization of the final layout | reported | 63.8% (cells, taps and SRAMs over the core, fill left out) | run 16, own check |
| Scan shift through every chain | every bit | 17,896 bits through 16 chains, none wrong | run 16, own check |
| Static IR drop | under 3% | 0.80% (5.0 mV on VDD, and 5.0 mV on VSS), an estimate on typical-only SRAM models | run 16, sign-off |
| Full sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS: 29 pass, also at `--release`; the own clock check fails | run 16 |
| Constraints and taps (`signoff run --early`) | pass | pass | CI |

## Status

RTL freeze is declared at commit 8d3e9b5, whose RTL every run from run 5
to run 13 built. Two RTL changes were made after it, both in the atomic
unit for the setup miss at SS that run 13's worst paths show: the 64-bit
add as a sparse prefix tree (`runs/r14b_setup.rst`) and the bank word
picked per bank from selects registered in P2 (`runs/r14e_bank_picks.rst`).
Each passes the locked testbench with coverage and mutants, keeps both fixed
latencies, and was proven equal to the released unit (review rows S1 and S2
in `doc/design_review.rst`). Runs 14 to 16 build them.

Three defects of release 1.1's RTL were mended after it, each where its
cause lay, and each has a test that fails on the RTL of commit e962eac and
passes on this one (`doc/verification.rst`, section 7.8):

- A CAS paired with the next flit's CAS_SWAP by opcode alone, so a CAS_SWAP
  of another tile or tag completed it. The pair now also compares tile and
  tag, and both flits of a mismatched pair are refused with RETRY
  (`+test=registers,cas_pairing`).
- A completed barrier saved the whole queue count as its walk's number of
  grants, which included the waiters that earlier walks of the same line
  still owed. A tile could pass a barrier before its generation was
  complete, and a walk left with grants on an empty queue could take the
  line as a victim and hang the agent. The record now holds the queue count
  less the grants that open records of the same line still owe, those of
  the record that the previous core cycle's completion has not yet written
  included, and a completion with none saves no record
  (`+test=waiters,walk_generations`, whose case of two completions in
  consecutive core cycles fails on commit e95874d).
- A clean line could be chosen as a victim, and dropped, while a grant of
  it waited in the egress queue, so the grant left for a line that the
  agent no longer held. A way whose line has a grant formed in P3 or P4,
  queued, or on the port until the stop samples it is no longer a victim
  (`+test=hazards,victim_grant`).

The walk count's owed sum is taken from flops, and the late line compares
pick a pair sum of the record shares, for setup at placement. That form
was proven equal to the one before it in Yosys (review row S3).

After the detailed route, the flow at this commit runs four stages on the
routed database, each inside the build and read by the next:

- route-fix (`flow/route_fix.tcl`, `make route-fix`): routes again the nets
  of the router's last violations, moving a cell of a signal net that meets
  a supply net by the fewest free sites first, and the nets of every SE pin,
  since a route session otherwise stopped with DRT-1231 at a scan flop's SE
  pin (`runs/r23_route_fix_se_nets.rst`);
- eco-route (`flow/eco_route.tcl`, `make eco-route`): on the extracted
  wires at SS, sizes up the clock buffers on the way to the latest clk_core
  sink while the skew within clk_core exceeds 80 ps, cuts the branch above
  the latest sink at the median where its own wire spreads its leaf
  buffers' inputs by more than 10 ps, and routes again the changed nets,
  the signal nets whose M6 or M7 wires lie within the clock trunk rule's
  spacing together with the trunk nets, and the SE nets;
- eco (`flow/eco.tcl`, `make eco`): threshold-flavour swaps for setup,
  hold and slew on the extracted wires, with no wire moved;
- eco-hold (`flow/eco_hold.tcl`, `make eco-hold`): on the extracted
  wires, a larger drive of the same function and flavour, where it fits
  between the cell's neighbours in its row, for the cells of each path
  under 5 ps at SS and for the drivers of pins near the slew limit, where
  the worst setup slack gets no worse, then a delay cell ahead of each
  register or SRAM pin under 10 ps of hold at FF, kept only where setup at
  SS keeps its guard; the new and larger cells are legalized alone and
  their nets routed again together with the trunk nets.

In the eco-route and eco-hold stages each detailed route runs in a
session of its own. A session that stops with DRT-1231 has the named
pins' nets released and runs again; a session whose route leaves signal
nets within the trunk's spacing gives them that spacing as a rule of their
own (`flow/eco_common.tcl`), takes their wires off and runs again, for two
such rounds at most.

Release 1.1 was made with the route-fix stage (without the SE nets) and
the threshold ECO alone. Run 30 is the layout of this commit's flow. No
ECO script or metal patch stands outside the build.

Closed:

- Specification (with the corrected size plan by unit), port and register
  guide, integration notes for the chip integrator, review table (DR1 to
  DR16, R1 to R7, C1 to C5, S1 and S2, each with its covering run) and
  test plan, in `doc/`.
- Murphi models of the host protocol and the issue pipeline (`make model`).
- Full-size RTL of every unit, with TRACKER_ENTRIES of 8.
- Self-checking testbench with reference model: twelve runs pass, with
  coverage and mutants in CI. The gate-level runs pass on the synthesized
  and final netlists of runs 16, 18 and 19.
- `make signoff` runs the divider phase and four-state reset simulations
  among its own checks, beside the clock, scan shift, SLVT share and
  utilization checks.
- Per-mode SDC (`func`, `shift`) and the Tcl flow from synthesis to GDS and
  the hand-off views, driven by make, with the floorplan and scan target
  check and its bad cases in CI. CI runs its checks side by side.
- Setup at SS in release 1.1: +11.3 ps (met; run 13: -126.7 ps) at sign-off in runs 15
  and 16, after the sparse-tree add (attempt A) and the bank word picks (attempt B). The routed ECO's
  threshold swaps took the extracted figure from -15.0 ps on 9 endpoints
  to +11.3 ps. Attempt C was not needed.
- Hold in both modes at every corner, output ports included, in release
  1.1, after the threshold ECO (`make eco`), which changes cells only
  between their threshold flavours, so no wire moves
  (`runs/r09f_eco_stage.rst`).
- Clock trees in SLVT with each clock gate beside its registers, and scan
  chains ordered by leaf after the tree; the divided clocks' insertion, the
  clock slew and port skew are met in release 1.1.
- Hand-off views from the final database (`make views`): abstract LEF,
  Liberty models at SS, TT and FF, a stand-alone SDC per mode and the pin
  order. The LEF, models and pin order are committed in `views/` (run
  16's; its LEF and pin order equal release 1.0's) and compared with each
  run's own by the sign-off command.
- Slew at every corner in both modes: the global-route stage repairs slew
  again on its final route (`runs/r12d_slew.rst`).
- Power, static drop, the global-route congestion picture and the clk_core
  tree picture (`make pictures`).
- The parasitic estimate before routing, fitted to sign-off's extraction
  on the databases of runs 13 and 16 together (`flow/parasitics.tcl`, `make
  estimate-correlation`, `runs/r17b_estimate.rst`), with a setup repair
  margin of 30 ps.
- Via stacks on every M2 rail at least every 5.4 um, checked in the grid
  stage (`runs/r14d_vss_rail.rst`). Run 16's static drop is 0.80% (5.0
  mV on VDD, and 5.0 mV on VSS; run 13: 1.94%, 12.2 mV on VSS).
- The outline held at release 1.0's (32,028.9 um2 of die), so that a later
  netlist stays within the outline goal.
- Detailed routing without a violation: the global placer's density is
  capped over the comparator spot of zone C and, since run 15, over the
  corner below the east tag macro, where run 14's route stalled
  (`runs/r15_release.rst`). The route-fix stage (`flow/route_fix.tcl`)
  routes again the nets of the router's last violations, and where one
  names a supply net it first moves a cell of the signal net by the fewest
  free sites that take its pin away from the violation. In run 16 it moved
  one AO221 a site east, away from a VDD via pad, and routed its six nets
  again, and no violation was left (`runs/r16_release.rst`).
- The release run: `signoff run --release` on run 16's files gave SIGNOFF
  PASS (29 pass), with the record check within its bounds of
  `runs/signoff.csv` and the rebuilt views equal to `views/`.
- On run 30, the layout of this commit's RTL: LVS with no short and no
  open, routing with no short and no marker, hold in both modes at every
  corner (worst +3.7 ps at FF), the deck's DRC on its windows, clock slew
  48.1 ps, static drop 0.54%, skew within clk_core at every corner and every crossing register pair
  within 80 ps, and the scan shift,
  divider phase, four-state reset, SLVT share and utilization checks
  (`runs/r30_trunk_reroute.rst`).

Open:

- A layout of this commit's RTL that passes sign-off. Until one does,
  release 1.1, whose RTL has the defects above, stays the hand-off. Run 30
  (`runs/r30_trunk_reroute.rst`) is the last layout of this RTL. Its build
  folder holds run 29's stages up to the threshold ECO
  (`runs/r29_keep_rounds.rst`, made by three make commands on one clone,
  at commits 5b9d842, f323758 and fa0ffc8), and `make signoff` ran the
  eco-hold stage onward on a copy of it with this commit's flow; every
  stage has the inputs of this commit's flow, but it is not one `make
  signoff` on a clean checkout. `signoff/pending` lists each item that
  fails, with run 30's figures.
- Clock trees (own check, `clocks` row). Run 30 reads clk_core
  insertion 304.7 to 372.7 ps at SS against 350 ps, met at TT (307.4 ps)
  and FF (274.3 ps), skew within clk_core 68.0, 60.6 and 60.5 ps at SS, TT
  and FF, and every crossing register pair within 70.8 ps at every corner
  in both modes. Release 1.1
  reads 418.6 ps and 89.2 ps at SS. The insertion at SS misses 350 ps in
  every layout: five structures have missed it (`runs/r09a_clock_trees.rst`,
  `runs/r10a_clock_structure.rst`, `runs/r11a_clock_trunk.rst`,
  `runs/r14c_clock_tree.rst`, `runs/r17c_clock_tree.rst`,
  `runs/r18_structure_e_routed.rst`). Because of this miss the block is not
  signed off at the specification's clock targets, whatever the sign-off
  command's verdict.
- Setup at SS (`slack` row): run 30 reads -9.3 ps on 2 endpoints (TNS
  -18.1 ps), worst `u_atomic.word_select[2]` to `buffer_write_row[119]`
  through the bank word pick `_077079_` (AO22x1, 250.5 ps) behind
  `place10239`, a BUFx6f for which the eco-hold stage found no larger size
  that fits and helps. The
  eco-hold stage's prepare session had read +0.7 ps before its route. The
  global route weighs each layer's resistance for the worst 10% of the
  nets and keeps more M2 to M4 tracks free over x = 150 to 185 um, y = 15
  to 60 um so that the detailed route converges
  (`runs/r20_resistance_aware_route.rst`,
  `runs/r21_walk_count_layout.rst`).
- Slew (`electrical` row): run 30 leaves 15 pins over 0.32 ns at SS, 12
  at TT and 10 at FF, worst `_077079_/B2` at 0.446 ns. The threshold ECO
  finds no faster flavour for their drivers, and the eco-hold stage found
  a larger size that fits and helps for one driver of six.
- Route sessions: the eco-hold stage's first route session, which begins
  with the wire of `net14454`, stops with DRT-1231 on the SE pin of
  `u_tracker.buffer[3][366]` after about ten minutes, and the release
  session and a second route session follow (runs 29 and 30).
- The estimate before routing, fitted on runs 13 and 16 together, reads the
  worst 1,000 endpoints at SS -5.7 ps (run 13) and -1.6 ps (run 16) from
  the extracted SPEF on average, and the clk_core insertion within 6.4 ps,
  but `make estimate-correlation` fails on both layouts on the 90th
  percentile of the endpoint error (40.3 and 44.9 ps) and on WNS
  (`runs/r17b_estimate.rst`). It was not run on a layout of this RTL.
- The views in `views/` and `runs/signoff.csv` are release 1.1's, so the
  sign-off command's `rebuilt` and `record` checks fail on a layout of
  this RTL (rows in `signoff/pending`); run 30's LEF and pin order equal
  release 1.1's.

Release 1.0 (run 13, from commit 10a8c48, 2026-12-26) was made with setup
and the clock tree open; `make signoff` gave SIGNOFF OPEN there and
`signoff run --release` SIGNOFF FAIL. The integration notes carry the
open items of release 1.1 for the chip integrator.

## Use

The project needs these installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for the models.
The ASAP7 platform is read where `FLOW_HOME` points.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: bench, coverage and mutants through `signoff`, the phase and four-state simulations with their bad cases, the flow through global placement with the floorplan check and its bad cases, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis through global placement, in `build/goldfinch_lba/` |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then the whole `signoff run` and the own checks (clock tree, scan shift, divider phase and four-state reset simulations, SLVT share, utilization); `SIGNOFF_RUN_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | The hand-off views from the final database, in `build/goldfinch_lba/views/`; `make update-views` copies the LEF, models and pin order into `views/` |
| `make compare-views` | Each timing model against the final netlist and its parasitics at SS and FF |
| `make route-fix` | The route-fix stage on the detailed route's database (`flow/route_fix.tcl`) |
| `make eco-route` | The clock buffer sizes and the split of the late clk_core branch, and the changed, trunk-side, trunk and SE nets routed again, on the route-fix database (`flow/eco_route.tcl`) |
| `make eco` | The threshold-flavour ECO on the eco-route database (`flow/eco.tcl`) |
| `make eco-hold` | Larger drives on the paths that miss setup at SS and for the drivers of pins near the slew limit, and the hold delay cells, on the threshold ECO's database (`flow/eco_hold.tcl`), which the final stage reads |
| `make model` | The Murphi models (outside CI) |
| `make estimate-correlation` | The placement and global-route estimates against the extracted SPEF on the global-route database, judged on the worst 1,000 endpoints and the clk_core insertion at SS |
| `make ir-map-pictures` | Maps of the static drop of VDD and VSS from a sign-off run's voltage files |
| `make pictures` | The layout picture, the global-route congestion picture and the clk_core tree picture from the build folder's final DEF and databases, in `build/pictures/`; `make update-pictures` copies them into `doc/` |

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `models/` | Behavioural models of the four SRAM macro types |
| `tb/` | Testbench, host and stop models, reference model |
| `model/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow, one file per stage |
| `scripts/` | Own checks and simulations |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification and integration documents |
| `runs/` | Run table and run records |
| `views/` | Committed hand-off views: LEF, Liberty models, pin order |
| `tests/cases/` | Bad inputs that each own check must fail on |
