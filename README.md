# Lunenburg-FDM

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port in ASAP7. It takes eight
PHY lanes of 64-bit words through two-clock lane buffers, rebuilds the byte stream for x8, x4 and x2
links, frames 256B and 68B flits, packs them through a parity-split symbol crossbar, looks up each
flit's egress port in a 4,096-entry route table and holds it in a 128-flit shared buffer of four
256x256 SRAMs. A descriptor queue feeds the switch core, which reads the flit back 1,024 bits at a
time. Control is AXI4-Lite. It is one flat block with 13 SRAM macros, signed off at 1.02 GHz (980
ps) and taken to 1.06 GHz (943 ps) by timing ECO. The current release is 1.3: its base layers
carry 63 groups of spare cells, and a metal-only change on them gives the next stepping's
revisions of both, which give port 0 on a route miss and read `ID` 0x46444D32. Run `route13` built
and signed off all four revisions, and the release runs passed on all four (see Release).

![Routed layout of run route12](runs/route12_layout.png)

Layout of the 980 ps base with spare cells (supply nets hidden), drawn from run `route12`; run
`route13`'s final database draws the same picture byte for byte.

## Targets and results

Every figure is from run `route13`, the build of release 1.3: one `make signoff` of 7baa3b2 that
built and signed off all four revisions (`runs/route13.rst`), from the `signoff run --record` of
each configuration, the project's own checks and the final databases. Run `route12` of 6b4b443
read the same figures. The fix revisions share their base revision's base layers and carry the
metal-only change.

| target | specification | 980 ps base | 943 ps ECO revision | 980 ps fix | 943 ps ECO fix |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `core_clk` setup WNS at SS, routed and extracted | 980 / 943 ps | +5.4 ps | +3.5 ps | +5.4 ps | +3.5 ps |
| hold WNS at SS / TT / FF, both modes | 0 or better | +14.6 / +7.9 / +3.3 ps | +14.6 / +7.9 / +3.3 ps | +14.6 / +7.9 / +3.3 ps | +14.6 / +7.9 / +3.3 ps |
| slew and capacitance | Liberty's and the SDC's limits | met; worst slew 0.2504 ns (SS), load 12.63 fF (FF) | met; same worst pins | met; same slew, load 12.75 fF | met; same slew, load 12.75 fF |
| register clock-pin slew at TT | at most 60 ps | 49.0 ps | 49.0 ps | 49.0 ps | 49.0 ps |
| port-register skew from the mean clock arrival | 5% of the period at every corner | 23.4 ps | 23.4 ps | 23.4 ps | 23.4 ps |
| `core_clk` mean insertion delay / skew at SS | none (goals 330 / 40 ps) | 304.7 / 36.9 ps | 304.7 / 36.9 ps | 304.8 / 36.7 ps | 304.8 / 36.7 ps |
| static IR drop per rail | 3% | 1.81% VDD, 1.91% VSS | 1.83% VDD, 1.95% VSS | 1.81%, 1.91% | 1.83%, 1.95% |
| power at TT, workload | none (goals: block 120.2 mW, clock network 5.8 mW) | 118.84 mW (clock 5.58 mW) | 120.53 mW (clock 5.68 mW) | 118.83 mW (clock 5.58 mW) | 120.53 mW (clock 5.68 mW) |
| router markers; deck as sign-off judges it | none; no marker beyond the stock rules | 0; 31,657 stock markers | 0; 31,660 | 0; 31,665 | 0; 31,668 |
| SLVT share of cells (`make check-slvt`) | at most 32% | 5.7% | 5.7% | 5.7% | 5.7% |
| cells added / moved against the start | ECO: 3% / 5%; fix: none | | 0 / 1 of 35,353 (`make check-eco`) | 0 / 0, 0 resized; 29 nets routed | 0 / 0, 0 resized; 29 nets routed |
| placed cells (spares), cell area, wire | about 50,000 cells | 35,340 (1,008), 5,721.9 um2, 446,955 um | 35,340, 5,721.9 um2, 446,954 um | 35,340, 5,721.9 um2, 447,183 um | 35,340, 5,721.9 um2, 447,182 um |
| die area | at most 44,700 um2 | 44,673 um2 (266.0 x 167.9 um) | frozen | frozen | frozen |
| line rate, beats per cycle each way | at least 99.5% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all / control; coverage, lines / branches | 26 of 30 / 14 of 20; 90% / 90% | 29 of 30 / 18 of 20; 99.5% / 99.5% | same RTL and bench | 29 of 30 / 18 of 20; 99.5% / 99.5% (patched) | same as fix |
| `ID`; `switch_desc_port` on a route miss | | 0x46444D31; entry's port | 0x46444D31; entry's port | 0x46444D32; 0 | 0x46444D32; 0 |

SRAM paths, power and IR drop are estimates: the kit's SRAM timing views are typical only, and a macro
counts its Liberty power plus the limits' `power.macro_mw`. The cell count sits below the plan's
estimate; the design plan says why. Spares are counted apart from the function's 34,332 cells.

