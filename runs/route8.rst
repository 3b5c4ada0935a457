Run route8: make signoff from an empty build folder
====================================================

Run ``route8`` is the first ``make signoff`` started from a clean clone of
main with an empty ``build/`` (a link to a new folder under /var/cache), at
twelve threads (``NUM_CORES=12``), with a slew repair added to the repair
stage after ``route7`` had failed sign-off on slew alone. It ran twice:

- attempt 1, commit 2b4c85b, from the empty folder. It built every stage to
  GDS; its sign-off run of the base failed setup at one endpoint by 32.3 ps,
  which the new slew repair had caused, and was stopped there.
- attempt 2, commit 72878f3, which changes only ``flow/route_repair.tcl``:
  ``make signoff`` again in the same checkout after ``git pull``. The stage
  hashes of synthesis to route are unchanged, so it resumed at the repair
  stage from attempt 1's routed database.

So the stages up to the route are from one clean run, and the stages from
the repair on are from a second ``make signoff`` on them, in the same
session.

Attempt 1: the stages to the route
----------------------------------

Times from the stage logs (one machine, twelve threads; a CI dry run at
the lowest priority shared it from 17:01 to 17:27):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis
     - 16:34
     - 2 min
   * - floorplan
     - 16:37
     - 3 min
   * - placement
     - 16:51
     - 14 min
   * - clock tree
     - 16:57
     - 6 min
   * - global route
     - 17:03
     - 5 min
   * - detailed route and fill
     - 17:40
     - 37 min
   * - repair stage
     - 18:14
     - 34 min
   * - final stage and GDS
     - 18:22
     - 8 min

Every figure to the route equals ``route7``'s, which ran the same flow
from ``route6``'s placement: global route 0 overflow, 16.66% of resources,
532,535 um; detailed route passes with 10,977, 1,166, 831, 8, 4 and 0
markers. Alone on the machine it took 35 min 29 s and 6 h 22 min of CPU
(``route7``: 51 min 14 s beside a sign-off run), at a peak of 23.4 GB:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:22:25, elapsed time = 00:35:29, memory = 19379.29 (MB), peak = 23395.93 (MB)

Attempt 1: slew repair at the far loads
---------------------------------------

The repair stage of 2b4c85b lists, before any edit, every load whose worst
slew over the three corners is above 288 ps (10% under the library's 320
ps), and put a BUFx4 in front of each group of such loads within 20 um on
a net. On the routed database:

::

   Slew as routed: 25 loads above 288 ps, worst 323.60 ps at _29191_/B2
   Slew: 20 loads of net5875 (worst 322.1 ps) behind slew_split_1
   Slew: 5 loads of net5875 (worst 323.6 ps) behind slew_split_2
   Slew: 2 buffers
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Changes: 26 cells added, 0 resized, 0 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 158 nets taken out, 209 nets to route

The five delay cells on port paths and the one hold buffer are ``route7``'s.
The incremental route went 819, 61, 49, 0 markers in 27 min 28 s. After
repair:

::

   Timing after repair, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow        -32.3        -32.3       10.7          0.0
     typ         106.5          0.0        6.6          0.0
     fast        152.3          0.0        3.0          0.0
   Slew after repair: 0 loads above 288 ps, worst 267.59 ps at u_back_end.u_descriptor_queue.gen_entry[63].u_gate.u_icg/SE

Sign-off of the base (``signoff run signoff/fdm.toml --record``, twelve
jobs) passed electrical (slew, capacitance, fanout) and every group it
reached but one:

::

   FAIL  slack        35 of 36 items passed, 240 s
           fail setup/func/SS: -0.032329 ns (at least 0), u_back_end.u_descriptor_queue.read_pointer[5]$_SDFFE_PN0P_/QN to u_back_end.u_descriptor_queue.present[16]$_DFF_P_/D; 1 of 18531 endpoints miss, by 0.03233 ns in all

It was stopped after its power group, before the IR, deck, mutant and gate
simulation groups had reported, so it wrote no report and no record.

The flow's final report shows the cause on that path at SS: the buffer
stood among the far loads, and the rest of ``net5875`` stayed on the BUFx10
``place5894``, whose 60 remaining loads spread over the same 36 um by 16
um. The wire to the new buffer took 83 ps and gave it a 251 ps input edge,
and the buffer took 121 ps:

::

    61   51.94   66.99   35.74  676.75 ^ place5894/Y (BUFx10_ASAP7_75t_L)
                251.47   83.02  759.77 ^ slew_split_1/A (BUFx4_ASAP7_75t_R)
    20   14.76   70.09  121.31  881.08 ^ slew_split_1/Y (BUFx4_ASAP7_75t_R)

The estimate that the stage works from had read 79 ps at that input, since
it takes the changed nets' wires from the global route: the extracted wire
of ``net5875`` (28.7 fF, 314 resistor segments) is far more resistive than
the estimate. The slow edge is a property of the whole net on its routed
wire, not of its far loads, so a buffer at the far end alone cannot mend
it.

Attempt 2: the whole net split
------------------------------

72878f3 splits every net that has a load above 288 ps whole: its loads are
binned on a 12 um grid, and each bin of two or more gets a BUFx4 at its
centre, so the driver keeps a short net of buffer inputs. A probe on
``route7``'s routed database, stopped before legalization, read with the
changed nets' wires estimated:

