Run route6: one make signoff from an empty build folder
======================================================

Run ``route6`` is ``make signoff NUM_CORES=14`` on a clean checkout of
73f4892 with an empty ``build/``, started at 22:27. Every stage ran at
fourteen threads. The placement, tree and global route are those of
``route4`` and ``route5`` again (1,353 hold buffers after the tree, 539,485 um
of global wire, no overflow), and the first two router passes ended with
exactly the markers of ``route5``, so the flow repeats at a fixed thread
count.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis and floorplan
     - 22:31
     - 4 min
   * - placement
     - 22:43
     - 12 min
   * - clock tree
     - 22:52
     - 9 min
   * - global route with repair
     - 23:00
     - 8 min
   * - detailed route
     - 03:52
     - 4 h 47 min

Detailed routing
----------------

The router ran to its own end condition, without a pass cap:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - elapsed
     - CPU time
   * - 0
     - 13,040
     - 50 min
     - 7 h 11 min
   * - 1
     - 1,754
     - 66 min
     - 9 h 57 min
   * - 2
     - 1,099
     - 51 min
     - 6 h 2 min
   * - 3
     - 29
     - 36 min
     - 3 h 29 min
   * - 4
     - 8
     - 32 min
     - 33 min
   * - 5
     - 8
     - 14 min
     - 14 min
   * - 6
     - 0
     - 38 min
     - 7 h 42 min

::

   [INFO DRT-0199]   Number of violations = 29.
   Viol/Layer          M2     M3     M4
   EOL                  0      0      1
   Metal Spacing        3      9      3
   Recheck              4      2      0
   Short                0      0      1
   eolKeepOut           3      0      3
   [INFO DRT-0267] cpu time = 03:29:20, elapsed time = 00:35:46, memory = 24789.85 (MB), peak = 30158.75 (MB)
   [INFO DRT-0199]   Number of violations = 8.
   Viol/Layer          M2     M3     M4
   Metal Spacing        1      5      2
   [INFO DRT-0267] cpu time = 00:32:55, elapsed time = 00:32:20, memory = 24789.85 (MB), peak = 30158.75 (MB)
   [INFO DRT-0195] Start 5th guides tiles iteration.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 35:08:12, elapsed time = 04:47:11, memory = 24664.20 (MB), peak = 30158.75 (MB)

So the current flow routes to zero router markers, in seven passes, against
1,509 markers after three passes in ``route4``. Two things set the time:

- The first three passes took 50 to 66 minutes each, against 33 and 38
  minutes for the same two first passes of ``route5``, whose figures they
  repeat to the marker. CPU time grew in the same ratio (7 h 11 min against
  4 h 57 min for pass 0), so each worker ran slower, not fewer at a time. Two
  other jobs shared the machine during these passes: the clock-tree
  experiment of ``cts4`` at two threads and a CI dry run at the lowest
  priority, which took the machine past its fifteen cores at times.
- In passes 4 and 5 the router works on the last few markers one worker at
  a time: pass 4 spent 33 minutes of CPU in 32 minutes and pass 5 14 in 14,
  both leaving 8 markers. Pass 6 (the router's "stubborn tiles" pass) ran
  at fourteen threads again and cleared them in 38 minutes. A profile of pass 5
  (perf, 30 s) shows one thread, 27% of it in the spacing lookup
  ``frLayer::getMinSpacingValue``, the rest in the maze search and cost
  updates of that worker. The marker file that the router wrote after pass
  5 (``5_route_drc.rpt-5.rpt``, the flow's report every fifth pass) shows
  where the last 8 markers lay: all in one spot of 1.5 x 3 um at (133, 48)
  um in the descriptor queue, each a metal spacing marker on M2, M3 or M4
  between a signal wire and the root net of a gated entry clock, which
  carries the tree's double-spacing rule:

  ::

     violation type: Metal Spacing
       srcs: net:_03785_ net:clknet_0_u_back_end.u_descriptor_queue.gen_entry\[57\].entry_clk
       bbox = (133.0020, 48.1190) - (133.0200, 48.1470) on Layer M3
     violation type: Metal Spacing
       srcs: net:net7160 net:clknet_0_u_back_end.u_descriptor_queue.gen_entry\[36\].entry_clk
       bbox = (133.2540, 47.9470) - (133.2720, 48.2630) on Layer M3

  So the clock nets' spacing rule cost passes 4 to 6, 85 minutes of the
  route (``route7`` takes it off at the clock-tree stage).

Repair stage
------------

The repair stage's own check session extracted the routed database and
reported, in ``func`` mode:

::

   Timing as routed, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         14.7          0.0       -6.7         -6.7
     typ         101.7          0.0       -6.4         -7.3
     fast        148.8          0.0       -7.7        -56.2

Repair found 187 hold endpoints (3 ps margin), most of them data inputs of
the shared buffer's SRAMs, added 109 hold buffers (185 cells in all), moved
none, and took the wires of 188 nets out for an incremental route of 558
nets. That route did not converge. Three attempts were made:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - first pass
     - markers after passes 0, 1, 2
   * - 1
     - as committed in 73f4892
     - 31 min
     - 754, 608, 601 at 40% of pass 3 (stopped)
   * - 2
     - wires of 504 more nets that cross the new cells taken out
     - 34 min
     - 1,834 (stopped in pass 1)
   * - 3
     - the clock nets' non-default rule taken off before the route
     - 12 min
     - 203, 53, 46

The marker report of attempt 2's second pass showed the cause. Of its 563
spacing markers, 471 lay between a clock net and a supply rail, on M1 and M2
at the clock pins of registers and gates:

::

   violation type: Metal Spacing
     srcs: net:VDD net:clknet_0_u_phy_input.gen_lane\[1\].data_clk
     bbox = (18.7060, 15.9390) - (18.7430, 15.9660) on Layer M2

The tree builder gives its 254 clock nets a rule of double spacing. The
main route ended with no markers under that rule. The incremental route
checks the routed clock wires against it again on reading the database,
finds their pin access too close to the rails, and does not reroute them,
so the same 106 M1 and about 450 M2 markers came back in every pass.
Sign-off holds those nets to the LEF's spacing (its routing check notes
this), and the deck has no such rule either. Attempt 3 takes the rule off
every net before routing; the wires keep the spacing they were routed with.
The first pass then took 12 minutes instead of 31 to 34, at the same
thread count.

Attempt 2's extra wires made things worse, not better (1,834 markers after
the first pass), and were dropped. Attempt 3 also joins the new cells to the
supply nets before routing and writes the router's marker report after every
pass. It stopped the router once on a pin without access (DRT-1231, on the
scan enable of one descriptor-queue register beside a new hold buffer), took
that net's wire out and routed again, as the stage provides.

