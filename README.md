# Lunenburg-FDM

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port in ASAP7. It takes eight
PHY lanes of 64-bit words through two-clock lane buffers, rebuilds the byte stream for x8, x4 and x2
links, frames 256B and 68B flits, packs them through a parity-split symbol crossbar, looks up each
flit's egress port in a 4,096-entry route table and holds it in a 128-flit shared buffer of four
256x256 SRAMs. A descriptor queue feeds the switch core, which reads the flit back 1,024 bits at a
time. Control is AXI4-Lite. It is one flat block with 13 SRAM macros, signed off at 1.02 GHz (980
ps) and taken to 1.06 GHz (943 ps) by timing ECO. The current release is 1.2.

![Routed layout of run route11](runs/route11_layout.png)

Layout of run `route11`, the build of release 1.2 (supply nets hidden).

## Targets and results

Every figure is from run `route11`, one `make signoff` of build commit 5787441: the `signoff run
--record` of each configuration, the project's own checks and the final databases (`runs/route11.rst`,
`runs/clock_tree.rst`). The release runs from 801d615 passed on the same databases.

| target | specification | 980 ps base | 943 ps ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `core_clk` setup at SS, routed and extracted | 980 / 943 ps | WNS +11.9 ps, TNS 0 | WNS +3.4 ps, TNS 0 |
| hold at SS / TT / FF, both modes | 0 or better | +5.7 / +7.6 / +2.7 ps | +5.3 / +7.5 / +2.7 ps |
| slew and capacitance | Liberty's and the SDC's limits | met; worst slew 0.2661 ns (FF), worst load 12.92 fF (FF) | met; same worst pins |
| register clock-pin slew | at most 60 ps at TT | 39.4 ps | 39.4 ps |
| port-register skew from the mean clock arrival | 5% of the period at every corner | 18.0 ps, worst of every clock and corner | 18.0 ps |
| `core_clk` insertion delay, mean at SS / FF | none (goal 330 ps at SS) | 301.4 / 184.4 ps | 301.4 ps at SS |
| `core_clk` skew at SS / FF | none (goal 40 ps) | 31.7 / 31.6 ps | 31.7 ps at SS |
| static IR drop per rail | 3% | 1.79% VDD, 2.35% VSS | 1.83% VDD, 2.40% VSS |
| power at TT, workload | none (goals: block below 120.2 mW, clock network 5.8 mW) | 118.8 mW (clock network 5.59 mW, macros 98.6 mW) | 120.5 mW (clock 5.69 mW, macros 100.0 mW) |
| router markers; deck as sign-off judges it | none; no marker beyond the stock rules | 0; 31,031 markers, all on the rules that stock blocks break | 0; 31,026 |
| SLVT share of cells (`make check-slvt`) | at most 32% | 5.9% | 5.9% |
| ECO cells added / moved (`make check-eco`) | at most 3% / 5% of the base | | 0 / 0 of 34,306; 4 resized or swapped |
| placed cells, cell area, wire | about 50,000 cells | 34,306 (31,270 synthesized), 5,624.9 um2, 445,631 um | 34,306, 5,625.0 um2, 445,630 um |
| die area | at most 44,700 um2 | 44,673 um2 (266.0 x 167.9 um) | frozen |
| line rate, beats per cycle each way | at least 99.5% | 100%, 100% | 100%, 100% |
| mutants caught, all / control; coverage, lines / branches | 26 of 30 / 14 of 20; 90% / 90% | 29 of 30 / 18 of 20; 99.5% / 99.5% | same RTL and bench |

SRAM paths, power and IR drop are estimates: the kit's SRAM timing views are typical only, and a macro
counts its Liberty power plus the limits' `power.macro_mw`. The cell count sits below the plan's
estimate; the design plan says why.

## What is closed and what is open

