Run skew1: where routing adds skew to the release 1.1 tree, and two more attempts
=================================================================================

Release 1.1 (run ``route10``) misses two aims of its ``core_clk`` tree:
skew at SS, 43.6 ps against at most 40, and ``clock_power_mw``, 5.90 mW
against at most 5.8. At the clock-tree stage the same tree read 32.0 ps of
skew (run ``cts5``, tree Z1), so routing added 11.6 ps. Run ``skew1`` finds
where, and makes the second and third routed attempts at both aims.

Rebuild
-------

The machine had been replaced, so the build folder was empty. ``make final
NUM_CORES=12`` in the project's checkout at d87f3bc, with edits to records
only, whose stage hashes are those of build commit fe8e393, rebuilt ``route10``'s base from synthesis in 56
minutes, with the probes below and one clock-tree variant at up to five
threads beside it from its route stage on. Its repair stage printed ``route10``'s
timing line for line, ``make clock-report`` on its final database reads
``route10``'s latency table to the tenth of a picosecond, and ``signoff run
signoff/fdm.toml --only power,clocks`` (three jobs, 13 min) reads
``clock_power_mw`` 5.902, ``power_mw`` 119.15 and ``clock_skew_ns`` 0.043572,
as ``route10``'s sign-off did. Every reading below is on this rebuild.

Where routing moves the registers
---------------------------------

``runs/skew1_probe.tcl`` reads each of the 6,896 ``core_clk`` register clock
pins twice in one session at SS: on placement estimates with the clock wires
on M5, as ``cts_finish.tcl`` balanced the tree, and on the routed wires as
the clock report extracts them. It also reads every cell's input on each
path, so that a change can be placed on the stage where it arises. Run from
the project's root on the route stage's database, which the repair stage
later changes by 14 cells off the tree:

::

   M_ODB=<build>/fdm/routed.odb M_CORNER=SS M_ROOT=$PWD M_SPEF=<scratch>/routed_ss.spef \
     make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<scratch>/orfs \
     NUM_CORES=2 CORNER=WC run RUN_SCRIPT=$PWD/runs/skew1_probe.tcl

::

   M SS estimated latency      n  6896 min   295.3 mean   309.9 max   327.2 spread   32.0
   M SS routed latency         n  6896 min   284.6 mean   303.4 max   328.2 spread   43.6
   M SS routed - estimated     n  6896 min   -17.6 mean    -6.6 max     6.8 spread   24.4
   M SS leaf stage change      n  6896 min    -3.4 mean     0.7 max     6.0 spread    9.4
   M SS change above leaf      n  6896 min   -16.1 mean    -7.2 max     4.3 spread   20.4
   M SS sinks ungated          n  1195 min    -6.9 mean    -1.7 max     5.0 spread   11.8
   M SS sinks gated            n  5701 min   -17.6 mean    -7.6 max     6.8 spread   24.4

