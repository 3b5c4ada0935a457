Run route11: release 1.2, one make signoff of 5787441
=====================================================

Run ``route11`` is one uninterrupted ``make signoff NUM_CORES=12`` of build
commit 5787441 in a clean clone with ``build/`` linked to a new, empty folder
under /var/cache. It started at 21:50:44 and ended at 23:37:34 with exit
status 0, 1 h 47 min; it was not run under ``/usr/bin/time``, so its peak
resident set was not measured. Beside it ran a CI dry run of the same
commit at priority 10 (21:55 to 22:06), a sign-off of the remaining groups
of run ``skew1``'s attempt 3 at three jobs (22:12 to 22:37) and the layout
pictures at two threads (23:03 to 23:09).

The commit carries the flow of ``skew1``'s attempt 3 (e408160) and the
goals of release 1.1's tree aims (skew at most 40 ps, ``clock_power_mw`` at
most 5.8). Its stages up to placement hash as release 1.1's; the clock
tree and every later stage differ. The run's final databases read the same
figures as attempt 3's to the tenth of a picosecond and the hundredth of a
milliwatt (``skew1.rst``).

Stages
------

From the output files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis, floorplan, placement
     - 22:00
     - 9 min
   * - clock tree
     - 22:04
     - 4 min
   * - global route (0 overflow, 526,889 um)
     - 22:07
     - 3 min
   * - detailed route (10,162 / 1,336 / 747 / 18 / 0 markers) and fill
     - 22:22
     - 16 min
   * - repair stage, first pass (routed balance, hold, its route 10 min)
     - 22:35
     - 13 min
   * - repair stage, second pass (3 delay cells, its route 9 min)
     - 22:47
     - 11 min
   * - final stage and GDS
     - 22:50
     - 4 min
   * - sign-off run of the base
     - 22:59
     - 9 min
   * - own checks and views of the base
     - 23:06
     - 7 min
   * - ECO round (its route 9 min), final stage, ECO checks
     - 23:25
     - 19 min
   * - sign-off run of the ECO revision
     - 23:34
     - 9 min
   * - views of the ECO revision
     - 23:38
     - 3 min

The same stages took 3 h 08 min in run ``route10`` on the machine that the
project had then; each stage here took about half of ``route10``'s time.
We did not trace the difference beyond the stage times.

``build/signoff/steps.txt`` listed all 14 steps passed, and the two
sign-off lines were:

::

   SIGNOFF PASS fdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The goals of the base, 7 of 7 passed: latency 301.4 ps (at most 330),
skew 31.7 ps (at most 40), ``clock_power_mw`` 5.59 (at most 5.8),
``power_mw`` 118.8 (at most 120.2), line rate and beats per cycle 100%, die
44,673 um2.

Repair stage
------------

