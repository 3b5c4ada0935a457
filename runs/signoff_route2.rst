Sign-off run on route2
======================

The whole ``signoff run signoff/fdm.toml --record`` on the database of run
``route2`` (flow of c3a7810, RTL of 62a90a7), both modes at SS, TT and FF,
took 15 minutes on 14 jobs. Its figures are in ``runs/signoff.csv``.

::

   SIGNOFF FAIL fdm (not signed off): 21 passed; failed: structure, routing,
   ir, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause as far as known
   * - design, bench, coverage, mutants, gatesim
     - pass (gate simulation 24 of 24 on the synthesized and final netlists)
     - 
   * - size, equiv, rtl, crossings, placement, macros, grid, power
     - pass
     - 
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass (clock skew 57 ps, port skew 23 ps, clock-pin slew 59.1 ps at TT)
     - 
   * - structure
     - fail: ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant
     - the port answers only OKAY or SLVERR; listed under ``[[allow]]``
       since, and ``--only structure`` then passed
   * - slack
     - setup +8.6 ps at SS; hold -6.3 ps at FF, -4.4 ps at TT
     - one input, ``phy_lane_start[0]``, into its first register
   * - electrical
     - 12 pins at 0.3297 ns slew against 0.32 ns, both modes at SS
     - the ``scan_en`` tree to the descriptor-queue clock gates
   * - routing, lvs, drc
     - 1,678 router markers, 84 shorts in the trace, 63 deck markers in 7
       classes that stock blocks do not have
     - detailed routing stopped after two passes
   * - ir
     - VDD 5.84%, VSS 4.95% (limit 3%) at the lane buffers
     - each lane buffer is counted at 7.1 mW (Liberty's 5.6 mW plus the
       limits' 1.5 mW); the south band of cells reads 3.0 to 3.9%

Power at TT on the workload run is 120.9 mW, of which 98.5 mW is the macros
(the limits' 39 mW added to their Liberty power), 7.3 mW the clock network
and 1.7 mW leakage.

No failing item calls for an RTL change: the failures are in routing, in
repair margins and buffering, and in the power figures of the analysis.
Every failing item stands in ``signoff/pending``.

A second whole run on the same database, with the ``[[allow]]`` entry and
``signoff/pending`` in place, ended:

::

   SIGNOFF OPEN fdm (not signed off): 23 passed; open: routing, ir, drc, lvs,
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and its ``record`` check matched ``runs/signoff.csv`` (21 of 21 items).

Not run
-------

The run had no ``[frozen]`` table, no ``[[rebuilt]]`` views and no
``[[fault]]`` entries, so those checks were not applicable. The kit has no
antenna rules.
