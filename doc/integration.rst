Lunenburg-FDM integration notes
===============================

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port,
one flat ASAP7 block of 13 SRAM macros with a die of 266.0 x 167.9 um. PHY
lanes enter on the south edge, the switch core is served on the north edge and
AXI4-Lite on the east edge. The scan ports are on the west edge. These notes
give what the chip needs to place, clock, feed and time the block. What the
ports do is specified in the interface specification, and the design behind
it in the design plan.

The block ships in two revisions from one RTL: the base, closed at 980 ps
(1.02 GHz), and the ECO revision at 943 ps (1.06 GHz), reached by timing ECO
on the routed base database. Pins, outline, macros, power grid and clock tree
are the same in both.

Pins
----

Every pin is 0.024 x 0.24 um, on a routing track, on M5 on the north and
south edges and on M4 on the east and west edges. Within each group below the
pins are spread evenly over the group's span and follow the order given, from
west to east or from south to north. Bus bits are in ascending order (names
sorted as text with numbers by value).

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - span
   * - north
     - ``switch_rd_data`` bits of even bytes
     - over the west pair of shared-buffer macros
   * - north
     - ``switch_desc_*``, ``switch_link_up``, ``switch_port_ready``
     - from the west macro pair (plus the 2 um keep-out) to the centre
   * - north
     - ``core_clk``
     - centre
   * - north
     - ``core_rst_n``, then ``switch_rd_pair``, ``switch_rd_release``,
       ``switch_rd_req``, ``switch_rd_slot``, ``switch_rd_valid``
     - from the centre to the east macro pair
   * - north
     - ``switch_rd_data`` bits of odd bytes
     - over the east pair of shared-buffer macros
   * - south
     - for each lane ``l``: ``phy_lane_start[l]``, ``phy_lane_valid[l]``,
       ``phy_lane_data[64l]`` to ``phy_lane_data[64l+63]``
     - 16 um beside the pin edge of lane ``l``'s buffer, even lanes in the
       west half and odd lanes in the east half
   * - south
     - ``rx_rst_n``, ``phy_link_68b``, ``phy_link_up``, ``phy_link_width``
     - the 10 um west of the centre
   * - south
     - ``rx_clk``
     - centre
   * - east
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - the 40 um below the centre
   * - east
     - ``axi_clk``
     - centre
   * - east
     - ``axi_rst_n``, ``axi_ar*``, ``axi_r*``
     - the 40 um above the centre
   * - west
     - ``scan_in[k]``, ``scan_out[k]`` for chains 0 to 7
     - the 20 um below the centre
   * - west
     - ``scan_en``
     - centre
   * - west
     - ``scan_in[k]``, ``scan_out[k]`` for chains 8 to 15
     - the 20 um above the centre

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only the
supply straps. The top should not route over the block below M8.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - base
     - ECO
     - relation
   * - ``core_clk``
     - north centre
     - 980 ps
     - 943 ps
     - main clock
   * - ``rx_clk``
     - south centre
     - 1,000 ps
     - 1,000 ps
     - asynchronous; never shorter than the ``core_clk`` period or longer than 10,000 ps
   * - ``axi_clk``
     - east centre
     - 1,960 ps
     - 1,886 ps
     - ``core_clk`` divided by two, outside the block

``axi_clk`` is divided from ``core_clk`` at the top and must be delivered to
the block as that divided clock, so that the AXI ports are launched and
captured on the clock they are timed against. The block does not rely on the
phase between ``axi_clk`` and ``core_clk``. Every path between the two ends on
a two-stage synchronizer or on a register that is held while the synchronized
request or acknowledge rises. The SDC creates both as clocks of their own on
their ports and bounds each of these paths by ``set_max_delay 900
-ignore_clock_latency`` with ``set_false_path -hold``. The same holds for the
crossings between ``rx_clk`` and ``core_clk``. A top that defines ``axi_clk``
as a generated clock of ``core_clk`` must keep these exceptions.

Each clock has its own tree from its pin. The SRAMs on ``core_clk`` are
clocked about 70 ps ahead of its registers on purpose, because their views ask
for 50 ps of hold.
Every clock net is routed at the layers' default width and spacing. The
tree builder's double-spacing rule is taken off its upper nets, because at the
register clock pins on M1 and M2 beside the supply rails it cost a third of
the first router pass's early markers and a fifth of its time (run ``drt1``),
and it left 471 spacing markers that no repair pass cleared (run ``route6``).
No crosstalk (signal-integrity) analysis is run on any net of the block, and
sign-off times the clocks without coupling. A top that routes aggressors
beside the block's clock pins or over its clock nets must keep them apart or
shield them itself, and must allow for the coupling in its own analysis.

``make clock-report`` gives the insertion delay (least, mean and largest
latency at the register clock pins) and the skew of each clock at SS and FF
from the routed database with extracted parasitics, written to
``build/clock_report.txt``.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

