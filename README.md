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
clocks. It is not signed off: the work has reached global placement, and
placed timing misses its target (see Status).

![Placed layout](doc/layout_placed.png)

The picture is the placed database of run 3 (`runs/`), with the four data banks
upright on the south edge at the east, the tag pair at the north edge and the
queue table and waiter pool at the south edge of the middle zone.

## Targets and results

The figures below come from commit c9b7c1b, through `.ci/run` on a clean clone (runs are listed in
`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile requests on hits | 1000 permille | 1000 | bench `+test=workload` |
| Tile requests with a snoop every 4 core cycles | 500 permille | 750 | bench `+test=workload` |
| Release to next waiter's grant | at most 10 core cycles | 10 | bench `+test=workload` |
| Compare-and-swap stream | 500 permille (two flits) | 500 | bench `+test=workload` |
| Line and branch coverage | 90% each | 100%, 467 of 468 | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 | met, 2 survivors listed | `make bench` |
| Divider phase after reset and align | stated phase | 856 checks pass | `make phase-sim` |
| No control output unknown after reset | none | 5,093 checks pass | `make reset-xcheck` |
| Placed instances | about 50,000 | 72,518 (miss) | run 3 |
| Starting utilization, 4:1 strip | 53% | 52.1% (core rounded to 8 rows) | run 3 |
| Data banks upright, core at least 312 rows | 312 rows | 336 rows, upright | run 3 |
| Placed clk_core WNS at SS | -59 ps or better | -513 ps (miss) | run 3 |
| Constraints and taps (`signoff run --early`) | pass | pass | run 3 |
| Full sign-off, both modes, both corners | SIGNOFF PASS | not run | |

## Status

Closed:

- Specification, port and register guide, integration notes, review table
  (DR1 to DR16 and the second review's cases R1 to R6) and test plan, in `doc/`.
- Murphi models of the host protocol and the issue pipeline (`make model`, 21
  cases pass, each rule switched off shows its counterexample).
- Full-size RTL of every unit, with TRACKER_ENTRIES of 8.
- Self-checking testbench with reference model: ten runs pass, with coverage
  and mutants, under the `signoff` command.
- Per-mode SDC (`func`, `shift`) and the Tcl flow through global placement,
  with the floorplan and scan target check and its bad cases.

Open:

- Placed timing: clk_core misses its WNS target. The worst paths run from the
  tracker's line-buffer read and the forwarded data row through the 64-bit
  adder in P3. Pipelining these paths in the RTL, and a synthesis that keeps the
  parallel-prefix adder, are the next work.
- Size: the synthesized count at TRACKER_ENTRIES of 8 is above the plan's
  42,000 first aim, because every tracker entry holds a 512-bit line buffer.
- Scan insertion, clock trees, routing, GDS, the hand-off views and a whole
  `signoff run` have not been run to completion. The stage scripts for scan,
  clock tree, routing and finishing are in `flow/` with their make fragment
  `flow/backend.mk`, which the Makefile does not include yet. Of these, only
  scan insertion has been run, on a copy of a placed database at 8 entries
  (15,133 scan flops, setup WNS -584 ps, hold WNS +20 ps before the clock
  tree). The clock check (`scripts/check_clocks.tcl`) and the scan shift
  simulation (`scripts/scan_shift_sim.sh`) have not been run on a final
  layout.
- The bench's stop model does not yet complete a compare-and-swap split by
  rst_half_n as the port guide states; random reset seeds other than the
  committed one can fail there.

## Use

The project needs these installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for the models.
The ASAP7 platform is read where `FLOW_HOME` points.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: bench, coverage and mutants through `signoff`, the phase and four-state simulations with their bad cases, the flow through global placement with the floorplan check and its bad cases, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis through global placement, in `build/goldfinch_lba/` |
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
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification and integration documents |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs that each own check must fail on |
