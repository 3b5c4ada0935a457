The core_clk tree in releases 1.0, 1.1 and 1.2
==============================================

``core_clk`` clocks 6,896 registers behind one root, 99 clock gates and 13
SRAM clock pins. This record compares the structure of its routed tree
between releases. The 1.0 figures are from release 1.0's final database of
run ``route9`` (``fdm/final.odb`` of that build), read by
``make clock-report`` with commit 561685f's scripts as changed here:

::

   make clock-report BUILD=<own folder> CLOCK_ODB=<route9 build>/fdm/final.odb NUM_CORES=1

The report took 2 min 29 s at one thread. Its latency table reads exactly
as the one that ``route9``'s own ``make signoff`` wrote.

How the tree is read
--------------------

The report now follows each clock from its port through buffers, inverters
and clock gates down to the register and SRAM clock pins, in the database
alone, and writes the result once, from the SS run, below the latency
table. The rules are these:

- A tree cell is a buffer, inverter or clock gate with at least one
  register or SRAM clock pin below it. The tree builder's dummy loads
  (``clkload*``, 341 on ``core_clk``) have none and are listed apart.
- A group is the ungated registers, the registers of one clock gate or the
  SRAM pins. Gates of fewer than 64 registers whose names differ only in
  their indices share one line, with ranges, so the 79 descriptor-queue
  gates read as one line.
- Levels are the cells from the port to a clock pin, the clock gate
  included.
- The root chain is the run of buffers from the port whose output has
  exactly one load leading to registers. SRAM branches hung on the chain do
  not break it.
- Hold buffers are the instances named ``hold<n>`` (hold repair of
  ``repair_timing``) and ``hold_leftover_<n>`` (the repair stage's delay
  cells at ports). The report also counts HB* cells outside that rule and
  hold buffers on a clock tree, both 0 in 1.0.
- The walk fails the report on a clock net that drives anything other
  than a tree cell, a register or an SRAM, and when it reaches another
  number of registers than the latency table counts.

Figures
-------

Latency is at the register clock pins on extracted wires (mean of early and
late arrival, SRAMs left out). Every other row holds at any corner. The 1.1
column is run ``route10``: its sign-off figures, and ``make clock-report`` on
a rebuild of its base in run ``skew1`` (the same commit's stages at the same
twelve threads, whose clock report reads ``route10``'s latency table to the
tenth of a picosecond, and whose sign-off of power and clocks reads the same
``clock_power_mw`` and skew). The 1.2 column is run ``route11``: its
sign-off figures and the clock report that its own ``make signoff`` wrote
(``route11.rst``). The 943 ps revision of each release keeps its base's
tree: ``make check-eco``, which compares the clock cells with the base's,
passed, and its sign-off reads the same ``core_clk`` latency and skew as the
base (release 1.1: 303.4 and 43.6 ps at SS, ``clock_power_mw`` 6.01 and
``power_mw`` 120.9 at 943 ps; release 1.2: 301.4 and 31.7 ps, 5.69 and
120.5 mW).

