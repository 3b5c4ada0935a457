Run cts4: the delay chain at the core_clk root
==============================================

The tree builder's latency balancer puts eight BUFx12f (``delaybuf_27`` to
``delaybuf_34``) between the ``core_clk`` pin and the ungated register tree
(``clkbuf_regs_0_core_clk``), so every register sees about 190 ps more
insertion delay and its variation. Run ``cts4`` traced the cause and tried
three changes at the clock-tree stage only, each on a copy of the placement of
``route6`` (flow of 73f4892), with the project's ``cts_prepare.tcl`` and
``cts_finish.tcl`` otherwise unchanged. Nothing was routed.

::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 35 delay buffers

Cause
-----

With the tree builder alone and its stock flags, the registers of each clock
gate arrive as follows before the balancer adds buffers (SS, placement
estimates, mean of early and late arrival, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - latency (ps)
   * - ungated
     - 1,195
     - 231
   * - ``u_shared_buffer.u_gate_read_b_odd``
     - 256
     - 364
   * - ``u_shared_buffer.u_gate_read_b_even``
     - 256
     - 337
   * - other shared-buffer, crossbar and window gates (10)
     - 248 to 256 each
     - 300 to 340
   * - window quarter gates (8)
     - 64 each
     - 280 to 297
   * - descriptor-queue entries (79)
     - 27 each
     - 242 to 282

The balancer pads the ungated tree to the slowest group, not to the mean. The
chain is set by the 256-register gates of the shared buffer, whose registers
sit three buffers below an ICGx1 (RVT) that drives its BUFx12f root over about
30 um: the gate alone takes 69 ps there, against 37 ps in a descriptor-queue
gate. The descriptor queue's gates are not what sets the chain. A gated
register passes as many buffers as an ungated one, plus the gate and longer
wires.

Variants
--------

.. list-table::
   :header-rows: 1

   * - figure
     - base (``route6``)
     - V1 balancer off
     - V2 gates ICGx4 LVT
     - V3 as V2, gate tree in clusters of 8 within 100 um
   * - delay buffers, ``core_clk``
     - 35
     - 0
     - 29
     - 23
   * - BUFx12f from the pin to ``clkbuf_regs_0``
     - 8
     - none
     - 6
     - 4
   * - ``core_clk`` latency at SS, min / mean / max (ps)
     - 391 / 408 / 431
     - 235 / 344 / 436
     - 361 / 377 / 402
     - 332 / 350 / 372
   * - ``core_clk`` skew at SS (ps)
     - 39.9
     - 201.8
     - 41.6
     - 40.3
   * - hold buffers
     - 1,353
     - 795
     - 1,163
     - 1,082
   * - setup WNS / TNS at SS (ps)
     - +0.2 / 0
     - -44.6 / -1,077
     - +4.9 / 0
     - +2.5 / 0
   * - hold WNS at FF / SS (ps)
     - +5.0 / +12.0
     - +5.0 / +6.0
     - +4.9 / +17.3
     - +5.0 / +8.9

Settings: V1 adds ``-no_insertion_delay`` to the tree builder's flags; V2
swaps the 115 ICGx1 (RVT) to ICGx4 (LVT) at the end of ``cts_prepare.tcl``;
V3 adds ``-macro_clustering_size 8 -macro_clustering_max_diameter 100`` to
V2. ``-delay_buffer_derate 0`` left the tree unchanged (35 delay buffers), so
``-no_insertion_delay`` is the only switch that turns the balancer off here.

Findings
--------

- With the balancer off (V1) the gated groups arrive up to 193 ps after the
  ungated registers, and the project's balance pass in ``cts_finish.tcl``,
  which can only delay early groups, cannot take that back. Not usable.
- V3 halves the chain (eight buffers to four), lowers the mean latency by
  58 ps and needs 271 fewer hold buffers, with skew, setup and hold at FF as
  in the base. Its balance pass leaves one group 48 ps late, against 28 ps.
- No tree-builder setting removes the chain: after V3 the slowest gated group
  is still about 100 ps behind the ungated tree before balancing.

V3 is not in the flow. The closing run ``route6`` was already routing when it
was measured, and a change to the tree needs a routed run to judge its hold
and skew on extracted wires. The ICG swap acts on a cell that the RTL
instantiates, so its scan, equivalence and SLVT checks must run with it.

Not measured: routed skew and slack, on-chip variation between gated and
ungated registers beyond the slack above. The base figures were measured on
the ``route6`` clock-tree database at fourteen threads, the variants at two.
