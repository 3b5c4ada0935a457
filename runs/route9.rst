Run route9: one make signoff from an empty build folder
=======================================================

Run ``route9`` is one uninterrupted ``make signoff NUM_CORES=12`` of commit
c849bdb, started at 22:28 in a clean clone of main with ``build/`` linked
to a new, empty folder under /var/cache. The flow, RTL, constraints and
sign-off configurations are those of 72878f3, which ``route8`` had built in
two invocations. It ran to the end without a stop or a hand-started step.

Stages
------

Times from the stage logs and the output files. The machine was shared: a
bench and formal job of up to three threads from 22:30 to 23:00, one-thread
timing probes at 22:45 and 00:55, the pictures at two threads at 01:00,
a release run of the base at four jobs from 00:51 to 01:41, a release run
of the ECO revision at six jobs from 01:50 to 02:26, and a CI dry run at
the lowest priority from 01:42 to 02:14. ``/usr/bin/time`` read 4:00:10
elapsed and a peak resident set of 26.5 GB.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis
     - 22:30
     - 2 min
   * - floorplan
     - 22:33
     - 3 min
   * - placement
     - 22:48
     - 15 min
   * - clock tree
     - 22:56
     - 8 min
   * - global route
     - 23:02
     - 6 min
   * - detailed route and fill
     - 23:43
     - 41 min
   * - repair stage (its route 27 min)
     - 00:19
     - 36 min
   * - final stage and GDS
     - 00:28
     - 8 min
   * - sign-off run of the base
     - 00:48
     - 21 min
   * - own checks and views of the base
     - 01:03
     - 15 min
   * - ECO round (its route 30 min), final stage, ECO checks
     - 01:57
     - 54 min
   * - sign-off run of the ECO revision
     - 02:24
     - 27 min
   * - views of the ECO revision
     - 02:28
     - 5 min
   * - total
     - 02:28
     - 4 h 00 min

``build/signoff/steps.txt`` at the end:

::

   signoff fdm: passed
   check-bumps: passed
   check-floorplan: passed
   check-slvt base: passed
   reset-xcheck: passed
   scan-shift base: passed
   clock-report: passed
   views base: passed
   eco: passed
   check-eco: passed
   check-slvt eco: passed
   scan-shift eco: passed
   signoff fdm_eco: passed
   views eco: passed

Every figure of the build equals ``route8``'s: global route 0 overflow,
16.66% of resources, 532,535 um; detailed route 10,977, 1,166, 831, 8, 4
and 0 markers after passes 0 to 5, in 38 min 29 s (6 h 50 min of CPU, peak
23.8 GB); the repair stage's changes and its route's markers (1,166, 123,
54, 0):

::

   [INFO DRT-0267] cpu time = 06:50:21, elapsed time = 00:38:29, memory = 19867.55 (MB), peak = 23814.46 (MB)
   Slew as routed: 25 loads above 288 ps, worst 323.60 ps at _29191_/B2
   Hold from ports: 5 delay cells
   Slew: net5875 (worst 323.6 ps), 84 loads behind 5 buffers
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Changes: 29 cells added, 0 resized, 0 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 358 nets taken out, 412 nets to route
   Timing after repair, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         17.7          0.0       10.6          0.0
     typ         106.6          0.0        6.6          0.0
     fast        152.3          0.0        3.0          0.0
   Slew after repair: 0 loads above 288 ps, worst 267.74 ps at u_back_end.u_descriptor_queue.gen_entry[63].u_gate.u_icg/SE

Sign-off of the base
--------------------

``signoff run signoff/fdm.toml --record`` in the run (twelve jobs):

::

   PASS  slack        36 of 36 items passed, 267 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1221 s
   SIGNOFF PASS fdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its report's figures equal those of ``route8 repaired 2`` one for one (a
comparison of the two ``report.json`` files differs only in check times,
the bench's simulation time and the input files' hashes), and the record
it wrote left ``runs/signoff.csv`` unchanged. So the targets table of the
README holds for ``route9`` as it stands: setup +17.4 / +107.1 / +152.8 ps
and hold +10.7 / +6.7 / +3.0 ps at SS / TT / FF, IR 1.78% / 2.14% (VDD /
VSS), 120.2 mW, 35,672 cells, 450,055 um of wire, 0 router markers, 31,841
markers of the stock deck rules. ``make clock-report`` gives the same table
as ``route8``:

::

   clock     corner  sinks   min ps  mean ps   max ps  skew ps
   core_clk  SS       6896    374.8    397.3    423.5     48.6
   rx_clk    SS       1301    195.6    206.8    225.0     29.5
   core_clk  FF       6896    209.6    227.6    256.9     47.3
   rx_clk    FF       1301    111.2    119.8    136.5     25.3

``make pictures PICTURE_NAME=route9`` on the final database wrote a layout
picture and a congestion map byte for byte equal to ``route8_layout.png``
and ``route8_congestion.png`` (``cmp``), so those stand for this run and no
second copy is kept.

The stock final report's hold reading
-------------------------------------

The flow's stock final report (``6_finish.rpt``) reads 24 hold violations,
worst -0.92 ps, at its fast corner, where sign-off reads +3.0 ps at FF. The
probe ``route9_final_report_probe.tcl`` (beside this file) loads the final
database as that report does, with the slow and the fast corner, and reads
the final SPEF once as the report does, then once per corner:

::

   == read_spef once
     slow  setup WNS     8.79 hold WNS    13.31 hold TNS      0.00
     fast  setup WNS   154.48 hold WNS    -0.92 hold TNS     -8.73
   == read_spef per corner
     slow  setup WNS     8.79 hold WNS    13.31 hold TNS      0.00
     fast  setup WNS   148.81 hold WNS     2.96 hold TNS      0.00

With one read the slow corner is unchanged and the fast corner reads the
stock report's -0.92 ps; with a read per corner it reads +2.96 ps, sign-off's
figure. So the stock report's fast-corner timing is not that of the
extracted wires, and the project reads hold from the repair stage's report
and from sign-off, both of which read the SPEF for every corner. The stock
report is left as the flow writes it. Its slow-corner setup, 8.79 ps on
the input ``switch_desc_ready`` into ``taken_valid`` of the descriptor
queue, is also below sign-off's +17.4 ps in ``func``; it reads the flow's
written SDC, with ``scan_en`` free, and the difference was not traced.

ECO round and release runs
--------------------------

The ECO round repeated the round on ``route8`` cell for cell, and the
sign-off run of ``fdm_eco`` in this ``make signoff`` passed with the same
figures (``eco.rst``, "Round 1 on route9").

From the project's checkout at 2a1a1c5, with ``build/`` linked to this
run's folder:

::

   signoff run signoff/fdm.toml --release -j 4      (00:51 to 01:41, beside the ECO round)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/fdm_eco.toml --release -j 6  (01:50 to 02:26)
   PASS  frozen       9 of 9 items passed, 274 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With these, release 1.0 is declared on the databases of this run (README,
"Release").
