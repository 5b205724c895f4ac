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
clocks. It is not signed off: setup at SS and the clk_core tree's
insertion and skew at SS miss their targets (see Status). `make signoff`
runs from a clean checkout through scan, clock trees, global and detailed
routing, fill and GDS to the hand-off views, the whole `signoff run` in both
modes at every corner, and the own checks on the final layout.

Release 1.0 is run 13: one `make signoff THREADS=8` on a clean clone of
commit 10a8c48 with an empty build folder, on 2026-12-26, followed by
`signoff run --release` on its files (`runs/r13_release.rst`). Its
hand-off views are committed in `views/`, and it stays buildable from that
commit.

Release 1.1 is in preparation (see Status). The flow on this branch has
changed since release 1.0: the parasitic estimate is fitted to sign-off
extraction, the atomic unit's add is a sparse prefix tree and its bank word
is picked per bank, the clk_core tree has a new trunk, the tags' ground rail
has its via stacks, and the outline is held at release 1.0's. The figures
in this README are release 1.0's (run 13) unless a row names run 14.

![Floorplan of run 13](doc/layout.png)

The picture, drawn by `scripts/floorplan_picture.py` from the final DEF of
run 13, shades the standard-cell area in 2 um tiles (darker is denser), draws
the SRAM macros in blue and the clock buffers and gates in red. From west to
east it shows zone W at the west edge, the bank pair of data slices 0 and 1,
the logic of those slices, zone C with the tag pair at the north edge and the
queue table and waiter pools at the south edge, the logic of slices 2 and 3,
and their bank pair at the east edge. Every bank's pins face zone C. The
lighter patch in zone C is the comparator spot, which the global placer now
fills to a capped density.

![Global-route usage of run 13 around the spot of zone C](doc/congestion.png)

The picture, drawn by `scripts/congestion_picture.py` from the table that
`scripts/congestion_table.tcl` writes from run 13's global-routed database
(`make pictures`), colours each global-route cell by the share of its tracks
left after the layer adjustment that wires and blockages take. The top strip
adds M2, M3 and M4 over the whole block, and the panels below show each layer
from x = 100 to 180 um, with the spot of zone C (x = 120 to 160 um, y = 25 to
75 um) outlined in blue and the macros in grey. In the spot 73.4% of the M2
tracks are taken (run 9: 80.7%), 66.3% of M3 (73.7%) and 67.7% of M4
(72.9%), and 1,114 cells are full on M2 (1,912). Run 9's picture is
`doc/congestion_r09.png`. Blockages count as used, so the router's own
report, which leaves them out, reads lower figures.

![The clk_core tree of run 13](doc/clock_tree.png)

The picture, drawn by `scripts/clock_tree_picture.py` from the table that
`scripts/clock_tree_table.tcl` writes from run 13's final database, follows
clk_core from its port on the west edge through the clock mux, 1,353
buffers and 94 clock gates (50 gates and their 44 clones) over 14 levels,
coloured by level. Coloured flight lines join each driver to the tree cells
that it drives, and grey ones to its 14,784 register, SRAM and dummy-load
clock pins.

## Targets and results

