Run route7: the clock nets' spacing rule off from the clock tree on
===================================================================

Run ``route7`` repeats ``route6`` (RTL of 62a90a7) with one change at the
clock-tree stage: the tree builder's double-spacing rule is taken off its
254 clock nets at the end of the stage (``flow/cts_finish.tcl``), so that
global and detailed routing never see it. It ran in a build folder of its
own, from the synthesis, floorplan and placement results of ``route6``,
whose stage hashes are the same. Its question: how much of the 4 h 47 min of
``route6``'s detailed routing the rule costs.

Why the rule
------------

Three measurements pointed at the rule:

- ``drt1``: on the first 30% of the first router pass, a copy without the
  rule took 10% less wall time and 19% less CPU, with a third fewer markers
  (2,061 against 3,101).
- ``route6``, repair stage: with the rule on, the incremental route's first
  pass took 31 to 34 minutes and its spacing markers never cleared; 471 of
  563 of them lay between a clock net and a supply rail.
- ``route6``, main route: the last 8 markers, which took passes 4 to 6 (85
  minutes, two of them on one thread), all lay in one spot of the descriptor
  queue, between signal wires and the root nets of two gated entry clocks
  that carry the rule (``route6.rst``).

Sign-off holds clock nets to the layers' own spacing; the wider spacing
bought coupling margin on the clock, which sign-off reads from the extracted
insertion delay and skew.

Clock tree and global route
---------------------------

The clock-tree stage is otherwise the same: 1,353 hold buffers after the
tree, as in ``route6``, and

::

   Clock routing rule taken off 254 nets

Global route (four threads), against ``route6``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route6``
     - ``route7``
   * - overflow
     - 0
     - 0
   * - resources used
     - 17.08%
     - 16.66%
   * - wire length
     - 539,485 um
     - 532,535 um
   * - setup WNS after the global-route repair (estimated)
     - +7.28 ps
     - +6.83 ps
   * - hold buffers added there
     - 78
     - 78

Detailed routing
----------------

The router ran at twelve threads to its own end condition, from 13:35 to
14:29, with another job beside it for part of the time: the sign-off run of
the ECO revision of ``route6`` (eleven jobs) during its first pass and a
third of its second.

.. list-table::
   :header-rows: 1

   * - pass
     - ``route6`` markers after it
     - ``route6`` elapsed
     - ``route7`` markers after it
     - ``route7`` elapsed
     - ``route7`` CPU time
   * - 0
     - 13,040
     - 50 min
     - 10,977
     - 19 min 42 s
     - 2 h 46 min
   * - 1
     - 1,754
     - 66 min
     - 1,166
     - 24 min 21 s
     - 3 h 17 min
   * - 2
     - 1,099
     - 51 min
     - 831
     - 5 min 0 s
     - 51 min
   * - 3
     - 29
     - 36 min
     - 8
     - 1 min 57 s
     - 19 min
   * - 4
     - 8
     - 32 min
     - 4 (one short and three end-of-line keep-outs, M2)
     - 8 s
     - 15 s
   * - 5
     - 8
     - 14 min
     - 0
     - 3 s
     - 3 s
   * - 6
     - 0
     - 38 min
     - 
     - 
     - 

::

   [INFO DRT-0199]   Number of violations = 10977.
   [INFO DRT-0267] cpu time = 02:46:21, elapsed time = 00:19:42, memory = 19254.09 (MB), peak = 21165.80 (MB)
   [INFO DRT-0199]   Number of violations = 1166.
   [INFO DRT-0267] cpu time = 03:17:03, elapsed time = 00:24:21, memory = 20063.23 (MB), peak = 23438.93 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:13:31, elapsed time = 00:51:14, memory = 19716.52 (MB), peak = 23438.93 (MB)

Detailed routing took 51 minutes and 7 h 14 min of CPU, against 4 h 47 min
and 35 h 8 min for ``route6``: a fifth of the CPU time, at a peak of 23.4
GB against 30.2 GB. The first pass left 16% fewer markers but cost 39% of
``route6``'s CPU time; every later pass cost less still, and no pass ran on
one thread. ``route6``'s figures came from a machine shared with other jobs
(``route6.rst``), which stretched its elapsed times but not its CPU time,
and the CPU time is what fell. So the clock nets' spacing rule was the main
cost of detailed routing, far more than ``drt1``'s measure on the first 30%
of the first pass showed; why it costs the router this much was not traced.
Total wire length after detailed routing: 449,996 um.

Repair stage
------------

The repair stage (025d657) read, on the extracted routed database:

::

   Timing as routed, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         17.7          0.0       -8.7         -8.7
     typ         106.6          0.0       -6.6         -8.6
     fast        152.3          0.0       -7.2        -24.5

