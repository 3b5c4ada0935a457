Run route12: the four revisions of release 1.3, built once
==========================================================

Run ``route12`` is one ``make signoff NUM_CORES=10`` of 6b4b443 in a clean
clone with ``build/`` linked to a new, empty folder under /var/cache, under
``/usr/bin/time``. It started at 05:38:18 and ended at 08:23:27, 2 h 45 min,
with a peak resident set of 23.9 GiB and exit status 2, since one of its 30
steps failed. It was meant as the build run of
release 1.3, and it is not one: its patched synthesis ran, but the step then
failed to copy the netlist, because ``mk/fix.mk`` and ``mk/metal_fix.mk``
both define ``FIX_RESULTS`` and the later include won. We copied the
netlist by hand at 06:58, before any step read it (it equals the scratch
synthesis of the same patch but for the source paths in its attributes),
and b1e9936 mends the name. Every other step ran as the commit has it.
Beside the run, run ``spare2``'s base was signed off at three jobs until
06:13, and ``runs/fix_paths_probe.tcl`` ran at two threads after 07:27.

Stages
------

From the output files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis, floorplan, placement with the spare groups
     - 05:48
     - 10 min
   * - clock tree
     - 05:52
     - 4 min
   * - global and detailed route (10,594 markers on the first pass, 0 on the last)
     - 06:15
     - 23 min
   * - repair stage, two passes
     - 06:46
     - 31 min
   * - final stage and GDS
     - 06:50
     - 4 min
   * - base group: sign-off run, own checks and views
     - 07:22
     - 32 min
   * - fix group: patched synthesis, metal-only change of the base, its sign-off run
     - 07:26
     - 36 min
   * - eco group: ECO round and checks
     - 07:30
     - 40 min
   * - eco group: metal-only change of the ECO revision, its sign-off run and views
     - 08:02
     - 32 min
   * - eco group: sign-off run of the ECO fix revision, its own checks and views
     - 08:23
     - 21 min

The three groups ran side by side at five threads each, so each took
longer than the same steps alone in run ``route11``.

Spares and the metal-only change
--------------------------------

The base stages read exactly the figures of run ``spare2`` (the cost
against release 1.2 is in ``spare_cost.rst``). ``eco/fix_edit.tcl`` took the
same 12 spares in both revisions, 0.4 to 20.8 um from the cells whose input
they take over (``spare1.rst`` lists them): five OR2 of groups 023, 029 and
030 for the port mask beside the descriptor queue's staging register, and
seven gates of group 038 beside ``access_rdata`` for the ID. The first
routing pass of each revision left corner-spacing markers between new and
held wires, and the second was clean:

::

   Changed nets: 29
   Nets whose wires differ from the start: 29
   Held nets with wires identical to the start: 36680
   DRC markers on changed nets: 0
   Result: held nets and instances identical to the start

Reading both synthesized netlists shows the patch. In the patched netlist
each port bit of an entry is ``NOR2(QN of stage_2[12], QN of stage_2[b])``
where the base has an inverter of the port bit's QN; the layout feeds that
inverter from an OR2 of the same two QN nets, the same function. The ID
bits are part of a read mux that the patched synthesis rebuilt (its AND4 of
OA22 and OA222 terms takes other inputs), so the layout keeps the base's mux
and corrects its output for a register read of address 0: bit 0 is cleared
and bit 1 set when ``access_start`` is high, the table is not loading, and
the address is 0 (from the address flops' QN and the base's gates
``_39286_`` and ``_39808_``). Equivalence with the patched netlist proves
both register by register.

Sign-off
--------

::

   SIGNOFF PASS fdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_eco_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``build/signoff/steps.txt`` listed 29 of 30 steps passed and
