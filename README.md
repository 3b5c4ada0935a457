# Lunenburg-FDM

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port in
ASAP7. It takes eight PHY lanes of 64-bit words through two-clock lane buffers,
rebuilds the byte stream for x8, x4 and x2 links, frames 256B and 68B flits,
packs them through a parity-split symbol crossbar, looks up each flit's egress
port in a 4,096-entry route table and holds it in a 128-flit shared buffer of
four 256x256 SRAMs. A descriptor queue feeds the switch core, which reads the
flit back 1,024 bits at a time. Control is AXI4-Lite. It is one flat block with
13 SRAM macros, to be signed off at 1.02 GHz (980 ps) and taken to 1.06 GHz
(943 ps) by timing ECO.

![Routed design, run route2](runs/route2_layout.png)

Routed layout of run `route2` (flow of commit c3a7810, RTL of 62a90a7, power
straps hidden): shared-buffer bank pairs on the north row with the route table
between them, lane buffers in the south row, destripe, window and crossbar in
the band between.

**Status: not signed off.** The design is at full size through routing, GDS
and the whole sign-off run in both modes (run `route2`, flow of c3a7810,
`SIGNOFF OPEN` with the items of `signoff/pending`). Since then the power grid,
the scan stitching, the placement of crowded cells, the slew margin and the
router's end condition have changed (commits 4dad231 and 3f8698e), and a
post-route repair stage, the ECO rounds, the ECO allowance check, the clock
report and the hand-off views have been added (6b21946). One `make signoff`
of the current flow from an empty `build/` (run `route6`, 73f4892) routes to
zero router markers in seven passes, but detailed routing alone took 4 h 47
min, and the repair stage was still running when this was written. So no
database of the current flow has been signed off yet (`runs/route6.rst`).
**RTL freeze**
is declared at the RTL of commit 62a90a7 (unchanged since).

## Targets and results