The router still ended with 46 markers, which it stopped working on after
the second pass (each later pass took no CPU time): 20 shorts, 24 M2 and M4
end-of-line keep-outs and 2 spacing markers, at the SRAM data-input pins of
``u_bank_b_odd`` and ``u_bank_a_even`` where most hold buffers went, at one
descriptor-queue net and along the west edge (``scan_in[13]`` against
``scan_out[5]`` and ``scan_out[7]`` on M3). So the repaired database is not
clean. After repair, the stage's own extraction reads:

::

   Timing after repair, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         14.7          0.0        7.6          0.0
     typ         101.8          0.0        1.1          0.0
     fast        148.8          0.0       -7.7         -7.7

One endpoint still misses at FF by 7.7 ps.

Attempt 4 (025d657, this session, 11 threads) first gives a delay cell to
each pin that an input port reaches with hold slack under the 3 ps margin
and at least 100 ps of setup slack, read on the extracted wires, and only
then runs repair_timing. Attempt 3 had looked for such pins after
repair_timing and found none: a probe on the routed database showed that
once repair_timing had run, the port net of ``phy_lane_start[7]`` read 16.5
fF instead of the extracted 6.3 fF and its path +13.2 ps, with no cell kept
on it. Put in with ``insert_buffer`` before repair_timing, the first cell
stopped the tool (SIGFPE in ``dpl::Opendp::pointOffMacro``, called from the
buffer's legalization), so the stage makes the cell through the database and
lets its legalization place it. The stage's log:

::

   Hold from a port: u_back_end.u_descriptor_queue.gen_entry[76].descriptor[11]$_DFF_P_/SI 2.0 ps, setup slack 267.268646 ps, delay cell hold_leftover_1
   Hold from a port: u_phy_input.lane_start[7]$_DFF_P_/D -7.7 ps, setup slack 440.995728 ps, delay cell hold_leftover_2
   Hold from a port: u_phy_input.lane_start[2]$_DFF_P_/D -7.3 ps, setup slack 437.372253 ps, delay cell hold_leftover_3
   Hold from a port: gen_lane[2].u_lane_write.data[0]$_DFF_P_/SI -6.7 ps, setup slack 350.489960 ps, delay cell hold_leftover_4
   Hold from a port: u_phy_input.lane_start[0]$_DFF_P_/D 0.7 ps, setup slack 438.233124 ps, delay cell hold_leftover_5
   Hold from a port: u_phy_input.lane_valid[0]$_DFF_P_/SI 1.3 ps, setup slack 338.049255 ps, delay cell hold_leftover_6
   Hold from ports: 6 delay cells
   [INFO RSZ-0046] Found 182 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 182 hold buffers.
   Routing: wires of 208 nets taken out, 584 nets to route

repair_timing then added 182 hold buffers, not 109 as before, for reasons
not read. The incremental route stopped once on the same DRT-1231 pin as
attempt 3 and routed again; its passes left 382, 99, 88 and then 84
markers, and it gave up on those 84 after the fourth pass (28 minutes for
the route, 4 h 4 min of CPU): 31 shorts, 42 end-of-line keep-outs, 3
end-of-line spacing, 5 metal spacing, 2 cut spacing and 1 cut short, on M2
to M5, most on the write-data nets of ``u_bank_b_odd`` and
``u_bank_a_even`` and on descriptor-queue nets. After repair, the stage's
own extraction reads:

::

   Timing after repair, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         14.7          0.0        9.0          0.0
     typ         101.8          0.0        8.3          0.0
     fast        148.8          0.0        3.0          0.0

Sign-off's routing, LVS and deck checks pass on this database
(``signoff_route6.rst``), so the 84 markers are again the router's own.

Status
------

The run reached GDS and the whole sign-off run over two sessions, with the
repair stage run three times. Sign-off's figures for the routed database and
for the repaired one are in ``signoff_route6.rst``: every check passes on
both but hold, which misses at one endpoint after repair. Stage times of the
last attempt, at 14 threads: repair 38 minutes (25 of them in the
incremental route, with one restart after DRT-1231), final stage with GDS 9
minutes, the whole sign-off run 18 minutes. With the 33 minutes to global
route and 4 h 47 min of detailed routing, one ``make signoff`` of this flow
takes about 6 h 30 min before the ECO rounds, against the four hours it must
fit.