## What is closed and what is open

Closed:
- Interface specification, design plan, design review, integration and verification notes (`doc/`).
- Full-size RTL of every unit, frozen since 62a90a7; constraints for `func` and `shift`; the flow to GDS with the project's floorplan, grid, pin, scan, spare, clock-tree, routing and repair hooks.
- Reference model and self-checking bench of 12 runs, passing on the RTL and both netlists of each revision (`doc/verification.rst`).
- Release 1.3: the four revisions `fdm`, `fdm_eco`, `fdm_fix` and `fdm_eco_fix` signed off from one `make signoff` (run `route13`, all 30 steps passed), every own check passed on each database, hold met at SS, TT and FF in both modes, no router marker, every goal met, and release runs passed from a clean clone of the release commit (below).
- Release 1.2: both base-layer revisions without spares, signed off the same way (below).
- The crossing list names each register that crosses: for the lane write pointers, the Gray pointer's bits 5 to 0 and the register that synthesis shares between both pointers' bit 6, `write_pointer[6]`, and not the binary pointer's other bits. The crossing check passes with it on all four release databases (`runs/route13.rst`).
- Spare cells in the base layers of both base revisions: 63 groups of 15 LVT gates and a tie cell (1,008 cells), placed after global placement, denser in control logic and lighter in the crossbar channel, every logic cell within 30 um of a free spare of each function (design plan, "Spare cells"; `runs/spare1.rst`). Their cost against release 1.2 is in `runs/spare_cost.rst`.
- The next stepping's change (port 0 on every route miss, `ID` 0x46444D32) as `eco/fix.patch` on a copy of RTL, bench and model, and as a metal-only change of each routed base on 12 spares: only its 29 nets are routed, every other net and cell stays as in the start database, and equivalence, frozen base layers and the clock comparison pass (`runs/route12.rst`; run `route13` read the same).
- The `rx_clk` leaf buffer that drove no load in releases 1.1 and 1.2 is gone: the clock tree's split of long leaf nets moves the driver of a one-register net instead of adding a buffer.
- The repair stage's slew split holds at most 24 loads behind a buffer (`runs/spare1.rst`).
- CI covers function sign-off of the base and of the patched copy, the flow through placement, early sign-off and the own checks, each also seen to fail on a bad input (`runs/ci_runs.rst`).

Open:
- Every clock net is routed at the layers' default width and spacing, and no crosstalk analysis is run on any net; a top must keep aggressors off the block's clock pins and nets (`doc/integration.rst`, "Clocks").
- The spares cost setup margin in the 980 ps base: +5.4 ps at SS against +11.9 ps in release 1.2, with `core_clk` skew 36.9 ps against 31.7 and clock-pin slew at TT 49.0 ps against 39.4 (`runs/spare_cost.rst`).
- `rx_clk` mean insertion delay is 214.4 ps at SS and 128.2 ps at FF in run `route13`, against 206.8 and 119.8 ps in release 1.0 and 214.6 and 127.6 ps in release 1.2 (`doc/integration.rst`).
- Five `core_clk` gate groups of the descriptor queue stay 5.5 to 8.9 ps late, outside the routed balance's 5 ps window (`gen_entry` 8, 14, 18, 21 and 35), since a BUFx2 of three thresholds is too coarse a step for them (nine groups in release 1.2).
- Hold at FF has 3.3 ps of margin in the base and 3.3 ps in the 943 ps revision.
- The metal-only stage's first routing pass leaves corner-spacing markers between new and held wires, which the router does not check against special wires; a second pass with those spots blocked by one track pitch mends them, a setting that has worked on the runs so far and is not derived (`runs/spare1.rst`).
- The crossing check does not judge Gray coding. Each Gray pointer is registered from the binary count plus one and cleared only while the core side has stopped reading (`doc/plan.rst`, "Lane buffer crossing"), but no assertion in the RTL or the bench checks that a synchronized pointer changes one bit at a time.
- The flow's stock final report (`6_finish.rpt`) reads the SPEF once for two corners, so its figures differ from sign-off's; not used for sign-off (`runs/final_report.rst`).
- The repair stage reroutes every net of a cell whose pins changed nets, more than it needs (`runs/route8.rst`).
- Three mutants survive; none can be caught by a check that the interface specification supports (`doc/verification.rst`).
- Flat timing across a hierarchy does not apply: the design is one flat level.

## Release

