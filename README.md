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

![Routed design, runs route8 and route9](runs/route8_layout.png)

Routed layout of run `route9`, the one uninterrupted `make signoff` of
c849bdb (flow of 72878f3, RTL of 62a90a7, supply nets hidden). Its picture
and congestion map came out byte for byte equal to run `route8`'s, which
are kept (`runs/route8_layout.png`, `runs/route8_congestion.png`):
shared-buffer bank pairs on the north row with the route table between
them, lane buffers in the south row, destripe, window and crossbar in the
band between.

**Status: release 1.0. Both revisions are signed off from one uninterrupted `make signoff` (run `route9`, c849bdb), and `signoff run --release` passes on both.**
`make signoff NUM_CORES=12`, started in a clean clone of c849bdb with an
empty `build/`, ran every step to the end in 4 h 00 min and ended with all 14
steps passed (`runs/route9.rst`). It gives **SIGNOFF PASS** for `fdm` at
980 ps in both modes at SS, TT and FF, with nothing on the pending list and
every own check passing. Every figure equals that of run `route8`, which
the same flow had built in two invocations; the record it wrote left
`runs/signoff.csv` unchanged.

The same `make signoff` went on to the 943 ps revision: one ECO round of
one resize and three threshold swaps, no cell added or moved, routed to
zero router markers, reads setup +4.7 ps at SS and hold +3.0 ps at FF on its
extracted wires, and `signoff run signoff/fdm_eco.toml --record` gives
**SIGNOFF PASS** for `fdm_eco` (`runs/eco.rst`); `make check-eco` and the
views of both revisions passed. `signoff run --release` then passed for
`fdm` and for `fdm_eco` on those databases (see "Release" below).

**RTL freeze** is declared at the RTL of commit 62a90a7 (unchanged since).

## Targets and results

Base figures are from the whole sign-off run of run `route9`
(`signoff run signoff/fdm.toml --record` in one `make signoff` of c849bdb,
recorded in `runs/signoff.csv`; `runs/route9.rst`), own checks from the
same `make signoff`; each equals the figure of `route8 repaired 2` (flow of
72878f3, `runs/route8.rst`). ECO figures are from the whole sign-off run of
`fdm_eco` in the same `make signoff`, on the ECO round of that base
(`runs/eco.rst`). Rows that name `route2` are from the whole sign-off run
of that run (`runs/signoff_route2.rst`, flow of c3a7810).

