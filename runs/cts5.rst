Run cts5: a core_clk tree designed from its groups
==================================================

Run ``cts5`` built 21 clock trees at the clock-tree stage, each on a copy of
release 1.0's placement (run ``route9``; the placement stage's inputs are
unchanged since, so every tree below starts from the placement that the
release 1.1 build makes), with the project's ``cts_prepare.tcl`` and
``cts_finish.tcl`` of fe8e393 and the settings each row names. Each stage ran
at two threads; the release 1.0 tree, built again this way (V0), came out
equal to ``route9``'s clock-tree database to the tenth of a picosecond. Two
trees went on to global route at four threads. Nothing here was routed in
detail; the routed figures of the chosen tree are in the run that builds
release 1.1.

Figures come from ``runs/cts5_probe.tcl`` on each clock-tree database, one
session per corner: latency is taken midway between early and late arrival at
each of the 6,896 ``core_clk`` register clock pins, on placement estimates with
the clock wires on M5. Clock power is the clock group of ``report_power`` at
SS with every input toggling at 0.1, a fixed activity to compare trees by;
sign-off's ``clock_power_mw`` is measured in the workload at TT and is not
comparable in size. Hold buffers are the ``hold*`` cells of the clock-tree
stage's repair.

What sets the latency of release 1.0
------------------------------------

The probe's clock paths, SS, each cell with the loads it drives and the late
arrival at its output in ps:

::

   V0 ungated   BUFx12f/1 x5 (root chain), /2 /3 /5 /5 /4 /2 /2 /8 /16        14 cells
   X1 ungated   BUFx12f/1@107 /2@130 /5@152 /4@175 /6@199 /1@220 /2@243
                /2@273 /10@317 /32@376
   Z1 ungated   BUFx16f/2@38 BUFx12f/1@67 /2@89 /5@111 /4@133 /6@157 /1@178
                /2@202 /2@231 /10@275 /32@334

Three causes, each with its own fix:

- The constraints drive every input from a BUFx2 (RVT) model, the clock ports
  too, and the tree's first buffer sits in the middle of the block, about
  100 um from the ``core_clk`` pin on the north edge. That model drives the
  whole wire: the first buffer's output is 107 ps after the clock edge (X1).
  A BUFx16f at the pin takes the wire instead: 38 ps to the port buffer's
  output and 67 ps to the next, 40 ps earlier for every register (Y1 against
  X2, Y2 against X1). The constraints are unchanged; the block has an input
  buffer at each clock pin, as a clock input would.
- The gated groups set the root chain (run ``cts4``): a gated register passes
  the gate tree, the gate and the gate's own subtree, whose first buffer the
  tree builder always puts right behind the gate. The gates are now ICGx4
  (LVT), clustered eight within 100 um, and each drives its branch itself:
  ``cts_finish.tcl`` removes the buffer behind a gate when that buffer drives
  at most four loads (91 of the 115 gates here). The tree builder already puts
  each gate at the centroid of its registers: W2, which is W5 with all 115
  gates moved there before the tree is built, gave a clock-tree database
  with every figure equal to W5's, and the one gate looked at in ``route9``'s
  final database sits within about 1 um of its registers' centroid.
- The tree builder's sink clusters hold 8 to 16 registers behind a BUFx12f.
  Clusters of up to 32 within 50 um need a third fewer leaf buffers and one
  level less above them, which is most of the saving in clock power.

Variants
--------