**Release 1.3** is build commit 7baa3b2 as built by run `route13`: one `make signoff NUM_CORES=10`
from an empty `build/` (`runs/route13.rst`, `runs/runtime.rst`), all 30 steps passed. Release
commit f2313d0 adds records and the integration notes' clock tables, and in a clean clone of it
with the run's stamps `make fix_eco fix_base fix_synth eco final` printed "up to date" for all
eleven stages (synthesis to final, the ECO round, the patched synthesis and both metal-only
changes). Between the two, ca50113 narrows the
lane write-pointer crossing entry of the four configurations and b569805 changes documents; neither
touches a stage input, and the release runs read the configurations of f2313d0. `signoff run
--release` from a clean clone of f2313d0 on the run's databases, four jobs each, all four side by
side from 19:11 to 19:40, each 28 to 29 min. Each reads the lock as not applicable, since the clone
lies outside the project's folder tree, where the locked files are not found; `signoff lock` from
the project's checkout passed at ca50113:

| configuration | verdict |
|---|---|
| `signoff/fdm.toml` (980 ps base) | **SIGNOFF PASS** (28 passed, goals 7 of 7) |
| `signoff/fdm_eco.toml` (943 ps revision) | **SIGNOFF PASS** (29 passed, goals 6 of 6) |
| `signoff/fdm_fix.toml` (980 ps fix) | **SIGNOFF PASS** (29 passed, goals 8 of 8) |
| `signoff/fdm_eco_fix.toml` (943 ps fix) | **SIGNOFF PASS** (29 passed, goals 5 of 5) |

**Release 1.2** is build commit 5787441 as built by run `route11`: one `make signoff NUM_CORES=12`
from an empty `build/` (`runs/runtime.rst`), all 14 steps passed. Release commit 801d615 adds only
records, and its seven stage hashes equal the run's stamps. `signoff run --release` from a clean
clone of 801d615 on the run's databases, seven jobs each, side by side:

| configuration | verdict |
|---|---|
| `signoff/fdm.toml` (980 ps base) | **SIGNOFF PASS** (28 passed, goals 7 of 7) |
| `signoff/fdm_eco.toml` (943 ps revision) | **SIGNOFF PASS** (29 passed) |

**Release 1.1** is fe8e393 as built by run `route10` (`runs/route10.rst`). **Release 1.0** is
c849bdb as built by run `route9` (`runs/route9.rst`), with release runs from 2a1a1c5, which builds
the same databases. Any release is rebuilt in a clean clone with an empty `build/`; release 1.3
from its release commit, which builds the same databases as its build commit:

    git checkout f2313d0      # release 1.3
    make signoff NUM_CORES=10
    for n in fdm fdm_eco fdm_fix fdm_eco_fix; do
      signoff run signoff/$n.toml --release -j 4 --out build/signoff/${n}_release
    done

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

It runs `signoff run signoff/fdm.toml --only lock,design,bench,mutants,coverage`, then `make
fix-source` and the same groups of `signoff/fdm_fix.toml` on the patched copy, beside the flow
through placement at 14 threads and `make check-floorplan` (which includes the spare check). Then
`signoff run --early` on the placed database and the own checks (`make check-bumps`, `check-slvt`,
`scan-shift`, `reset-xcheck`, `prove-framer-part`, `check-eco`). Each own check, the floorplan and
spare check and the patched bench (`make fix-bench-rejects-old-rtl`, which must fail on release
1.2's RTL) also run on a bad input, where they must fail. It ends with `ci: N passed, M failed` (20
steps). Dry runs of 5787441 took 11 min with little else running, of b1e9936 21 min beside three
sign-off runs, of ca50113 18 min beside one and of 22c8fca 16 min alone (`runs/ci_time.rst`,
`runs/ci_runs.rst`).

`make signoff` rebuilds every stage to GDS, then signs off the four revisions in three groups side
by side (base; ECO round and its metal-only change; patched synthesis and the base's metal-only
change), runs `signoff run --record` on each configuration and every own check on each database,
and fails if any step failed (`build/signoff/steps.txt`). Stages: `make synth`, `floorplan`,
`place`, `cts`, `route`, `repair`, `final`, `eco`, `fix_synth`, `fix_base` and `fix_eco`, each
rerun only when the hash of its inputs changes; then `make check-eco`, `clock-report`,
`clock-compare FIX_REV=base|eco`, `views REV=base|eco|base_fix|eco_fix` and `pictures`. Results land
in `build/fdm/`, `build/eco/` and `build/fix/`; `BUILD=` and `NUM_CORES=` choose the folder and the
thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/`, `tb/` | the RTL, one module per file; models of the macros and the ICG; reference model and bench |
| `constraints/`, `eco/` | the SDC for both modes; the 943 ps constraints, the ECO round's edit, the next stepping's patch and its spare mapping |
| `flow/`, `mk/` | ORFS configuration and hooks, the repair stage and view scripts; make targets after the final stage |
| `signoff/` | sign-off configurations, the specification's limits, bump feed points and the pending list |
| `doc/` | interface specification, design plan, design review, integration and verification notes |
| `runs/` | the table of runs (`runs.rst`), a record of each run that decided something, run times and CI dry runs |
| `.ci/`, `scripts/`, `tests/` | CI entry, stage hashing, the own checks, the framer proof and the bad inputs they must reject |
