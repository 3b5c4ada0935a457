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
and the whole sign-off run in both modes (`SIGNOFF FAIL`, run `route2`). The
failures are listed in `signoff/pending`: unfinished detailed routing (router,
LVS and DRC markers), a 6.3 ps hold miss at one input, 12 scan-enable pins
10 ps over their slew limit, and static IR drop. **RTL freeze** is declared at
the RTL of commit 62a90a7 (unchanged since): the whole sign-off run of
`route2` called for no RTL change. From here an RTL change needs a reason from
a report, a review or a failing test, written in its commit message and in
`runs/`.

## Targets and results

Routed figures are from the whole sign-off run of `route2` at 980 ps
(`runs/signoff_route2.rst`, `runs/signoff.csv`).

| target | specification | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS, routed and extracted | 980 ps | WNS +8.6 ps, TNS 0 | `route2`, c3a7810 |
| hold at FF and TT | 0 or better | -6.3 ps at FF, -4.4 ps at TT, one input (`phy_lane_start[0]`) | `route2`, c3a7810 |
| clock-pin slew at TT | at most 60 ps | 59.1 ps | `route2`, c3a7810 |
| port-register skew from the mean (SS) | within the limits | 17 ps `core_clk`, 23 ps `rx_clk` | `route2`, c3a7810 |
| `core_clk` at 943 ps (ECO) | met after ECO | not started | |
| static IR drop per rail | 3% | 5.84% VDD, 4.95% VSS (lane buffers counted at 7.1 mW each, see below) | `route2`, c3a7810 |
| power at TT, workload | none | 120.9 mW (98.5 mW macros) | `route2`, c3a7810 |
| router, LVS and DRC markers | none | 1,678 router markers, 84 shorts, 63 deck markers | `route2`, c3a7810 |
| line rate (`bench_line_rate_pct`) | at least 99.5 | 100 | `route2` sign-off, c3a7810 |
| one beat per cycle each way (`bench_beats_per_cycle_pct`) | at least 99.5 | 100 | `route2` sign-off, c3a7810 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | `route2` sign-off, c3a7810 |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 99.5% | `route2` sign-off, c3a7810 |
| gate simulation, synthesized and final netlists | every run | 24 of 24 | `route2` sign-off, c3a7810 |
| scan chains shift as stitched | every chain | 16 of 16 on the final database | `scan-shift` on `route2` |
| placed cells | about 50,000 (ceiling 100,000) | 38,320 without taps and fill (31,270 synthesized); estimate corrected in the design plan | `route2`, c3a7810 |
| `DESC_ENTRIES` | 48 to 80 | 80 | `place1` count |
| utilization at the floorplan, aspect | 46%, about 1.6:1 | 46.8%, 1.58 (266.0 x 167.9 um die) | `place2`, 62a90a7 |
| SLVT share of cells | at most 32% | 5.8% | `check-slvt` on `route2` |

## What is closed and what is open

Closed:

- Interface specification, design plan and design review table (`doc/`),
  with three more review cases (R13 to R15) that the design already handled
  and that the bench now drives.
- Full-size RTL of every unit, frozen at 62a90a7, with macro wrappers and the
  project's own macro models.
- Reference model and self-checking bench of 12 runs, passing on the RTL and
  on the synthesized and final netlists; mutants above both bars.
- Constraints for `func` and `shift`; the flow from synthesis to GDS with the
  project's floorplan, PDN, pin, scan, clock-tree and routing hooks; a clock
  tree whose gated branches are balanced against the free registers.
- The whole sign-off run in both modes at SS, TT and FF, recorded in
  `runs/signoff.csv`; every failing item in `signoff/pending`.
- CI: the function sign-off (lock, design, bench, mutants, coverage), the flow
  through placement, the early sign-off on the placed database and the own
  checks: floorplan and scan targets, bump feed points, SLVT share, the scan
  shift through every chain and the four-state reset simulation, each also
  run on a bad input that it must reject.

Open (each with its row in `signoff/pending`):

- Detailed routing stops after two passes (`DETAILED_ROUTE_END_ITERATION` =
  1) so that a database existed for the first whole run; at about 40 minutes
  a pass on 14 threads it is not finished, and its markers, the LVS shorts
  and the DRC markers come from that.
- Hold: 6.3 ps short at FF on `phy_lane_start[0]` into its first register.
- Slew: 12 scan-enable pins of descriptor-queue clock gates at 0.3297 ns
  against 0.32 ns at SS.
- IR drop: 5.84% on VDD and 4.95% on VSS at the lane buffers. The analysis
  adds the limits' macro power (1.5 mW per lane buffer) to the kit Liberty's
  own 5.6 mW, so each lane buffer counts 7.1 mW, while the requirements give
  1.5 mW. The standard cells beside them read 3.0 to 3.9%, so the south band
  of the grid needs work as well.
- The 1.06 GHz timing ECO, the ECO allowance check and the hand-off views
  (LEF, Liberty, SPEF, SDC).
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
message. It ends with a line `ci: N passed, M failed` and takes about 35
minutes on 15 cores. `make signoff` rebuilds every stage to GDS, runs the whole
sign-off and then every own check, and fails if any of them failed; it is not
run in CI (about three hours, most of it detailed routing).

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, each rerun only when the content of its inputs changes. Results
land in `build/fdm/`. `BUILD=` and `NUM_CORES=` choose the folder and the
thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the three macro kinds and the ICG |
| `tb/` | reference model and testbench |
| `constraints/` | the SDC for both modes |
| `flow/` | ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration, the specification's limits, the generated bump feed points and the pending list |
| `doc/` | interface specification, design plan, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | CI script, stage hashing, the own checks and the bad inputs they must reject |
