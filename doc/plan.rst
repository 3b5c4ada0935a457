Lunenburg-FDM design plan
=========================

Lunenburg-FDM is the receive flit demultiplexer of one x8 CXL 3 switch port in
ASAP7. It takes the eight PHY lanes, rebuilds the byte stream, frames it into
256B or 68B flits, looks up each flit's egress port and parks the flit in a
128-slot shared buffer until the switch core reads it. It is one flat block with
13 SRAM macros, closed at 1.02 GHz (980 ps) and taken to 1.06 GHz (943 ps) by
timing ECO on the routed database. What is seen at the ports and registers is
specified in the interface specification. This document covers the design behind it: the
units, the clocking, the floorplan, the power grid, the budgets and how it is
verified.

Data path
---------

Everything after the lane buffers' read ports runs on ``core_clk``. The stages,
in ``core_clk`` cycles from the lane-buffer read:

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``lane_read``
     - one read address to every active lane buffer, once every active lane
       holds the word (deskew)
   * - 1
     - lane buffers, ``destripe``
     - macro read data (about 240 ps after the edge at SS with the 10% derate)
       placed byte by byte into the newer beat of the window
   * - 2
     - ``symbol_crossbar_half`` (x2)
     - 17-way select per output byte into the 512-bit payload register
   * - 3
     - ``shared_buffer``
     - write register of the beat's bank
   * - 4 or 5
     - bank macros
     - written in the next write phase

A payload word is therefore written 5 or 6 cycles after the read that delivered
its last byte, against the bound of 9. At x4 and x2 a beat takes two and four
reads, and the count starts at the last of them.

The data path is split by byte parity. At every width lane ``l`` carries the
bytes ``b`` with ``b mod W = l``, so the even lanes (0, 2, 4, 6) carry only even
bytes and the odd lanes only odd bytes. A 68B payload moves by whole dwords (4
bytes) and a half dword (2 bytes), so no byte changes parity between a lane and
a bank. Each half has its own lanes, destripe, 512 window flops, crossbar half
and bank macros, even in the west and odd in the east. Only the framer's
selects, the header fields and the control cross the centre line.

Framing
~~~~~~~

The window holds the two newest beats (older and newer). For 256B flits every
completed beat is passed on unchanged. For 68B flits a group of sixteen flits
fills 17 beats. Flit ``j`` of a group starts at dword ``j`` of beat ``j``, and
its payload is window bytes ``4j+2`` to ``4j+65``, taken when the beat after it
completes. Beat 16 of a group holds no flit start. The framer keeps the index of
the newer beat within its group and turns it into a one-hot select register of
17 positions, one copy per crossbar half, so the select has no extra stage and
no single register fans out to all 512 outputs. In the crossbar half, output
byte ``i`` is window byte ``i + s`` of that half, with ``s = 32`` for 256B and
``s = 2j+1`` for a 68B flit at offset ``j``.

Routing and storage
~~~~~~~~~~~~~~~~~~~

Header parse takes the DPID from bytes 2 and 3 of a 256B flit's first beat and
reads route-table word ``DPID[11:4]`` (16 entries of 8 bits per 128-bit word).
The table is one ``fakeram_256x128``. Lookups come at most once per 256B flit,
so an AXI access, which is a read-modify-write of the 128-bit word, always finds
a free cycle within a few cycles.

The shared buffer is four ``fakeram7_256x256`` macros, bank A (even beats) and
bank B (odd beats), each bank one even-byte macro and one odd-byte macro. The
address is ``slot x 2 + pair``. A phase bit alternates write and read cycles.
Each bank has its own write register, so beats of a pair never wait for each
other, and each bank receives at most one beat every two cycles. A read takes
both banks at one address into the 1,024-bit read register that drives
``switch_rd_data``.

Slots come from a free list, with an owner state per slot (free, filling,
queued, held by the switch core). A flit claims a slot and a descriptor place at
its first beat. The descriptor queue holds ``DESC_ENTRIES`` entries in flops and
feeds a two-entry output buffer beside the pins. ``switch_desc_ready`` arrives
65% into the cycle, so it only pops that buffer through one mux level, and the
queue refills it a cycle later.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - entry
     - contents
   * - ``core_clk``
     - 980 ps, 943 ps after the ECO
     - north centre
     - everything after the lane buffers' read ports
   * - ``rx_clk``
     - 1,000 ps, asynchronous
     - south centre
     - PHY input registers, lane write control, lane-buffer write ports
   * - ``axi_clk``
     - 2 x ``core_clk``
     - east
     - AXI4-Lite front end