.. list-table::
   :header-rows: 1

   * - ``core_clk`` figure
     - 1.0 (``route9``)
     - 1.1 (``route10``)
     - 1.2 (``route11``)
     - aim or bar of the tree, and 1.2 against it
   * - insertion delay at SS, min / mean / max (ps)
     - 374.8 / 397.3 / 423.5
     - 284.6 / 303.4 / 328.2
     - 285.7 / 301.4 / 317.4
     - mean at most 330: met
   * - skew at SS (ps)
     - 48.6
     - 43.6
     - 31.7
     - at most 40: met
   * - insertion delay at FF, min / mean / max (ps)
     - 209.6 / 227.6 / 256.9
     - 174.8 / 185.6 / 203.8
     - 170.8 / 184.4 / 202.3
     - 
   * - skew at FF (ps)
     - 47.3
     - 29.0
     - 31.6
     - at most 40: met
   * - ``clock_power_mw``, sign-off, TT workload
     - 6.84
     - 5.90
     - 5.59
     - at most 5.8: met
   * - ``power_mw``, sign-off, TT workload
     - 120.2
     - 119.2
     - 118.8
     - below 120.2: met
   * - hold WNS at FF, sign-off (ps)
     - +3.0
     - +0.18
     - +2.7
     - bar: 0 or better, met
   * - tree cells by master
     - 847: BUFx12f_L 660, BUFx4_L 61, BUFx8_L 26, BUFx16f_SL 1, ICGx1_R 99
     - 705: BUFx12f_L 447, BUFx2_L 132, BUFx8_L 26, BUFx16f_L 1, ICGx4_L 99
     - 721: BUFx12f_L 446, BUFx2_L 114, BUFx2_SL 26, BUFx2_R 9, BUFx8_L 26,
       BUFx16f_L 1, ICGx4_L 99
     - 
   * - load cells of the tree builder, no clock pin below
     - 341
     - 152
     - 0
     - 
   * - delay buffers of the tree builder (``delaybuf_*``)
     - 35 (41 in the database, 6 on ``rx_clk``)
     - 27 (31, 4 on ``rx_clk``)
     - 26 (30, 4 on ``rx_clk``)
     - 
   * - balance buffers (``clkbuf_skew_*``)
     - 61 (62 in the database, 1 on ``rx_clk``)
     - 132 BUFx2 (148, 16 on ``rx_clk``)
     - 147 BUFx2 (163, 16 on ``rx_clk``)
     - 
   * - leaf-net split buffers (``clkbuf_split_*``)
     - 1
     - 3 (11, 8 on ``rx_clk``)
     - 3 (11, 8 on ``rx_clk``)
     - 
   * - SRAM clock buffers (``clkbuf_sram_*``)
     - 26, a tap and a pin buffer for each of 13 pins
     - 26, as in 1.0
     - 26, as in 1.0
     - 
   * - root chain to the ungated registers
     - 9 BUFx12f: ``delaybuf_27_core_clk`` to ``delaybuf_34_core_clk`` and ``clkbuf_regs_0_core_clk``
     - none
     - none
     - none, or at most four with a reason: met
   * - root chain to the gated registers
     - none (``clkbuf_0_core_clk`` branches at once)
     - none
     - none
     - 
   * - levels to the ungated registers
     - 14
     - 11, the port buffer included
     - 11
     - 
   * - levels to the 256-register gates (shared buffer 8, crossbar 2)
     - 9 to 11
     - 9 to 10
     - 9 to 10
     - 
   * - levels to the 248-register window gates (2)
     - 10 to 12
     - 9 to 10
     - 10
     - 
   * - levels to the 64-register window quarter gates (8)
     - 11 to 12
     - 9 to 11
     - 10 to 11
     - 
   * - levels to the 27-register descriptor-queue gates (79)
     - 12 to 15
     - 9 to 11
     - 9 to 11
     - 
   * - levels to the SRAM clock pins (13)
     - 9 to 12
     - 5 to 9
     - 5 to 9
     - 
   * - hold buffers
     - 1,455: HB4xp67_R 1,372, BUFx2_R 78, HB1xp67_R 5
     - 686: HB4xp67_R 656, BUFx2_R 21, HB1xp67_R 9
     - 670: HB4xp67_R 638, BUFx2_R 28, HB1xp67_R 4; and 3 delay cells of
       the second repair pass
     - fewer than 1.0: met
   * - clock pins per tree cell
     - 8.2 (6,909 pins, 847 cells)
     - 9.8 (6,909 pins, 705 cells)
     - 9.6 (6,909 pins, 721 cells)
     - 

Release 1.1 met the aims of latency, skew at FF, root chain, hold buffers
and block power, and missed two: skew at SS (43.6 ps) and clock power (5.90
mW). Run ``skew1`` made the second and third routed attempts at them
(``skew1.rst``), each with a sign-off of power, clocks and slack on its
final database, and release 1.2 is attempt 3 built again by one ``make
signoff``:

.. list-table::
   :header-rows: 1

   * - aim
     - attempt 1, release 1.1 (``route10``)
     - attempt 2: gate groups balanced again on the routed wires
     - attempt 3: attempt 2, tree without load cells, second hold pass
     - release 1.2 (``route11``), attempt 3's flow
   * - skew at SS at most 40 ps
     - 43.6
     - 35.3
     - 31.7
     - 31.7
   * - ``clock_power_mw`` at most 5.8
     - 5.90
     - 5.91
     - 5.59
     - 5.59
   * - mean insertion delay at most 330 ps
     - 303.4
     - 307.4
     - 301.4
     - 301.4
   * - skew at FF at most 40 ps
     - 29.0
     - 26.7
     - 31.6
     - 31.6
   * - hold buffers fewer than 1,455
     - 686
     - 689
     - 670
     - 670 (and 3 delay cells)

