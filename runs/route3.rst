Run route3: why detailed routing of route2 was slow
====================================================

Run ``route2`` left 2,482 router markers after two detailed-routing passes of
25 and 40 minutes at fourteen threads, while global routing used only 17% of
the derated resources. The first pass ended with 14,612 markers:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    234      0    186      0
   EOL                  0      0    662      0    107      0     69      0     20
   Metal Spacing       46      0    278      0    824      0    408      0    158
   Recheck             13      0   2590      0   1677      0    417      0     66
   Short                0      1    844     28    256     20    250     15     96
   eolKeepOut           0      0   4215      0    374      0    466      0     82
   [INFO DRT-0267] cpu time = 04:36:49, elapsed time = 00:24:44, memory = 22470.93 (MB)

We read the router's marker report (``5_route_drc.rpt``, 1,970 markers after
the second pass) against the cells, the supply shapes and the hold buffers of
the ``route2`` database.

Where the markers are
---------------------

- By place. One 20 x 20 um bin south of the die's centre (x 120 to 140 um,
  y 40 to 60 um) held 300 markers, and its neighbours 100 to 140. The bins
  there are 50 to 68% full of cells, against about 20% elsewhere.
- By cell. Per 100 instances, the M2 markers inside a cell's outline were 53
  for OA33x2, 43 for AO221x1, 23 for AO222x2, 19 for OA222x2 and 18 for
  AOI22x1, against 4.0 for the scan flop SDFHx1, 0.3 for the hold cell
  HB4xp67, 7.8 for the clock gate and 1 to 3 for most other cells. These
  five masters crowd their pins on M1.
- By grid. Taken modulo the 5.4 um pitch of the M5 straps, the M2 and M3
  end-of-line and short markers stand 2.5 times as dense under the straps as
  elsewhere (205 of 1,131 in the two 0.27 um bins under them). Each strap
  carries an M2-to-M5 via stack at every other row, whose M3 pad is 90 nm wide
  and blocks about three M3 tracks.

Why the south centre is full
----------------------------

The bin at the south centre held 281 scan flops, 165 hold cells, 121 clock
buffers and 71 clock gates: the descriptor queue and its 79 gated branches.
Hold repair had put in 3,600 HB4xp67 cells, 3,000 um2 of them. 2,852 of them
drive the scan input (SI) of a scan flop. The chains were stitched by
location alone, so a shift hop often joins two registers behind different
clock gates:

.. list-table::
   :header-rows: 1

   * - scan hop
     - with a hold cell
     - without
   * - both registers behind the same clock gate (or both ungated)
     - 9
     - 3,908
   * - registers behind different clock gates
     - 2,842
     - 977

A shift hop between branches sees their skew (up to 57 ps at the slow
corner), so three quarters of them needed delay.

Deck markers on the grid
------------------------

Of the 63 deck markers in the seven classes that a stock block does not
show, M4.AUX.3 (10) and M4.S.1 (12) lie within 0.1 um of an M5 strap, that
is on the M4 pads of the via stacks. The other 41 (M4.S.2, M5.S.2, M6.S.2,
V4.S.1-2-3, V5.S.1-2-3) lie away from every supply shape and belong to the
signal wires that the router left unfinished.

Fixes
-----

- Scan chains keep the registers of one clock gate together
  (``flow/scan_stitch.tcl``). The registers of each gated branch form one
  unit; units are sorted by height and cut into bands of equal length, and a
  unit is walked by nearest neighbour.
- The five crowded masters get two free sites on each side instead of one
  (``flow/pin_access.tcl``, sourced before every legalisation).
- The core grid's M5 straps run at 10.8 um (``grid1.rst``), which halves the
  via stacks.
- Repair aims at 80% of each slew limit (``SLEW_MARGIN = 20``), for the
  scan-enable tree.
- Detailed routing runs to the router's own end condition.

First attempt
-------------

The first run with the chains kept by gate and the padding (``route3``, the
``route2`` grid, chains ordered by x within each unit) inserted 46 hold
buffers after the tree, against 3,600. But its placement HPWL rose from
367,275 to 419,095 um: the SI nets alone went from 65,880 to 95,730 um,
because several gated branches are taller than a chain's band (the 256
read registers of one bank span 38 x 82 um) and an order by x zigzags through
them. Global routing converged only after extra iterations, and after repair
at global route (414 buffers in 161 nets) its incremental run failed with
congestion at the north edge above the route table:

::

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

So each unit is now walked by nearest neighbour, and the chains are cut into
bands of equal length (the first attempt's chains ran from 299 to 746 flops).