The bench figures come from `make ci` on a clean clone of commit 87b3bf7,
whose RTL holds both changes after the freeze (the workload figures are
those of the frozen RTL, commit 8d3e9b5). The flow and sign-off
figures come from run 13, the release run, made from a clean clone of
commit 10a8c48 (`runs/r13_release.rst`). Its final DEF, netlists and views
are byte for byte those of run 12, so its figures equal run 12's. Runs are
listed in `runs/index.rst`, and `runs/signoff.csv` holds run 13's recorded
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile requests on hits | 1000 permille | 1000 | bench `+test=workload` |
| Tile requests with a snoop every 4 core cycles | 500 permille | 750 | bench `+test=workload` |
| Release to next waiter's grant | at most 10 core cycles | 10 | bench `+test=workload` |
| Compare-and-swap stream | 500 permille (two flits) | 500 | bench `+test=workload` |
| Line and branch coverage | 90% each | 100% (1,080 lines, 562 branches) | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` |
| Divider phase after reset and align | stated phase | 856 checks pass | `make phase-sim` |
| No control output unknown after reset | none | 5,093 checks pass | `make reset-xcheck` |
| Placed clk_core WNS at SS | -59 ps or better | -34.0 ps | run 13 |
| Die area (outline goal) | 31,500 to 32,500 um2 | 32,028.9 um2 | run 13, sign-off |
| Starting utilization, 4:1 strip | 53% | 53.8% | run 13 |
| Data banks upright, core at least 312 rows | 312 rows | 320 rows, upright | run 13 |
| Placed instances | about 50,000 (estimate; corrected plan about 72,000, specification 13.3) | 64,589 placed, 72,225 after the clock tree and repairs | run 13 |
| Scan chains | 16, one tree each | 16 over 14,416 flops | run 13 |
| Global route overflow | none | none | run 13 |
| Detailed route DRC | none | none, after eight passes | run 13 |
| LVS and DRC | clean | clean | run 13, sign-off |
| Setup at SS | met | -126.7 ps, 65 endpoints (miss; run 10: -124.2 ps) | run 13, sign-off |
| Hold at SS and FF, both modes | met | met (worst +4.0 ps, shift mode at FF) | run 13, sign-off |
| Slew at most 0.32 ns | met | met at every corner in both modes (run 10: 6 pins over at SS) | run 13, sign-off |
| Clock slew | at most 60 ps | 43.6 ps | run 13, sign-off |
| clk_core insertion delay | 350 ps | 426 ps at SS (miss), 342 ps at TT, 303 ps at FF | run 13, own check |
| Divided clocks' insertion delay | 420 ps | clk_half 360 ps, clk_fab 350 ps at SS | run 13, own check |
| Skew within clk_core | 80 ps | 85 ps at SS (miss), 70 ps at TT, 68 ps at FF | run 13, own check |
| Skew at clk_core/clk_half and clk_core/clk_fab register pairs | 80 ps | 71.3 ps at most (FF) | run 13, own check |
| SLVT share | at most 28% | 4.8% (3,479 of 72,227 cells) | run 13, own check |
| Utilization of the final layout | reported | 63.1% (cells, taps and SRAMs over the core, fill left out) | run 13, own check |
| Scan shift through every chain | every bit | 17,872 bits through 16 chains, none wrong | run 13, own check |
| Static IR drop | under 3% | 1.94% (12.2 mV on VSS), an estimate on typical-only SRAM models | run 13, sign-off |
| Full sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 28 pass; slack misses only where `signoff/pending` lists it | run 13 |
| Constraints and taps (`signoff run --early`) | pass | pass | CI |

## Status

RTL freeze is declared at commit 8d3e9b5, whose RTL every run from run 5
to run 13 built. Two RTL changes were made after it, both in the atomic
unit for the setup miss at SS that run 13's worst paths show: the 64-bit
add as a sparse prefix tree (`runs/r14b_setup.rst`) and the bank word
picked per bank from selects registered in P2 (`runs/r14e_bank_picks.rst`).
Each passes the locked testbench with coverage and mutants, keeps both fixed
latencies, and was proven equal to the released unit (review rows S1 and S2
in `doc/design_review.rst`).

Closed:

- Specification (with the corrected size plan by unit), port and register
  guide, integration notes for the chip integrator, review table (DR1 to
  DR16, R1 to R7, each with its covering run) and test plan, in `doc/`.
- Murphi models of the host protocol and the issue pipeline (`make model`).
- Full-size RTL of every unit, with TRACKER_ENTRIES of 8.
- Self-checking testbench with reference model: twelve runs pass, with
  coverage and mutants in CI. The gate-level runs pass on the synthesized
  and final netlists of run 13.
- Per-mode SDC (`func`, `shift`) and the Tcl flow from synthesis to GDS and
  the hand-off views, driven by make, with the floorplan and scan target
  check and its bad cases in CI. CI runs its checks side by side.
- Routing: the global placer's density is capped over the comparator spot
  of zone C, and runs 10, 12 and 13 routed without a violation, with LVS and DRC clean
  (run 9: 811 router violations, 68 shorts, 30 DRC markers;
  `runs/r10e_routing_spot.rst`).
- Hold in both modes at every corner, output ports included, after the
  routed ECO stage (`make eco`), which changes cells only between their
  threshold flavours, so no wire moves (`runs/r09f_eco_stage.rst`).
- Clock trees in SLVT with each clock gate beside its registers, and scan
  chains ordered by leaf after the tree; the divided clocks' insertion, the
  clock slew and port skew are met.
- Hand-off views from the final database (`make views`): abstract LEF,
  Liberty models at SS, TT and FF, a stand-alone SDC per mode and the pin
  order. The LEF, models and pin order are committed in `views/` (run 13's)
  and compared with each run's own by the sign-off command.
- Slew at every corner in both modes: the global-route stage repairs slew
  again on its final route (`runs/r12d_slew.rst`; run 10 had 6 pins over at
  SS).
- Power, static drop, the global-route congestion picture and the clk_core
  tree picture (`make pictures`).
- The parasitic estimate before routing, fitted to sign-off's extraction
  on run 13's databases (`flow/parasitics.tcl`, `make
  estimate-correlation`). Its mean error on the worst 1,000 endpoints at
  SS is +1.0 ps and its clk_core insertion within 10 ps. The worst path
  still reads 30.6 ps optimistic, which the repair margin of 30 ps covers,
  so the judge of that make target still fails on run 13's database.
- Via stacks on every M2 rail at least every 5.4 um, checked in the grid
  stage (`runs/r14d_vss_rail.rst`).
- The outline held at release 1.0's (32,028.9 um2 of die), so that a later
  netlist stays within the outline goal.

Open (sign-off figures from run 13, in `signoff/pending` with their
checks; run 14 figures as named):

- Setup: -126.7 ps at SS on 65 endpoints in run 13, from the data banks'
  read data through the atomic unit's word select and 64-bit add into
  buffer_write_row. Four earlier attempts missed (`runs/r09b_setup.rst`,
  `runs/r10b_setup.rst`, `runs/r11b_setup.rst`). For release 1.1 the
  estimate before routing was first fitted to sign-off's extraction, so
  that its mean error on the worst 1,000 endpoints fell from +23.1 to +1.0
  ps (`runs/r14a_estimate.rst`), and the repair margin went to 30 ps. On
  that estimate the sparse-tree add (attempt A) read +5.1 ps after the
  global-route repair, and A with the bank word picks (attempt B) +25.0 ps,
  against run 13's -72.3 ps on the old estimate (`runs/r14b_setup.rst`,
  `runs/r14e_bank_picks.rst`). Run 14 took A and B into detailed
  routing, which converged slowly and was stopped with 48 violations left
in its last pass,
  before the routed ECO and the sign-off run (`runs/r14_closure.rst`), so
  the signed-off setup figure is still run 13's. Attempt C (the add in P4 with carry-free word
  tests, with the barrier compare from P4 registers) comes next if A and B
  miss at sign-off, and was not tried.
- Clock trees (own check): clk_core insertion 426 ps at SS against 350, and
  skew 85 ps against 80 in run 13; TT and FF meet both. A fourth structure
  (D, a trunk of three buffers without repeaters on M6 and M7, with the
  gate balance and the SRAM gates early) read 331.5 ps and 57.4 ps of skew
  at SS on a trial route of the clock nets alone, against 360.1 and 76.7
  ps for run 13's tree routed the same way (`runs/r14c_clock_tree.rst`).
  Set against run 13's gap between trial and full route, that stands for
  about 397 ps, so the insertion at SS is expected to miss still.
  Run 14 did not reach the clock check, so the figure stays run 13's.
- The static drop on VSS (1.94% in run 13, within the 3% limit) sat on one
  rail under the tag macros whose via stacks the grid dropped. The grid now
  gives that rail its stacks (`runs/r14d_vss_rail.rst`).
  Run 14 did not reach sign-off, so the drop of the new grid is not yet
  read.
- Release 1.1 itself: the views and `runs/signoff.csv` are to be renewed
  from a full run of the final flow, and one `make signoff` from a clean
  checkout of that commit, with `signoff run --release`, is not yet made.

Release 1.0 (run 13, from commit 10a8c48, 2026-12-26) is made with these
items open. `make signoff` gave SIGNOFF OPEN (28 checks pass, slack open),
and `signoff run --release` gave SIGNOFF FAIL, because the release bars
allow no open item (the same 28 checks pass, and slack fails on the setup
miss). The integration notes carry the
same list of open items for the chip integrator.

## Use

The project needs these installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for the models.
The ASAP7 platform is read where `FLOW_HOME` points.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: bench, coverage and mutants through `signoff`, the phase and four-state simulations with their bad cases, the flow through global placement with the floorplan check and its bad cases, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis through global placement, in `build/goldfinch_lba/` |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then the whole `signoff run` and the own checks on the final layout (clock tree, scan shift, SLVT share, utilization); `SIGNOFF_RUN_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | The hand-off views from the final database, in `build/goldfinch_lba/views/`; `make update-views` copies the LEF, models and pin order into `views/` |
| `make compare-views` | Each timing model against the final netlist and its parasitics at SS and FF |
| `make eco` | The threshold-flavour ECO on the routed database (`flow/eco.tcl`), which the final stage reads |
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
