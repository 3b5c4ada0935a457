Run spare1: spare groups in the base, and a first metal-only change
===================================================================

Run ``spare1`` built commit 009deb1 from placement on, with synthesis and
floorplan copied from release 1.2's build (their hashes are unchanged), at
``NUM_CORES=10``. On its final database we then ran the timing ECO round,
the metal-only change of both revisions (the flow of 5246b37, run by hand
on the run's databases) and ``signoff run`` of the base and of the base's
fix revision. It judged the spare placement and found two faults, which
the commits after it mend.

Spare placement
---------------

``flow/spare_place.tcl`` placed 63 groups after global placement:

::

  Spares: 63 groups (13 control tiles with two, 21 other, 5 channel, 4 channel
  tiles skipped, 11 edge), 1008 cells, 94.6 um2, 1.77% of the 5341 um2 of logic cells

After detailed placement the floorplan check read 91.9 um2, 1.72% of the
logic cells' area, and every logic cell within 21.1 to 22.5 um of a spare of
each function. Placement and global route barely moved:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route11`` (release 1.2)
     - ``spare1``
   * - detailed placement HPWL
     - 375,178 um
     - 375,653 um (+0.13%)
   * - average / largest legalization move
     - 0.2 / 18.7 um
     - 0.3 / 18.7 um
   * - global route usage M2 / M3 / M4, overflow
     - 29.13 / 30.38 / 19.55%, 0
     - 29.53 / 30.58 / 19.75%, 0
   * - first detailed-route pass, markers
     - 10,162
     - 10,594
   * - worst setup slack at global route (flow's estimate)
     - +10.8 ps
     - +0.5 ps

The crossbar channel kept its routing: usage on every layer rose by 0.4
points or less, and no overflow came up. The estimate at global route lost
10 ps, but the repair stage and the ECO round closed both periods (ECO
round: +3.3 ps at 943 ps, hold +3.3 ps at FF, 0 cells added).

Faults found
------------

- ``global_connect`` passes over dont-touch cells, so the 2,016 supply pins of
  the spares stayed on no net, and sign-off's grid check failed on them. Since
  a6ac6e3 the spare script joins the supplies before it sets dont-touch.
- The repair stage's slew split put 91 scan-enable pins of the shared buffer,
  all in one 12 um bin, behind one BUFx4, and they read 407 ps at SS against
  the 320 ps limit (sign-off's electrical check, 91 pins). The net had been
  just under the split's target in release 1.2 (no split) and was 297 ps over
  it here. Since 7eb18bd a bin holds at most 24 loads.

Metal-only change
-----------------

``eco/fix_edit.tcl`` took 12 spares within 0.4 to 20.8 um of the cells whose
input they take over, the same in both revisions:

::

  Patch: spare_030_or2x2_2 takes OR2x2, 11.2 um from _26825_
  Patch: spare_030_or2x2_1 takes OR2x2, 8.3 um from _26826_
  Patch: spare_029_or2x2_2 takes OR2x2, 20.8 um from _26827_
  Patch: spare_023_or2x2_1 takes OR2x2, 19.8 um from _26828_
  Patch: spare_023_or2x2_2 takes OR2x2, 15.9 um from _26829_
  Patch: spare_038_nand2x1_1 takes NAND2x1, 0.4 um from u_register_file.access_rdata\[0\]$_DFFE_PP_
  ...
  Edit: 29 nets changed

The first routing pass of the base left 5 corner-spacing markers between new
and held wires, which the router does not check against special wires; the
second pass, with those spots blocked, was clean. The stage then read 29
nets with new wires, 36,680 held nets and 150,805 instances identical to the
start, and took 6 min 40 s before the final stage's report and GDS.
``make clock-compare`` found every clock net's pins and wires unchanged, and
the 8,308 clock-pin arrivals at SS within 0.513 ps of the start.

``signoff run`` of the base's fix revision passed frozen (9 of 9),
equivalence with the patched netlist, LVS, slack (36 of 36), corners and
power, and failed only the grid and electrical checks on the two faults
above, as the base did.

Changed paths at 980 ps, without derates (``runs/fix_paths_probe.tcl``, own
extraction at each corner):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS, start / fix
     - hold SS, start / fix
     - setup FF, start / fix
     - hold FF, start / fix
   * - ``access_rdata[0]``, ``[1]``
     - 290.6 / 250.6 ps
     - 94.9 / 96.7 ps
     - 627.1 / 607.1 ps
     - 42.2 / 44.4 ps
   * - descriptor entries, port bits
     - 486.6 / 370.7 ps
     - 50.1 / 66.6 ps
     - 668.5 / 605.0 ps
     - 21.1 / 28.8 ps
   * - whole block
     - 5.38 / 5.41 ps
     - 14.55 / 14.55 ps
     - 151.6 / 151.7 ps
     - 3.25 / 3.25 ps

Not checked in this run: the ECO revision's fix was routed (29 nets, clean
on its second pass) but not signed off, and no own check ran on the fix
databases.

Run spare2
----------

Run ``spare2`` built 7eb18bd, which carries both mends, the same way, and
``signoff run`` of its base gave SIGNOFF PASS (28 passed, goals 7 of 7,
record 21 of 21). The grid check found every supply pin connected, and the
repair stage put the scan-enable net's 95 loads behind 5 buffers:

::

  Slew: net7202 (worst 297.2 ps), 95 loads behind 5 buffers
  Slew after repair: 0 loads above 288 ps, worst 250.38 ps at place7035/A

Its figures against release 1.2 (``route11``), from the sign-off reports:
setup +5.4 against +11.9 ps at SS, hold +3.3 against +2.7 ps at FF,
``core_clk`` skew 36.9 against 31.7 ps and mean latency 304.7 against
301.4 ps, ``power_mw`` 118.84 against 118.83 and ``clock_power_mw`` 5.58
against 5.59, with 35,340 placed cells against 34,306. The release build,
run ``route12``, gives the figures that count.

