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
clocks. It is not signed off: placement meets its timing target, and the flow runs
through the clock tree and global routing, but detailed routing has not yet
converged, so no GDS and no whole `signoff run` exist yet (see Status).

![Layout after the clock tree](doc/layout_cts.png)

The picture is the database after the clock tree and global route of run 6
(`runs/`), with the four data banks upright on the south edge at the east, the
tag pair at the north edge and the queue table and waiter pool at the south
edge of the middle zone.

## Targets and results

The bench figures come from commit 8d3e9b5's RTL under `signoff run --only
design,bench,coverage,mutants`. The flow figures come from runs 5 and 6 on the
same RTL (runs are listed in `runs/index.rst`).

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
| Placed clk_core WNS at SS | -59 ps or better | -45.3 ps | run 5 |
| Starting utilization, 4:1 strip | 53% | 53.8% | run 5 |
| Data banks upright, core at least 312 rows | 312 rows | 320 rows, upright | run 5 |
| Placed instances | about 50,000 | 64,027 placed, 76,315 after the clock tree and hold repair (miss) | runs 5, 6 |
| Scan chains | 16, one tree each | 16 over 14,416 flops | run 6 |
| Global route overflow | none | none | run 6 |
| Clock tree setup and hold at SS and FF | met | setup -154.2 ps, hold -101.5 ps at global route (miss) | run 6 |
| Detailed route DRC | none | stalled at about 200 (miss) | run 6 |
| Constraints and taps (`signoff run --early`) | pass | pass | run 5 |
| SLVT share | at most 28% | 2.2% after placement | run 4 |
| Full sign-off, both modes, both corners | SIGNOFF PASS | not run | |

## Status

RTL freeze is declared at commit 8d3e9b5, whose RTL the final run built.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- Specification, port and register guide, integration notes, review table
  (DR1 to DR16 and the second review's cases R1 to R6) and test plan, in `doc/`.
- Murphi models of the host protocol and the issue pipeline (`make model`).
- Full-size RTL of every unit, with TRACKER_ENTRIES of 8, cut for logic depth
  so that placed timing at SS meets its target with LVT-first synthesis.
- Self-checking testbench with reference model: twelve runs pass, with
  coverage and mutants in CI, and a 100-seed sweep of the random and reset
  runs passes.
- Per-mode SDC (`func`, `shift`) and the Tcl flow through global routing,
  driven by make, with the floorplan and scan target check and its bad cases.
  `make signoff` is wired to run every stage to GDS and the views, the whole
  `signoff run` and the own checks.

Open:

- Detailed routing stalls near 200 violations, most of them on M6, the only
  layer that crosses the data banks east and west, to which global routing
  gave no track reserve (run 6). Until it converges there is no final
  database, GDS, hand-off view or whole `signoff run`, and the clock-tree
  check, scan shift simulation, SLVT share and utilization scripts have not
  run on a final layout.
- Setup after global route misses by 154.2 ps at SS, from the placed -45.3 ps
  (run 6), and is not yet repaired on routed parasitics.
- Hold after global route misses by up to 101.5 ps on scan shift paths into
  the D2H data register, whose gated subtree comes about 170 ps after the
  register tree; the clock-tree balance and a scripted hold ECO on the routed
  database are the next work.
- Size: 64,027 placed and 76,315 after the clock tree and hold repair, against
  about 50,000, because every tracker entry holds a 512-bit line buffer and 8
  is the smallest allowed TRACKER_ENTRIES.
- `signoff/pending` lists these misses with their figures.

## Use

The project needs these installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for the models.
The ASAP7 platform is read where `FLOW_HOME` points.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: bench, coverage and mutants through `signoff`, the phase and four-state simulations with their bad cases, the flow through global placement with the floorplan check and its bad cases, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis through global placement, in `build/goldfinch_lba/` |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then the whole `signoff run` and the own checks on the final layout (clock tree, scan shift, SLVT share, utilization) |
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
