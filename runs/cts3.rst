Run cts3: clock tree and global route on the place2 placement
============================================================

Run ``cts3`` took the same RTL and placement settings as ``place2`` (RTL of
62a90a7, flow of db24997) through the clock tree and global routing, with
four threads for the tree and eight for global routing.

Changes since cts2
------------------

- Leaf nets that left a register above 45 ps of clock slew at SS are cut in
  two by location, the far half getting its own driver fed from the same
  net. Three to five such nets existed, with up to 86 ps at SS and about
  80 ps at TT before the split.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) and
  routed on the platform's clock layers from M4 up. In cts2 they were held
  to M5 to M7, which crowded the gated nets of the descriptor queue.

Clock tree
----------

The tree builder alone (no balancing, run with the hooks off) left the
``core_clk`` registers between 416 and 485 ps at SS. The balancing pass then
moved 93 gated groups with delay buffers and took 23 out again:

::

   Clock balance pass 5: worst group 19.5 ps off, 93 delay buffers in, 23 out
   Clock balance: core_clk ungated registers at 452.7 ps
   Clock balance: rx_clk ungated registers at 281.8 ps

Register clock arrivals at SS after repair, from a report of the tree's
database with the clock wires estimated on M5:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - min (ps)
     - median (ps)
     - max (ps)
   * - ``core_clk`` ungated
     - 1,195
     - 442.5
     - 452.4
     - 472.2
   * - ``core_clk`` gated
     - 5,701
     - 439.1
     - 452.9
     - 481.4
   * - ``core_clk`` SRAMs
     - 13
     - 369.1
     - 382.5
     - 394.6
   * - ``rx_clk`` ungated / gated
     - 277 / 1,024
     - 274.6 / 279.0
     - 281.0 / 288.3
     - 302.7 / 293.3

The SRAMs are clocked about 70 ps ahead of the registers on purpose (their
views ask for 50 ps of hold). Clock-pin slew at SS is 41.5 ps at most. The
flow's ``report_clock_skew`` still prints 213 ps for ``core_clk``: it pairs
clock-gate pins, which sit at the top of their branches, with registers.

Repair after the tree inserted 3,551 hold buffers (3,761 endpoints, mostly
scan inputs behind the free scan enable) and resized two cells for setup.
The report then read setup WNS +0.4 ps, TNS 0 and hold WNS +3.6 ps, with
37,778 instances without taps.

The flow's own metrics for the tree step of this run read setup WNS
-390.7 ps and hold WNS -433.7 ps, the same figures as the ``cts2`` row. With
``SKIP_CTS_REPAIR_TIMING`` those metrics are taken before the post-tree hook
balances the branches and repairs timing, so the ``cts2`` row's timing
figures describe the raw tree, not the repaired one.

Global route
------------

Global routing converged after seven extra iterations with no overflow and
15% of the derated resources in use (515,819 um of wire). Repair at global
route then fixed one setup endpoint and 274 hold endpoints (266 buffers).
The descriptor queue stays at the south centre (x 100 to 162 um, y 43 to
69 um). It is not moved and its clock gates are not merged, since its gated
nets no longer crowd the routing.

Not checked
-----------

Detailed routing was not run from this database; the committed flow's full
run follows as ``route1``.
