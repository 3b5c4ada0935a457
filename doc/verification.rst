Lunenburg-FDM verification notes
================================

The block is verified against the interface specification by a reference
model and a self-checking testbench of 12 runs, one of them the sustained
workload that measures throughput and gives the activity for power. Sign-off
runs the bench on the RTL and on the synthesized and final netlists, and grades
it by line and branch coverage and by mutants. The figures of run ``route9``
(``signoff run signoff/fdm.toml --record`` in one ``make signoff`` of c849bdb)
are:

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - ``route9``
   * - bench runs on the RTL
     - every run
     - 12 of 12
   * - gate simulation, synthesized and final netlists
     - every run
     - 24 of 24
   * - mutants caught, all modules
     - at least 85%
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - at least 70%
     - 18 of 20 (90%)
   * - line coverage
     - at least 90%
     - 99.5% (753 of 757 lines)
   * - branch coverage
     - at least 90%
     - 99.5% (382 of 384 branches)

The ECO revision has the same RTL, and its sign-off run in the same
``make signoff`` gives the same figures.

Fix revisions
-------------

The fix revisions are verified with a copy of the RTL, the model and the
testbench that ``make fix-source`` patches with ``eco/fix.patch``; the
frozen bench is not changed. The patched model expects port 0 on every route
miss and ``ID`` 0x46444D32. The patched ``routes`` run writes four entries
with valid = 0 and a nonzero port and sends two flits to each, and the
patched ``flit68`` run sets ``ROUTE_68B`` to valid = 0 with port 21 and
sends 16 flits, so both runs check the port field of misses from written
entries. A flit that takes an entry never written may come out as a hit or
as a miss, since the RTL and gate simulations start the table at other
values, and the bench accepts either. ``make fix-bench-rejects-old-rtl``
runs the patched bench on release 1.2's RTL and passes only when both runs
fail on the port of a miss and on the ``ID`` read (in CI). On the patched
copy, coverage and mutants read the base's figures above (run ``route12``
and CI), and the gate simulations of both changed layouts pass in their
sign-off runs.

Surviving mutants
-----------------

Three mutants survive, one drawn over all modules and two in control, both
in the function sign-off of c849bdb and in ``route9``. Each was traced on its
ports in simulation. None of them can be caught by a check that the interface
specification supports, so no test was added.

.. list-table::
   :header-rows: 1

   * - mutant
     - source
     - what it changes
   * - the framer's x8 last-part compare held true
     - ``rtl/flit_framer.v:48``, ``lane_rdata_part == 2'd0`` stuck at 1
     - nothing: no valid x8 beat carries a non-zero lane part (proved)
   * - the drain count of the core link control left free-running
     - ``rtl/core_link_control.v:97``, ``(state == DRAIN) & (drain_count != 2'd3)`` stuck at 1
     - ``switch_link_up`` falls 1 to 3 ``core_clk`` cycles sooner
   * - the route table's read-data register loaded in every state
     - ``rtl/route_table.v:111``, ``state == MERGE`` stuck at 1
     - ``axi_rdata`` while ``axi_rvalid`` is low

Framer last part
~~~~~~~~~~~~~~~~

``make prove-framer-part`` proves that no valid beat under an x8 width
carries a non-zero lane part, so the mutant changes nothing. Yosys builds the
core link control, the lane read and the framer into one AIGER model, from a
reset and with every rx-side input free, and ABC's pdr decides it. The stale
part does exist for one cycle after a retrain from x2 or x4 to x8, but
without a valid beat. Two sanity conditions reach both halves of it, which
shows that the model is not empty. In the CI dry run of 2a1a1c5:

::

   condition 0: Property proved.  Time =     0.10 sec
   condition 1: Output 0 of miter ".../condition_1" was asserted in frame 9.  Time =     0.04 sec
   condition 2: Output 0 of miter ".../condition_2" was asserted in frame 16.  Time =     0.09 sec
   FRAMER PART PROOF PASS: no valid x8 beat carries a stale lane part

CI runs the proof and runs it once more expecting three proofs, which it
must reject (``make prove-framer-part FRAMER_PART_EXPECT="proved proved
proved"``).

Drain count
~~~~~~~~~~~

With the drain count left free-running, the drain's three-cycle wait for
synchronizer settling ends 0 to 3 cycles early, so ``switch_link_up`` falls
1 to 3 ``core_clk`` cycles sooner. In zero-delay simulation the last write
pointers are always in before the drain starts. A probe of the bench, which
was not kept, counted 1,080 drains over 168 runs of the link-down tests at
four ``core_clk`` periods and six seeds, with no word ever waiting in a
drain. So no flit is lost, and the specification bounds that fall only from
above (within 64 cycles). The settling itself is not shown by any test.

Route-table read data
~~~~~~~~~~~~~~~~~~~~~

With the read-data register loaded in every state, ``axi_rdata`` differs
after a route-table write, but only while ``axi_rvalid`` is low. Neither the
specification nor AXI4-Lite defines it there, and the design itself shows a
stale route-table word at that point.

Loose checks in the reference model
-----------------------------------

The reference model accepts either outcome for a link-down that comes after a
core reset but before delivery resumes, so that corner is checked loosely.