::

   Slew: net5875 (worst 323.6 ps), 84 loads behind 5 buffers
   Slew after split, touched nets estimated: 0 loads above 288 ps, worst 267.90 ps at u_back_end.u_descriptor_queue.gen_entry[63].u_gate.u_icg/SE
     slow         17.7          0.0       10.6          0.0

and +129.9 ps at SS on the path that attempt 1 missed. As attempt 1 showed,
those estimates are optimistic on this net; the figures below are extracted.

In the run (twelve threads, 18:33 to 19:06 for the stage, 7 min for the
final stage):

::

   Slew as routed: 25 loads above 288 ps, worst 323.60 ps at _29191_/B2
   Hold from ports: 5 delay cells
   Slew: net5875 (worst 323.6 ps), 84 loads behind 5 buffers
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Changes: 29 cells added, 0 resized, 0 threshold swaps, 0 moved (largest 0.00 um )
   Routing: wires of 358 nets taken out, 412 nets to route

The stage takes out the wires of every net of an instance whose pins
changed nets, so the 84 load cells' other nets were routed again too; that
is more than the change needs, and was left. The incremental route went
1,166, 123, 54, 0 markers in 28 min 39 s (4 h 47 min of CPU, peak 25.4 GB).
After repair, extracted:

::

   Timing after repair, func mode (ps, core_clk at 980 ps)
     corner  setup WNS    setup TNS   hold WNS     hold TNS
     slow         17.7          0.0       10.6          0.0
     typ         106.6          0.0        6.6          0.0
     fast        152.3          0.0        3.0          0.0
   Slew after repair: 0 loads above 288 ps, worst 267.74 ps at u_back_end.u_descriptor_queue.gen_entry[63].u_gate.u_icg/SE

Sign-off and the rest of make signoff
-------------------------------------

The second ``make signoff`` went on through every step and ended at 21:02
(2 h 29 min 23 s, peak resident 26.0 GB), with ``build/signoff/steps.txt``:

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

``signoff run signoff/fdm.toml --record`` (twelve jobs, 17 min):

::

   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 218 s
   SIGNOFF PASS fdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because the clean clone had no lock beside it;
``signoff run signoff/fdm.toml --only lock`` from the project's checkout
passed (2 of 2), and so did the release run's lock check (README).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route7`` (sign-off)
     - ``route8 repaired 2`` (sign-off)
   * - verdict
     - FAIL (slew at FF)
     - SIGNOFF PASS
   * - setup WNS, SS / TT / FF (``func``)
     - +17.5 ps at SS (TT and FF not noted in its record)
     - +17.4 / +107.1 / +152.8 ps
   * - hold WNS, SS / TT / FF (both modes)
     - +10.8 / +6.7 / +2.9 ps
     - +10.7 / +6.7 / +3.0 ps
   * - worst slew
     - 0.3238 ns at FF (8 pins over 0.32)
     - 0.2677 ns at SS, an ICG's ``scan_en`` pin; 0.2632 ns at FF
   * - IR drop, VDD / VSS
     - 1.78% / 2.14%
     - 1.78% / 2.14%
   * - power at TT
     - 120.2 mW
     - 120.2 mW (98.6 in macros)
   * - placed cells, cell area
     - 35,667, 5,794.4 um2
     - 35,672, 5,794.9 um2
   * - wire length
     - 450,018 um
     - 450,055 um
   * - ``core_clk`` mean latency and skew, SS
     - 397.3 ps, 48.6 ps
     - 397.3 ps, 48.6 ps
   * - deck
     - stock rules only
     - stock rules only (31,841 markers there, 92 of 459 windows)

``make clock-report`` on the final database:

::

   clock     corner  sinks   min ps  mean ps   max ps  skew ps
   core_clk  SS       6896    374.8    397.3    423.5     48.6
   rx_clk    SS       1301    195.6    206.8    225.0     29.5
   axi_clk   SS         98     76.9     79.4     82.4      5.6
   core_clk  FF       6896    209.6    227.6    256.9     47.3
   rx_clk    FF       1301    111.2    119.8    136.5     25.3
   axi_clk   FF         98     42.5     45.0     47.9      5.4

The ECO round on this base and its sign-off are in ``eco.rst``.

Status
------

Both revisions pass sign-off from the current flow. What ``route8`` still
leaves open: it is not one uninterrupted ``make signoff`` (the second
invocation resumed at the repair stage), and its summed time, 3 h 37 min at
twelve threads (68 min to the end of the route in the first invocation,
2 h 29 min in the second), stands in for that of one run.

The flow's stock final report (``6_finish.rpt``) reads hold -0.92 ps at
its fast corner, from ``u_back_end.u_shared_buffer.write_a_odd[124]`` to the
write-data pin ``wd_in[124]`` of ``u_bank_a_odd.u_macro``, in both attempts.
The repair stage's own timing after extraction (three corners, the SPEF read
for each) reads +3.0 ps at FF, and sign-off +3.0 ps. The stock report reads
the SPEF once with several corners loaded, which the tool notes say left
fast-corner hold 6 ps off on another block; that is the likely cause, not
traced here.

Release runs
------------

From the project's checkout, with ``build/`` linked to this run's folder:

::

   signoff run signoff/fdm.toml --release -j 4      (at 55e8f96, 54 min beside other work)
   SIGNOFF PASS fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/fdm_eco.toml --release -j 8  (files of a4bcac9, 27 min)
   SIGNOFF PASS fdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared the lock and the recorded figures (``record``: 21 of 21).