``axi_clk`` is ``core_clk`` divided by two outside the block and enters as its
own port, so the AXI ports are timed on the clock that launches and captures
them. We do not rely on its phase inside and treat it as asynchronous.

Clock trees
~~~~~~~~~~~

Each clock enters through a BUFx16f placed at its pin, so the port's driver
(the constraints model it as a BUFx2) sees one short wire and one input. The
tree builder then builds a register tree and a tree of the clock gates from
that buffer. Its leaf clusters hold up to 32 registers within 50 um behind a
BUFx12f, and the 115 gates are ICGx4 (LVT), clustered eight within 100 um. A
gate drives its own branch: the buffer that the tree builder puts behind each
gate is removed wherever it drives four loads or fewer, so a gated register
passes about as many cells as an ungated one. The clock-tree stage then pads
early gate groups with BUFx2 to within 9 ps of the ungated registers, hangs
each SRAM clock pin on a tap 70 ps ahead of them and splits leaf nets whose
registers see more than 45 ps of slew at SS.

The RTL instantiates the x1 RVT gate, and the clock-tree stage swaps its
master, so the synthesized netlist and the function sign-off are unchanged.
The hold buffers that the tree calls for, the clock network's power and the
insertion delay that the chip's clock plan takes all follow from this tree.
Its design and the variants it was chosen from are in run ``cts5``.

Routed in release 1.1 (run ``route10``), the ``core_clk`` tree had a mean
insertion delay of 303.4 ps at SS, with 43.6 ps of skew and 5.90 mW of
clock network power, over the aims of 40 ps and 5.8 mW. Run ``skew1`` found
that routing moves whole gate groups against the ungated registers, and the
flow of release 1.2 changes the tree in two ways: the tree builder adds no
load cells, and the repair stage first brings each gate group back to
within 5 ps of its clock's ungated registers on the extracted wires, by the
threshold of the BUFx2 that drives the gate alone, one more BUFx2, or that
buffer's removal. A second repair pass then gives a delay cell to each
endpoint that the first pass's route left under the hold margin.

Routed in release 1.2 (run ``route11``), the ``core_clk`` tree has a mean
insertion delay of 301.4 ps at SS and 184.4 ps at FF, with 31.7 and 31.6 ps
of skew, 5.59 mW of clock network power, and calls for 670 hold buffers and
3 delay cells. It meets every aim set for it (``runs/clock_tree.rst``).

Every crossing is one of these:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``rx_clk``
     - ``core_clk``
     - lane write pointers (Gray, 7 bits each), ``rx_pointers_valid``, ``rx_quiet``, ``rx_locked``
     - two-flop synchronizers
   * - ``rx_clk``
     - ``core_clk``
     - link width and format
     - held, sampled when the synchronized ``rx_locked`` is high
   * - ``core_clk``
     - ``rx_clk``
     - ``core_run``
     - two-flop synchronizer
   * - ``axi_clk``
     - ``core_clk``
     - request level, held address, data and strobes
     - synchronizer and held data
   * - ``core_clk``
     - ``axi_clk``
     - acknowledge level, ``core_alive``, held read data and response
     - synchronizer and held data
   * - lane buffers
     - 
     - data
     - inside the two-clock macros