``fix synthesis`` failed, as above. The figures, from each ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fdm``
     - ``fdm_eco``
     - ``fdm_fix``
     - ``fdm_eco_fix``
   * - setup WNS at SS / TT (ps)
     - +5.4 / +101.5
     - +3.5 / +93.3
     - +5.4 / +101.4
     - +3.5 / +93.3
   * - hold WNS at SS / TT / FF, both modes (ps)
     - +14.6 / +7.9 / +3.3
     - +14.6 / +7.9 / +3.3
     - +14.6 / +7.9 / +3.3
     - +14.6 / +7.9 / +3.3
   * - ``core_clk`` mean latency / skew at SS (ps)
     - 304.7 / 36.9
     - 304.7 / 36.9
     - 304.8 / 36.7
     - 304.8 / 36.7
   * - ``power_mw`` / ``clock_power_mw``
     - 118.84 / 5.58
     - 120.53 / 5.68
     - 118.83 / 5.58
     - 120.53 / 5.68
   * - IR drop VDD / VSS
     - 1.81% / 1.91%
     - 1.83% / 1.95%
     - 1.81% / 1.91%
     - 1.83% / 1.95%
   * - wire (um), router markers, stock deck markers
     - 446,955, 0, 31,657
     - 446,954, 0, 31,660
     - 447,183, 0, 31,665
     - 447,182, 0, 31,668
   * - against the start: cells added / resized / moved, nets routed
     - 
     - 0 / 5 / 1, 12
     - 0 / 0 / 0, 29
     - 0 / 0 / 0, 29

The ECO round counted 35,353 base cells in ``make check-eco`` (limits
1,060 added and 1,767 moved) and moved one cell by 0.05 um. The fix
revisions' skew and latency differ from their starts' by 0.2 and 0.1 ps:
the clock nets and their wires are unchanged, so we take it to be the
coupling of the new wires beside them, which was not traced further. The 943 ps fix revision was also signed off once by hand at
five jobs beside the run, without ``--record``; it passed every check but
``record``, which needs the run's row in ``runs/signoff.csv``.

The fix revision's frozen items all read 0 changes (base layers, pins, pin
order, outline, clock tree, M8, M9, V7, V8), and its goals passed, among
them ``nets_rerouted`` 29 (at most 29). ``make clock-compare`` passed on
both revisions with every clock net's pins and wires unchanged; on the base
the 8,308 clock-pin arrivals at SS lay within 0.513 ps of the start's
(``gen_entry[59].descriptor[12]``, beside the new mask wiring).

Changed paths at 980 ps, without derates (``fix_paths_probe.tcl``, own
extraction at each corner):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS, base / fix
     - hold SS, base / fix
     - setup FF, base / fix
     - hold FF, base / fix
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
     - 5.40 / 5.42 ps
     - 14.56 / 14.56 ps
     - 151.7 / 151.7 ps
     - 3.25 / 3.25 ps

At 943 ps (``eco/fdm_eco.sdc``), on the ECO revision and its fix:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS, ECO / fix
     - hold SS, ECO / fix
     - setup FF, ECO / fix
     - hold FF, ECO / fix
   * - ``access_rdata[0]``, ``[1]``
     - 253.6 / 213.6 ps
     - 94.9 / 96.7 ps
     - 590.1 / 570.1 ps
     - 42.2 / 44.4 ps
   * - descriptor entries, port bits
     - 449.5 / 333.7 ps
     - 50.0 / 66.6 ps
     - 631.5 / 568.0 ps
     - 21.1 / 28.8 ps
   * - whole block
     - 3.52 / 3.54 ps
     - 14.56 / 14.56 ps
     - 140.5 / 140.4 ps
     - 3.25 / 3.25 ps

The patch's paths keep more than 200 ps of setup margin at SS and gain hold
margin, since each takes one more gate. The block's worst setup and hold
slacks moved by 0.1 ps or less at both periods, and the 943 ps revision's
3.5 ps of setup margin stays. Sign-off's own figures, with derates, follow.

Not done
--------

Release 1.3 is not made: its build commit must be built once more, from an
empty folder, by a ``make signoff`` that needs no hand step, and the release
commit's check and ``signoff run --release`` on the four configurations
follow that run.