| target | specification | 980 ps base | 943 ps ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (`route9`, c849bdb) | **SIGNOFF PASS** (`route9` ECO round 1, c849bdb) |
| `core_clk` setup at SS, routed and extracted | 980 / 943 ps | WNS +17.4 ps, TNS 0 | WNS +4.5 ps, TNS 0 |
| hold at SS / TT / FF, both modes | 0 or better | +10.7 / +6.7 / +3.0 ps | +10.7 / +6.7 / +3.0 ps |
| slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst slew 0.2677 ns against 0.32 (an ICG's `scan_en` pin), worst load 11.8 fF against 23.0 | met; worst slew 0.2681 ns, worst load 11.8 fF |
| static IR drop per rail | 3% | 1.78% VDD, 2.14% VSS (lane buffers counted at 7.1 mW each) | 1.80% VDD, 2.18% VSS |
| power at TT, workload | none | 120.2 mW, 98.6 mW in macros | 121.9 mW, 100.0 mW in macros (workload at 943 ps) |
| routing, LVS and deck as sign-off judges them | none beyond a stock block's | pass: no short or open, no deck marker beyond the 16 rules stock blocks break (31,841 markers there, 92 of 459 windows) | pass, as for the base (31,838 stock markers) |
| router markers | none | 0 after the main route's sixth pass and after the repair stage's route | 0 after the ECO route's third pass |
| SLVT share of cells (`make check-slvt`) | at most 32% | 6.2% (2,206 of 35,672) | 6.2% (2,208 of 35,672) |
| ECO cells added / moved, largest move (`make check-eco`) | at most 3% / 5% of the base, 10 um | | 0 / 0 of 35,685, 0 um; 4 cells resized or swapped |
| `core_clk` insertion delay and skew (`make clock-report`) | none | 374.8 to 423.5 ps, skew 48.6 ps at SS; 209.6 to 256.9 ps, skew 47.3 ps at FF (`rx_clk` skew 29.5 and 25.3 ps) | tree frozen; skew 48.7 ps at SS by sign-off |
| clock-pin slew at TT | at most 60 ps | 59.1 ps (`route2`, c3a7810) | |
| port-register skew from the mean (SS) | within the limits | 19.8 ps | |
| cell area, wire length | none | 5,794.9 um2, 450,055 um | 5,794.9 um2, 450,055 um |
| line rate (`bench_line_rate_pct`) | at least 99.5 | 100 | 100 |
| one beat per cycle each way (`bench_beats_per_cycle_pct`) | at least 99.5 | 100 | 100 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | same RTL |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 99.5% | same RTL |
| gate simulation, synthesized and final netlists | every run | 24 of 24 | 24 of 24 |
| scan chains shift as stitched (`make scan-shift`) | every chain | 16 of 16 (8,295 flops) | 16 of 16 |
| placed cells | about 50,000 (ceiling 100,000) | 35,672 without taps and fill (31,270 synthesized); estimate corrected in the design plan | 35,672 |
| `DESC_ENTRIES` | 48 to 80 | 80 (`place1` count) | |
| die area (outline at RTL freeze) | at most 44,700 um2 | 44,673 um2 (266.0 x 167.9 um) | frozen |
| BUFx12f in the `core_clk` root delay chain | none | 8 (`route9`); 4 with stronger gates and a clustered gate tree (`cts4`, clock-tree stage only) | frozen |

The IR check counts each macro at its Liberty power plus the limits'
`power.macro_mw`, so a lane buffer counts 7.1 mW where the specification gives
1.5 mW; a grid that meets 3% as counted meets the specification.

### Run time of `make signoff`

One `make signoff` must fit about four hours. Measured on run `route9`,
one uninterrupted `make signoff NUM_CORES=12` from an empty `build/` at
c849bdb (22:28 to 02:28, peak resident 26.5 GB). The machine was shared: a
bench and formal job of up to three threads from 22:30 to 23:00,
one-thread timing probes at 22:45 and 00:55, the pictures at two threads
at 01:00, a release run of the base at four jobs from 00:51 to 01:41, a release run of
the ECO revision at six jobs from 01:50 to 02:26 and a CI dry run at the
lowest priority from 01:42 to 02:14. The two sign-off runs and the ECO
round each took 4 to 8 minutes longer than in `route8`, whose stages add
up to 3 h 37 min with less sharing.

| stage | `route9` | `route8` |
|---|---|---|
| synthesis, floorplan, placement | 20 min | 19 min |
| clock tree | 8 min | 6 min |
| global route | 6 min | 5 min |
| detailed route (six passes) and fill | 41 min | 37 min |
| repair stage (incremental route 27 and 29 min) | 36 min | 33 min |
| final stage and GDS | 8 min | 7 min |
| sign-off run of the base | 21 min | 17 min |
| own checks and views of the base | 15 min | 13 min |
| ECO round (its route 30 and 28 min), final stage, ECO checks | 54 min | 46 min |
| sign-off run of the ECO revision | 27 min | 22 min |
| views of the ECO revision | 5 min | 7 min |
| total | 4 h 00 min | 3 h 37 min |

Run `route6` (the flow before 6ff4d5f, with the clock tree's double-spacing
rule) took 4 h 47 min in detailed routing alone and about 8 h 10 min in all.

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
- Sign-off of the 980 ps base from one uninterrupted `make signoff` from an
  empty `build/`: SIGNOFF PASS on `route9` (c849bdb), with every own check
  of `make signoff` passing on it (earlier also on `route8 repaired 2` from
  two invocations, and on `route6 repaired 4`, flow of 025d657).
- Release 1.0: `signoff run --release` passes for both configurations on
  the databases of `route9` (see "Release").
- The 943 ps revision: one ECO round on that base, met on extracted wires by
  threshold and size alone, within every allowance (`make check-eco`),
  routed to zero router markers, SIGNOFF PASS for `fdm_eco` (`runs/eco.rst`).
- Run time: one `make signoff` took 4 h 00 min at twelve threads on a
  shared machine (`route9`; 3 h 37 min summed for `route8`), about the four
  hours that a release run needs. Taking the clock tree's
  double-spacing rule off (6ff4d5f) cut detailed routing from 4 h 47 min
  (`route6`) to 35 to 51 min (`route7`, `route8`).
- The power grid: the lane-buffer grid and the M8 and M9 straps hold the
  static drop to 1.78% on VDD and 2.14% on VSS (`route6`, `route8`), which
  closes review finding R10.
- Hold: the repair stage gives each hold miss from an input port a delay
  cell of its own before repair_timing, which had taken `phy_lane_start[7]`
  for repaired on an estimated port net (`runs/route6.rst`); hold is met at
  every corner in both revisions.
- Slew: the repair stage splits any net with a load within 10% of the slew
  limit on the extracted wires into 12 um bins, each behind its own buffer
  (`runs/route8.rst`); the worst pin now reads 0.2677 ns against 0.32 ns,
  an ICG's `scan_en` pin, 16% under the limit.
- The cause of the slow detailed routing of `route2`, traced by place, cell
  master and grid (`runs/route3.rst`), and the fixes for the hold cells on
  scan paths (3,600 to 1,353 hold buffers) and the crowded masters.
- The repair stage's incremental route converges to zero router markers
  since the clock nets' double-spacing rule is off (`route7`, `route8`).
- CI: the function sign-off (lock, design, bench, mutants, coverage), the flow
  through placement, the early sign-off on the placed database and the own
  checks: floorplan and scan targets, bump feed points, SLVT share, the scan
  shift through every chain, the four-state reset simulation, the framer's
  last-part proof and the ECO allowance check, each also run on a bad input
  that it must reject.

Open:

- The repair stage takes out the wires of every net of a cell whose pins
  changed nets, so a slew split of 84 loads reroutes 412 nets where about
  90 changed; more routing than the change needs, left as it is.
- The flow's stock final report (`6_finish.rpt`) reads hold -0.92 ps at
  its fast corner (24 endpoints), where the repair stage and sign-off read
  +3.0 ps at FF. Traced on `route9` (`runs/route9.rst`): the stock report
  reads the final SPEF once with two corners loaded, and a probe that does
  the same reads -0.92 ps, while one read per corner gives +2.96 ps. The
  stock report is left as the flow writes it and is not used for hold. Its
  slow-corner setup (8.79 ps, against sign-off's +17.4 ps) differs too, and
  that was not traced.
- The clock tree's 190 ps delay chain at the `core_clk` root. The tree
  builder pads the ungated registers to the slowest gated group, the shared
  buffer's 256-register gates (`runs/cts4.rst`). Stronger gates and a
  clustered gate tree halve the chain at the clock-tree stage with equal skew
  and 271 fewer hold buffers; not in the flow, since it needs a routed run.
- Three mutants survive (mutant check of c849bdb's function sign-off: 29 of
  30 over all modules, 18 of 20 in control). Each was traced on its ports in
  simulation, and none can be caught by a check that the interface
  specification supports, so no test was added:
  - the framer's x8 last-part compare held true: `make prove-framer-part`
    proves (ABC's pdr, from a reset, every rx-side input free) that no valid
    beat under an x8 width carries a non-zero lane part, so the mutant
    changes nothing. The stale part does exist for one cycle after a retrain
    from x2 or x4 to x8, but without a valid beat; the proof's two sanity
    conditions reach both halves of it;
  - the drain count of the core link control left free-running: the drain's
    three-cycle wait for synchronizer settling then ends 0 to 3 cycles
    early, so `switch_link_up` falls 1 to 3 `core_clk` cycles sooner. In
    zero-delay simulation the last write pointers are always in before the
    drain starts (a probe of the bench, not kept, counted 1,080 drains over
    168 runs of the link-down tests at four `core_clk` periods and six
    seeds, with no word ever waiting in a drain),
    so no flit is lost, and the specification bounds that fall only from
    above (within 64 cycles). The settling itself is not shown by any test;
  - the route table's read-data register loaded in every state: `axi_rdata`
    then differs after a route-table write, but only while `axi_rvalid` is
    low, where neither the specification nor AXI4-Lite defines it (the
    design itself shows a stale route-table word there).

  The reference model accepts either outcome for a link-down that comes
  after a core reset but before delivery resumes, so that corner is
  checked loosely.
- Flat timing across a hierarchy does not apply: the design is one flat level.

## Release

**Release 1.0** is the block as built by run `route9`: one uninterrupted
`make signoff` from an empty `build/` at c849bdb, with both revisions
signed off, and the two release runs below, made from the project's
checkout at 2a1a1c5 (with this README's and the run records' edits not yet
committed) and `build/` linked to that run's folder. 2a1a1c5
adds to c849bdb only the framer's last-part proof, its make target and
CI steps, and README text; no stage input changes (the stage hashes of
synthesis to the final stage are the same), so `make signoff` at either
commit builds the same databases.

| configuration | `signoff run --release` | verdict |
|---|---|---|
| `signoff/fdm.toml` (980 ps base) | on the databases of `route9`, four jobs, 50 min beside the ECO round | **SIGNOFF PASS** (29 passed, lock and record compared, record 21 of 21) |
| `signoff/fdm_eco.toml` (943 ps revision) | on the ECO round of that base, six jobs, 36 min | **SIGNOFF PASS** (30 passed, lock, frozen and record compared, record 21 of 21) |

The same two release runs had passed on the databases of `route8` (from
two `make signoff` invocations, at 55e8f96 and with the files of a4bcac9).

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
message, `make prove-framer-part`, once more with an expectation of three
proofs where two conditions are reachable, and `make check-eco` on the
placed database and on a copy with one cell moved 11 um. It ends with a line `ci: N passed, M failed`. Dry runs on clean
clones took 24 minutes (6b21946, beside a detailed route at eight threads),
22 minutes (c9236d0, beside a six-thread job), 43 minutes (88e5f0d, at the
lowest priority beside a detailed route at fourteen threads), 51
minutes (6ff4d5f, at lower priority beside two sign-off runs and a repair
stage at fourteen threads), 26 minutes (2b4c85b, at the lowest priority
beside a `make signoff` at twelve threads), 28 minutes (12fe634, alone on
the machine), each with 14 of 14 passed, and 32 minutes (2a1a1c5, which
added the framer proof's two steps, at the lowest priority beside a `make
signoff` and two release runs) with 16 of 16 passed. Its time is bounded by
the flow through placement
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
not run in CI. Run `route9` is its latest: one uninterrupted invocation
from an empty `build/` at c849bdb, 4 h 00 min at twelve threads (3 h 37
min summed for `route8`), every step passed.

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
| `scripts/`, `tests/` | CI script, stage hashing, the own checks, the framer's last-part proof (`tests/formal/`) and the bad inputs they must reject |