Bit 6 of a Gray pointer equals bit 6 of the binary pointer, so synthesis keeps
one register for both, and that bit crosses from the register that the
netlists name ``write_pointer[6]``. The sign-off configurations list that
register alone; bits 5 to 0 of the binary pointer are the lane buffer's write
address and never leave ``rx_clk``.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` (0.9
ns, below both periods) with ``set_false_path -hold``. Each reset is synchronized
in its own domain and used synchronously, since the ASAP7 scan flops have no
asynchronous reset.

Lane buffer crossing
~~~~~~~~~~~~~~~~~~~~

The rx side and the core side each run a small state machine, and they talk
through the levels above. A write pointer is cleared only while the core side
has stopped reading, and the core side only ever jumps its read pointer to the
synchronized write pointer (the reader catches up). So a Gray pointer never
moves more than one step while the other side looks at it.

- rx side: ``CLEAR`` (after an rx reset or a link-down: no writes, and once the
  core side has stopped the pointers are cleared), ``IDLE`` (waiting for the
  link and the lanes' aligned starts), ``RUN``, ``PARKING`` and ``PARKED`` (the
  core side is down: every lane stops at one common flit-group boundary), and
  ``RESUMING`` (every lane starts again at one common group boundary).
- core side: ``DOWN`` (after a core reset or a drain), ``UP`` and ``DRAIN``
  (the rx side went to ``CLEAR``: read what every lane has, then flush).

Every lane counts its words in the ``rx_clk`` domain from its aligned start, by
position in the flit group and by group number modulo 32. The group is 4, 8 or
16 words for 256B at x8, x4 or x2, and 17, 34 or 68 for 68B. The rx side keeps a
target group one ahead of the leading lane, and steps it up whenever a lane
reaches it. When the core side goes down, parking waits for a cycle in which no
lane has reached the target and then freezes it. Every lane writes up to that
boundary and stops, so all write pointers end equal. Resuming picks and freezes
a target the same way. This keeps the framing through a core reset, where
per-lane resumption at each lane's own next boundary would split a group
between skewed lanes. A first version took the target from lane 0's count plus
the largest skew (16 words) and one group. With lane 0 leading, parking then
ended only when the slowest lane caught up, and the resume came up to 9 words
later than the specification allows at x8 256B, so the target now follows the
leading lane.

Resets
~~~~~~

Each reset must be low for at least 4 cycles of its own clock. A core reset
holds ``core_alive`` (``switch_port_ready``) low for 4 more cycles after the
internal reset ends, so the AXI side, at half the rate, always sees it fall. What
each reset does alone is in the interface specification, section "Reset of one domain".

Modes and scan
~~~~~~~~~~~~~~

``func`` holds ``scan_en`` at 0. ``shift`` holds it at 1 and runs all three
clocks at 10 ns. There is one chain family per clock domain, so no lockup
latches are needed, and no chain ends on a synchronizer's first stage. Clock
gates are the ASAP7 ICG behind the ``clock_gate`` wrapper, with the test enable
on ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - clocks
     - use
   * - 8
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - write ``rx_clk``, read ``core_clk``
     - lane elastic and deskew buffer, write mask tied high
   * - 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``core_clk``
     - route table, 4,096 entries of 8 bits
   * - 4
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - ``core_clk``
     - shared buffer, banks A and B, even and odd bytes

All three have typical-only Liberty, so sign-off derates them by 10% and every
timing and power figure that rests on them is an estimate. The kit's model of
``fakeregfile_64x64`` has the wrong ports, so the project has its own in
``models/``. The fakeram macros need about 50 ps of hold at every corner.

Budgets
-------

Stage budget
~~~~~~~~~~~~

At SS and 943 ps a ``core_clk`` stage has, after 25 ps of uncertainty, about
95 ps of LVT scan-flop clock-to-output, 30 ps of setup, 18 ps of scan mux, 30 ps
of skew and 10 ps of unshared clock-path derate, 735 ps left. The 5% derate
takes that to about 700 ps of logic and wire. At 980 ps the same sum gives about
735 ps. Every stage is designed for 700 ps, so that the base closes at 980 ps
with the margin that the ECO will spend.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget (specification)
     - 980 ps
     - 943 ps
     - left inside
   * - ``switch_*`` inputs
     - 65% input delay
     - 637 ps
     - 613 ps
     - 330 ps less setup for the input buffer and the wire to a register beside the pin
   * - ``switch_*`` outputs
     - 65% output delay
     - 637 ps
     - 613 ps
     - 330 ps less clock-to-output, so every output leaves a register beside its pin
   * - ``phy_*``
     - 400 ps input delay on ``rx_clk``
     - 
     - 
     - 600 ps to the input registers beside the pins
   * - ``axi_*``
     - 50% of ``axi_clk``
     - 980 ps
     - 943 ps
     - registered at the east edge
   * - ``scan_*`` in ``shift``
     - 50% of 10 ns
     - 
     - 
     - 

``switch_desc_ready`` is the one port path with logic: one mux level that pops
the descriptor output buffer.

Cell count and ``DESC_ENTRIES``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's estimate is about 50,000 placed cells, with a ceiling of
100,000. ``DESC_ENTRIES`` (48 to 80) is set from the first synthesis count to
come nearest 50,000 placed cells. A descriptor entry is about 27 flops and 60
cells, so the whole range moves the count by about 2%. If the count is still
off, this plan corrects the estimate and nothing is padded or cut.

The first synthesis gave 29,933 cells and the first placement 31,590 placed
cells without taps (run ``place1``). So ``DESC_ENTRIES`` is 80, the top of the
range, and run ``place2`` placed 32,760 cells without taps and 39,987 with the
7,227 tap cells. The estimate of 50,000 placed cells is corrected to about
33,000 before the clock tree, with hold and clock buffers still to come. The
difference lies in the estimate, not the function: the data path holds about
8,300 flops, and the crossbar is 17-way per output byte rather than a general
32-way select.

Floorplan
---------

The macros take 14,449 um2 (8 x 234.1 + 1,404.5 + 4 x 2,793.0). The core is
sized at 46% utilization from the synthesized cell area plus the macros, at an
aspect of about 1.6:1, wide and short because data flows south to north. The
floorplan script computes it, and the first synthesis result is recorded in
``runs/``.

- North row. The four banks stand in two facing pairs, even-byte macros (bank A
  and bank B) in the west and odd-byte macros in the east. One macro of each
  pair is mirrored so that the pin edges face a shared channel of about 25 um,
  where the two bank write registers and the read register for those 512 bits
  sit, with room for the hold buffers that the macros need. The banks stand
  below a row strip for the switch-core port registers. ``switch_rd_data`` pins
  of even bytes are spread above the west pair and odd bytes above the east
  pair.
- Centre column. Route table on the north row between the pairs, with header
  parse, descriptor queue, slot allocator, read-request decode and framer
  control below it, under the descriptor pins.
- South row. Even lanes' buffers in the west half and odd lanes' in the east
  half, each beside its lane's 64 data pins, with the ``rx_clk`` input
  registers between pins and buffers.
- Middle band. Each half's destripe, window and crossbar between its lane
  buffers and its bank pair.
- East: AXI front end, register file and counters. West: scan ports.
- Keep-outs of about 2 um around every macro, soft placement blockages in the
  channel mouths, and macros on the placement grid.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps, sparse M7, and M8 and M9 straps for the
supply only. Signals stay on M1 to M7.

The macros draw 39 mW at the specification's figures (6 mW per bank macro, 3 mW
for the route table, 1.5 mW per lane buffer). Over a lane buffer that is 6.4
W/mm2, and with the logic about 2 W/mm2 over the block. The kit measurement in
the sign-off notes (2.7% at 1.6 W/mm2 with one feed point per bump at 50 um)
scales to 3.4% here, over the 3% limit. So the block is fed on M9 at the bumps
of the chip's array with each rail's bumps at most 45 um apart, VDD and VSS
bumps interleaved, and each bump modelled by feed points across its 16 um pad
footprint on the M9 straps under it, not by one point. In a chip this 3% is the
block's share of the IR-drop limit, since the drops of the levels add.

The sign-off analysis adds the limits' macro power to each macro's own
Liberty power, so a lane buffer counts 7.1 mW there rather than the
specification's 1.5 mW. A grid that meets 3% as counted meets the
specification. The first routed database (run ``route2``) read 5.84% on VDD
at the lane buffers, which drew their current through eighteen M4 bars per
rail, one or two M5 straps, the core grid's M6 sideways to M7 straps 21.6 um
apart, and 1.6 um M8 and M9 straps at 21.6 um. The grid is therefore:

- core: M1 and M2 rails; M5 straps (0.12 um) at 10.8 um, half the kit's
  density, since each brings an M2-to-M5 via stack at every row beside the
  cells; M6 (0.288 um) at 5.4 um; M7 (0.544 um) at 21.6 um; M8 and M9 at their
  widest, 2 um, at 10.8 um, VDD and VSS alternating;
- over each lane buffer: M5 at 1.08 um, M6 at 2.16 um and M7 at 4.32 um, joined
  to M8;
- over the bank and route-table SRAMs: M5 at 5.4 um to the core grid's M6.

On the ``route2`` placement this grid read 2.50% on VDD and 2.09% on VSS (run
``grid1``), against 5.84% and 4.95% for the first grid.

ECO allowances
~~~~~~~~~~~~~~

The 943 ps revision may add 3% and move 5% of the base's instances, none by
more than 10 um. Instances are counted as the sign-off command counts them:
every cell with logic pins, tie cells included, and no taps, fill or decaps,
which are inserted again around each edit. ``make check-eco`` takes the count
from the base database it is given. The goals in the ECO configuration are
set from the base that the ECO starts from. The base is built in the same
run as its ECO revision, so they are set below the base's count: on 34,200
cells for release 1.2, whose base has 34,306 (run ``route11``), at most
1,026 added and 1,710 moved.

Spare cells
~~~~~~~~~~~

A production block is handed over with free gates in its base layers, so that
a later functional change needs new metal and via masks only. The mix follows
the changes that a metal fix in this block is likely to take: a mask or a
forced bit on a register's input (AND2, OR2, or NAND2 and NOR2 with an
inverter), a new decode term (NAND2 and NOR2), an extra term in an and-or
input (AOI22, OAI21), a 2:1 select (AO22 with an inverter, since the library
has no mux), a parity or compare bit (XOR2), and a buffer for a longer wire.
Each group holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - ``INVx2``
     - 2
     - 0.117
   * - ``BUFx2``
     - 1
     - 0.073
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
     - 0.700
   * - ``AOI22x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``
     - 1 each
     - 0.568
   * - ``TIELOx1``, which ties every input of the group
     - 1
     - 0.044

That is 15 gates and 1.50 um2 a group. The gates are LVT, the threshold of
most of the logic, so a spare on a path times like the gate it stands for. The
sizes are x1 and x2 because the flow bars the smaller ones, and the two-input
cells at x2 drive the nets that a register's fan-out gives. No spare flop is
placed: the change of release 1.3 needs none, and a spare flop kept
dont-touch would stop the tree builder, while one left free would be taken by
repair.

``flow/spare_place.tcl`` places the groups right after global placement, on a
grid of 30 um tiles over the placed logic:

- a tile with fewer than 20 cells gets no group;
- a tile whose registers are at least 60% control logic (register file,
  descriptor queue, slot allocator, header parse, route table, read port,
  framer, AXI and link control) gets two groups, one at the centre of each
  half of its cells;
- a tile whose registers are more than half crossbar, beat window or destripe
  gets a group only on every other tile, because that channel is the most
  congested part of the block (``route11``);
- every other tile gets one group at the centre of its cells;
- then every tile that still has a cell beyond 24 um of all groups gets one.

Each group is dropped as a row at its site, its supplies are joined, its cells
and tie net are marked dont-touch so that repair neither uses nor removes them,
and detailed placement legalizes it with the rest. The budget is 1% to 2% of
the placed standard-cell area. Runs ``spare1`` and ``route12`` placed 63
groups (13 control tiles with two, 21 other tiles, 5 channel tiles with 4
skipped, and 11 edge tiles): 945 gates of 91.9 um2 and 63 tie cells of
2.8 um2. The floorplan check reads 1.72% of the logic cells' area after
placement. In the final database of ``route12`` the spares and their ties
take 94.7 um2 of sign-off's 5,721.9 um2 of cells, 1.7% of the 5,627 um2 of
the function's cells. Spares are counted apart from the function's cells in
the cell count and in the README: ``route12`` places 35,340 cells, of which
34,332 serve the function.

The floorplan check gives, for each spare function, the greatest distance
from a placed logic cell to the nearest free spare of that function, and fails
above 30 um. A spare is free while its inputs are on its group's tie net. In
run ``spare1`` the greatest distance was 21.1 to 22.5 um, depending on the
function, so the limit leaves room for spares taken by a change. On the
fix databases, where 12 spares are taken, the check counts only free spares:
on the 980 ps fix revision of ``route12`` it read 22.8 to 25.2 um, and a
spare share of 1.64% of the final logic cells' area.

RTL freeze
----------

The RTL is frozen at commit 62a90a7. The whole sign-off run on the first
routed database (run ``route2``) failed only on routing, repair margins,
scan-enable buffering and the IR drop, none of which calls for an RTL change.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, given in its commit message and in ``runs/``.

Verification
------------

The reference model and the self-checking testbench are written from
the interface specification by an engineer who did not write the RTL. The bench runs
(``+test=NAME``):

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sustained x8 256B, ``line_rate_pct`` over at least 4,096 beats, read-port
       occupancy
   * - ``saturation``
     - ``rx_clk`` at the ``core_clk`` period, ``beats_per_cycle_pct``
   * - ``x4``, ``x2``
     - 256B at the narrower widths
   * - ``flit68``
     - 68B at x8, x4 and x2, all 16 offsets, bank alternation
   * - ``routes``
     - route misses, table updates, ``ROUTE_68B``, register access, SLVERR
   * - ``full``
     - drops when slots or descriptor places run out
   * - ``retrain``
     - link-down mid-flit, partial flits, format and width change, link-down
       with lane 1 a word behind, level with and a word ahead of lane 0
   * - ``reset_core``, ``reset_rx``, ``reset_axi``
     - each reset alone in mid-traffic, an access in the first cycle after it;
       core resets released at each phase of the lane word count with lane 1
       a word behind, and AXI accesses with a core reset 1 to 12 ``axi_clk``
       cycles after they are presented
   * - ``requests``
     - descriptors exactly once with ready held, toggling and random, bad
       requests, read latency

Every run checks every descriptor and read against the model, every read
within 6 cycles, and the 9-cycle write bound by assertion. Sign-off is the
``signoff`` command, configured in ``signoff/fdm.toml``.