A top budgets each clock's insertion delay into its own tree and its
port timing. The figures below are the clock report's on the final database
of the base revision, in ps: the least, mean and largest latency over the
register clock pins (SRAMs left out), and their spread. Release 1.3 is run
``route13``, release 1.2 run ``route11``, release 1.1 run ``route10`` and
release 1.0 run ``route9``, whose ``axi_clk`` was not reported.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - release 1.3 min / mean / max
     - 1.3 skew
     - release 1.2 mean / skew
     - release 1.1 mean / skew
     - release 1.0 mean / skew
   * - ``core_clk``
     - SS
     - 6,896
     - 287.6 / 304.7 / 324.3
     - 36.7
     - 301.4 / 31.7
     - 303.4 / 43.6
     - 397.3 / 48.6
   * - ``core_clk``
     - FF
     - 6,896
     - 172.4 / 185.9 / 209.3
     - 36.9
     - 184.4 / 31.6
     - 185.6 / 29.0
     - 227.6 / 47.3
   * - ``rx_clk``
     - SS
     - 1,301
     - 206.3 / 214.4 / 226.0
     - 19.6
     - 214.6 / 20.4
     - 210.7 / 20.9
     - 206.8 / 29.5
   * - ``rx_clk``
     - FF
     - 1,301
     - 123.0 / 128.2 / 144.3
     - 21.3
     - 127.6 / 21.0
     - 126.5 / 24.4
     - 119.8 / 25.3
   * - ``axi_clk``
     - SS
     - 98
     - 82.5 / 86.8 / 90.4
     - 7.9
     - 85.6 / 7.4
     - 86.6 / 5.0
     - not reported
   * - ``axi_clk``
     - FF
     - 98
     - 48.6 / 52.7 / 56.0
     - 7.4
     - 51.7 / 6.4
     - 52.3 / 4.9
     - not reported

The 943 ps revision keeps its base's tree in every release, and each fix
revision keeps the tree of the database it changes (sign-off's frozen
clock tree). In release 1.3 sign-off reads a ``core_clk`` mean latency and
skew at SS of 304.7 and 36.9 ps for both base-layer revisions and 304.8 and
36.7 ps for both fix revisions (release 1.2: 301.4 and 31.7 ps; release
1.1: 303.4 and 43.6 ps; release 1.0: skew 48.7 ps). The fix revisions'
clock nets keep every pin and wire of their start, and their clock-pin
arrivals at SS lie within 0.513 ps of it (``make clock-compare``); we take
the difference to be the coupling of the new wires beside them. At TT,
sign-off's mean arrivals in release 1.3 are 228.5 ps on ``core_clk``,
159.1 ps on ``rx_clk`` and 64.7 ps on ``axi_clk``.

What changed from release 1.2, for a top:

- ``core_clk`` arrives 3.3 ps later at SS and 1.5 ps later at FF, and its
  spread rises from 31.7 to 36.7 ps at SS and from 31.6 to 36.9 ps at FF.
  The tree was built anew on the placement with spare cells, and the rise
  was not traced further (``runs/spare_cost.rst``).
- ``rx_clk`` arrives 0.2 ps earlier at SS and 0.6 ps later at FF, with
  about the same spread; its leaf buffer that drove no load is gone.
  ``axi_clk`` arrives 1.2 ps later at SS and 1.0 ps later at FF.
- The block's input and output budgets count from the mean arrival
  (section "Port budgets"), so a top balanced to release 1.2 moves by these
  few picoseconds.
- Each clock port drives one BUFx16f placed at its pin, as in release 1.2.
  The port's load is that buffer's input.
- Port-register skew, worst over every clock and corner, is 23.4 ps
  (release 1.2: 18.0 ps), against the specification's 5% of the period.

Resets
------

Each reset is active low, asynchronous at its pin and synchronized in its own
domain by a two-stage reset synchronizer. Each must be held low for at least 4
cycles of its own clock, and all three must be asserted together at power-up.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - first accepting cycle after it rises
   * - ``core_rst_n``
     - ``switch_port_ready`` rises at most 8 ``core_clk`` cycles later.
       Requests and descriptor handshakes count only while it is high. The
       readies of an AXI access pending during the reset rise within 20
       ``axi_clk`` cycles.
   * - ``rx_rst_n``
     - the port stays link-down until ``phy_link_up`` is high and an active
       lane shows a new aligned start. Flits are delivered from word 0 when the
       aligned starts come at least 24 ``rx_clk`` cycles after the reset rose.
   * - ``axi_rst_n``
     - the first access after the reset is served normally. Its readies rise
       only once the ``core_clk`` side has performed it.

At the pins the resets have an input delay of 0 and a bound of 900 ps
(``set_max_delay -ignore_clock_latency``) with no hold check.

Port budgets
------------

