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
clocks. It is not signed off. `make signoff` runs from a clean checkout
through scan, clock trees, global and detailed routing, fill and GDS to the
hand-off views and then the whole `signoff run` in both modes at every
corner. Run 7 reached detailed routing, which had 10,664 violations left
after the third of its seven passes when these figures were taken, so run 7
has no final database, GDS, views or whole `signoff run`. The sign-off
figures below come from a whole run on a trial route of the previous
floorplan (see Status and `signoff/pending`).

![Layout of run 7 after global route](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py` from the global-route
database of run 7 (`runs/`), shows zone W at the west
edge, data slices 0 and 1 with their banks back to back, zone C with the tag
pair at the north edge and the queue table and waiter pool at the south edge,
and data slices 2 and 3 with their banks back to back at the east.

## Targets and results

The bench figures come from the RTL of commit 8d3e9b5 (the RTL freeze), under
`make ci` on a clean clone of commit b9c60d1. The flow figures come from run
7, made by `make signoff` on a clean clone that stood at commit 3eab74c up to
placement, b9c60d1 from scan and f61047e from global route (runs are listed
in `runs/index.rst`). The trial route is run 6's global-route database routed
and finished in a scratch copy of the flow (`runs/r07_slices_both_sides.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile requests on hits | 1000 permille | 1000 | bench `+test=workload` |
| Tile requests with a snoop every 4 core cycles | 500 permille | 750 | bench `+test=workload` |
| Release to next waiter's grant | at most 10 core cycles | 10 | bench `+test=workload` |
| Compare-and-swap stream | 500 permille (two flits) | 500 | bench `+test=workload` |
| Line and branch coverage | 90% each | 100% (1,044 lines, 558 branches) | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` |
| Divider phase after reset and align | stated phase | 856 checks pass | `make phase-sim` |
| No control output unknown after reset | none | 5,093 checks pass | `make reset-xcheck` |
| Placed clk_core WNS at SS | -59 ps or better | -56.0 ps | run 7 |
| Starting utilization, 4:1 strip | 53% | 53.8% | run 7 |
| Data banks upright, core at least 312 rows | 312 rows | 320 rows, upright | run 7 |
| Placed instances | about 50,000 | 64,450 placed, 77,719 after the clock tree and its hold repair, 80,252 after global route (miss) | run 7 |
| Scan chains | 16, one tree each | 16 over 14,416 flops | run 7 |
| Global route overflow | none | 2 on M6 after the first route, none after repair | run 7 |
| Detailed route DRC | none | 10,664 after 3 of 7 passes, run not finished (miss) | run 7 |
| Setup at SS | met | -237.1 ps at global route (run 7, estimated); -176.4 ps after extraction on a trial route of run 6 (miss) | run 7, trial |
| Hold at SS and FF | met | -2.3 ps at global route (run 7, estimated); -114.3 ps at FF after extraction on the trial route (miss) | run 7, trial |
| Clock slew | at most 60 ps | 253 ps at TT on the trial route (miss); run 7's trees not yet judged | trial |
| Full sign-off, both modes, every corner | SIGNOFF PASS | run 7's whole run not finished; the trial route failed 9 checks | trial |
| SLVT share | at most 28% | 2.2% after placement (not yet measured on a final layout) | run 4 |
| Constraints and taps (`signoff run --early`) | pass | pass | CI |

## Status

RTL freeze is declared at commit 8d3e9b5, whose RTL every run since run 5
built. Later RTL changes need a reason from a report, a review or a failing
test; none was made.

Closed:

- Specification, port and register guide, integration notes, review table
  (DR1 to DR16, the second review's cases R1 to R6, and R7 from the routing
  of run 6) and test plan, in `doc/`.
- Murphi models of the host protocol and the issue pipeline (`make model`).
- Full-size RTL of every unit, with TRACKER_ENTRIES of 8, cut for logic depth
  so that placed timing at SS meets its target with LVT-first synthesis.
- Self-checking testbench with reference model: twelve runs pass, with
  coverage and mutants in CI, and a 100-seed sweep of the random and reset
  runs passes.
- Per-mode SDC (`func`, `shift`) and the Tcl flow from synthesis to GDS and
  the hand-off views, driven by make, with the floorplan and scan target
  check and its bad cases in CI. `make signoff` on a clean clone reached
  detailed routing in run 7; the finishing, view and sign-off stages ran on
  the trial route.
- Sign-off configuration: reset crossings, the reserved and constant flit
  bits and the undecoded snoop opcode, and the scan ports' func budget, each
  with its reason. `signoff run --only structure,crossings` passes on the
  trial route, and the sdc check passes in CI's early run.

Open (figures from run 7, in `signoff/pending` with their checks):

- Routing: detailed routing of run 7 had 44,046, 11,795 and 10,664
  violations after its first three passes, against 27,427, 4,612 and 3,223
  in run 6, and the most nets across one bank column did
  not fall (1,177 against 1,169). Zone C logic that the placer puts west of
  the bank pair of slices 0 and 1, and the line buffers' shared write bus and
  read multiplexer, keep some 1,100 nets on the M6 tracks over one bank.
  Fences that hold each slice's logic by its bank, or a read multiplexer and
  word select that fold inside each slice, are the next candidates.
- Setup: -237.1 ps at global route in run 7 (estimated), -176.4 ps at SS
  after extraction on the trial route.
- Hold: repaired to -2.3 ps at global route in run 7; -114.3 ps at FF after
  extraction on the trial route. The hold ECO on the routed database
  (`make eco`) repaired the trial route's hold to +15.0 ps but has not run
  to its end, and the finishing stage does not read it yet.
- Clock slew of 253 ps at TT against 60 ps on the trial route; run 7 builds
  its trees from smaller leaf clusters, not yet judged.
- Size: 64,450 placed and 80,252 after the clock tree, hold repair and
  global route (run 7), against about 50,000, because every tracker entry
  holds a 512-bit line buffer and 8 is the smallest allowed TRACKER_ENTRIES.
- No whole `signoff run` of a committed flow has finished, so
  `runs/signoff.csv` does not exist, and the clock-tree check, scan shift
  simulation, SLVT share and utilization scripts have not run on a final
  layout of run 7.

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
| `make eco` | The hold ECO on the routed database (`flow/eco.tcl`), a stage that the finishing stage does not read yet |
| `make model` | The Murphi models (outside CI) |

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
| `tests/cases/` | Bad inputs that each own check must fail on |