Every variant after V0 uses the project's flow with these changes. Latency and
skew in ps at SS, placement estimates:

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - latency min / mean / max
     - skew SS / FF
     - tree cells
     - delay / balance buffers
     - hold buffers
     - clock power (mW)
   * - V0 (release 1.0)
     - stock tree builder, BUFx12f, ICGx1 (RVT)
     - 391.2 / 407.7 / 431.1
     - 39.9 / 36.3
     - 819
     - 41 / 62
     - 1,353
     - 5.13
   * - V3 (``cts4`` V3)
     - ICGx4 (LVT), gate clusters of 8 within 100 um
     - 331.6 / 349.7 / 371.9
     - 40.3 / 36.3
     - 786
     - 26 / 51
     - 1,082
     - 4.95
   * - V4
     - V3 with ICGx5 (LVT) and the gates moved to their centroid
     - 346.7 / 358.9 / 382.9
     - 36.1 / 36.3
     - 824
     - 27 / 88
     - 883
     - 5.04
   * - V5
     - V4 with buffers BUFx6f, BUFx8, BUFx12f and a BUFx16f root
     - 342.5 / 375.1 / 397.6
     - 55.0 / 38.2
     - 1,040
     - 22 / 46
     - 663
     - 5.85
   * - W1
     - V3, each gate drives its branch
     - 331.6 / 347.6 / 369.5
     - 37.9 / 36.8
     - 716
     - 26 / 71
     - 886
     - 4.94
   * - W3
     - W1, sink clusters of 24 within 40 um
     - 337.8 / 352.0 / 368.9
     - 31.1 / 31.8
     - 678
     - 26 / 112
     - 896
     - 4.63
   * - X1
     - W1, sink clusters of 32 within 50 um
     - 335.4 / 352.7 / 369.8
     - 34.4 / 33.3
     - 644
     - 24 / 127
     - 888
     - 4.39
   * - X2
     - W1, sink clusters of 40 within 60 um
     - 330.5 / 348.4 / 365.5
     - 35.0 / 35.0
     - 614
     - 27 / 102
     - 842
     - 4.41
   * - Y2
     - X1 with a BUFx16f at each clock pin
     - 295.3 / 314.8 / 331.1
     - 35.8 / 26.4
     - 669
     - 31 / 144
     - 655
     - 4.50
   * - Y3
     - W3 with a BUFx16f at each clock pin
     - 297.5 / 313.6 / 334.7
     - 37.2 / 27.0
     - 684
     - 28 / 114
     - 628
     - 4.68
   * - **Z1 (release 1.1)**
     - Y2 with the balance pass padding in BUFx2 steps
     - 295.3 / 309.9 / 327.2
     - 32.0 / 27.8
     - 672
     - 31 / 148
     - 651
     - 4.38

Tried and not kept, each changing one setting of a row above: W4, V4's gates
with BUFx8 sink buffers (skew 50.9 ps, 1,007 cells); X4, W3 with buffers every
100 um (346.4 ps, skew 36.4); X5, W3 with gate clusters of 16 within 150 um
(361.7 ps, skew 30.2); X6, W3 with a gate driving up to eight loads (351.2 ps,
skew 32.1); Y1 and Y4, X2 with a BUFx16f and a BUFx24 at the pin (325.3 and
329.1 ps); Z2, Y2 with a balance tolerance of 6 ps instead of 9 (no change);
Z3, Z1 with that tolerance (skew 32.0, hold at FF +4.0 against +1.4 ps).
W5, W1 with ICGx5 (LVT) gates (364.0 ps, 16 ps more than W1, and hold
-5.6 ps at FF at this stage); W2, W5 with every gate moved to its registers'
centroid before the tree is built (every figure equal to W5's). V4 with
``-balance_levels`` gave V4's tree unchanged.

Z1 at global route (four threads, ``do-grt``): no overflow, 16.51% of the
routing resource (``route9``: 16.66%), 527,361 um of global-route wire
(532,535), setup WNS +9.7 ps and hold WNS +5.1 ps after the stage's repairs
(+6.8 and +4.6 in ``route9``). Y2 read +8.0 and +4.9 ps.

Findings
--------

- Z1 is the release 1.1 tree (fe8e393, ``flow/config.mk``'s clock-tree
  section): 24% less mean latency than release 1.0's tree at this stage, 20%
  less skew, half the hold buffers and 15% less clock power at the fixed
  activity.
- The root chain is gone: between the port buffer and the ungated register
  tree there is one buffer with a single load, where release 1.0 had eight
  delay buffers. The balancer still inserts 31 delay buffers, in the gate
  tree.
- The gate groups still arrive over a range: after the gates drive their
  branches, the latest gated group is 14 ps after the ungated registers
  (337.7 against 323.7 ps as ``cts_finish.tcl`` reads them), so the chain
  trim removes nothing, and the balance pass pads the early groups with 148
  BUFx2. Skew at this stage is set by that padding's 18 ps step and by the
  spread inside the 256-register groups.
- Routing added 8.7 ps of skew to release 1.0's tree (39.9 ps here, 48.6 ps
  routed). Z1's 32.0 ps therefore leaves the aim of 40 ps routed with about
  no margin; the routed figure decides.

Not measured here: routed latency, skew, slew and power, and hold at FF on
extracted wires, which the build of release 1.1 measures.