Budgets are external delays counted from the mean clock arrival at the block's
registers. The minimum delay is 0 on every port. Ports are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (specification)
     - base (980 ps)
     - ECO (943 ps)
   * - ``switch_*`` inputs
     - 65% of ``core_clk`` input delay
     - 637 ps
     - 613 ps
   * - ``switch_*`` outputs
     - 65% of ``core_clk`` output delay
     - 637 ps
     - 613 ps
   * - ``phy_*`` inputs
     - 400 ps input delay on ``rx_clk``
     - 400 ps
     - 400 ps
   * - ``axi_*``
     - 50% of ``axi_clk``
     - 980 ps
     - 943 ps
   * - ``scan_*`` in ``func``
     - 50% of the chain's clock
     - 490, 500 and 980 ps
     - 471.5, 500 and 943 ps
   * - every port in ``shift``
     - 50% of 10 ns
     - 5,000 ps
     - 5,000 ps

Every ``switch_*`` input lands in a register beside its pin and every output
leaves one, except ``switch_desc_ready``, which pops the descriptor output
buffer through one mux level.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are the M9
straps. ``VDD`` and ``VSS`` straps alternate on M8 and M9, which carry nothing
else. The M9 straps run north to south over the whole core, and the M8 straps
east to west below them. The block is meant to be fed at the chip's bump array
straight above it. Each rail's bumps sit over its own straps at the largest
multiple of the strap pitch within 45 um (43.2 um), with 16 um pads, and
``VSS`` bumps are offset from ``VDD`` bumps by half a pitch in both
directions. The sign-off analysis models each bump as
feed points every 4 um along the M9 straps under its pad. ``make bumps``
writes them from the floorplan, and ``make check-bumps`` compares them with the
committed array.

The specification gives 3% static drop per rail for the whole chip, and the
drops of the levels add, so the block's share must be left for the levels
above it.

The analysis of the current grid on the ``route2`` placement (run ``grid1``)
read 2.50% on ``VDD`` and 2.09% on ``VSS``, against the block's 3%. The
sign-off runs of run ``route9``, which the current flow builds, read 1.78%
and 2.14% for the 980 ps base and 1.80% and 2.18% for the 943 ps revision, at
the power of each revision's workload (120.2 and 121.9 mW at TT),
so the block uses up to 73% of the 3% budget on ``VSS``.

Scan and test mode
------------------

There are 16 chains, one family per clock, so no chain needs a lockup latch.
``scan_en`` is the only test control. It is held at 0 in functional mode and
at 1 in the shift mode, in which all three clocks run at 10 ns. Every clock
gate passes its clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - 0 to 12
     - ``core_clk``
   * - 13 and 14
     - ``rx_clk``
   * - 15
     - ``axi_clk``

Chains are stitched by location and start and end near the west edge. The
registers behind one clock gate stay together on a chain, so that few shift
hops cross between clock branches. The
ASAP7 scan flop has only an inverted output, so data inverts at every flop and
the parity of a chain is that of its length. ``make scan-shift`` traces every
chain in the database, prints its length and parity, and shifts patterns
through it. Chain lengths are not recorded here. In functional mode
``scan_out`` carries no function.

Views
-----

``make views REV=base`` and ``make views REV=eco`` build every hand-off view
from that revision's final database into ``build/views/REV/``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``lunenburg_fdm.gds``
     - layout, copied from the final GDS
   * - ``lunenburg_fdm.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``)
   * - ``lunenburg_fdm.v``
     - final netlist, without taps, fill and decaps
   * - ``lunenburg_fdm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in functional mode
   * - ``lunenburg_fdm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics
   * - ``lunenburg_fdm_func.sdc``, ``lunenburg_fdm_shift.sdc``
     - the block's constraints for each mode

Each timing model is written in an OpenROAD session that loads only its own
corner, since with several corners loaded the fast view gets the slow
clock-to-output. The models are written from a copy of the SDC without
``set_driving_cell``, because ``write_timing_model`` counts an input's driving
cell into every arc, which makes hold at the top look better than it is. The
mode SDCs keep the driver. The kit has one set of extraction rules, so the three
SPEF files carry the same parasitics. The mode SDCs are written by
``write_sdc`` on the routed database at SS, so their port budgets name the
register nearest the mean clock arrival as reference pin. The SRAM macros have
typical-only Liberty, so every arc of a model that passes through an SRAM is an
estimate.

What is not signed off
----------------------

The four revisions of release 1.3 are signed off (SIGNOFF PASS) on the
databases of run ``route13``, one uninterrupted ``make signoff`` of build
commit 7baa3b2 from an empty build folder, and ``signoff run --release``
passed for all four configurations from a clean clone of release commit
f2313d0 (``runs/route13.rst``). Its base layers carry spare cells, and its
two fix revisions carry the next stepping's change as a metal-only change on
them (interface specification, section "Revisions"). Release 1.3 is what a
top integrates today. Release 1.2 (run ``route11``, build commit 5787441,
release commit 801d615) has the two base-layer revisions without spares and
stays buildable from its commit. The README lists every open item.
