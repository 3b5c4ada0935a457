Lunenburg-FDM interface specification
======================================

Lunenburg-FDM receives the eight PHY lanes of one x8 CXL 3 switch port, rebuilds
the byte stream, frames it into flits, looks up each flit's egress port and holds
the flit in a 128-slot shared buffer until the switch core reads it. This document
states what is seen at the ports and registers. It is written so that a testbench
and a reference model can be built from it alone. The top module is
``lunenburg_fdm``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 980 ps (1.02 GHz), 943 ps in the ECO revisions
     - everything behind the lane buffers' read ports
   * - ``rx_clk``
     - 1,000 ps, asynchronous to ``core_clk``
     - PHY input registers and lane-buffer write ports
   * - ``axi_clk``
     - twice the ``core_clk`` period
     - AXI4-Lite front end

The ``rx_clk`` period must never be shorter than the ``core_clk`` period or
longer than 10,000 ps. The lower bound holds because the core side reads the
lane buffers at one word per lane per ``core_clk`` cycle and the PHY cannot be
stalled; the upper bound because ``switch_link_up`` follows the link state over
``rx_clk`` edges and must still rise and fall within 64 ``core_clk`` cycles. The
block does not rely on any phase relation between ``axi_clk`` and
``core_clk``.

A figure of N cycles after a pin changes counts the edges of the named clock
from the first one after the change, and a bound on an output holds from the
Nth of them on.

Each reset (``core_rst_n``, ``rx_rst_n``, ``axi_rst_n``) is active low, is
synchronized inside its own domain and must be held low for at least 4 cycles of
its own clock. Section `Reset of one domain`_ states what each reset does alone.
At power-up all three resets must be asserted together.

Ports
-----

