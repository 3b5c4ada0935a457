Runs
====

Each row is one run of the flow. Timing is at the slow corner at 980 ps, from
the flow's own report at the stage reached (ideal clocks before the clock
tree). Area is the standard-cell area. A record of each run that decided
something is beside this file, with the run time of ``make signoff``
(``runtime.rst``) and the CI dry runs (``ci_runs.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells (no taps)
     - area (um2)
     - record
   * - ``place1``
     - RTL of 07e257e
     - placement
     - -121.8 (crossings unconstrained), -37.6 on ports
     - -6,983
     - -12.4 (before the tree)
     - not routed
     - not routed
     - 31,590
     - 5,326
     - ``place1.rst``
   * - ``place2``
     - 62a90a7
     - placement
     - +39.1
     - 0
     - -12.3 (before the tree)
     - not routed
     - not routed
     - 32,760
     - 5,571
     - ``place2.rst``
   * - ``cts1``
     - RTL of 07e257e
     - clock tree (hold repair stopped, RSZ-0060)
     - not reported
     - not reported
     - hold TNS -56 ns before repair
     - not routed
     - not routed
     - 8,124 hold buffers when stopped
     - 
     - ``cts1.rst``
   * - ``cts2``
     - 62a90a7 with the clock hooks in development
     - global route (not converged)
     - -390.7 (after the tree)
     - -234,853
     - -433.7
     - overflow left after 90 extra iterations
     - not routed
     - 41,334 instances with taps
     - 5,848
     - ``cts1.rst``
   * - ``cts3``
     - RTL of 62a90a7, flow of db24997
     - global route (converged)
     - +0.4 (after the tree, M5 clock estimate)
     - 0
     - +3.6 (after repair)
     - 0
     - not routed
     - 37,778 instances without taps
     - 
     - ``cts3.rst``
   * - ``route1``
     - db24997
     - detailed route, third pass (stopped)
     - +5.3 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 18,253 after the first pass, 3,707 after the second
     - 45,286 instances with taps
     - 20,696 (with macros)
     - ``route1.rst``
   * - ``route2``
     - c3a7810
     - GDS and the whole sign-off run
     - +8.6 (sign-off, SS, extracted)
     - 0
     - -6.3 (sign-off, FF)
     - 0
     - 2,482 after two passes (router); 63 deck markers beyond a stock block's
     - 38,320 cells without taps and fill
     - 6,062 (cells, sign-off)
     - ``route2.rst``, ``signoff_route2.rst``
   * - ``grid1``
     - 4dad231 (grids drawn on the ``route2`` database)
     - IR analysis of nine power grids
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``grid1.rst``
   * - ``route3``
     - 3f8698e in development (chains by gate, ordered by x)
     - global route (incremental run after repair failed, GRT-0116)
     - not reported
     - 
     - 46 hold buffers after the tree
     - congestion at the north edge after repair
     - not routed
     - 
     - 
     - ``route3.rst``
   * - ``route4``
     - 3f8698e, grid of 4dad231
     - detailed route, stopped after the third pass
     - +9.9 (global route)
     - 0
     - +5.1 (global route)
     - 0
     - 14,100, 2,102 and 1,509 after the first three passes
     - 
     - 
     - ``route4.rst``
   * - ``route5``
     - 3f8698e with the layer adjustments of ``route5.rst``
     - detailed route, two passes (experiment)
     - as ``route4``
     - 
     - as ``route4``
     - 0
     - 13,040 after the first pass, 1,754 after the second
     - 
     - 
     - ``route5.rst``
   * - ``cts4``
     - 73f4892, clock-tree stage on copies of the ``route6`` placement
     - clock tree, three variants (experiment)
     - +0.2 base, +2.5 with the chain halved (after the tree)
     - 0
     - +5.0 at FF
     - not routed
     - not routed
     - 
     - 
     - ``cts4.rst``
   * - ``route6``
     - 73f4892, one ``make signoff`` from an empty build folder; repair stage
       of e318970
     - GDS and the whole sign-off run, on the routed database and after the
       repair stage
     - +13.9 (sign-off, SS, routed database)
     - 0
     - -6.6 (sign-off, FF, 54 endpoints); after repair -6.6 on one endpoint
     - 0
     - 0 router markers after the seventh pass; 46 left by the repair
       stage's incremental route; sign-off's routing, LVS and deck checks
       pass on the routed database
     - 
     - 5,793.6 (cells, sign-off)
     - ``route6.rst``, ``signoff_route6.rst``
   * - ``route6 repaired 4``
     - route stage of ``route6``; repair stage of 025d657, from ``make
       signoff``
     - GDS, the whole sign-off run (SIGNOFF PASS) and ECO round 1 to 943 ps
     - +13.8 (sign-off, SS); +3.7 at 943 ps after the ECO round
     - 0
     - +3.0 (sign-off, FF); +3.0 after the ECO round
     - 0
     - 84 left by the repair stage's incremental route, 0 after the ECO
       round's route; sign-off's routing, LVS and deck checks pass
     - 35,838
     - 5,812.6 (cells, sign-off)
     - ``route6.rst``, ``signoff_route6.rst``, ``eco.rst``
   * - ``route7``
     - 6ff4d5f (clock nets' spacing rule off at the clock tree), from the
       placement of ``route6``
     - GDS and the whole sign-off run: SIGNOFF FAIL on slew alone (8 pins
       at FF, up to 1.2% over)
     - +17.5 (sign-off, SS)
     - 0
     - +2.9 (sign-off, FF)
     - 0
     - 0 router markers after six passes in 51 min, and 0 after the repair
       stage's route; sign-off's routing, LVS and deck checks pass
     - 35,667
     - 5,794.4 (cells, sign-off)
     - ``route7.rst``
   * - ``route8``
     - 2b4c85b (slew repair at a net's far loads in the repair stage),
       ``make signoff`` from an empty build folder
     - GDS; sign-off of the base stopped after it failed setup at one
       endpoint (the slew repair's buffer)
     - -32.3 (sign-off, SS)
     - -32.3
     - +3.0 (flow, FF)
     - 0
     - 0 router markers after six passes in 35 min, and 0 after the
       repair stage's route
     - 
     - 
     - ``route8.rst``
   * - ``route8 repaired 2``
     - route stage of ``route8``; repair stage of 72878f3 (the slow net
       split whole), from ``make signoff`` resumed in the same checkout
     - GDS, the whole sign-off run: SIGNOFF PASS
     - +17.4 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 router markers after the repair stage's route; sign-off's
       routing, LVS and deck checks pass
     - 35,672
     - 5,794.9 (cells, sign-off)
     - ``route8.rst``, ``eco.rst``
   * - ``route9``
     - c849bdb (flow of 72878f3), one ``make signoff`` from an empty build
       folder
     - GDS of both revisions, the whole sign-off run of each: SIGNOFF PASS
     - +17.4 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 router markers after six passes in 38 min, and 0 after the
       repair stage's route; every figure equal to ``route8 repaired 2``
     - 35,672
     - 5,794.9 (cells, sign-off)
     - ``route9.rst``, ``eco.rst``
   * - ``cts5``
     - fe8e393's clock-tree hooks, clock-tree stage on copies of the
       ``route9`` placement
     - clock tree, 21 variants, two to global route (experiment)
     - +9.4 chosen tree (after the tree), +9.7 after global route
     - 0
     - +1.4 at FF (after the tree), +5.1 after global route
     - 0 (chosen tree)
     - not routed
     - 34,567 after global route
     - 
     - ``cts5.rst``
   * - ``route10``
     - fe8e393, one ``make signoff`` from an empty build folder
     - GDS of both revisions, the whole sign-off run of each: SIGNOFF PASS
     - +7.5 (sign-off, SS)
     - 0
     - +0.18 (sign-off, FF)
     - 0 (527,329 um at global route)
     - 0 router markers after five passes, and 0 after the repair stage's
       route
     - 34,568
     - 5,652.0 (cells, sign-off)
     - ``route10.rst``, ``eco.rst``, ``clock_tree.rst``
   * - ``skew1``
     - d87f3bc (rebuild of fe8e393's stages); attempt 3 e408160, attempt 2 its
       balance alone
     - rebuild to GDS; attempts 2 and 3 to GDS, sign-off of power, clocks
       and slack (attempt 3: and routing)
     - +7.5 rebuild, +3.2 attempt 2, +11.9 attempt 3 (sign-off, SS)
     - 0
     - +0.18, +0.64, +2.7 (sign-off)
     - 0 (rebuild and attempt 3)
     - rebuild as ``route10``; attempt 3: sign-off's routing group passed;
       attempt 2 not checked
     - 
     - 
     - ``skew1.rst``
   * - ``route11``
     - 5787441, one ``make signoff`` from an empty build folder
     - GDS of both revisions, the whole sign-off run of each: SIGNOFF PASS
     - +11.9 (sign-off, SS)
     - 0
     - +2.7 (sign-off, FF)
     - 0 (526,889 um at global route)
     - 0 router markers after five passes, and 0 after each of the repair
       stage's two routes
     - 34,306
     - 5,624.9 (cells, sign-off)
     - ``route11.rst``, ``clock_tree.rst``
   * - ``spare1``
     - 009deb1 from placement on; the metal-only change of 5246b37
     - GDS of the base, ECO round, metal-only change of both revisions,
       sign-off of the base and of its fix revision
     - +5.4 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 router markers; 5 corner-spacing markers after the metal-only
       change's first pass, 0 after its second
     - 35,337
     - 5,721.6 (cells, sign-off)
     - ``spare1.rst``
   * - ``spare2``
     - 7eb18bd from placement on
     - GDS of the base, its whole sign-off run: SIGNOFF PASS
     - +5.4 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 router markers
     - 35,340
     - 5,721.9 (cells, sign-off)
     - ``spare1.rst``
   * - ``route13``
     - 7baa3b2, one ``make signoff`` from an empty build folder, the build
       of release 1.3
     - GDS of the four revisions, the whole sign-off run of each
     - +5.4 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 router markers in every revision
     - 35,340
     - 5,721.9 (cells, sign-off)
     - ``route13.rst``
   * - ``route12``
     - 6b4b443, one ``make signoff`` from an empty build folder, one step
       completed by hand
     - GDS of the four revisions, the whole sign-off run of each
     - +5.4 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 router markers in every revision
     - 35,340
     - 5,721.9 (cells, sign-off)
     - ``route12.rst``, ``spare_cost.rst``
   * - ``drt1``
     - global-route database of ``route6`` (73f4892)
     - first 30% of the first router pass on copies with parts of the grid
       or the clock nets' spacing rule removed (experiment)
     - 
     - 
     - 
     - 0
     - 3,101 at 30% as built; 2,412 without the grid above M2; 2,061
       without the clock nets' spacing rule
     - 
     - 
     - ``drt1.rst``

What the runs decided
---------------------

- ``route2`` to ``route4``: the slow detailed routing of ``route2`` was
  traced by place, cell master and grid (``route3.rst``). Hold cells on scan
  paths went from 3,600 to 1,353 hold buffers after the tree, and the
  crowded masters are padded (``route4.rst``).
- ``route6``: with the clock tree's double-spacing rule on the clock nets,
  detailed routing took 4 h 47 min. Taking the rule off at the clock tree
  (6ff4d5f) cut it to 51 min in ``route7`` and 35 min in ``route8``, and
  since then the repair stage's incremental route converges to zero router
  markers (``route7.rst``, ``route8.rst``).
- ``route6 repaired 4``: repair_timing had taken ``phy_lane_start[7]`` for
  repaired on an estimated port net. The repair stage now gives each hold
  miss from an input port a delay cell of its own before repair_timing
  (025d657), and hold is met at every corner in both revisions
  (``route6.rst``). This was the first SIGNOFF PASS of the base.
- ``route7``: sign-off failed on slew alone, at 8 pins at FF. The repair
  stage now splits any net with a load within 10% of the slew limit on the
  extracted wires into 12 um bins, each behind its own buffer (2b4c85b,
  72878f3). The worst pin then reads 0.2677 ns against 0.32 ns, an ICG's
  ``scan_en`` pin, 16% under the limit (``route8.rst``).
- ``route8 repaired 2``: both revisions signed off from the current flow,
  but from two ``make signoff`` invocations. The release runs passed on its
  databases too (at 55e8f96, and with the files of a4bcac9 for the ECO
  revision).
- ``route9``: one uninterrupted ``make signoff`` of c849bdb built the same
  databases as ``route8 repaired 2`` and signed off both revisions. Release
  1.0 is declared on its databases (``route9.rst``, ``eco.rst``).
- ``cts5``: a ``core_clk`` tree built from its sink groups (tree Z1) has a
  quarter less latency than release 1.0's at the clock-tree stage and no
  root delay chain (``cts5.rst``).
- ``route10``: one uninterrupted ``make signoff`` of fe8e393 built release
  1.1 with tree Z1 and signed off both revisions. Routed, the tree meets the
  aims of latency, skew at FF, root chain, hold buffers and total power, and
  misses skew at SS (43.6 against 40 ps) and clock power (5.90 against 5.8
  mW) (``route10.rst``, ``clock_tree.rst``).
- ``skew1``: routing moves whole gate groups against the ungated registers,
  since the long upper nets are faster and some gates' nets slower than the
  placement estimate. Balancing the groups again on the routed wires in the
  repair stage, and building the tree without load cells, met every aim of
  the tree in attempt 3 (skew 31.7 ps, clock power 5.59 mW). A hold pass
  that called ``repair_timing`` left a net without its wire; the repair
  stage now routes such nets again (``skew1.rst``).
- ``route11``: one uninterrupted ``make signoff`` of 5787441 built release
  1.2 with attempt 3's flow, read attempt 3's figures again and signed off
  both revisions. Its tree meets every aim: skew 31.7 ps at SS and 31.6 at
  FF, ``clock_power_mw`` 5.59, mean insertion delay 301.4 ps
  (``route11.rst``, ``clock_tree.rst``).
- ``spare1``: spare groups after global placement cost the crossbar channel
  no routing (0 overflow, usage up 0.4 points at most). The run found that
  ``global_connect`` skips dont-touch cells, so the spares' supplies were
  open, and that the repair stage's slew split could put 91 loads behind
  one buffer; both are mended. Its metal-only change routed 29 nets and
  kept every other net and cell as they were (``spare1.rst``).
- ``spare2``: the mended flow; the base with spares signs off
  (``spare1.rst``).
- ``route12``: one ``make signoff`` built and signed off the four
  revisions of release 1.3, but its patched synthesis needed a hand copy of
  its netlist, so it is not the release build (``route12.rst``).
- ``route13``: one ``make signoff`` of 7baa3b2 built the four revisions of
  release 1.3 with no hand step and read every figure of ``route12``
  again (``route13.rst``).
