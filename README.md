# Lunenburg-FDM

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port in ASAP7. It takes eight
PHY lanes of 64-bit words through two-clock lane buffers, rebuilds the byte stream for x8, x4 and x2
links, frames 256B and 68B flits, packs them through a parity-split symbol crossbar, looks up each
flit's egress port in a 4,096-entry route table and holds it in a 128-flit shared buffer of four
256x256 SRAMs. A descriptor queue feeds the switch core, which reads the flit back 1,024 bits at a
time. Control is AXI4-Lite. It is one flat block with 13 SRAM macros, signed off at 1.02 GHz (980
ps) and taken to 1.06 GHz (943 ps) by timing ECO. Release 1.1 (build commit fe8e393, run `route10`) signs off both; its records and the aims it missed are in `runs/route10.rst`. The targets table below is still release 1.0's.

![Routed layout of run route9](runs/route8_layout.png)

Layout of run `route9` (supply nets hidden). The file is `route8`'s, because `route9`'s picture came out byte for byte equal to it.

## Targets and results

Every figure is from run `route9`, one `make signoff` of c849bdb: its `signoff run --record` of each
configuration, its own checks and its final databases (`runs/route9.rst`, `runs/eco.rst`).

| target | specification | 980 ps base (`route9`, c849bdb) | 943 ps ECO revision (`route9` ECO round 1, c849bdb) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `core_clk` setup at SS, routed and extracted | 980 / 943 ps | WNS +17.4 ps, TNS 0 | WNS +4.5 ps, TNS 0 |
| hold at SS / TT / FF, both modes | 0 or better | +10.7 / +6.7 / +3.0 ps | +10.7 / +6.7 / +3.0 ps |
| slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst slew 0.2677 ns against 0.32 (SS, an ICG's `scan_en` pin), worst load 13.2 fF against 23.0 (FF); neither Liberty nor the SDC limits fanout | met; worst slew 0.2681 ns (SS), worst load 13.2 fF (FF) |
| register clock-pin slew | at most 60 ps at TT | 41.5 ps, sign-off's worst of 8,295 register clock pins, measured at TT only | 41.5 ps, as for the base |
| port-register skew from the mean clock arrival | 5% of the period at every corner | 19.8 ps (`core_clk` at SS, limit 49 ps), the worst of every clock and corner | 19.8 ps (limit 47.15 ps) |
| `core_clk` insertion delay and skew (`make clock-report`) | none | 374.8 to 423.5 ps, skew 48.6 ps at SS; 209.6 to 256.9 ps, skew 47.3 ps at FF (`rx_clk` skew 29.5 and 25.3 ps) | tree frozen; skew 48.7 ps at SS by sign-off |
| BUFx12f in the `core_clk` root delay chain | none | 8 | tree frozen |
| static IR drop per rail | 3% | 1.78% VDD, 2.14% VSS | 1.80% VDD, 2.18% VSS |
| power at TT, workload | none | 120.2 mW, 98.6 mW in macros | 121.9 mW, 100.0 mW in macros (workload at 943 ps) |
| routing, LVS and deck as sign-off judges them | none beyond a stock block's | pass: no short or open, no deck marker beyond the 16 rules stock blocks break (31,841 markers there, 92 of 459 windows) | pass, as for the base (31,838 stock markers) |
| router markers | none | 0 after the main route's sixth pass and after the repair stage's route | 0 after the ECO route's third pass |
| SLVT share of cells (`make check-slvt`) | at most 32% | 6.2% (2,206 of 35,672) | 6.2% (2,208 of 35,672) |
| ECO cells added / moved, largest move (`make check-eco`) | at most 3% / 5% of the base, 10 um | | 0 / 0 of 35,685, 0 um; 4 cells resized or swapped |
| cell area, wire length | none | 5,794.9 um2, 450,055 um | 5,794.9 um2, 450,055 um |
| placed cells | about 50,000 (ceiling 100,000) | 35,672 without taps and fill (31,270 synthesized); estimate corrected in the design plan | 35,672 |
| `DESC_ENTRIES` | 48 to 80 | 80 | same RTL |
| die area (outline at RTL freeze) | at most 44,700 um2 | 44,673 um2 (266.0 x 167.9 um) | frozen |
| line rate (`bench_line_rate_pct`) | at least 99.5 | 100 | 100 |
| one beat per cycle each way (`bench_beats_per_cycle_pct`) | at least 99.5 | 100 | 100 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 99.5% | 99.5% / 99.5% |
| gate simulation, synthesized and final netlists | every run | 24 of 24 | 24 of 24 |
| scan chains shift as stitched (`make scan-shift`) | every chain | 16 of 16 (8,295 flops) | 16 of 16 |

Paths through the SRAMs, power and IR drop are estimates: the kit's SRAM timing views are typical
only, and a macro counts its Liberty power plus the limits' `power.macro_mw` (a lane buffer about 7.1 mW
against the specification's 1.5 mW, so a grid that meets 3% as counted meets the specification).

## What is closed and what is open

Closed:
- Interface specification, design plan, design review (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and verification notes (`doc/verification.rst`).
- Full-size RTL of every unit with macro wrappers and own macro models, frozen at the RTL of 62a90a7 (RTL freeze, unchanged since). Constraints for `func` and `shift`, and the flow to GDS with the project's floorplan, PDN, pin, scan, clock-tree, routing and repair hooks.
- Reference model and self-checking bench of 12 runs, passing on the RTL and on both netlists, with mutants and coverage above their bars (`doc/verification.rst`).
- Sign-off of both revisions from one uninterrupted `make signoff` (`runs/route9.rst`), and the ECO revision within every allowance (`runs/eco.rst`).
- The power grid holds static IR drop within 3% per rail, which closes review finding R10 (`runs/grid1.rst`, `doc/design_review.rst`).
- Hold from input ports and slew at far loads, fixed in the repair stage (`runs/runs.rst`, "What the runs decided").
- CI: function sign-off, flow through placement, early sign-off and the own checks, each also seen to fail on a bad input (`runs/ci_runs.rst`).

Open:
- The repair stage takes out the wires of every net of a cell whose pins changed nets, so a slew split of 84 loads reroutes 412 nets where about 90 changed. It is left as it is (`runs/route8.rst`).
- The flow's stock final report (`6_finish.rpt`) reads hold -0.92 ps at its fast corner, where sign-off reads +3.0 ps at FF. A probe that reads the final SPEF once with two corners loaded, as the report does, gives -0.92 ps, and one read per corner gives +2.96 ps. The report is not used for hold. Its slow-corner setup (8.79 ps against sign-off's +17.4 ps) was not traced (`runs/route9.rst`).
- The tree builder puts a chain of eight BUFx12f (about 190 ps in `cts4`) at the `core_clk` root, set by the shared buffer's 256-register gates. A fix at the clock-tree stage is not in the flow, since it needs a routed run (`runs/cts4.rst`).
- Three mutants survive, and none can be caught by a check that the interface specification supports. The reference model checks one reset corner loosely (`doc/verification.rst`).
- Flat timing across a hierarchy does not apply: the design is one flat level.

## Release

### Release 1.1

Release 1.1 is build commit fe8e393 as built by run `route10`, one `make signoff NUM_CORES=12` from an
empty `build/` in 3 h 08 min with nothing else running, all 14 steps passed. Release commit 61fff8b adds
only records; its seven stage hashes equal the run's stamps. `signoff run --release` from a clean clone of
61fff8b on the run's databases: **SIGNOFF PASS** for `fdm` (28 passed) and `fdm_eco` (29 passed). `core_clk`
at SS: mean insertion delay 303.4 ps (1.0: 397.3), skew 43.6 ps (48.6), 29.0 ps at FF (47.3), no root delay
chain (8), 686 hold buffers (1,455), `clock_power_mw` 5.90 (6.84), `power_mw` 119.2 (120.2); hold at FF
+0.18 ps. Missed aims, one routed attempt: skew at SS at most 40 ps and clock power at most 5.8 mW.
To rebuild: `git checkout fe8e393`, then `make signoff NUM_CORES=12`.

### Release 1.0

Release 1.0 is the current release: commit c849bdb as built by run `route9`, one uninterrupted `make
signoff NUM_CORES=12` from an empty `build/`. The release runs were made from a checkout of 2a1a1c5,
which adds only README text and the framer's last-part proof with its make target and CI steps. Every
stage hash from synthesis to the final stage is the same at both commits, so both build the same
databases.

| configuration | `signoff run --release` on the databases of `route9` | verdict |
|---|---|---|
| `signoff/fdm.toml` (980 ps base) | four jobs, 50 min beside the ECO round | **SIGNOFF PASS** (29 passed, lock and record compared, record 21 of 21) |
| `signoff/fdm_eco.toml` (943 ps revision) | six jobs, 36 min | **SIGNOFF PASS** (30 passed, lock, frozen and record compared, record 21 of 21) |

The `make signoff` of `route9` took 4 h 00 min at twelve threads on a shared machine, beside a
bench and formal job of up to three threads, timing probes, the pictures, both release runs and a
CI dry run at the lowest priority (`runs/runtime.rst`). To rebuild it from 2a1a1c5, where the release
runs were made, in a clean clone with an empty `build/` created or linked to an empty folder:

    git checkout 2a1a1c5
    make signoff NUM_CORES=12
    signoff run signoff/fdm.toml --release -j 4 --out build/signoff/fdm_release
    signoff run signoff/fdm_eco.toml --release -j 6 --out build/signoff/fdm_eco_release

## Tools

The machine's `signoff` command, OpenROAD-flow-scripts with OpenROAD, Yosys, ABC, KLayout and its
ASAP7 platform, Verilator, Icarus Verilog, Python 3 and GNU make. Only SIGNOFF PASS is sign-off.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/fdm.toml --only lock,design,bench,mutants,coverage` beside the flow
through placement and `make check-floorplan`, then `signoff run --early` on the placed database and
the own checks (`make check-bumps`, `check-slvt`, `scan-shift`, `reset-xcheck`, `prove-framer-part`
and `check-eco` on the placed database). Each own check and the floorplan check run once more on a
bad input from `tests/cases/`, a plusarg or a wrong expectation, where they must fail with their own
message. It ends with `ci: N passed, M failed` (16 steps). CI dry runs: `runs/ci_runs.rst`.

`make signoff` rebuilds every stage of both revisions to GDS, runs `signoff run --record` on
`signoff/fdm.toml` and `signoff/fdm_eco.toml` and every own check (bump array, floorplan, SLVT share,
reset simulation, scan shift, clock report, ECO round and allowance check, views). Every step runs,
and the target fails if any failed. `build/signoff/steps.txt` lists each result. CI does not run it.

Stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `repair` (hold and setup repaired on
the extracted wires of the routed database) and `final`, each rerun only when its inputs change.
`make eco`, `views REV=base` or `REV=eco`, `clock-report` and `check-eco` build and check the ECO
revision and the hand-off views, and `make pictures PICTURE_NAME=run` draws a database for `runs/`.
Results land in `build/fdm/`. `BUILD=` and `NUM_CORES=` choose the folder and the thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the three macro kinds and the ICG |
| `tb/` | reference model and testbench |
| `constraints/` | the SDC for both modes |
| `flow/` | ORFS configuration, hook scripts, the post-route repair stage and the view scripts |
| `eco/` | the 943 ps constraints and the ECO round's edit |
| `mk/` | make targets of the ECO rounds, the allowance check, the clock report, the views and the pictures |
| `signoff/` | sign-off configuration, the specification's limits, the generated bump feed points and the pending list |
| `doc/` | interface specification, design plan, design review, integration notes, verification notes |
| `runs/` | the table of runs (`runs.rst`), a record of each run that decided something, the run time of `make signoff` (`runtime.rst`) and the CI dry runs (`ci_runs.rst`) |
| `.ci/`, `scripts/`, `tests/` | CI entry (`.ci/run`) and script, stage hashing, the own checks, the framer's last-part proof (`tests/formal/`) and the bad inputs they must reject (`tests/cases/`) |
