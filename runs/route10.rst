Run route10: release 1.1, one make signoff of fe8e393
====================================================

Run ``route10`` is one uninterrupted ``make signoff NUM_CORES=12`` of build
commit fe8e393 in a clean clone with ``build/`` linked to a new, empty folder
under /var/cache. It started at 08:09:16 and ended at 11:17:27 with exit
status 0: ``/usr/bin/time`` read 3:08:11 elapsed and a peak resident set of
25.6 GB. Nothing else ran on the machine beside it but short file reads.
A first attempt of the same build in the session before was cut off by a
restart of the machine during its repair stage; nothing of it was kept.

Stages
------

From the output files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis, floorplan, placement
     - 08:23
     - 14 min
   * - clock tree
     - 08:30
     - 7 min
   * - global route (0 overflow, 527,329 um)
     - 08:36
     - 5 min
   * - detailed route (10,642 / 1,311 / 738 / 23 / 0 markers) and fill
     - 09:08
     - 32 min
   * - repair stage (14 cells added, its route 20 min)
     - 09:39
     - 31 min
   * - final stage and GDS
     - 09:47
     - 8 min
   * - sign-off run of the base
     - 10:05
     - 18 min
   * - own checks and views of the base
     - 10:18
     - 13 min
   * - ECO round (its route 16 min), final stage, ECO checks
     - 10:54
     - 36 min
   * - sign-off run of the ECO revision
     - 11:11
     - 17 min
   * - views of the ECO revision
     - 11:17
     - 6 min

``build/signoff/steps.txt`` listed all 14 steps passed, and the two
sign-off lines were:

::

   SIGNOFF PASS fdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Repair stage
------------

::

   Timing as routed, func mode (ps, core_clk at 980 ps)
     slow          7.4          0.0      -10.4        -13.6
     typ         100.3          0.0       -8.5        -13.2
     fast        149.4          0.0      -11.2        -26.6
   Hold from ports: 9 delay cells
   [INFO RSZ-0032] Inserted 4 hold buffers.
   Changes: 14 cells added, 0 resized, 0 threshold swaps, 0 moved (largest 0.00 um )
   Timing after repair, func mode (ps, core_clk at 980 ps)
     slow          7.5          0.0       19.6          0.0
     typ         100.3          0.0        7.5          0.0
     fast        149.4          0.0        0.0          0.0

Sign-off figures
----------------

From the ``report.json`` of each configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - 980 ps base
     - 943 ps ECO revision
   * - setup WNS at SS / TT (ps)
     - +7.5 / +100.6
     - +5.1 / +93.8
   * - hold WNS at SS / TT / FF, both modes (ps)
     - +20.1 / +7.4 / +0.18
     - +20.1 / +7.4 / +0.18
   * - ``core_clk`` mean latency at SS / skew (ps)
     - 303.4 / 43.6
     - 303.4 / 43.6
   * - port-register skew, worst (ps)
     - 19.9
     - 19.9
   * - register clock-pin slew at TT (ps)
     - 38.2
     - 38.2
   * - IR drop VDD / VSS
     - 1.81% / 2.35%
     - 1.85% / 2.40%
   * - ``clock_power_mw`` / ``power_mw``
     - 5.90 / 119.2
     - 6.01 / 120.9
   * - placed cells, cell area, wire
     - 34,568, 5,652.0 um2, 445,912 um
     - 34,568, 5,652.0 um2, 445,911 um
   * - router markers, stock deck markers
     - 0, 31,176
     - 0, 31,170
   * - SLVT share (``make check-slvt``)
     - 6.1%
     - 6.1%

ECO round
---------

::

   Timing as routed, func mode (ps, core_clk at 943 ps)
     slow        -29.5       -116.9       19.6          0.0
   ECO: 0 cells added (round limit 1037), SLVT 6.1% of 34568 cells (limit 32%)
   Changes: 0 cells added, 3 resized, 5 threshold swaps, 0 moved (largest 0.00 um )
   Timing after repair, func mode (ps, core_clk at 943 ps)
     slow          4.8          0.0       19.6          0.0
     typ          93.4          0.0        7.5          0.0
     fast        139.8          0.0        0.0          0.0

``make check-eco`` counted 34,581 base cells (taps, fill and decaps left
out): added 0, removed 0, resized 8, moved 0. The goals in the ECO
configuration, 1,035 added and 1,725 moved, were set on 34,500 cells before
this run and lie under 3% and 5% of the count (1,037 and 1,729).

Clock report
------------

``make clock-report`` on the base's final database:

::

   clock     corner  sinks   min ps  mean ps   max ps  skew ps
   core_clk  SS       6896    284.6    303.4    328.2     43.6
   rx_clk    SS       1301    205.3    210.7    226.2     20.9
   axi_clk   SS         98     84.1     86.6     89.1      5.0
   core_clk  FF       6896    174.8    185.6    203.8     29.0
   rx_clk    FF       1301    121.3    126.5    145.7     24.4
   axi_clk   FF         98     49.8     52.3     54.8      4.9

   core_clk: 6909 clock pins (6896 registers, 13 SRAM), 705 tree cells, 9.8 clock pins per cell
     cells by master: BUFx12f_L 447, BUFx16f_L 1, BUFx2_L 132, BUFx8_L 26, ICGx4_L 99
     ungated: 1195 registers, 11 levels, root chain 0, delaybuf 5
   hold buffers, instances hold<n> and hold_leftover_<n>: 686 (BUFx2_R 21, HB1xp67_R 9, HB4xp67_R 656)

The aims of release 1.1 against these figures are in ``clock_tree.rst``.

Release runs
------------

Release commit 61fff8b is fe8e393 plus records (``runs/``, ``doc/``) and
this run's ``runs/signoff.csv``. In a clean clone of 61fff8b, with a
scratch build folder holding copies of this run's stamps, ``make final``
printed every stage up to date with the hashes of this run's stamps:

::

   synth: up to date (62f3f4183285ecf9)
   floorplan: up to date (2d795ce67173522b)
   place: up to date (87c915528cd23890)
   cts: up to date (e2a0be921452a85e)
   route: up to date (2cca4a1adea566f8)
   repair: up to date (467c6ee9e4ae49cb)
   final: up to date (59b24abc8e519aac)

``signoff run --release`` on both configurations, seven jobs each, side by
side from that clone with ``build/`` linked to this run's folder, 14:21 to
14:50:

::

   SIGNOFF PASS fdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