The first pass, from its log: the routed balance moved 60 balance buffers
to another master, added 2 and removed 15; hold from ports took 4 delay
cells, ``repair_timing`` 4 hold buffers and 45 threshold swaps. The wire
check found 64 nets without their wire after the edits and routed them with
the rest (188 nets). The nine ``core_clk`` groups left outside the 5 ps
window are eight gates 5.4 to 9.4 ps later than the ungated registers
(``gen_entry`` 6, 9, 11, 19, 25, 28 and 56 of the descriptor queue, and the
shared buffer's ``u_gate_read_b_even``) and ``gen_entry[18]``, 9.5 ps
early once its pad was removed (16.1 ps late before):

::

   Routed clock balance: core_clk ungated registers at 324.6 ps, worst group 18.1 ps off before, 9.5 after, 9 groups still outside
   Routed clock balance: rx_clk ungated registers at 233.2 ps, worst group 9.7 ps off before, 4.8 after, 0 groups still outside
   Routed clock balance: 60 balance buffers given another master, 2 added, 15 removed
   Changes: 11 cells added, 0 resized, 45 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 73 nets taken out, 64 nets found without their wire, 188 nets to route
   Timing after repair, func mode (ps, core_clk at 980 ps)
     slow         11.9          0.0        6.0          0.0
     typ         109.8          0.0        4.6          0.0
     fast        158.0          0.0       -5.3         -5.3

The second pass read its timing on the first pass's route and gave three
endpoints a delay cell each:

::

   Hold round: 3 endpoints under 3 ps, 3 delay cells
   Routing: wires of 13 nets taken out, 0 nets found without their wire, 16 nets to route
   Timing after repair, func mode (ps, core_clk at 980 ps)
     slow         11.9          0.0        5.1          0.0
     typ         110.0          0.0        7.6          0.0
     fast        158.3          0.0        3.3          0.0

Sign-off figures
----------------

From the ``report.json`` of each configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - 980 ps base
     - 943 ps ECO revision
   * - setup WNS at SS / TT (ps)
     - +11.9 / +110.4
     - +3.4 / +97.3
   * - hold WNS at SS / TT / FF, both modes (ps)
     - +5.7 / +7.6 / +2.7
     - +5.3 / +7.5 / +2.7
   * - ``core_clk`` mean latency at SS / skew (ps)
     - 301.4 / 31.7
     - 301.4 / 31.7
   * - port-register skew, worst of every clock and corner (ps)
     - 18.0 (``core_clk``, FF)
     - 18.0
   * - register clock-pin slew at TT (ps)
     - 39.4
     - 39.4
   * - worst slew / load, every corner
     - 0.2661 ns (FF) / 12.92 fF (FF)
     - 0.2661 ns / 12.92 fF
   * - IR drop VDD / VSS
     - 1.79% / 2.35%
     - 1.83% / 2.40%
   * - ``clock_power_mw`` / ``power_mw``
     - 5.59 / 118.8 (macros 98.6)
     - 5.69 / 120.5 (macros 100.0)
   * - placed cells, cell area, wire
     - 34,306, 5,624.9 um2, 445,631 um
     - 34,306, 5,625.0 um2, 445,630 um
   * - router markers, stock deck markers
     - 0, 31,031
     - 0, 31,026
   * - SLVT share (``make check-slvt``)
     - 5.9%
     - 5.9%

The worst setup path of the base at SS runs from the descriptor queue's
read pointer through its ready selection:

::

   Startpoint: u_back_end.u_descriptor_queue.read_pointer[3]$_SDFFE_PN0P_
   Endpoint:   u_back_end.u_descriptor_queue.present[18]$_DFF_P_
     launch clock arrival 0.3253, data arrival 1.2290, capture clock 1.2506 (ns)
     uncertainty -0.0250, reconvergence pessimism +0.0331, setup -0.0177
     slack 0.0119 (MET)

ECO round
---------

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     slow        -25.1        -58.6        5.1          0.0
   ECO: 0 cells added (round limit 1029), SLVT 5.9% of 34306 cells (limit 32%)
   Changes: 0 cells added, 2 resized, 2 threshold swaps, 0 moved (largest 0.00 um )
   Timing after repair, func mode (ps, core_clk at 943 ps)
     slow          3.4          0.0        5.1          0.0
     typ          97.1          0.0        7.6          0.0
     fast        145.3          0.0        3.3          0.0

``make check-eco`` counted 34,306 base cells: added 0, removed 0, resized
4, moved 0, within the allowances counted from this base (1,029 added and
1,715 moved). The ECO configuration's goals of 1,026 and 1,710 were set on
34,200 cells before the run and lie under both.

Clock report
------------

``make clock-report`` on the base's final database:

::

   clock     corner  sinks   min ps  mean ps   max ps  skew ps
   core_clk  SS       6896    285.7    301.4    317.4     31.7
   rx_clk    SS       1301    205.3    214.6    225.7     20.4
   axi_clk   SS         98     82.1     85.6     89.5      7.4
   core_clk  FF       6896    170.8    184.4    202.3     31.6
   rx_clk    FF       1301    123.4    127.6    144.4     21.0
   axi_clk   FF         98     48.6     51.7     55.0      6.4

   core_clk: 6909 clock pins (6896 registers, 13 SRAM), 721 tree cells, 9.6 clock pins per cell
     cells by master: BUFx12f_L 446, BUFx16f_L 1, BUFx2_L 114, BUFx2_R 9, BUFx2_SL 26, BUFx8_L 26, ICGx4_L 99
     load cells, no clock pin below: 0 ()
     ungated: 1195 registers, 11 levels, root chain 0, delaybuf 5
   rx_clk: 1309 clock pins (1301 registers, 8 SRAM), 222 tree cells, 5.9 clock pins per cell
     load cells, no clock pin below: 1 (BUFx12f_L 1)
   hold buffers, instances hold<n> and hold_leftover_<n>: 670 (BUFx2_R 28, HB1xp67_R 4, HB4xp67_R 638)
     on a clock tree: 0, other HB* cells: 3

The three other HB* cells are the second pass's delay cells
(``hold_round_<n>``). The one cell without a clock pin below on
``rx_clk`` is the leaf buffer ``clkbuf_leaf_8_clkbuf_port_rx_clk_net_regs``,
whose output net has no load. A query of the database found it in release
1.1's final database too (a rebuild of ``route10``'s stages), so it does not
come from this flow's changes. It costs one buffer's switching on
``rx_clk`` and no timing.

Its source, traced after the run in a scratch copy of the clock-tree stage
on this run's placement, with ``flow/cts_finish.tcl`` printing the net's
loads before each of its sections and in each round of the long-leaf split:
the net had 21 registers after the tree builder, and the split of long leaf
nets emptied it. Its registers kept reading clock slew over the split's
limit, so the net was cut in every one of the five rounds, 21 to 10, 5, 2
and 1 registers, and in the last round the far half of one register was
that register (``u_phy_input.lane_valid[0]``), which went to a buffer of its
own. The split places each new buffer at its registers' centre and leaves
the first buffer where the tree builder put it, so the slew at the near
registers does not fall. The scratch stage ran at eight threads; its log
differs from the run's only in the probe's lines, the thread count and the
times, and gives its database the same checksum as the run's. The split is not changed in this
release; moving the first buffer to its remaining registers, or leaving a
net of one register alone, would mend it.

The aims of the tree against these figures are in ``clock_tree.rst``.

Release runs
------------

Release commit 801d615 is 5787441 plus records: this run's
``runs/signoff.csv``, its two pictures and a row of ``ci_runs.rst``. In a
clean clone of 801d615, with a scratch build folder holding copies of this
run's stamps, ``make final`` printed every stage up to date with the hashes
of this run's stamps:

::

   synth: up to date (62f3f4183285ecf9)
   floorplan: up to date (2d795ce67173522b)
   place: up to date (87c915528cd23890)
   cts: up to date (75bd99155d67469e)
   route: up to date (903c5e88471db79b)
   repair: up to date (11275830dae86364)
   final: up to date (552e74fa8c4c0cd9)

``signoff run --release`` on both configurations, seven jobs each, side by
side from that clone with ``build/`` linked to this run's folder, 23:39
to 23:55:

::

   SIGNOFF PASS fdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The base's goals passed 7 of 7 there too, and its ``record`` check 21 of
21 items.