Routed figures are from the whole sign-off run of `route2` at 980 ps
(`runs/signoff_route2.rst`, `runs/signoff.csv`), on the flow of c3a7810,
unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS, routed and extracted | 980 ps | WNS +8.6 ps, TNS 0 | `route2`, c3a7810 |
| setup at global route, SS | 980 ps | WNS +9.9 ps | `route4`, 3f8698e |
| hold at FF and TT | 0 or better | -6.3 ps at FF, -4.4 ps at TT, one input (`phy_lane_start[0]`) | `route2`, c3a7810 |
| clock-pin slew at TT | at most 60 ps | 59.1 ps | `route2`, c3a7810 |
| `core_clk` insertion delay and skew (`make clock-report`) | none | 363.7 to 420.8 ps, skew 57.1 ps at SS; 206.1 to 245.3 ps, skew 39.2 ps at FF | `route2` database, 6b21946 script |
| port-register skew from the mean (SS) | within the limits | 17 ps `core_clk`, 23 ps `rx_clk` | `route2`, c3a7810 |
| `core_clk` at 943 ps (ECO) | met after ECO | not run | |
| static IR drop per rail | 3% | 5.84% VDD, 4.95% VSS (lane buffers counted at 7.1 mW each) | `route2`, c3a7810 |
| static IR drop, current grid on the `route2` placement | 3% | 2.50% VDD, 2.09% VSS | `grid1`, 4dad231 |
| power at TT, workload | none | 120.9 mW (98.5 mW macros) | `route2`, c3a7810 |
| router, LVS and DRC markers | none | 1,678 router markers, 84 shorts, 63 deck markers after two router passes | `route2`, c3a7810 |
| router markers, current flow | none | 13,040 after the first pass, 0 after the seventh (4 h 47 min at 14 threads) | `route6`, 73f4892 |
| timing as routed, before post-route repair (flow's extraction, `func`) | 980 ps, hold 0 or better | setup +14.7 ps at SS; hold -6.7 ps SS, -6.4 ps TT, -7.7 ps FF | `route6`, 73f4892 |
| hold buffers after the clock tree | none | 1,353 (3,600 in `route2`) | `route6`, 73f4892 |
| BUFx12f in the `core_clk` root delay chain | none | 8; 4 with stronger gates and a clustered gate tree (clock-tree stage only) | `cts4`, 73f4892 |
| line rate (`bench_line_rate_pct`) | at least 99.5 | 100 | `route2` sign-off, c3a7810 |
| one beat per cycle each way (`bench_beats_per_cycle_pct`) | at least 99.5 | 100 | `route2` sign-off, c3a7810 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | `route2` sign-off, c3a7810 |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 99.5% | `route2` sign-off, c3a7810 |
| gate simulation, synthesized and final netlists | every run | 24 of 24 | `route2` sign-off, c3a7810 |
| scan chains shift as stitched | every chain | 16 of 16 on the final database | `scan-shift` on `route2` |
| placed cells | about 50,000 (ceiling 100,000) | 38,320 without taps and fill (31,270 synthesized); estimate corrected in the design plan | `route2`, c3a7810 |
| `DESC_ENTRIES` | 48 to 80 | 80 | `place1` count |
| die area (outline at RTL freeze) | at most 44,700 um2 | 44,672.7 um2 (266.0 x 167.9 um) | `route2`, c3a7810 |
| SLVT share of cells | at most 32% | 5.8% | `check-slvt` on `route2` |

The IR check counts each macro at its Liberty power plus the limits'
`power.macro_mw`, so a lane buffer counts 7.1 mW where the specification gives
1.5 mW; a grid that meets 3% as counted meets the specification.

## What is closed and what is open

Closed:

- Interface specification, design plan and design review table (`doc/`), and
  the integration notes (`doc/integration.rst`).
- Full-size RTL of every unit, frozen at 62a90a7, with macro wrappers and the
  project's own macro models.
- Reference model and self-checking bench of 12 runs, passing on the RTL and
  on the synthesized and final netlists; mutants above both bars.
- Constraints for `func` and `shift`; the flow from synthesis to GDS with the
  project's floorplan, PDN, pin, scan, clock-tree and routing hooks.
- The power grid: the lane-buffer grid and the M8 and M9 straps take the drop
  under 3% on the `route2` placement (`runs/grid1.rst`).
- The cause of the slow detailed routing of `route2`, traced by place, cell
  master and grid (`runs/route3.rst`), and the fixes for the hold cells on
  scan paths (3,600 to 1,353 hold buffers) and the crowded masters.
- CI: the function sign-off (lock, design, bench, mutants, coverage), the flow
  through placement, the early sign-off on the placed database and the own
  checks: floorplan and scan targets, bump feed points, SLVT share, the scan
  shift through every chain, the four-state reset simulation and the ECO
  allowance check, each also run on a bad input that it must reject.

Open (each with its row in `signoff/pending` where sign-off judges it):

- Routing as sign-off judges it, with the LVS shorts and deck markers. The
  current flow's router ends with no markers (`route6`), but the sign-off
  run has not read that database yet, and detailed routing takes 4 h 47 min:
  passes of 36 to 66 minutes at fourteen threads, and two passes that clear
  the last 8 markers one worker at a time (`runs/route6.rst`).
- Hold at FF on `phy_lane_start[0]` and the scan-enable slew: the post-route
  repair stage and the slew margin are in the flow, not yet measured on a
  routed database.
- IR drop on a routed database of the current grid.
- The clock tree's 190 ps delay chain at the `core_clk` root. The tree
  builder pads the ungated registers to the slowest gated group, the shared
  buffer's 256-register gates (`runs/cts4.rst`). Stronger gates and a
  clustered gate tree halve the chain at the clock-tree stage with equal skew
  and 271 fewer hold buffers; not in the flow, since it needs a routed run.
- One clean `make signoff` from an empty `build/`: started (run `route6`)
  and in its repair stage after 5 h 40 min, so it does not fit the four hours
  it must, and its sign-off figures are not known.
- The 1.06 GHz ECO rounds (`make eco`), the ECO sign-off (`signoff/fdm_eco.toml`)
  and the views of both revisions: the scripts are written and were tried on
  copies of the `route2` database; no ECO database has been built from a
  closed base, and the ECO script's incremental detailed route is still being
  brought up.
- Three mutants survive and no test can reach them: an x8 compare in the framer
  that is true in every reachable state, the drain wait of the core link
  control, which only covers synchronizer settling that zero-delay simulation
  cannot show, and a route-table read-data load that no output sees. The
  reference model accepts either outcome for a link-down that comes after a
  core reset but before delivery resumes, so that corner is checked loosely.
- Flat timing across a hierarchy does not apply: the design is one flat level.

## Tools

The project needs the machine's `signoff` command (the sign-off, see
`signoff/fdm.toml`), OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7
platform of ORFS, Verilator and GNU make. Only SIGNOFF PASS from `signoff` is
sign-off.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/fdm.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the own checks: `make check-floorplan`, `make check-bumps`, `make
check-slvt`, `make scan-shift` and `make reset-xcheck`, each once more on a bad
input from `tests/cases/` or a plusarg, where it must fail with its own
message, and `make check-eco` on the placed database and on a copy with one
cell moved 11 um. It ends with a line `ci: N passed, M failed`. Dry runs on clean
clones took 24 minutes (6b21946, beside a detailed route at eight threads),
22 minutes (c9236d0, beside a six-thread job) and 43 minutes (88e5f0d, at the
lowest priority beside a detailed route at fourteen threads), each with 14 of
14 passed. Its time is bounded by the flow through placement
(synthesis and placement, about 20 minutes at eight threads), beside which the
function sign-off runs (mutants 4 minutes, coverage and bench under 2); the
early sign-off and the own checks add 4 minutes. Each of these is a check CI
must keep, so nothing was cut.

`make signoff` rebuilds every stage of both revisions to GDS, runs `signoff
run --record` on `signoff/fdm.toml` and `signoff/fdm_eco.toml`, and every own
check: bump array, floorplan, SLVT share of each database, reset simulation,
scan shift on each final database, clock report, ECO rounds and allowance
check, and the views of both revisions. Each step runs; the target fails if
any failed and lists each step's result in `build/signoff/steps.txt`. It is
not run in CI, and it has not yet been run end to end: run `route6` was in
its repair stage after 5 h 40 min.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make repair` (hold and setup repaired on the extracted wires of the routed
database), `make final`, each rerun only when the content of its inputs
changes. `make eco`, `make views REV=base` or `REV=eco`, `make clock-report`
and `make check-eco` build and check the ECO revision and the hand-off views.
`make pictures PICTURE_NAME=run` draws the layout and the congestion map of a
database for `runs/`. Results
land in `build/fdm/`. `BUILD=` and `NUM_CORES=` choose the folder and the
thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the three macro kinds and the ICG |
| `tb/` | reference model and testbench |
| `constraints/` | the SDC for both modes |
| `flow/` | ORFS configuration, hook scripts, the post-route repair stage and the view scripts |
| `eco/` | the 943 ps constraints and the ECO round's edit |
| `mk/` | make targets of the ECO rounds, the allowance check, the clock report and the views |
| `signoff/` | sign-off configuration, the specification's limits, the generated bump feed points and the pending list |
| `doc/` | interface specification, design plan, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | CI script, stage hashing, the own checks and the bad inputs they must reject |
