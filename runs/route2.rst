Run route2: first routed database and the first whole sign-off run
===================================================================

Run ``route2`` is the flow of c3a7810 (RTL of 62a90a7): the ``route1``
placement and tree with one free site beside every cell, global routing with
50% of M2 and 35% of M3 kept free, and two detailed-routing passes. Placement
and the tree ran at six threads, detailed routing at fourteen.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route1``
     - ``route2``
   * - setup WNS after placement, ideal clocks (ps)
     - +39.1
     - +41.8
   * - global routing: M2 demand, overflow
     - 155,695, 0
     - 133,017, 0
   * - setup / hold WNS after repair at global route (ps)
     - +5.3 / +5.0
     - +4.2 / +5.0
   * - detailed-routing violations after the first pass
     - 18,253 (38 min at 8 threads)
     - 14,612 (25 min at 14 threads)
   * - after the second pass
     - 3,707 (64 min)
     - 2,482 (40 min)
   * - instances with taps, area of cells and macros (um2)
     - 45,286, 20,696
     - 45,560, 20,722

The violations left after the second pass, from the router:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   CutSpcTbl            0      0      0      0     77      0
   Metal Spacing       18     47      0    334      0     86
   Short                0     79      1     52      0     28
   eolKeepOut           0    711      0     66      0     86
   [INFO DRT-0199]   Number of violations = 2482.

Sign-off
--------

The whole ``signoff run`` on this database is summarised in
``signoff_route2.rst``, and every item that failed stands in
``signoff/pending`` with its figure.

The worst setup path at SS in ``func`` is the descriptor queue's head select,
from the read pointer through the 79-entry multiplexer into the output buffer,
with 8.6 ps to spare:

::

   Startpoint: u_back_end.u_descriptor_queue.read_pointer[5]$_SDFFE_PN0P_
   Endpoint: u_back_end.u_descriptor_queue.present[4]$_DFF_P_
      0.4106 ^ .../read_pointer[5]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.5176 ^ .../read_pointer[5]$_SDFFE_PN0P_/QN
      0.7348 ^ place6018/Y (BUFx6f_ASAP7_75t_L)     fanout 38
      0.8740 ^ _30444_/Y (OA33x2_ASAP7_75t_R)
      1.2926 v .../u_ready_select/_087_/Y (AO21x2_ASAP7_75t_SL)
      1.3038   data arrival time
      0.0086   slack (MET)

The tree builder put nine BUFx12f delay buffers at the root of ``core_clk``
(``delaybuf_37`` to ``delaybuf_45``, 190 ps), to match the ungated registers
to the branches behind the clock gates.
