The stock final report against sign-off (run route9)
=====================================================

The flow's final stage writes a timing report of its own, ``6_finish.rpt``,
beside the final database. For release 1.0 (run ``route9``) it reads less
slack than sign-off at both corners. We read sign-off's figures, and the
repair stage's, because they come from the project's constraints and the
extracted wires of each corner. This note explains each difference.

Readings
--------

Figures in ps. The stock report prints the worst setup path (slow corner)
and the worst hold path (fast corner) only. Its slow-corner hold and
fast-corner setup come from the first probe reading below, which loads the
design exactly as the report does. Sign-off's figures are from
``signoff/fdm/report.json`` of the run, mode ``func``.

.. list-table::
   :header-rows: 1

   * - reading
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - stock report (``6_finish.rpt``, ``6_report.json``)
     - 8.79
     - (13.31)
     - (154.48)
     - -0.92
   * - sign-off, SS and FF
     - 17.45
     - 10.73
     - 152.77
     - 2.96

The probes ran on copies of ``6_final.odb``, ``6_final.sdc`` and
``6_final.spef`` of the run, with
``runs/route9_final_report_setup_probe.tcl`` at two threads. Each reading
loads the slow and fast Liberty views as the flow does, unless the corner
column says otherwise:

.. list-table::
   :header-rows: 1

   * - probe reading
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``written``: SPEF read once
     - 8.79
     - 13.31
     - 154.48
     - -0.92
   * - ``written``: SPEF read per corner
     - 8.79
     - 13.31
     - 148.81
     - 2.96
   * - ``written``: per corner, ``scan_en`` held at 0
     - 8.79
     - 13.31
     - 148.81
     - 2.96
   * - ``func``: ``constraints/fdm.sdc`` in func mode, per corner
     - 17.61
     - 10.63
     - 152.23
     - 2.96
   * - ``func slow``: same, slow corner only
     - 17.45
     - 10.73
     - 
     - 
   * - ``func fast``: same, fast corner only
     - 
     - 
     - 152.77
     - 2.96

Each reading is one run of the probe from the project's root, one after
another, for example:

::

   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$H/orfs NUM_CORES=2 \
     run RUN_SCRIPT=$PWD/runs/route9_final_report_setup_probe.tcl RUN_LOG_NAME_STEM=probe_func_slow \
     PROBE_RESULTS=$H/results PROBE_OUT=$H/probe_func_slow PROBE_CONSTRAINTS=func PROBE_CORNERS=slow

with ``H`` a folder of its own holding copies of those three files in
``results/``. A run took 0:55 to 2:10 and peaked
at 1.0 to 1.8 GB. The paths of each reading are in ``$H/probe_<reading>/``.

The ``func slow`` and ``func fast`` readings equal sign-off at SS and FF to
the hundredth of a ps, and pick the same reference pins as sign-off.

Slow-corner setup: the reference pin of the port budgets
--------------------------------------------------------

The worst setup path is the same in both readings, from the input
``switch_desc_ready`` into ``u_back_end.u_descriptor_queue.taken_valid``.
Port budgets are set with ``at_mean_arrival``, which picks the register whose
clock arrival is nearest the clock's mean and makes its clock pin the
``-reference_pin`` of ``set_input_delay``. The input's launch therefore
starts at that register's clock arrival. ``write_sdc`` writes the pin by name,
so the choice is frozen in every SDC the flow writes after the tree.

