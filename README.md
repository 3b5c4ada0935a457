# Lunenburg-FDM

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port in ASAP7. It takes eight
PHY lanes of 64-bit words through two-clock lane buffers, rebuilds the byte stream for x8, x4 and x2
links, frames 256B and 68B flits, packs them through a parity-split symbol crossbar, looks up each
flit's egress port in a 4,096-entry route table and holds it in a 128-flit shared buffer of four
256x256 SRAMs. A descriptor queue feeds the switch core, which reads the flit back 1,024 bits at a
time. Control is AXI4-Lite. It is one flat block with 13 SRAM macros, signed off at 1.02 GHz (980
ps) and taken to 1.06 GHz (943 ps) by timing ECO. The current release is 1.1.

![Routed layout of run route10](runs/route10_layout.png)

Layout of run `route10`, the build of release 1.1 (supply nets hidden).

## Targets and results

Every figure is from run `route10`, one `make signoff` of build commit fe8e393: the `signoff run
--record` of each configuration, the project's own checks and the final databases (`runs/route10.rst`,
`runs/eco.rst`, `runs/clock_tree.rst`). The release runs from 61fff8b passed on the same databases.

| target | specification | 980 ps base | 943 ps ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `core_clk` setup at SS, routed and extracted | 980 / 943 ps | WNS +7.5 ps, TNS 0 | WNS +5.1 ps, TNS 0 |
| hold at SS / TT / FF, both modes | 0 or better | +20.1 / +7.4 / +0.18 ps | +20.1 / +7.4 / +0.18 ps |
| slew and capacitance | Liberty's and the SDC's limits | met; worst slew 0.2718 ns (SS), worst load 12.96 fF (FF) | met; worst slew 0.2593 ns (SS) |
| register clock-pin slew | at most 60 ps at TT | 38.2 ps | 38.2 ps |
| port-register skew from the mean clock arrival | 5% of the period at every corner | 19.9 ps, worst of every clock and corner | 19.9 ps |
| `core_clk` insertion delay, mean at SS / FF | none (release aim 330 ps at SS) | 303.4 / 185.6 ps | 303.4 / 185.6 ps |
| `core_clk` skew at SS / FF | none (release aim 40 ps) | 43.6 / 29.0 ps | 43.6 ps at SS |
| static IR drop per rail | 3% | 1.81% VDD, 2.35% VSS | 1.85% VDD, 2.40% VSS |
| power at TT, workload | none | 119.2 mW (clock network 5.90 mW, macros 98.6 mW) | 120.9 mW (clock 6.01 mW, macros 100.0 mW) |
| router markers; deck as sign-off judges it | none; no marker beyond the stock rules | 0; 31,176 markers, all on the rules that stock blocks break | 0; 31,170 |
| SLVT share of cells (`make check-slvt`) | at most 32% | 6.1% | 6.1% |
| ECO cells added / moved (`make check-eco`) | at most 3% / 5% of the base | | 0 / 0 of 34,581; 8 resized or swapped |
| placed cells, cell area, wire | about 50,000 cells | 34,568 (31,270 synthesized), 5,652.0 um2, 445,912 um | 34,568, 5,652.0 um2, 445,911 um |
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
- Release 1.1: both revisions signed off from one `make signoff`, release runs from a clean clone of the release commit (below).
- The `core_clk` tree of release 1.1 meets these aims: mean insertion delay at most 330 ps (303.4), skew at FF at most 40 ps (29.0), no root delay chain (0 buffers, 8 in 1.0), fewer hold buffers (686 against 1,455) and less block power (119.2 against 120.2 mW) (`runs/clock_tree.rst`). The latency goal in `signoff/fdm.toml` is at the aim since 67e33fb.
- CI covers function sign-off, the flow through placement, early sign-off and the own checks, each also seen to fail on a bad input (`runs/ci_runs.rst`).

Open:
- Release 1.1 misses two aims of its tree: skew at SS, 43.6 ps against 40, and `clock_power_mw`, 5.90 against 5.8 mW. Run `skew1` traced the skew to routing, which moves whole gate groups by up to 16 ps against the placement estimate that the tree was balanced on, and made two more routed attempts. Attempt 3 meets every aim of the tree: the repair stage balances the gate groups again on the extracted wires, the tree has no load cells, and a second repair pass mends hold left by the first pass's route (skew 31.7 ps, clock power 5.59 mW, 118.8 mW in all; setup +11.9 ps, hold +2.7 ps; sign-off of power, clocks, slack and routing only) (`runs/skew1.rst`, `runs/clock_tree.rst`). Main carries that flow since e408160, so main no longer builds release 1.1; a release from it needs one `make signoff` and the release runs. The goals on skew and clock power stay at release 1.0's figures until then.
- The repair stage could leave a net without its wire after `repair_timing` tried and undid a change there (found in `skew1`; release 1.1 and attempt 2 have no such net). Since e408160 it routes such nets again; no release is built with that yet.
- Hold at FF has 0.18 ps of margin in both revisions (3.0 ps in release 1.0).
- The flow's stock final report (`6_finish.rpt`) reads the SPEF once for two corners, and its SDC keeps the port budgets' reference register chosen on placement estimates, so its figures differ from sign-off's; traced on release 1.0, and not used for sign-off (`runs/final_report.rst`).
- The repair stage reroutes every net of a cell whose pins changed nets, more than it needs (`runs/route8.rst`).
- Three mutants survive; none can be caught by a check that the interface specification supports (`doc/verification.rst`).
- Flat timing across a hierarchy does not apply: the design is one flat level.

## Release

**Release 1.1** is build commit fe8e393 as built by run `route10`: one `make signoff NUM_CORES=12`
from an empty `build/`, 3 h 08 min with nothing else running, all 14 steps passed. Release commit
61fff8b adds only records, and its seven stage hashes equal the run's stamps. `signoff run --release`
from a clean clone of 61fff8b on the run's databases, seven jobs each, side by side:

| configuration | verdict |
|---|---|
| `signoff/fdm.toml` (980 ps base) | **SIGNOFF PASS** (28 passed) |
| `signoff/fdm_eco.toml` (943 ps revision) | **SIGNOFF PASS** (29 passed) |

Commit 67e33fb tightens the latency goal of `signoff/fdm.toml` to 330 ps and adds records; its stage
hashes equal fe8e393's. `signoff run signoff/fdm.toml --release -j 3` from a clean clone of 67e33fb, on a
rebuild of the base at twelve threads that reads `route10`'s figures (`runs/skew1.rst`): **SIGNOFF PASS**
(28 passed, goals 7 of 7). The ECO configuration did not change and was not run again.

Main since e408160 is not a release: it carries the flow of run `skew1`'s attempt 3 (above), whose
stages differ from fe8e393's from the clock tree on.

**Release 1.0** is commit c849bdb as built by run `route9` (`runs/route9.rst`); its release runs were
made from 2a1a1c5, which builds the same databases. It had a `core_clk` tree with a mean insertion
delay of 397.3 ps and 48.6 ps of skew at SS. Either release is rebuilt in a clean clone with an
empty `build/`:

    git checkout fe8e393      # release 1.1; 2a1a1c5 for release 1.0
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
runs of fe8e393 and e408160 on clean clones took 17 min each (`runs/ci_time.rst`, `runs/ci_runs.rst`).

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