Release 1.2 meets every aim of the tree, and every bar: it is signed off in
both revisions (``route11.rst``). Its skew at FF is 2.6 ps above release
1.1's, still under the aim and 15.7 ps under release 1.0's. The goals in
``signoff/fdm.toml`` are the aims since 5787441 (latency at most 330 ps,
skew at most 40 ps, ``clock_power_mw`` at most 5.8), and the base of
release 1.2 passes them (goals 7 of 7). The ECO configuration sets no clock
goal; its revision reads 5.69 mW of clock power at 943 ps.

The tree ships twice, in the 980 ps base and in the 943 ps revision, which
keeps it. The revision's sign-off figures at 943 ps (``report.json`` of
``fdm_eco`` in each release's run; 1.0's from its ``runs/signoff.csv`` at
2a1a1c5 and the integration notes, whose release did not record the clock
power of the revision):

.. list-table::
   :header-rows: 1

   * - 943 ps revision
     - 1.0 (``route9``)
     - 1.1 (``route10``)
     - 1.2 (``route11``)
   * - ``core_clk`` mean insertion delay / skew at SS (ps)
     - skew 48.7; mean not recorded
     - 303.4 / 43.6
     - 301.4 / 31.7
   * - ``clock_power_mw``, TT workload at 943 ps
     - not recorded
     - 6.01
     - 5.69
   * - ``power_mw``, TT workload at 943 ps
     - 121.9
     - 120.9
     - 120.5
   * - setup WNS at SS / hold WNS at FF (ps)
     - +4.5 / +3.0
     - +5.1 / +0.18
     - +3.4 / +2.7

The root chain is the one that run ``cts4`` traced: eight BUFx12f from the
balancer, then the register tree's root buffer, which drives only the next
BUFx12f besides four SRAM taps. Delay buffers also sit below the root on
the gated side. A path to a gate of 64 or more registers passes up to 4 of
them, a descriptor-queue path 5 to 8.

Every tree cell drives a net of the CLOCK type, and an independent count of
the cells that drive such nets in the database gives the same masters and
totals on the three clocks (1,065 cells: 845 BUFx12f_L, 115 ICGx1_R, 62
BUFx4_L, 42 BUFx8_L, 1 BUFx16f_SL). A one-line query of the database gives
41 instances named ``delaybuf_*``.

Excerpt
-------

The ``core_clk`` part of the new section, with three of the 20 lines of
large gates kept and the load cells left out:

::

   core_clk: 6909 clock pins (6896 registers, 13 SRAM), 847 tree cells, 8.2 clock pins per cell
     cells by master: BUFx12f_L 660, BUFx16f_SL 1, BUFx4_L 61, BUFx8_L 26, ICGx1_R 99
     named buffers: delaybuf_* 35 (41 in the database), clkbuf_skew_* 61 (62 in the database), clkbuf_split_* 1 (1 in the database), clkbuf_sram_* 26 (42 in the database)
     group                                                              gates registers levels chain delaybuf  skew  cells on the way
     ungated                                                                -      1195     14     9        8     0  BUFx12f_L 14
     u_back_end.u_shared_buffer.u_gate_read_b_odd.u_icg                     1       256      9     0        0     1  BUFx12f_L 6, BUFx16f_SL 1, BUFx4_L 1, ICGx1_R 1
     u_front_end_core.u_crossbar_even.u_payload_gate.u_icg                  1       256     11     0        2     2  BUFx12f_L 8, BUFx4_L 2, ICGx1_R 1
     u_front_end_core.u_window_even.gen_quarter[1].u_newer_gate.u_icg       1        64     11     0        4     1  BUFx12f_L 9, BUFx4_L 1, ICGx1_R 1
     u_back_end.u_descriptor_queue.gen_entry[*].u_gate.u_icg               79        27  12-15     0      5-8   0-1  BUFx12f_L 10-13, BUFx16f_SL 0-1, BUFx4_L 0-1, ICGx1_R 1
     SRAM clock pins                                                        -        13   9-12     -      6-8   0-2  BUFx12f_L 6-10, BUFx4_L 0-2, BUFx8_L 2

   hold buffers, instances hold<n> and hold_leftover_<n>: 1455 (BUFx2_R 78, HB1xp67_R 5, HB4xp67_R 1372)
     on a clock tree: 0, other HB* cells: 0

Not checked
-----------

The walk's failure on a clock net that drives a data pin was seen once, on
a copy of the database edited in memory (a hold buffer moved onto
``core_clk_regs``). The check for a missing structure file in
``make clock-report`` was not made to fail. The report was run on this one
database only, not on a database of the clock-tree or route stage, and not
inside a whole ``make signoff``.