The written SDC was made in the clock tree stage. ``cts_finish.tcl`` sources
``constraints/fdm.sdc`` again after the tree is built, on placement
estimates and with both corners, and ``4_cts.sdc`` holds the result. The
route stage copies it into ``5_route.sdc``, and the repair stage writes no
SDC for the base, so ``6_1_fill.sdc`` and ``6_final.sdc`` carry the same
reference pins as ``4_cts.sdc``. Sign-off sources ``constraints/fdm.sdc`` in
one session per mode and corner, after reading the SPEF, so each corner gets
the register nearest the mean on the extracted wires. Reference pins for
``core_clk`` (from the SDC files and each corner's ``effective.sdc``):

.. list-table::
   :header-rows: 1

   * - reading
     - reference pin of the ``core_clk`` ports
   * - stock report (``4_cts.sdc`` to ``6_final.sdc``)
     - ``u_back_end.u_descriptor_queue.gen_entry[56].descriptor[0]$_DFF_P_/CLK``
   * - sign-off SS
     - ``u_back_end.u_shared_buffer.write_a_even[106]$_DFF_P_/CLK``
   * - sign-off FF
     - ``u_back_end.u_descriptor_queue.gen_entry[70].descriptor[25]$_DFF_P_/CLK``

Clock arrivals at these pins on the final SPEF (probe ``written``,
``== reference pins``). The midway value is the one the choice ranks by:

.. list-table::
   :header-rows: 1

   * - pin
     - slow early
     - slow late
     - slow midway
     - fast early
     - fast late
     - fast midway
   * - ``gen_entry[56].descriptor[0]``
     - 372.18
     - 437.24
     - 404.71
     - 213.76
     - 247.59
     - 230.67
   * - ``write_a_even[106]``
     - 366.06
     - 428.58
     - 397.32
     - 210.25
     - 243.17
     - 226.71
   * - ``gen_entry[70].descriptor[25]``
     - 366.19
     - 426.23
     - 396.21
     - 211.60
     - 243.64
     - 227.62
   * - mean of ``core_clk``
     - 
     - 
     - 397.32
     - 
     - 
     - 227.62

On the final wires the register picked in the clock tree stage sits 7.4 ps
after the mean at the slow corner and 3.1 ps at the fast corner. The two
worst paths at the slow corner (``probe_written/...slow_switch_desc_ready.rpt``
against ``probe_func_slow/...slow_switch_desc_ready.rpt``, ``-format
full_clock_expanded``):

::

   written SDC                                       fdm.sdc func, slow only
    7.74  437.24 ^ ...gen_entry[56].descriptor[0]/CLK   1.01  428.58 ^ ...write_a_even[106]/CLK
  637.00 1074.24 ^ input external delay               637.00 1065.58 ^ input external delay
         1279.55   data arrival time                         1270.89   data arrival time
         1288.34   data required time                        1288.34   data required time
            8.79   slack (MET)                                 17.45   slack (MET)

The data path takes 205.31 ps in both and the required time is the same. The
whole difference is the reference pin's late arrival, 437.24 - 428.58 =
8.66 ps, and 8.79 + 8.66 = 17.45.

Slow-corner hold and fast-corner setup: the same cause
------------------------------------------------------

Sign-off's worst hold at SS is the port path from ``scan_in[12]`` into
``u_back_end.u_slot_allocator.free_slots[6]$_SDFF_PN0_/SI``, 10.73 ps. Under
the written SDC it reads 16.85 ps (probe ``written``, per corner). Its launch
starts at the reference pin's early arrival, 372.18 against 366.06, and
16.85 - 6.12 = 10.73. The stock reading's worst hold at the slow corner,
13.31 ps, is a register path (``u_front_end_core.u_crossbar_odd.gen_quarter[1].select_q[9]``
into ``gen_entry[34].descriptor[9]/SI``), which sign-off reads at 13.31 ps too
(``timing/func/SS/sta.tsv``).

At the fast corner the worst setup path runs from ``switch_desc_ready`` into
``present[26]``. With the SPEF per corner the written SDC gives 148.81 ps.
Sign-off's FF reference pin arrives 247.59 - 243.64 = 3.95 ps earlier, and
the ``func fast`` reading gives sign-off's 152.77 ps.

Fast-corner hold: the single SPEF read
--------------------------------------

This was traced in ``route9.rst`` ("The stock final report's hold reading").
The report reads the SPEF once with two corners loaded. Reading it per corner
gives +2.96 ps at a register path inside the lane buffers
(``u_phy_input.gen_lane[2].data[45]`` into ``gen_lane[2].u_lane_write.data[45]``),
which is sign-off's FF path and figure. No port is on that path, so the
reference pin plays no part. The single read also moves the fast setup
reading (154.48 against 148.81). The slow corner reads the same either way.

Causes tested and ruled out
---------------------------

- Scan enable. Holding ``scan_en`` at 0 on top of the written SDC changes no
  reading (probe ``written``, third reading). The worst paths do not pass a
  scan-enable pin.
- Single SPEF read. It accounts for the fast corner only, as above. The
  slow-corner setup reads 8.79 ps either way.
- Derates, uncertainty and port budgets. The SDC that the probe wrote after
  sourcing ``constraints/fdm.sdc`` in func mode (``probe_func/fdm_func.sdc``
  and ``probe_func_slow/fdm_func.sdc``) differs from ``6_final.sdc`` only in
  the reference pins, the line ``set_case_analysis 0 [get_ports {scan_en}]``
  and the order and repetition of the same SRAM derates (``diff`` with the
  reference pins masked). Clocks, uncertainty (25 and 8 ps), derates (0.95
  and 1.05, SRAMs 0.90 and 1.10), budgets (637 ps on the switch inputs),
  drivers, loads and exceptions are equal.
- Extraction. ``6_final.spef`` and sign-off's ``parasitics/SS.spef`` differ
  only in the ``*DATE`` line. Sign-off also reads a SEQ Liberty file with
  the ``when`` conditions of the clock-gate arcs removed. The ``func slow``
  reading, which uses the flow's own Liberty files, still gives sign-off's
  17.45 and 10.73.

Reading in one session with both corners
----------------------------------------

In a session with both corners, ``at_mean_arrival`` picks one register for
both (``u_front_end_core.u_window_odd.older_q[211]$_DFF_P_/CLK`` for
``core_clk``). This gives 17.61, 10.63, 152.23 and 2.96 ps (probe ``func``),
0.16 to 0.54 ps from sign-off. A report can equal sign-off only with one
session per corner, since a reference pin holds for every corner of a
session.

Not traced
----------

- Mode ``shift``. Probe ``shift`` (both corners) reads setup 574.71 and
  733.85 ps, equal to sign-off's SS and FF. Its hold, 8.22 ps at the slow
  corner (``scan_in[12]``) and 3.64 ps at the fast corner, differs from
  sign-off's 10.73 and 2.96. We did not trace this beyond noting that the
  session picked other reference pins (``slot_held[107]`` for
  ``core_clk``). The stock report has no shift reading to compare.
- The offset of ``gen_entry[56].descriptor[0]`` from the mean at the clock
  tree stage, when it was chosen. The clock tree database was not loaded.
