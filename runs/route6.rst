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
     - see below
     - over four hours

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

So the current flow routes: 29 markers after four passes, 8 after five,
against 1,509 after three in ``route4``. Two things set the time:

- The first three passes took 50 to 66 minutes each, against 33 and 38
  minutes for the same two first passes of ``route5``, whose figures they
  repeat to the marker. CPU time grew in the same ratio (7 h 11 min against
  4 h 57 min for pass 0), so each worker ran slower, not fewer at a time. Two
  other jobs shared the machine during these passes: the clock-tree
  experiment of ``cts4`` at two threads and a CI dry run at the lowest
  priority, which took the machine past its fifteen cores at times.
- From pass 4 on, the router works on the last few markers one worker at a
  time: pass 4 spent 33 minutes of CPU in 32 minutes. A profile of pass 5
  (perf, 30 s) shows one thread, 27% of it in the spacing lookup
  ``frLayer::getMinSpacingValue``, the rest in the maze search and cost
  updates of that worker. Where these last markers lie has not been read
  yet; the router writes its marker file only at its end.

Status when the work landed
---------------------------

The router was in its pass 5 (the sixth) with 8 markers at 03:15, four and a quarter
hours into detailed routing. The repair stage, the final stage, the whole
sign-off run and the own checks of ``make signoff`` had not started, so this
run gives no routed IR, LVS, DRC, hold or slew figures, and the time of a
whole ``make signoff`` is still not known. It is at least 4 h 50 min on this
machine as it ran, beyond the four hours it must fit in.

The IR check was tried on the clock-tree database of this run to get an
early figure; it needs routed nets and stopped there
(``extraction found no routed net``), so no IR figure comes from it.