It put delay cells on five pins that input ports reach, and repair_timing
added one hold buffer (``route6``: six and 182):

::

   Hold from a port: u_back_end.u_descriptor_queue.gen_entry[76].descriptor[11]$_DFF_P_/SI -2.9 ps, setup slack 274.205658 ps, delay cell hold_leftover_1
   Hold from a port: gen_lane[2].u_lane_write.data[0]$_DFF_P_/SI -8.7 ps, setup slack 351.717560 ps, delay cell hold_leftover_2
   Hold from a port: u_phy_input.lane_start[7]$_DFF_P_/D -7.2 ps, setup slack 445.506256 ps, delay cell hold_leftover_3
   Hold from a port: u_phy_input.lane_start[2]$_DFF_P_/D -6.2 ps, setup slack 442.163910 ps, delay cell hold_leftover_4
   Hold from a port: u_phy_input.lane_start[0]$_DFF_P_/D 1.5 ps, setup slack 441.129425 ps, delay cell hold_leftover_5
   Hold from ports: 5 delay cells
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Routing: wires of 52 nets taken out, 100 nets to route

Its incremental route ended with no router markers, for the first time in
this flow (``route6``: 46 and 84 left), after four passes (366, 30, 18, 0),
in 24 min 34 s and 4 h 20 min of CPU; the first pass alone took 11 minutes.
After repair:

::

   Timing after repair, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         17.7          0.0       10.6          0.0
     typ         106.6          0.0        6.6          0.0
     fast        152.3          0.0        2.9          0.0

The whole stage took 33 minutes (14:29 to 15:02) at fourteen threads,
beside the ECO sign-off run of ``route6`` (three jobs) and, from 14:51, a CI
dry run.

Sign-off
--------

The final stage took 6 minutes. ``signoff run signoff/fdm.toml`` (fourteen
jobs, not recorded, from the build folder of the run, where no lock is
found to compare):

::

   SIGNOFF FAIL fdm (not signed off): 27 passed; failed: electrical; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail slew/func/FF: 8 pins over; worst _29191_/B2 0.3238 ns (at most 0.32), _30647_/A2 0.3238 ns (at most 0.32)
   fail slew/shift/FF: 8 pins over; worst _29191_/B2 0.3238 ns (at most 0.32), _30647_/A2 0.3238 ns (at most 0.32)

Everything else passes: setup +17.5 ps at SS, hold +10.8 / +6.7 / +2.9 ps at
SS / TT / FF, IR drop 1.78% / 2.14%, routing, LVS and the deck (31,872
markers in the stock rules, none beyond them), power 120.2 mW at TT. Cell
area 5,794.4 um2, wire length 450,018 um, 35,667 placed cells. Against
``route6 repaired 4``, the clock reads a mean ``core_clk`` latency of 397.3
ps at SS (374.1) and a skew of 48.6 ps (41.5); clock slew 41.5 ps.

The eight pins are 0.02 to 1.2% over the 320 ps limit, at FF only. The two
worst are loads of ``net5875``, driven by the placement buffer
``place5894`` (BUFx10) with 84 loads (76.8 fF); the nets of the other six
were not traced. The flow's own timing of the final database, with its
extraction, reads the same figure at its fast corner and passes at the slow
one:

::

   Pin _29191_/B2 ^ (corner slow)
   max slew  320.00
   slew      312.06
   Slack       7.94 (MET)

   Pin _29191_/B2 ^ (corner fast)
   max slew  320.00
   slew      323.85
   Slack      -3.85 (VIOLATED)

So the slew grows on the routed wire past what the placement and
global-route repairs left (they aim at 80% of the limit on estimated
wires), and the repair stage repairs hold and setup on the extracted wires
but not slew. A first probe of ``report_check_types -max_slew -violators``
without a corner listed nothing, which hid this for a while; a probe of
repair_design on the repaired database stopped on ``RSZ-0074`` (no global
route for a net) after ``global_route -start_incremental``, so a slew
repair in the repair stage is still to be written and tried.

Status
------

``route7`` shows that without the clock nets' spacing rule detailed routing
takes 51 minutes and the repair stage's route converges to no markers, and
that the base then passes every sign-off check but slew at eight pins. With
it, one ``make signoff`` would take about 33 min to global route, 51 min of
detailed routing, 33 min of repair, 6 min final, about 21 min of sign-off,
12 min of own checks and views, then the ECO round and its sign-off (about
1 h 30 min on ``route6``): about 4 h in all, against about 8 h 10 min for
``route6``. No ECO round was run on ``route7``.
