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

![Routed design, run route6](runs/route6_layout.png)

Routed layout of run `route6` after its repair stage (flow of 025d657, RTL
of 62a90a7, supply nets hidden): shared-buffer bank pairs on the north row
with the route table between them, lane buffers in the south row, destripe,
window and crossbar in the band between. The congestion map of its global
route is `runs/route6_congestion.png`.

**Status: both revisions signed off on run `route6`; no release yet.**
`signoff run signoff/fdm.toml` gives **SIGNOFF PASS** for `fdm` at 980 ps in
both modes at SS, TT and FF, with nothing on the pending list, on the
database of run `route6` after the fourth attempt of its repair stage
(`route6 repaired 4`, flow of 025d657, `runs/signoff_route6.rst`), and every
own check of `make signoff` passed on it. That `make signoff` ran from the
route stage's saved database: every stage up to detailed routing was found
up to date (same input hashes as at commit 025d657), and those stages had
run one session earlier. So the pass is not yet from one clean `make
signoff` from an empty `build/`, which closure still needs.

**The current flow is not the one that built the signed-off database.**
Commit 6ff4d5f takes the clock tree's double-spacing rule off at the
clock-tree stage, which cuts detailed routing from 4 h 47 min to 51 min, so
that one `make signoff` should take about four hours (summed from
`route7`'s stages; not yet run end to end). `make` from this commit
builds the database of run `route7`, whose sign-off passes every check but
slew at eight pins (up to 1.2% over at FF, `runs/route7.rst`). The
signed-off `route6` database is what the flow of abb2d22 (before 6ff4d5f)
builds, in about 8 h 10 min.

The same `make signoff` went on to the 943 ps revision: one ECO round of 14
threshold swaps and 3 resizes, no cell added, one cell moved 0.11 um,
routed to zero router markers, reads setup +3.7 ps at SS and hold +3.0 ps at
FF on its extracted wires. Its sign-off first failed power and IR drop,
because the power workload ran `core_clk` at 980 ps instead of the
revision's 943 ps (a fault of `signoff/fdm_eco.toml`, fixed in aeb78c2);
repeated with the fix, `signoff run signoff/fdm_eco.toml --record` gives
**SIGNOFF PASS** for `fdm_eco` at 943 ps (`runs/eco.rst`). Both revisions
are therefore signed off on the `route6` databases, and `make check-eco`
passes. Release 1.0 is not declared: it needs one clean `make signoff` of
the current flow with both revisions passing, and `signoff run --release`
was not run.

**RTL freeze** is declared at the RTL of commit 62a90a7 (unchanged since).

## Targets and results

Base figures are from the whole sign-off run `route6 repaired 4`
(`runs/signoff_route6.rst`, flow of 025d657, recorded in
`runs/signoff.csv`); ECO figures from the repeated, recorded sign-off run
of `fdm_eco` (`runs/eco.rst`) on the ECO round of that base. Rows
that name `route2` are from the whole sign-off run of that run
(`runs/signoff_route2.rst`, flow of c3a7810).

| target | specification | 980 ps base | 943 ps ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (`route6 repaired 4`, 025d657) | **SIGNOFF PASS** (`route6` ECO round 1, 025d657 with the ECO sign-off of aeb78c2) |
| `core_clk` setup at SS, routed and extracted | 980 / 943 ps | WNS +13.8 ps, TNS 0 | WNS +3.7 ps, TNS 0 |
| hold at SS / TT / FF, both modes | 0 or better | +9.0 / +8.3 / +3.0 ps | +9.2 / +8.3 / +3.0 ps |
| slew, capacitance and fanout | Liberty's and the SDC's limits | met | met |
| static IR drop per rail | 3% | 1.78% VDD, 2.14% VSS (lane buffers counted at 7.1 mW each) | 1.80% VDD, 2.18% VSS |
| power at TT, workload | none | 120.3 mW, 98.6 mW in macros | 122.0 mW, 100.0 mW in macros (workload at 943 ps) |
| routing, LVS and deck as sign-off judges them | none beyond a stock block's | pass: no short or open, no deck marker beyond the 16 rules stock blocks break (92 of 459 windows) | pass, as for the base |
| router markers | none | 0 after the main route's seventh pass; 84 left by the repair stage's incremental route (`runs/route6.rst`) | 0 after the ECO route's third pass |
| SLVT share of cells (`make check-slvt`) | at most 32% | 6.2% (2,206 of 35,838) | 6.2% |
| ECO cells added / moved, largest move (`make check-eco`) | at most 3% / 5% of the base, 10 um | | 0 / 1 of 35,851, 0.11 um |
| `core_clk` insertion delay and skew (`make clock-report`) | none | 356.0 to 397.6 ps, skew 41.5 ps at SS; 202.7 to 238.8 ps, skew 36.1 ps at FF (`rx_clk` 29.5 and 24.9 ps) | tree frozen; skew 42.0 ps at SS by sign-off |
| clock-pin slew at TT | at most 60 ps | 59.1 ps (`route2`, c3a7810) | |
| port-register skew from the mean (SS) | within the limits | 17.7 ps | |
| cell area, wire length | none | 5,812.6 um2, 456,730 um | 5,812.6 um2, 456,721 um |
| line rate (`bench_line_rate_pct`) | at least 99.5 | 100 | 100 |
| one beat per cycle each way (`bench_beats_per_cycle_pct`) | at least 99.5 | 100 | 100 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | same RTL |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 99.5% | same RTL |
| gate simulation, synthesized and final netlists | every run | 24 of 24 | 24 of 24 |
| scan chains shift as stitched (`make scan-shift`) | every chain | 16 of 16 (8,295 flops) | 16 of 16 |
| placed cells | about 50,000 (ceiling 100,000) | 35,838 without taps and fill (31,270 synthesized); estimate corrected in the design plan | 35,838 |
| `DESC_ENTRIES` | 48 to 80 | 80 (`place1` count) | |
| die area (outline at RTL freeze) | at most 44,700 um2 | 44,673 um2 (266.0 x 167.9 um) | frozen |
| BUFx12f in the `core_clk` root delay chain | none | 8 (`route6`); 4 with stronger gates and a clustered gate tree (`cts4`, clock-tree stage only) | frozen |

The IR check counts each macro at its Liberty power plus the limits'
`power.macro_mw`, so a lane buffer counts 7.1 mW where the specification gives
1.5 mW; a grid that meets 3% as counted meets the specification.

### Run time of `make signoff`

One `make signoff` must fit about four hours. Measured on run `route6`
(flow of 025d657 from the route stage on, 11 threads; the main route at 14):

| stage | time |
|---|---|
| synthesis to global route | 33 min |
| detailed route (seven passes) | 4 h 47 min |
| repair stage (incremental route 28 min, one restart) | 40 min |
| final stage and GDS | 6 min |
| sign-off run of the base | 21 min |
| own checks and views of the base | 12 min |
| ECO round (its route 29 min), final stage, ECO check | 53 min |
| sign-off run of the ECO revision (beside another route) | 31 min |
| views of the ECO revision | about 6 min |
| total | about 8 h 10 min |

Run `route7` takes the clock tree's double-spacing rule off at the
clock-tree stage (`runs/route7.rst`, commit 6ff4d5f). Its detailed route
reached zero router markers in 51 minutes (six passes, 7 h 14 min of CPU
against 35 h 8 min), and its repair stage's route converged to zero markers
in 25 minutes. With those times one `make signoff` comes to about 4 h
(33 min to global route, 51 min routing, 33 min repair, 6 min final, 21 min
sign-off, 12 min own checks and views, about 1 h 30 min for the ECO round
and its sign-off), but no run has yet done it end to end.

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
- Sign-off of the 980 ps base: SIGNOFF PASS on `route6 repaired 4`, with
  every own check of `make signoff` passing on it.
- The power grid: the lane-buffer grid and the M8 and M9 straps hold the
  static drop to 1.78% on VDD and 2.14% on VSS (`route6`), which closes
  review finding R10.
- Hold: the repair stage gives each hold miss from an input port a delay
  cell of its own before repair_timing, which had taken `phy_lane_start[7]`
  for repaired on an estimated port net (`runs/route6.rst`); hold is met at
  every corner in both revisions.
- The cause of the slow detailed routing of `route2`, traced by place, cell
  master and grid (`runs/route3.rst`), and the fixes for the hold cells on
  scan paths (3,600 to 1,353 hold buffers) and the crowded masters.
- The repair stage's incremental route: it stalled on the clock nets'
  double-spacing rule, which it now takes off before routing
  (`runs/route6.rst`).
- The ECO round to 943 ps and its sign-off: met on extracted wires by
  threshold and size alone, within every allowance (`make check-eco`),
  routed to zero router markers, SIGNOFF PASS for `fdm_eco`
  (`runs/eco.rst`).
- CI: the function sign-off (lock, design, bench, mutants, coverage), the flow
  through placement, the early sign-off on the placed database and the own
  checks: floorplan and scan targets, bump feed points, SLVT share, the scan
  shift through every chain, the four-state reset simulation and the ECO
  allowance check, each also run on a bad input that it must reject.

Open:

- One clean `make signoff` from an empty `build/`, within about four hours.
  The pass above came from a `make signoff` that resumed at the repair stage
  from the route stage's database of an earlier session, and the flow that
  built it takes about 8 h 10 min, 4 h 47 min of it in detailed routing.
  Run `route7` (commit 6ff4d5f, the current flow) brings detailed routing
  to 51 minutes; its sign-off passes every check but slew, where eight
  pins read up to 0.3238 ns against 0.32 ns at FF (up to 1.2% over), on
  the loads of a placement buffer with 84 loads. The flow's own timing reads
  the same at its fast corner; the repair stage repairs hold and setup on
  the extracted wires but not slew, which is the next step
  (`runs/route7.rst`). The ECO was not run on it.
- Release 1.0: `signoff run --release` needs a clean `make signoff` with
  both revisions passing; not run.
- On `route6` the repair stage's incremental route ended with 84 router
  markers (46 in the attempt before), most at the shared buffer's SRAM
  write-data inputs where its hold buffers went, and the router stopped
  working on them after its fourth pass. Sign-off's routing, LVS and deck
  checks pass on that database, and the ECO round's route cleared them. On
  `route7`, without the clock nets' spacing rule, the same stage's route
  ends with none; that the rule caused them was not shown.
- The clock tree's 190 ps delay chain at the `core_clk` root. The tree
  builder pads the ungated registers to the slowest gated group, the shared
  buffer's 256-register gates (`runs/cts4.rst`). Stronger gates and a
  clustered gate tree halve the chain at the clock-tree stage with equal skew
  and 271 fewer hold buffers; not in the flow, since it needs a routed run.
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
22 minutes (c9236d0, beside a six-thread job), 43 minutes (88e5f0d, at the
lowest priority beside a detailed route at fourteen threads), 51
minutes (6ff4d5f, at lower priority beside two sign-off runs and a repair
stage at fourteen threads), each with 14 of 14 passed. Its time is bounded by the flow through placement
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
not run in CI, and it has not yet run end to end in one go: run `route6`
reached the whole sign-off run of the base over two sessions, with the
repair stage run three times.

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
