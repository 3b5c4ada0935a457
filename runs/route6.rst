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
  updates of that worker. Where the last 8 markers lay was not read: the
  router writes its marker file only at its end, and then it was empty.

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

Repair then found 187 hold endpoints (3 ps margin), added 185 cells (109 of
them hold buffers), moved none, and took the wires of 188 nets out for the
incremental route of 558 nets, whose first pass was running when the work
landed.

The IR check was run on a copy of the routed database (``signoff run
--only ir``) and could not count it:

::

   error run: the current of wire8635, load_slew8636, wire8637 and 92 more
   cannot be counted, since their supply pins are on no supply net

These 95 are the buffers that repair added at global route. Their supply
pins are joined only by the ``global_connect`` of the repair and final
stages, so the routed database is not a complete input for IR, and no IR
figure of the current grid on a routed database exists yet.

Status when the work landed
---------------------------

Detailed routing ended at 03:52 with no router markers, 5 h 25 min after
the start of ``make signoff``. The repair stage was in its incremental route
and the final and sign-off stages and the own checks had not run when the
work landed, so this run gives no sign-off figures, and a whole ``make
signoff`` takes well over the four hours it must fit in: detailed routing
alone took 4 h 47 min as run here.