PHY lanes (south edge, ``rx_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1, 1
     - PHY clock and reset
   * - ``phy_lane_data``
     - in
     - 512
     - lane ``l`` word in bits ``[64l+63:64l]``
   * - ``phy_lane_valid``
     - in
     - 8
     - bit ``l``: lane ``l`` carries a word in this cycle
   * - ``phy_lane_start``
     - in
     - 8
     - bit ``l``: this word is lane ``l``'s aligned start (word 0)
   * - ``phy_link_up``
     - in
     - 1
     - link trained and carrying flits
   * - ``phy_link_width``
     - in
     - 2
     - ``00`` x8 (lanes 0 to 7), ``01`` x4 (lanes 0 to 3), ``10`` x2 (lanes 0 and 1), ``11`` reserved
   * - ``phy_link_68b``
     - in
     - 1
     - 1: 68B flits (CXL 2.0 partner), 0: 256B flits

Switch core (north edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``switch_port_ready``
     - out
     - 1
     - core side out of reset; requests and descriptor handshakes count only while it is high
   * - ``switch_link_up``
     - out
     - 1
     - the core side holds a trained link's width and format and is receiving. It is low before the first aligned start of a session. It rises within 64 ``core_clk`` cycles of the first aligned start of a link session, before every lane may have started, and falls within 64 cycles of a link-down, an rx reset or a core reset. After a core reset during a session it rises again before the first flit of that session is delivered after the reset.
   * - ``switch_desc_valid``
     - out
     - 1
     - a descriptor is presented
   * - ``switch_desc_ready``
     - in
     - 1
     - the switch core takes the presented descriptor at this edge
   * - ``switch_desc_slot``
     - out
     - 7
     - slot that holds the flit
   * - ``switch_desc_68b``
     - out
     - 1
     - 1 for a 68B flit
   * - ``switch_desc_bank``
     - out
     - 1
     - 68B only: 0 bank A, 1 bank B; 0 for 256B
   * - ``switch_desc_port``
     - out
     - 5
     - egress port (0 to 31)
   * - ``switch_desc_route_valid``
     - out
     - 1
     - 0: the route entry was not valid (route miss)
   * - ``switch_desc_dpid``
     - out
     - 12
     - destination PBR ID (256B); 0 for 68B
   * - ``switch_rd_req``
     - in
     - 1
     - read request
   * - ``switch_rd_slot``
     - in
     - 7
     - slot to read
   * - ``switch_rd_pair``
     - in
     - 1
     - which 1,024-bit pair of the slot
   * - ``switch_rd_release``
     - in
     - 1
     - return the slot to the free list with this read (section `Read port`_)
   * - ``switch_rd_valid``
     - out
     - 1
     - read data returned in this cycle
   * - ``switch_rd_data``
     - out
     - 1024
     - read data

AXI4-Lite (east edge, ``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_clk``, ``axi_rst_n``, and the five AXI4-Lite channels with 16-bit
addresses and 32-bit data: ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[15:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``. There are no protection
signals. Address bits 1 and 0 are ignored.

Scan (west edge)
~~~~~~~~~~~~~~~~

``scan_en`` (0 in functional mode), ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 12 hold ``core_clk`` flops, 13 and 14 ``rx_clk`` flops and 15
``axi_clk`` flops. In functional mode ``scan_out`` carries no function.

PHY lanes and the byte stream
-----------------------------

After link training the PHY delivers one byte stream over the active lanes. At
width ``W`` (8, 4 or 2) lane ``l`` carries the stream bytes ``b`` with
``b mod W = l``. Word ``n`` of lane ``l`` (counted from that lane's aligned start,
``n = 0``) holds in bits ``[8j+7:8j]`` the stream byte ``W*(8n+j)+l``, for
``j = 0`` to 7. So at x8 word ``n`` of all eight lanes is stream beat ``n``
(bytes ``64n`` to ``64n+63``), at x4 a beat takes two words per lane and at x2
four.

- A lane delivers at most one word per ``rx_clk`` cycle, marked by its bit of
  ``phy_lane_valid``. The lanes are independent and may be skewed. At any time
  the numbers of words delivered on two active lanes since their aligned starts,
  word 0 included, differ by at most 16.
- ``phy_link_width`` and ``phy_link_68b`` must be stable from the cycle in which
  ``phy_link_up`` rises until it falls. Once low, ``phy_link_up`` stays low for
  at least 24 ``rx_clk`` cycles.
- The PHY marks word 0 of every active lane with ``phy_lane_start`` (together with
  ``phy_lane_valid``) once the link is up. Stream byte 0 is the first byte of a
  flit. Lane words before a lane's aligned start are discarded, and
  ``phy_lane_start`` is ignored on a lane that has started.
- Flits are delivered from word 0 when the aligned starts come at least 24
  ``rx_clk`` cycles after ``rx_rst_n`` rose, after ``phy_link_up`` rose and
  after ``core_rst_n`` rose. Earlier aligned starts still align the lanes, but
  delivery may then begin at a later flit-group boundary, at most
  ``4 + 2 x ceil(16/G)`` groups (``G`` as under `Flit formats`_) after the
  group that the leading lane has reached when those 24 cycles end or when the
  last active lane starts, whichever is later.
- Inactive lanes are ignored whatever they carry. With width ``11`` the port
  stays link-down.
- When ``phy_link_up`` falls, the words received on every active lane up to then
  are still delivered as flits. A word shown in the first cycle in which
  ``phy_link_up`` is low is not received. Later words are ignored until the link comes up
  again and every active lane shows a new aligned start. A format or width change
  is only possible this way.

Flit formats
~~~~~~~~~~~~

A beat is 64 consecutive stream bytes starting at a multiple of 64. Byte ``k`` of
a beat or of any 512-bit word lies in bits ``[8k+7:8k]``.

- 256B format (``phy_link_68b`` = 0). Flit ``n`` is stream bytes ``256n`` to
  ``256n+255``, four beats, stored unchanged. Its destination PBR ID is
  ``DPID = {byte3[3:0], byte2[7:0]}`` of the flit.
- 68B format (``phy_link_68b`` = 1). Flit ``n`` is stream bytes ``68n`` to
  ``68n+67``. Bytes 0 and 1 (protocol ID) and 66 and 67 (CRC) of the flit are
  dropped, and its 64-byte payload (flit bytes 2 to 65) is stored as one 512-bit
  word, flit byte ``2+k`` in payload byte ``k``. A 68B flit carries no PBR ID and
  takes its route from the ``ROUTE_68B`` register. Sixteen 68B flits fill exactly
  17 beats, so the flit group (the unit after which a flit again starts at a beat
  boundary) is 17 beats for 68B and 4 beats (one flit) for 256B. ``G`` is the
  number of words per lane in a flit group: 4, 8 or 16 for 256B at x8, x4 or
  x2, and 17, 34 or 68 for 68B.

Routing
~~~~~~~

The route table holds 4,096 entries of 8 bits, indexed by the DPID. Entry bits:
``[7]`` valid, ``[6:5]`` stored and read back but unused, ``[4:0]`` egress port.
A 256B flit takes the entry of its DPID. A 68B flit takes ``ROUTE_68B``. A flit
whose entry or ``ROUTE_68B`` has valid = 0 is still stored and delivered, with
``switch_desc_route_valid`` = 0 and the port field that section `Revisions`_
gives, and it counts in ``ROUTE_MISSES``. The table is not cleared by any reset,
and an entry that was never written reads an undefined value.

Shared buffer and slots
-----------------------

The buffer holds 128 slots of 256 bytes, and the block always reads one word per
lane per cycle from the lane buffers. Flits are therefore never back-pressured,
and a flit that finds no room is dropped.

- A flit is accepted when, at its first beat, a free slot exists and fewer than
  ``DESC_ENTRIES`` (80) flits are being filled or waiting for delivery (queued or
  presented on ``switch_desc_*``). Otherwise the whole flit is dropped and counted
  in ``FLITS_DROPPED``. A 68B flit is stored as one word, so its first beat is
  that word, which is complete only when every beat the flit touches is
  complete. A 68B flit cut by a link-down therefore never reaches this decision. A slot or descriptor place freed in cycle ``t`` may be
  used by a flit whose first beat comes in cycles ``t+1`` to ``t+4`` or not (the
  order is free), and is always available after that.
- Every slot is in one of four states: free, filling, queued (descriptor not yet
  taken) and held by the switch core (descriptor taken). After a core reset
  every slot is free.
- A 256B flit's beat ``i`` is stored in bank A (``i`` even) or bank B (``i`` odd)
  at pair ``i/2`` of its slot, so pair ``p`` holds beats ``2p`` and ``2p+1``. A
  68B flit fills one slot by itself. Successive accepted 68B flits alternate
  between bank A and bank B, starting with bank A after a core reset, at pair 0.
  Only stored flits take a turn. The descriptor states the bank.

Descriptors
-----------

When a flit's last beat is stored and its route is known, a descriptor is queued.
Descriptors are presented in the order in which the flits arrived, and each is
presented until it is taken. A descriptor is taken at a ``core_clk`` edge at which
``switch_desc_valid``, ``switch_desc_ready`` and ``switch_port_ready`` are all
high, and each descriptor is taken exactly once. With ``switch_desc_ready`` held
high the block can deliver one descriptor per cycle. While ``switch_desc_valid``
is low all descriptor fields are 0. The slot passes to the switch core at the
edge at which its descriptor is taken. ``switch_desc_ready`` may change in every
cycle, and it may be high while ``switch_desc_valid`` is low.

Read port
---------

A read request is sampled at a ``core_clk`` edge at which ``switch_rd_req`` and
``switch_port_ready`` are high. The switch core may send one request every other
cycle. The request is served when the slot is held by the switch core, that is
from the cycle after its descriptor was taken until the edge that samples a
request with ``switch_rd_release`` = 1. Otherwise the request is ignored, returns
nothing and counts in ``BAD_REQUESTS``. A request sampled at the edge right after
a sampled request, served or not, is also ignored and counted there, so of
requests on consecutive edges only the first can be served.

- A served request returns ``switch_rd_valid`` = 1 for one cycle, and the
  response is sampled at the 4th, 5th or 6th edge after the edge that sampled
  the request (the exact count depends on the buffer's write and read phase).
  Responses come in request order.
- ``switch_rd_data[511:0]`` is the bank A word and ``[1023:512]`` the bank B word
  of the pair. For a 256B slot that is beat ``2p`` and beat ``2p+1``. For a 68B
  slot the payload lies in the half of the bank named in the descriptor, at pair
  0. Pair 1 of a 68B slot and the other half return undefined data.
- ``switch_rd_data`` holds the last data returned until the next ``switch_rd_valid``,
  and is 0 after a core reset.
- A served request with ``switch_rd_release`` = 1 frees the slot at the edge
  that samples it (cycle ``t`` under `Shared buffer and slots`_), and its read
  still returns the slot's data.

AXI4-Lite front end
-------------------

The front end runs one access at a time and hands it to the ``core_clk`` side,
which performs it and answers. A write needs both ``axi_awvalid`` and
``axi_wvalid``. ``axi_awready`` and ``axi_wready`` are then raised together for
one cycle once the write has been performed, and ``axi_bvalid`` follows in the
next cycle. A read raises ``axi_arready`` for one cycle once it has been
performed, and ``axi_rvalid`` follows in the next cycle. The number of cycles
before a ready is not fixed: about 6, and at most 16 ``axi_clk`` cycles after
the access is presented to a free front end, unless a reset intervenes. The
next access begins only after the response of the previous one has been
taken. When a write and a read are both pending as the front end picks
its next access, the write goes first, so a read of the same register returns
the written value.

Responses are ``OKAY`` (``00``) for a mapped address and ``SLVERR`` (``10``) for
any other, which reads 0 and writes nothing. A write to a read-only register is
ignored with ``OKAY``. Register bits not named below read 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46444D31, or 0x46444D32 in the fix revisions (section `Revisions`_)
   * - 0x004
     - ``STATUS``
     - RO
     - ``[0]`` link up (as ``switch_link_up``), ``[2:1]`` width as ``phy_link_width``, ``[3]`` 68B format, ``[15:8]`` free slots (0 to 128), ``[23:16]`` flits filling or waiting for delivery
   * - 0x008
     - ``ROUTE_68B``
     - RW
     - ``[7]`` valid, ``[6:5]`` unused but stored, ``[4:0]`` egress port for 68B flits; 0 after reset
   * - 0x010
     - ``FLITS_RECEIVED``
     - RW1C (any write clears)
     - descriptors queued
   * - 0x014
     - ``FLITS_DROPPED``
     - RW1C
     - flits dropped for want of a slot or a descriptor place
   * - 0x018
     - ``PARTIAL_FLITS``
     - RW1C
     - flits cut by a link-down or an rx reset
   * - 0x01C
     - ``ROUTE_MISSES``
     - RW1C
     - descriptors queued with route valid = 0
   * - 0x020
     - ``BAD_REQUESTS``
     - RW1C
     - read requests ignored
   * - 0x1000 to 0x1FFF
     - route table
     - RW
     - entry ``e`` is byte ``e`` of the window: the 32-bit word at 0x1000 + 4``k`` holds entries ``4k`` (bits 7:0) to ``4k+3``

Counters are 32 bits wide, wrap, and are 0 after a core reset. Any write to a
counter clears it, whatever the strobes. In a register write only the bytes whose
``axi_wstrb`` bit is set change, and in a route-table write only the entries whose
strobe bit is set. ``STATUS[2:1]`` and ``[3]`` read 0 while the link is down.

Reset of one domain
-------------------

``core_rst_n`` alone
   Within 4 ``core_clk`` cycles of ``core_rst_n`` falling, ``switch_port_ready``,
   ``switch_link_up``, ``switch_desc_valid`` and ``switch_rd_valid`` are low. All
   flits in the shared buffer and all descriptors are lost, every slot becomes
   free, counters and ``ROUTE_68B`` clear and ``switch_rd_data`` becomes 0. The
   route table keeps its contents. The switch core must drop every descriptor it
   holds from this port when ``switch_port_ready`` falls. The rx side keeps
   counting words on every lane but stores none until the core side is back. It
   then resumes at a flit-group boundary common to all lanes, at most
   ``4 + 2 x ceil(16/G)`` groups (``G`` as under `Flit formats`_) after the
   group that the leading active lane is in when ``switch_port_ready`` rises.
   So the framing is kept and the first flit after the reset
   is a whole flit at a group boundary, with every later flit in stream order.
   ``switch_port_ready`` rises at most 8 cycles after ``core_rst_n`` rises.
   Requests and descriptor handshakes before that are ignored and not counted.
   An AXI access that was pending during the reset is held and performed after
   the core side is back, and its readies rise within 20 ``axi_clk`` cycles
   after ``core_rst_n`` rises. If the core side had performed it just before
   the reset, it is performed once more, or its readies rise within 4
   ``axi_clk`` cycles after ``core_rst_n`` fell and the reset then clears its
   effect on ``ROUTE_68B`` and the counters. A repeated write leaves the same
   state and a read has no side effect, so only a repeated counter clear can be
   seen: it also clears the events counted between the end of the reset and the
   repeat.

``rx_rst_n`` alone
   PHY words are ignored from the first cycle of the reset. The words received
   on every active lane before it are delivered as after a link-down, the flit
   that was cut counts in ``PARTIAL_FLITS``, and ``switch_link_up`` falls. After
   the reset the port stays link-down until ``phy_link_up`` is high and an
   active lane shows a new aligned start, and flits are delivered once every
   active lane has shown one.

``axi_rst_n`` alone
   Only the AXI front end is reset. Within 3 ``axi_clk`` cycles of
   ``axi_rst_n`` falling every AXI ready and valid output is low, and an access
   whose response had not been given is abandoned. If the core side had already performed it, it has taken
   effect. No access is ever performed twice or invented by a reset. The first
   access after the reset is served normally.

No port accepts a transfer while the logic behind it is in reset: the readies of
the AXI channels rise only when the ``core_clk`` side has performed the access,
and the switch-core ports count only while ``switch_port_ready`` is high.

Link-down and partial flits
---------------------------

A beat is complete when all its bytes have been received on every active lane.
When the link goes down, or on an rx reset, every flit whose beats are all
complete is delivered. A flit that has at least one complete beat but not all is
discarded, its slot is freed and it counts in ``PARTIAL_FLITS``, even when it
was already being dropped for want of a slot or a descriptor place (it then
counts in both). A 68B flit in that state never took a slot, so it counts in
``PARTIAL_FLITS`` alone. At most one flit
is cut at a time. A core reset loses flits without counting them, and a
link-down that comes after a core reset but before delivery has resumed cuts
no flit that counts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - route-table lookup and AXI access to the same word in one cycle
     - the lookup goes first and the AXI access takes the next free cycle. A flit whose first beat reaches the PHY after the write's ``axi_bvalid`` uses the new entry.
   * - read or release of a slot that is free, filling or queued
     - ignored, counted in ``BAD_REQUESTS``
   * - push and pop of the descriptor queue in one cycle
     - both happen, whether the queue was empty or held ``DESC_ENTRIES - 1`` entries. A push never finds the queue full, because the place was reserved at the flit's first beat.
   * - counter event and counter clear in one cycle
     - the counter reads 1 afterwards (the clear and the event both act)
   * - counter event during an AXI read of that counter
     - the value before or after the event is returned (order free)
   * - AXI read and write to one register pending together
     - the write is performed first
   * - ``ROUTE_68B`` write while 68B flits arrive
     - a flit whose first beat reaches the PHY after the write's ``axi_bvalid`` uses the new value
   * - retrain during a flit
     - as link-down: the cut flit counts in ``PARTIAL_FLITS``, later words wait for the new aligned starts
   * - request or descriptor handshake in the first cycle after a core reset ends
     - ignored and not counted until ``switch_port_ready`` is high
   * - release and a first beat in one cycle
     - order free for 4 cycles, as stated under shared buffer

Throughput and latency
----------------------

- The block carries one 64-byte beat per ``core_clk`` cycle into the shared
  buffer at every width and format, and one 1,024-bit read every other cycle out
  of it, with no pause. A 1,024-bit read carries two beats of a 256B flit, or
  one 68B payload, so 68B flits leave at up to one every other cycle, which
  covers a 68B link at 32 GT/s.
- A payload word is written into the shared buffer at most 9 ``core_clk`` cycles
  after the lane-buffer read that completed the last beat the word touches (for
  a 68B flit, the beat that holds its last bytes). This is held by an assertion
  in the RTL, since the read is not visible at the ports.
- When no descriptor was presented in the cycle before, a flit's descriptor is
  presented at most 2 ``rx_clk`` cycles plus 13 ``core_clk`` cycles after the
  ``rx_clk`` edge that samples its last word.
- A served read returns its data within 6 cycles of its request.

Modes
-----

The functional mode holds ``scan_en`` at 0. The scan shift mode holds it at 1
and runs all three clocks at 100 MHz. Every flop is on a scan chain of its own
clock domain, and every clock gate passes the clock while ``scan_en`` is 1.

Revisions
---------

Four revisions are built, all four in release 1.3 (build commit 7baa3b2, run
``route13``); release 1.2 has ``fdm`` and ``fdm_eco`` only. The fix revisions
carry a change for the next switch stepping and differ from the base revisions
only in the ``ID`` value and in the port field of a route miss.

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - ``ID``
     - ``switch_desc_port`` on a route miss
   * - ``fdm``
     - 980 ps
     - 0x46444D31
     - port field of the entry or of ``ROUTE_68B``
   * - ``fdm_eco``
     - 943 ps
     - 0x46444D31
     - port field of the entry or of ``ROUTE_68B``
   * - ``fdm_fix``
     - 980 ps
     - 0x46444D32
     - 0
   * - ``fdm_eco_fix``
     - 943 ps
     - 0x46444D32
     - 0

In the fix revisions ``switch_desc_port`` is 0 whenever
``switch_desc_route_valid`` is 0, so every miss from a written entry or from
``ROUTE_68B`` gives port 0. An entry that was never written is undefined in all
eight bits, valid included, so a flit that takes it may be delivered as a hit
or as a miss in every revision. Software must therefore write every entry that
it can receive before traffic starts.