Routing moves the gated registers, and most of the move lies above the leaf
buffers. By gate group (mean over each group's registers, in ps; "at gate"
is the change at the gate's clock pin):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - at gate
     - at the registers
     - routed mean
   * - ungated
     - 1,195
     - 
     - -1.7
     - 307.3
   * - shared buffer, ``read_b_even`` gate
     - 256
     - -13.5
     - -15.8
     - 287.5
   * - shared buffer, ``read_a_odd`` gate
     - 256
     - -12.3
     - -12.6
     - 292.4
   * - shared buffer, ``write_b_even`` gate
     - 256
     - -13.8
     - -12.3
     - 294.8
   * - descriptor queue, entry 18 gate
     - 27
     - -6.9
     - +3.7
     - 324.5
   * - descriptor queue, entry 4 gate
     - 27
     - -7.0
     - +0.2
     - 322.0

The path of the earliest register, each cell's input estimated / routed in
ps, shows one stage taking most of it: the long net that
``clkbuf_1_0__f_clkbuf_port_core_clk_net`` drives reads 55.5 ps estimated
and 45.3 ps routed.

::

   clkbuf_port_core_clk 9.1/8.1; clkbuf_0_... 47.5/47.4; clkbuf_1_0__f_... 79.5/79.9;
   clkbuf_leaf_0_... 135.0/125.2; delaybuf_18_core_clk 171.4/158.9; clkbuf_skew_75 195.8/182.7;
   u_gate_read_b_even.u_icg 219.4/205.9; clkbuf_1_1__f_... 249.3/234.3; clkbuf_leaf_6_... 275.4/259.5

The latest register, in descriptor-queue entry 18, loses 4 to 7 ps above its
gate the same way, and gains 8.4 ps on the net from its gate's buffer to its
leaf buffers. Some descriptor-queue groups, entry 4 among them, already lay
12 to 15 ps after the ungated mean at the clock-tree stage: the balance pass
there removes a buffer from a late group only where that buffer drives the
gate alone and the error is at least 0.6 of the buffer's delay; which of
the two kept these groups' buffers was not traced.

The routed clock nets, read by ``runs/skew1_clock_rc.py`` from the database
and the probe's SPEF: 940 nets, 30,013 um of wire. The upper nets lie on M4
(4,081 um), M5 (4,187) and M6 (3,063); the leaf nets on M2 (3,602), M3
(6,784), M4 (6,128), M5 (912) and M6 (825). The database keeps M4 as the
lowest clock layer for global routing, so the leaf wire on M2 and M3 is the
detailed router's pin access and local connection. On average the clock
wire has 0.0413 kohm/um with its vias and 0.166 fF/um, against the M5
estimate's 0.0193 and 0.172. With those averages as the estimate, the probe's
third reading put every register 14 to 61 ps later than routed (spread
47.1 ps): no single wire figure fits both the upper nets, which are faster
than M5, and the leaf nets, which are slower. So the tree cannot be balanced
better before routing by a better wire figure alone.

Cause: ``cts_finish.tcl`` balances the gate groups on placement estimates.
Routing makes the long upper nets about 10 ps a stage faster than estimated
and some gates' own nets slower, so groups balanced to within 9 ps at the
clock-tree stage land 20 ps apart routed. The fix that follows is to balance
the groups again where the wires are known: on the extracted wires of the
routed database, in the repair stage, before hold is repaired.

Where the clock power goes
--------------------------

The same probe sums the power of the ``core_clk`` tree's cells by role at SS
on the routed wires, every input toggling at 0.1 as ``cts5`` compared trees
(the clock group of this reading is 4.26 mW; sign-off's 5.90 mW is at TT in
the workload):

::

   leaf    cells  360 total 1.566 mW  BUFx12f_L 360
   buffer  cells   57 total 0.495 mW  BUFx12f_L 57
   delay   cells   27 total 0.208 mW  BUFx12f_L 27
   skew    cells  125 total 0.202 mW  BUFx2_L 125
   sram    cells   42 total 0.473 mW  BUFx8_L 42 (both clocks)
   gate    cells   99 total 0.124 mW  ICGx4_L 99 (not in sign-off's clock group)
   dummy   cells  266 total 0.121 mW  the tree builder's load cells (both clocks)

The leaf buffers carry half. Smaller leaf buffers raised skew in ``cts5``
(W4: 50.9 ps). The tree builder's load cells, 266 inverters and
buffers that only add capacitance, cost their own 0.12 mW and the power to
switch their inputs. ``clock_tree_synthesis -dont_use_dummy_load`` leaves
them out: on the same placement the clock-tree stage then read a clock group
of 4.17 mW against 4.38 mW (4.8% less), with skew 34.6 ps against 32.0 and
154 balance buffers against 125 (variant ``dl1``, estimates, SS).

Attempts
--------

Attempt 1 is release 1.1 (``route10``). Attempts 2 and 3 start from the
rebuild's placement, each in a clone of its own with a build folder that
holds copies of the rebuild's stages up to placement (attempt 2: up to the
route stage), so that only the changed stages run:

- Attempt 2 (``a2``): the tree and routed database of release 1.1; the
  repair stage first balances the gate groups on the extracted wires
  (``flow/clock_balance.tcl``: each group to within 5 ps of its clock's
  ungated registers, by the threshold of the BUFx2 that drives its gate
  alone, one more BUFx2 in front of an early gate, or that buffer taken out
  of a late group). ``make final NUM_CORES=6``: repair stage and final stage,
  27 min. Its repair stage was e408160's without the second pass and the
  check for nets that lose their wire, which came later (section below).
- Attempt 3 (``a3``): attempt 2, with the tree built by
  ``clock_tree_synthesis -dont_use_dummy_load``. ``make cts NUM_CORES=3``,
  ``make route NUM_CORES=6``, then the repair and final stages, first at six
  threads and, with the second repair pass of the section below, at twelve
  (30 min). Its last run used the flow of e408160 as committed; its
  ``flow/config.mk`` differs from that commit's only in comment lines.

Each was read by ``make clock-report`` and ``signoff run signoff/fdm.toml
--only power,clocks,slack`` (three to ten jobs) on its final database,
attempt 3's last run also with ``routing``. The attempt 3 column is its last
run; its first run is described below the table.
Latency and skew are ``core_clk`` at SS unless marked, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - aim
     - attempt 1 (release 1.1)
     - attempt 2
     - attempt 3
   * - mean insertion delay
     - at most 330
     - 303.4
     - 307.4
     - 301.4
   * - skew at SS
     - at most 40
     - 43.6
     - **35.3**
     - **31.7**
   * - skew at FF
     - at most 40
     - 29.0
     - 26.7
     - 31.6
   * - ``clock_power_mw``
     - at most 5.8
     - 5.90
     - 5.91
     - **5.59**
   * - ``power_mw``
     - below 120.2
     - 119.15
     - 119.16
     - 118.83
   * - hold buffers
     - fewer than 1,455
     - 686
     - 689
     - 670, and 3 delay cells of the second pass
   * - root chain to the ungated registers
     - none
     - none
     - none
     - none
   * - setup WNS at SS (bar: 0 or better)
     - 
     - +7.5
     - +3.2
     - +11.9
   * - hold WNS, worst corner (bar: 0 or better)
     - 
     - +0.18
     - +0.64
     - +2.7
   * - ``rx_clk`` skew at SS / FF
     - 
     - 20.9 / 24.4
     - 19.9 / 21.6
     - 20.4 / 21.0
   * - tree cells of ``core_clk``; the tree builder's load cells
     - 
     - 705; 152
     - 707; 152
     - 721; 0

The repair stage's balance, from its log:

::

   a2: Routed clock balance: core_clk ungated registers at 332.6 ps, worst group 20.4 ps off before, 9.4 after, 11 groups still outside
   a2: Routed clock balance: rx_clk ungated registers at 235.2 ps, worst group 10.9 ps off before, 4.2 after, 0 groups still outside
   a2: Routed clock balance: 73 balance buffers given another master, 3 added, 1 removed
   a3: Routed clock balance: core_clk ungated registers at 324.6 ps, worst group 18.1 ps off before, 9.5 after, 9 groups still outside
   a3: Routed clock balance: rx_clk ungated registers at 233.2 ps, worst group 9.7 ps off before, 4.8 after, 0 groups still outside
   a3: Routed clock balance: 60 balance buffers given another master, 2 added, 15 removed

The groups still outside the window are gates that are late by 5.4 to 9.4
ps with their balance buffer at its fastest threshold, where taking the
buffer out would make them earlier by more than that, and early groups
where no change lands them nearer. Read again from the same lines of run
``route11``, which repeats attempt 3: seven of attempt 3's nine are
descriptor-queue gates, one is the shared buffer's ``u_gate_read_b_even``,
and one, ``gen_entry[18]`` of the descriptor queue, is 9.5 ps early once
its pad was removed. An earlier version of this record called all nine
descriptor-queue gates, late by 6 to 9 ps.

Attempt 2 meets the skew aim at SS and keeps every other figure of release
1.1 within a few tenths; its setup slack falls from +7.5 to +3.2 ps (the
worst path was not traced). Attempt 3 meets every aim: skew 31.7 ps at SS
and 31.6 at FF, ``clock_power_mw`` 5.59 (18% under release 1.0's 6.84),
118.8 mW in all, mean latency 301.4 ps, 670 hold buffers and no root chain;
its sign-off groups ``slack``, ``routing``, ``power`` and ``clocks`` pass,
with setup +11.9 ps and hold +2.7 ps. The rest of sign-off (deck, LVS,
IR drop, function and the ECO revision) was not run on it. Run
``route11`` built this flow again from an empty build folder and signed
off both revisions with every check (``route11.rst``).

Attempt 3's first run, with the repair stage of the second attempt alone,
read the same skew and power but missed hold at one endpoint: the scan
input ``u_front_end_core.u_crossbar_even.payload_half[10]$_DFF_P_/SI``,
from ``u_front_end_core.u_framer.tag_index[1]$_DFF_P_/QN``, read -5.3 ps at
FF in both modes, as the repair stage's own reading after its route did.

A second repair pass for hold
-----------------------------

A second pass of the repair stage, with ``repair_timing -hold`` as its edit
on the first pass's routed database (attempt 3b), changed no cell: on the
extracted wires the scan input read -5.3 ps, and once ``repair_timing`` had
estimated the nets again it read +3.1 ps and stopped. The pass wrote the
database back, and sign-off then read that endpoint at -14.2 ps at SS, -18.8
at TT and -20.8 at FF. The scan net ``_06432_`` between
``u_framer.tag_index[1]`` and ``u_crossbar_even.payload_half[10]`` had no
wire in that database, while its pins were as before: ``repair_timing`` had
tried a change there and undone it, and the undo took the wire with it. The
repair stage routes only the nets of cells that it sees changed, so that net
stayed open. The same pass with no edit at all, run on attempt 2's
database, read every figure as its input did. A query of every net of two or more pins finds none without a wire in the
release 1.1 database or in attempt 2's, and three in attempt 3's first
database (the scan net and the port nets ``switch_rd_slot[3]`` and
``switch_rd_slot[4]``), so attempt 3's first sign-off reading above was
taken on a database with three open nets.

Two changes follow, both in the flow since e408160, and attempt 3's last
run has them:

- The repair stage lists the nets that have a wire before its edits and
  routes again any that lost it.
- The second pass (``flow/hold_round.tcl``) no longer calls
  ``repair_timing``: it lists the endpoints under the hold margin on the
  extracted wires before any edit and gives each a delay cell of its own
  where setup allows, as the first pass does for input ports.

In attempt 3's last run the first pass found 64 nets without their wire
after its edits, the scan net among them, and routed them with the 124 that
it had changed; it read the scan input at -5.3 ps again, now with its wire.
The second pass then put delay cells on the three endpoints under the 3 ps
margin:

::

   Hold round: u_front_end_core.u_crossbar_even.payload_half[10]$_DFF_P_/SI -5.3 ps, setup slack 798.017456 ps, delay cell hold_round_1
   Hold round: u_back_end.u_read_port.request_slot[3]$_DFF_P_/D 2.2 ps, setup slack 108.999588 ps, delay cell hold_round_2
   Hold round: u_back_end.u_read_port.request_slot[4]$_DFF_P_/D 2.9 ps, setup slack 106.550438 ps, delay cell hold_round_3
   Changes: 3 cells added, 0 resized, 0 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 13 nets taken out, 0 nets found without their wire, 16 nets to route
   Timing after repair, func mode (ps, core_clk at 980 ps)
     slow         11.9          0.0        5.1          0.0
     typ         110.0          0.0        7.6          0.0
     fast        158.3          0.0        3.3          0.0

Its final database has no routed net without a wire.

The 943 ps revision on attempt 3
--------------------------------

``make eco NUM_CORES=12`` on attempt 3's last base (21:12 to 21:31), with
the repair stage of e408160:

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     slow        -25.1        -58.6        5.1          0.0
   ECO: 954 clock cells and 957 clock nets held
   ECO: 0 cells added (round limit 1029), SLVT 5.9% of 34306 cells (limit 32%)
   Changes: 0 cells added, 2 resized, 2 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 0 nets taken out, 8 nets found without their wire, 16 nets to route
   Timing after repair, func mode (ps, core_clk at 943 ps)
     slow          3.4          0.0        5.1          0.0
     typ          97.1          0.0        7.6          0.0
     fast        145.3          0.0        3.3          0.0

The round's ``repair_timing`` left eight nets without their wire, and the
repair stage routed them with the four that it changed; the ECO database
has no routed net without a wire. ``make check-eco``: added 0 (limit 1,029),
removed 0, resized 4, moved 0 (limit 1,715), ECO CHECK PASSED. ``signoff run
signoff/fdm_eco.toml --only slack,clocks,routing`` (twelve jobs): all three
pass, setup +3.4 ps and hold +2.7 ps. Since the base of this tree has fewer
cells than release 1.1's (34,306 against 34,581), the ECO configuration's
goals on added and moved cells are now set on 34,200 cells (1,026 and
1,710), under both allowances of this base.

What is left
------------

Attempt 3 is not a release: main at e408160 and after carries its flow, and
release 1.1 remains fe8e393 as built by ``route10``. A release with these
figures needs one ``make signoff`` of main from an empty build folder and
the release runs; until then the goals on skew and clock power in
``signoff/fdm.toml`` stay at release 1.0's figures. Not checked here: deck, LVS,
IR drop, function and the rest of sign-off on either revision of attempt 3, and the
surviving groups outside the 5 ps window (nine in attempt 3), which the
balance cannot reach with BUFx2 of three thresholds.
