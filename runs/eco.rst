ECO rounds to 943 ps
====================

Each round runs the repair stage with ``eco/eco_round.tcl`` as its edit on
the database of the round before, under ``eco/fdm_eco.sdc`` (``core_clk`` at
943 ps). Four bases have been taken to 943 ps:

- run ``route11``, one uninterrupted ``make signoff`` of 5787441, the base
  of release 1.2 (``route11.rst``). Its round is in the section "Round 1 on
  route11";
- run ``route10``, one uninterrupted ``make signoff`` of fe8e393, the base
  of release 1.1 with its new clock tree (``route10.rst``). Its round is in
  the section "Round 1 on route10";
- run ``route9``, one uninterrupted ``make signoff`` of c849bdb, and run
  ``route8`` after the second attempt of its repair stage (72878f3), which
  built the same base database; ``signoff run signoff/fdm.toml`` signs it
  off at 980 ps (``route9.rst``, ``route8.rst``). Its round is in the
  sections "Round 1 on route9" and "Round 1 on route8" below;
- run ``route6`` after the fourth attempt of its repair stage (025d657),
  signed off in ``signoff_route6.rst``; the table and the sections after it
  are that round.

Round 1 on route11
------------------

``make eco`` in the ``make signoff`` of run ``route11`` (twelve threads,
23:06 to 23:25 with the final stage and the ECO checks) on the base of
release 1.2:

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     slow        -25.1        -58.6        5.1          0.0
   ECO: 0 cells added (round limit 1029), SLVT 5.9% of 34306 cells (limit 32%)
   Changes: 0 cells added, 2 resized, 2 threshold swaps, 0 moved (largest 0.00 um )
   Timing after repair, func mode (ps, core_clk at 943 ps)
     slow          3.4          0.0        5.1          0.0
     typ          97.1          0.0        7.6          0.0
     fast        145.3          0.0        3.3          0.0

The round repeats the one on run ``skew1``'s attempt 3 line for line
(``skew1.rst``). Two resizes and two threshold swaps mend the five setup
endpoints, without a buffer; its incremental route took 9 minutes.

``make check-eco`` counted 34,306 base cells: added 0, removed 0, resized
4, moved 0, within the allowances counted from this base (1,029 added and
1,715 moved). The ECO configuration's goals of 1,026 and 1,710 were set on
34,200 cells before the run and lie under both. ``make check-slvt`` (5.9%)
and ``make scan-shift`` passed on the ECO database. ``signoff run
signoff/fdm_eco.toml --record`` in the same run: SIGNOFF PASS (28 passed),
setup +3.4 ps at SS, hold +2.7 ps at FF, IR 1.83% / 2.40%, 120.5 mW,
31,026 stock deck markers. Its ``core_clk`` latency and skew are the
base's to 0.001 ps (301.4 and 31.7 ps at SS).

Round 1 on route10
------------------

``make eco`` in the ``make signoff`` of run ``route10`` (twelve threads,
10:18 to 10:54 with the final stage and the ECO checks, nothing else
running) on the base of release 1.1:

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     slow        -29.5       -116.9       19.6          0.0
   ECO: 0 cells added (round limit 1037), SLVT 6.1% of 34568 cells (limit 32%)
   Changes: 0 cells added, 3 resized, 5 threshold swaps, 0 moved (largest 0.00 um )
   Timing after repair, func mode (ps, core_clk at 943 ps)
     slow          4.8          0.0       19.6          0.0
     typ          93.4          0.0        7.5          0.0
     fast        139.8          0.0        0.0          0.0

The base of release 1.1 misses 943 ps by more than release 1.0's (-29.5
against -15.5 ps), as its setup slack at 980 ps is smaller (+7.5 against
+17.4 ps at sign-off). Why the base has less setup slack with a shorter
tree was not traced. Three resizes and five threshold swaps mend it, again
without a buffer. Its incremental route took 16 minutes.

``make check-eco`` counted 34,581 base cells: added 0, removed 0, resized
8, moved 0, within the allowances counted from this base (1,037 added and
1,729 moved at 3% and 5%). The ECO configuration's goals of 1,035 and 1,725
were set on 34,500 cells before the run and lie under both. ``make
check-slvt`` (6.1%) and ``make scan-shift`` passed on the ECO database.
``signoff run signoff/fdm_eco.toml --record`` in the same run: SIGNOFF PASS
(28 passed), setup +5.1 ps at SS, hold +0.18 ps at FF, IR 1.85% / 2.40%,
120.9 mW, 31,170 stock deck markers. The sign-off report reads the same
``core_clk`` latency and skew as the base's (303.4 and 43.6 ps at SS), so
no cell that the round changed lies on the clock tree's timing.

