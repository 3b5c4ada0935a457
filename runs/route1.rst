Run route1: first detailed route, stopped
=========================================

Run ``route1`` took the committed flow of db24997 (RTL of 62a90a7) from
synthesis through the clock tree and global routing at eight threads, and then
into detailed routing. The clock tree and global route repeated ``cts3``
exactly (same balancing lines, same 3,551 hold buffers). After repair at
global route the flow reported setup WNS +5.3 ps and hold WNS +5.0 ps at 980
ps, with 45,286 instances including taps.

Detailed routing
----------------

The first pass of the detailed router took 38 minutes (4 h 41 min of CPU)
and left 18,253 violations, most of them on M2 near cell pins:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Short                0   1513     66    523     24    260
   eolKeepOut           0   5280      0    723      0    564
   Metal Spacing       52    403      0   1124      0    461
   [INFO DRT-0199]   Number of violations = 18253.

The second pass took 64 minutes and left 3,707. The third was still at 3,293
after 30 minutes, and the run was stopped there, since at about an hour a
pass it would not have finished in the time left for a sign-off run.

Diagnosis
---------

- Global routing saw the block as easy (15% of the derated resources, no
  overflow), because the platform takes the same 25% off every layer. The
  detailed router's trouble is local: end-of-line keep-outs and shorts at
  cell pins on M2, in the densest standard-cell areas.
- The cells were placed abutting, at a target density of 0.60.

Fix for the next run
--------------------

- One free site on each side of every cell in global and detailed placement
  (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``..._DETAIL_PLACEMENT`` = 1).
- Global routing keeps 50% of M2 and 35% of M3 free (25% above), so that
  longer wires go up. With both changes global routing moved 15% of the M2
  demand to M4 and M5 (M2 demand 155,695 to 133,017) and still had no
  overflow.
- The detailed router stops after its first two passes
  (``DETAILED_ROUTE_END_ITERATION`` = 1, which counts from 0), so that a
  routed database exists in time for the first whole sign-off run. The violations left are listed by
  sign-off. This is a step for the first pass only, not the closing setting.

Not checked
-----------

No routed database was written, so nothing after global routing was
measured in this run.
