Run route5: M2 kept for pin access at global route
==================================================

The M2 end-of-line keep-outs that lead the router's first pass in ``route2``
and ``route4`` lie inside the cells' outlines (699 of 711 in ``route2``), on
the middle M2 tracks of the row (0.11 to 0.16 um above the row's foot, where
the cells' pin-access stubs sit), not at the cell edges or in the padding
gaps. So routing wires that global routing sent along M2 over the cells meet
the cells' own M2 access there.

Run ``route5`` takes the placement and clock tree of ``route4`` and global
routes again with M2 at 0.70, M3 at 0.45 and M4 to M7 at 0.15 (from 0.50,
0.35 and 0.25), then runs two router passes at fourteen threads. For part of
the first pass another six-thread job shared the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route4``
     - ``route5``
   * - global routing: M2 demand, total wirelength, overflow
     - 137,055, 541,196 um, 0
     - 84,226, 539,485 um, 0
   * - router markers after the first pass
     - 14,100 (40 min at 8 threads)
     - 13,040 (33 min at 14 threads)
   * - of them M2 end-of-line keep-outs, M2 shorts
     - 4,200, 894
     - 3,561, 538
   * - after the second pass
     - 2,102 (53 min at 8 threads)
     - 1,754 (38 min at 14 threads)

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    304      0    170      0
   EOL                  0    429      0     54      0    109      0     19
   Metal Spacing       38    198      0    367      0    517      0    143
   Recheck              9   2352      0   1510      0    530      0    158
   Short                0    538     22    143     11    329     21    112
   eolKeepOut           0   3561      0    226      0    620      0     88
   [INFO DRT-0267] cpu time = 04:56:50, elapsed time = 00:32:43, memory = 22750.01 (MB)

Taking M2 away from global routing moved some markers to M4 and cut the M2
ones by 15 to 40%. After the second pass 1,754 markers were left, 17% fewer
than in ``route4`` and 29% fewer than in ``route2``, so the flow keeps these
layer adjustments (``flow/route_layers.tcl``). The first pass still ends with
about 13,000 markers.
The first-pass count has now stayed between 13,000 and 14,600 across the
hold-cell, padding, grid and layer changes (``route2``, ``route4``,
``route5``); only the global one-site padding of ``route2`` moved it (from
18,253). What sets it, and why each pass takes 30 to 50 minutes, is still
open.