Closed:
- Interface specification, design plan, design review, integration notes and verification notes (`doc/`).
- Full-size RTL of every unit, frozen since 62a90a7; constraints for `func` and `shift`; the flow to GDS with the project's floorplan, grid, pin, scan, clock-tree, routing and repair hooks.
- Reference model and self-checking bench of 12 runs, passing on the RTL and both netlists (`doc/verification.rst`).
- Release 1.2: both revisions signed off from one `make signoff`, release runs from a clean clone of the release commit (below).
- The `core_clk` tree of release 1.2 meets every aim set for it, against release 1.0 (run `route9`): mean insertion delay at most 330 ps (301.4, was 397.3), skew at most 40 ps at SS and FF (31.7 and 31.6, were 48.6 and 47.3), no root delay chain (was 9 buffers), `clock_power_mw` at most 5.8 (5.59, was 6.84), block power below 120.2 mW (118.8) and fewer hold buffers (670 and 3 delay cells, was 1,455) (`runs/clock_tree.rst`). The goals in `signoff/fdm.toml` are these aims since 5787441. Release 1.1 met all but skew at SS (43.6 ps) and clock power (5.90 mW); run `skew1` traced its skew to routing and made the flow that release 1.2 is built with (`runs/skew1.rst`).
- The repair stage routes again every net that lost its wire in its edits (64 such nets in `route11`'s first repair pass), and a second pass gives a delay cell to each hold miss that the first pass's route left (3 in `route11`).
- CI covers function sign-off, the flow through placement, early sign-off and the own checks, each also seen to fail on a bad input (`runs/ci_runs.rst`).

Open:
- Nine `core_clk` gate groups stay outside the routed balance's 5 ps window: eight 5.4 to 9.4 ps late (seven of the descriptor queue, one of the shared buffer) and one descriptor-queue group 9.5 ps early once its pad was removed. The steps of a BUFx2 of three thresholds are too coarse for them (`runs/route11.rst`, `runs/skew1.rst`).
- `rx_clk` arrives later than in release 1.0: mean insertion delay 214.6 ps at SS and 127.6 ps at FF, against 206.8 and 119.8 (release 1.1: 210.7 and 126.5), while its skew fell from 29.5 to 20.4 ps at SS. The releases' tree work judged the `core_clk` figures against release 1.0; this `rx_clk` figure is worse and stays listed (`doc/integration.rst`).
- One `rx_clk` leaf buffer drives a net with no load, in releases 1.1 and 1.2: the clock-tree stage's split of long leaf nets halved its net in each of five rounds and in the last moved its one register to a new buffer, since the first buffer stays where the tree builder put it (`runs/route11.rst`). The split is unchanged.
- Hold at FF has 2.7 ps of margin in both revisions (3.0 ps in release 1.0, 0.18 ps in release 1.1).
- The flow's stock final report (`6_finish.rpt`) reads the SPEF once for two corners, and its SDC keeps the port budgets' reference register chosen on placement estimates, so its figures differ from sign-off's; traced on release 1.0, and not used for sign-off (`runs/final_report.rst`).
- The repair stage reroutes every net of a cell whose pins changed nets, more than it needs (`runs/route8.rst`).
- Three mutants survive; none can be caught by a check that the interface specification supports (`doc/verification.rst`).
- Flat timing across a hierarchy does not apply: the design is one flat level.

## Release

**Release 1.2** is build commit 5787441 as built by run `route11`: one `make signoff NUM_CORES=12`
from an empty `build/`, 1 h 47 min beside a CI dry run, a three-job sign-off of another database and
the pictures (`runs/runtime.rst`), all 14 steps passed. Release commit 801d615 adds only records,
and its seven stage hashes equal the run's stamps. `signoff run --release` from a clean clone of
801d615 on the run's databases, seven jobs each, side by side:

| configuration | verdict |
|---|---|
| `signoff/fdm.toml` (980 ps base) | **SIGNOFF PASS** (28 passed, goals 7 of 7) |
| `signoff/fdm_eco.toml` (943 ps revision) | **SIGNOFF PASS** (29 passed) |

Release 1.2 changes the layout from the clock tree on, and with it each clock's insertion delay: a top
that balanced to release 1.1 balances again to the figures in `doc/integration.rst`.

**Release 1.1** is build commit fe8e393 as built by run `route10` (`runs/route10.rst`), with release
runs from 61fff8b and 67e33fb. **Release 1.0** is commit c849bdb as built by run `route9`
(`runs/route9.rst`); its release runs were made from 2a1a1c5, which builds the same databases. Any
release is rebuilt in a clean clone with an empty `build/`:

    git checkout 5787441      # release 1.2; fe8e393 for release 1.1, 2a1a1c5 for release 1.0
    make signoff NUM_CORES=12
    signoff run signoff/fdm.toml --release -j 7 --out build/signoff/fdm_release
    signoff run signoff/fdm_eco.toml --release -j 7 --out build/signoff/fdm_eco_release

## Tools

The machine's `signoff` command, OpenROAD-flow-scripts with OpenROAD, Yosys, ABC, KLayout and its
ASAP7 platform, Verilator, Icarus Verilog, Python 3 and GNU make. Only SIGNOFF PASS is sign-off.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/fdm.toml --only lock,design,bench,mutants,coverage` beside the flow
through placement at 14 threads and `make check-floorplan`, then `signoff run --early` on the placed
database and the own checks (`make check-bumps`, `check-slvt`, `scan-shift`, `reset-xcheck`,
`prove-framer-part`, `check-eco`). Each own check and the floorplan check also run on a bad input
from `tests/cases/`, where they must fail. It ends with `ci: N passed, M failed` (16 steps). Dry
runs of fe8e393 and e408160 on clean clones took 17 min each, and of 5787441 11 min (`runs/ci_time.rst`, `runs/ci_runs.rst`).

`make signoff` rebuilds both revisions to GDS, runs `signoff run --record` on both configurations
and every own check, and fails if any step failed (`build/signoff/steps.txt`). Stages: `make synth`,
`floorplan`, `place`, `cts`, `route`, `repair` and `final`, each rerun only when the hash of its
inputs changes; then `make eco`, `check-eco`, `clock-report`, `views REV=base|eco` and `pictures`.
Results land in `build/fdm/`; `BUILD=` and `NUM_CORES=` choose the folder and the thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/`, `tb/` | the RTL, one module per file; models of the macros and the ICG; reference model and bench |
| `constraints/`, `eco/` | the SDC for both modes; the 943 ps constraints and the ECO round's edit |
| `flow/`, `mk/` | ORFS configuration and hooks, the repair stage and view scripts; make targets after the final stage |
| `signoff/` | sign-off configurations, the specification's limits, bump feed points and the pending list |
| `doc/` | interface specification, design plan, design review, integration and verification notes |
| `runs/` | the table of runs (`runs.rst`), a record of each run that decided something, run times and CI dry runs |
| `.ci/`, `scripts/`, `tests/` | CI entry, stage hashing, the own checks, the framer proof and the bad inputs they must reject |