Round 1 on route9
-----------------

``make eco`` in the ``make signoff`` of run ``route9`` (twelve threads,
01:03 to 01:49 with the final stage, beside a release run of the base at
four jobs) repeated the round on ``route8`` line for line:

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     slow        -15.5        -23.7       10.6          0.0
   ECO: 0 cells added (round limit 1070), SLVT 6.2% of 35672 cells (limit 32%)
   Changes: 0 cells added, 1 resized, 3 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 0 nets taken out, 4 nets to route
   [INFO DRT-0267] cpu time = 04:53:36, elapsed time = 00:29:52, memory = 21957.05 (MB), peak = 24984.73 (MB)
   Timing after repair, func mode (ps, core_clk at 943 ps)
     slow          4.7          0.0       10.6          0.0
     typ          93.6          0.0        6.6          0.0
     fast        139.3          0.0        3.0          0.0

``make check-eco`` (added 0, removed 0, resized 4, moved 0 of 35,685),
``make check-slvt`` (6.2%) and ``make scan-shift`` passed on the ECO
database. ``signoff run signoff/fdm_eco.toml --record`` in the same run
(twelve jobs, 27 min beside a CI dry run and a release run):

::

   PASS  frozen       9 of 9 items passed, 348 s
   PASS  slack        36 of 36 items passed, 321 s
   PASS  ir           2 of 2 items passed, 1456 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fdm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure of its report equals that of the round on ``route8`` (the two
``report.json`` files differ only in the bench's simulation time), and its
record left ``runs/signoff.csv`` unchanged: setup +4.5 ps at SS, hold +3.0
ps at FF, IR 1.80% / 2.18%, 121.9 mW, 31,838 stock deck markers.

Round 1 on route8
-----------------

``make eco`` in the second ``make signoff`` of run ``route8`` (twelve
threads, 19:43 to 20:29 with the final stage and ``make eco-check``):

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow        -15.5        -23.7       10.6          0.0
     typ          93.6          0.0        6.6          0.0
     fast        139.3          0.0        3.0          0.0
   ECO: 1530 clock cells and 1068 clock nets held
   ECO: 0 cells added (round limit 1070), SLVT 6.2% of 35672 cells (limit 32%)
   Changes: 0 cells added, 1 resized, 3 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 0 nets taken out, 4 nets to route

The base of ``route8`` misses 943 ps by less than ``route6``'s (-15.5
against -20.7 ps), and one resize and three threshold swaps mend it. The
incremental route took 27 min 35 s (4 h 44 min of CPU, peak 25.2 GB) for
the four nets, since the router's first pass checks the whole block: 124
markers after it, none after the third pass. ``make eco-check``, extracted:

