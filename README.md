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
hand-off views, the whole `signoff run` in both modes at every corner, and
the own checks on the final layout. Run 8 did so on a clean clone of commit
d0a73d3. Run again on its files with the open list of commit d71c324, the
command gives SIGNOFF OPEN: 22 checks pass, and routing, drc, lvs, slack and
electrical miss only where `signoff/pending` lists them (see Status).

![Layout of run 8 after global route](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py` from the global-route
database of run 8 (`runs/`), shows zone W at the west edge, then the bank
pair of data slices 0 and 1 with the pin channel between the banks, the
logic of those slices, zone C with the tag pair at the north edge and the
queue table and waiter pool at the south edge, the logic of slices 2 and 3,
and their bank pair at the east edge. Every bank's pins face zone C.

## Targets and results

The bench figures come from `make ci` on a clean clone of commit ebdd23d,
whose RTL is that of the RTL freeze (commit 8d3e9b5). The flow and sign-off
figures come from run 8, made by `make signoff THREADS=7
SIGNOFF_RUN_ARGS=--record` on a clean clone of commit d0a73d3, which was
moved to commit ebdd23d (testbench pin drivers, clock check, documents; no
flow stage input) before the sign-off command started. Runs are listed in
`runs/index.rst`, and `runs/signoff.csv` holds run 8's recorded figures.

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
| Placed clk_core WNS at SS | -59 ps or better | -21.5 ps | run 8 |
| Starting utilization, 4:1 strip | 53% | 53.8% | run 8 |
| Data banks upright, core at least 312 rows | 312 rows | 320 rows, upright | run 8 |
| Placed instances | about 50,000 | 64,511 placed, 78,423 after the clock tree, hold repair and global route (miss) | run 8 |
| Scan chains | 16, one tree each | 16 over 14,416 flops | run 8 |
| Global route overflow | none | none | run 8 |
| Detailed route DRC | none | 222 after ten passes, in one spot of zone C (miss) | run 8 |
| Setup at SS | met | -150.7 ps, 208 endpoints (miss) | run 8, sign-off |
| Hold at FF | met | -4.0 ps on 2 func endpoints, -12.0 ps on 44 shift-mode output ports (miss) | run 8, sign-off |
| Slew at most 0.32 ns | met | 250 pins over at SS, worst 0.473 ns (miss) | run 8, sign-off |
| Clock slew | at most 60 ps | met | run 8, sign-off |
| clk_core insertion delay | 350 ps | 570 ps at SS, 380 ps at FF, 448 ps at TT (miss) | run 8, own check |
| Divided clocks' insertion delay | 420 ps | clk_half 478 ps and clk_fab 454 ps at SS, met at FF and TT (miss) | run 8, own check |
| Skew within clk_core | 80 ps | 127 ps at SS (miss) | run 8, own check |
| Skew at clk_core/clk_half and clk_core/clk_fab register pairs | 80 ps | 78.8 ps at most (FF) | run 8, own check |
| SLVT share | at most 28% | 2.0% (1,571 of 78,425 cells) | run 8, own check |
| Utilization of the final layout | reported | 65.1% (cells, taps and SRAMs over the core, fill left out) | run 8, own check |
| Scan shift through every chain | every bit | 17,872 bits through 16 chains, none wrong | run 8, own check |
| Full sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 22 pass; routing, drc, lvs, slack and electrical open | run 8 |
| Constraints and taps (`signoff run --early`) | pass | pass | CI |

## Status

RTL freeze is declared at commit 8d3e9b5, whose RTL every run since run 5
built. Later RTL changes need a reason from a report, a review or a failing
test; none was made.

Closed:

- Specification, port and register guide, integration notes, review table
  (DR1 to DR16, the second review's cases R1 to R6, and R7 from the routing
  of runs 6 to 8) and test plan, in `doc/`.
- Murphi models of the host protocol and the issue pipeline (`make model`).
- Full-size RTL of every unit, with TRACKER_ENTRIES of 8, cut for logic depth
  so that placed timing at SS meets its target with LVT-first synthesis.
- Self-checking testbench with reference model: twelve runs pass, with
  coverage and mutants in CI, and a 100-seed sweep of the random and reset
  runs passes. The gate-level runs pass on the synthesized and final
  netlists of run 8.
- Per-mode SDC (`func`, `shift`) and the Tcl flow from synthesis to GDS and
  the hand-off views, driven by make, with the floorplan and scan target
  check and its bad cases in CI. `make signoff` on a clean clone reached
  GDS, the views, the whole `signoff run` and the own checks in run 8.
- Floorplan with every data bank's pins facing zone C: at most 540 nets
  across one bank column after global route (run 7: 1,177), no global-route
  overflow, and no detailed-routing violation over a bank.
- Sign-off configuration: reset crossings, the reserved and constant flit
  bits and the undecoded snoop opcode, and the scan ports' func budget, each
  with its reason.

Open (figures from run 8, in `signoff/pending` with their checks):

- Setup: -150.7 ps at SS on 208 endpoints, from data bank 1's read data
  through the atomic unit's add into buffer_write_row.
- Hold: -4.0 ps at FF on 2 func and 6 shift endpoints, and -12.0 ps on 44
  output ports in shift mode, which the flow's hold repair (func constraints
  only) does not see. The hold ECO on the routed database (`make eco`) is not
  in the chain: in a trial on run 6's routed database its hold repair worked,
  but the detailed route of the repaired nets started from over a million
  violations.
- Slew: 250 pins over 0.32 ns at SS (worst 0.473 ns).
- Routing: 222 detailed-routing violations after ten passes, 208 of them in
  one spot of zone C (x = 140 to 160 um, y = 30 to 55 um) on M2 to M4, with
  32 LVS shorts and three DRC markers there.
- Clock trees (own check): clk_core insertion delay 570 ps at SS against
  350, and skew 127 ps against 80; the divided clocks' insertion is over 420
  ps at SS only.
- Size: 64,511 placed and 78,423 after the clock tree, hold repair and
  global route, against about 50,000, because every tracker entry holds a
  512-bit line buffer and 8 is the smallest allowed TRACKER_ENTRIES.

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
| `make eco` | The hold ECO on the routed database (`flow/eco.tcl`), a stage that the finishing stage does not read |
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