::

   == eco_check_func
   Timing as routed, func mode (ps, core_clk at 943 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow          4.7          0.0       10.6          0.0
     typ          93.6          0.0        6.6          0.0
     fast        139.3          0.0        3.0          0.0
   Slew as routed: 0 loads above 288 ps, worst 268.14 ps at u_back_end.u_descriptor_queue.gen_entry[63].u_gate.u_icg/SE
   == eco_check_shift
   Timing as routed, shift mode (ps, core_clk at 10000 ps)
     slow        574.7          0.0        8.2          0.0
     typ         679.7          0.0        9.0          0.0
     fast        733.9          0.0        3.6          0.0

``make check-eco``:

::

   base cells 35685 (taps, fill and decaps left out)
   added 0 (limit 1070), removed 0, resized 4
   moved 0 (limit 1784), largest move 0.00 um (limit 10.0 um)
   ECO CHECK PASSED

``make check-slvt`` read 6.2% (2,208 of 35,672) and ``make scan-shift``
passed on the ECO database. The ECO database differs from the base by four
cells in place, so the base's pictures (``route8_layout.png``) stand for it.

``signoff run signoff/fdm_eco.toml --record`` in the same ``make signoff``
(twelve jobs, 22 minutes):

::

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fdm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable there because the run's clean clone had no lock
beside it; the release run from the project's checkout compared it (README).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - period
     - 0.943 ns
   * - setup slack, SS / TT / FF (``func``)
     - +4.5 / +94.2 / +139.8 ps
   * - hold slack, SS / TT / FF (both modes)
     - +10.7 / +6.7 / +3.0 ps
   * - worst slew, SS
     - 0.2681 ns (at most 0.32)
   * - IR drop, VDD / VSS
     - 1.80% / 2.18%
   * - power at TT, workload at 943 ps
     - 121.9 mW, 100.0 mW of it in macros
   * - cells added / moved (goals 1,149 / 1,916)
     - 0 / 0
   * - frozen against the base (logic, pins, pin order, outline, clock tree,
       M8, M9, V7, V8)
     - pass
   * - deck
     - no marker beyond the stock rules (31,838 in those), 92 of 459 windows

Round 1 on route6
-----------------
Timing is the round's own, in ``func`` mode; setup at SS, hold at FF and TT.
An earlier round 1 ran on the third attempt's database (e318970), which
still missed hold at one endpoint; its route was stopped unfinished.

.. list-table::
   :header-rows: 1

   * - round
     - resized
     - Vt swaps
     - added
     - moved
     - setup WNS / TNS before (ps)
     - setup WNS after (ps, estimated)
     - hold FF / TT after (ps, estimated)
     - SLVT share
     - router markers
   * - 1 on e318970's base (stopped)
     - 3
     - 14
     - 0
     - 1 (0.11 um)
     - -20.7 / -65.4
     - +3.6
     - +3.0 / +8.3
     - 6.2%
     - 318 after the first pass; route not finished
   * - 1 on 025d657's base
     - 3
     - 14
     - 0
     - 1 (0.11 um)
     - -20.7 / -65.6
     - +3.7 (extracted after its route)
     - +3.0 / +8.3 (extracted)
     - 6.2%
     - 317, 13, 0 after passes 0 to 2

Round 1 found 8 setup endpoints at 943 ps and mended them by threshold and
size alone (``RSZ-0051``: 19 instances, 3 up-sized, 16 threshold swaps, of
which 14 remain in the database), without a buffer; its hold step found no
endpoint under its margin. The round's log on the signed-off base:

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow        -20.7        -65.6        9.0          0.0
     typ          88.8          0.0        8.3          0.0
     fast        135.9          0.0        3.0          0.0
   ECO: 0 cells added (round limit 1075), SLVT 6.2% of 35838 cells (limit 32%)
   Changes: 0 cells added, 3 resized, 14 threshold swaps, 1 moved (largest 0.11 um _28603_)
   Routing: wires of 0 nets taken out, 11 nets to route

Its incremental route (11 threads) took 29 minutes and 4 h 43 min of CPU and
ended with no router markers after three passes (317, 13, 0), so it also
cleared the 84 markers that the base's repair route had left. ``make
eco-check`` then extracted the ECO database in each mode:

::

   == eco_check_func
   Timing as routed, func mode (ps, core_clk at 943 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow          3.7          0.0        9.2          0.0
     typ          94.1          0.0        8.3          0.0
     fast        138.9          0.0        3.0          0.0
   == eco_check_shift
   Timing as routed, shift mode (ps, core_clk at 10000 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow        562.4          0.0       10.2          0.0
     typ         673.6          0.0        9.5          0.0
     fast        730.7          0.0        4.6          0.0

``make check-eco`` (moves, added and moved counts, registers, supply shapes
and clock cells against the base), ``make check-slvt`` (6.2%) and ``make
scan-shift`` passed on the ECO database. Sign-off of the ECO revision is
below.

Sign-off of the ECO revision
----------------------------

``make signoff`` ran ``signoff run signoff/fdm_eco.toml --record`` on the
ECO database. It passed 27 checks and failed power and IR drop: the power
workload ran ``core_clk`` at the design's 980 ps, where the revision signs
off at 943 ps, and IR is judged at that power:

::

   fail period/core_clk: the workload test=workload runs core_clk at 0.98 ns, and the mode func signs it off at 0.943 ns; pass the bench that period in power.workload

``signoff/fdm_eco.toml`` now gives the workload ``+period_ns=0.943`` (aeb78c2),
and the whole run was repeated (three jobs, ``--record``, beside run
``route7``):

::

   SIGNOFF PASS fdm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - period
     - 0.943 ns
   * - setup slack, SS / TT (``func``)
     - +3.7 / +93.2 ps
   * - hold slack, SS / TT / FF (both modes)
     - +9.2 / +8.3 / +3.0 ps
   * - IR drop, VDD / VSS
     - 1.80% / 2.18%
   * - power at TT, workload at 943 ps
     - 122.0 mW, 100.0 mW of it in macros
   * - cells added / moved (goals 1,149 / 1,916)
     - 0 / 1
   * - frozen against the base (logic, pins, pin order, outline, clock tree,
       M8, M9, V7, V8)
     - pass
   * - deck
     - no marker beyond the stock rules (32,486 in those), 92 of 459 windows

The ECO revision's layout differs from the base's by 17 cells, so the
base's picture (``route6_layout.png``) stands for it; no picture of its own
was drawn.
