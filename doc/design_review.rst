Design review
=============

The architecture was reviewed before design work against the requirements and
the plan alone. A second reading of the plan against the
requirements, with nothing run, later raised R13 to R15, and the clock-tree
work of release 1.1 raised R16 to R18 from its runs. The plan of release 1.3,
its spare cells and metal-only change, was read before the work began and
raised R19 to R22. Each finding below
comes with the case that showed it. The design plan carries every fix, and the last column names the test or
run that holds it. Test names are the bench runs (``+test=NAME``) listed in the
design plan, section "Verification".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - x8 256B at 943 ps. The core side finds the lane buffers empty about once
       in 18 cycles. With one write register for a beat pair and a fixed write
       phase, a bubble makes a finished pair wait, and the next even beat
       overwrites it. At x2 an even beat waits four reads for its partner and
       is written 10 or 11 cycles after its read.
     - high
     - Banks A and B have their own write registers and each writes in the first
       write phase after its beat arrives. 68B flits alternate banks. Destripe
       writes straight into the window and the crossbar is one stage, so a word
       is written at most 6 cycles after the read that delivered its last byte.
     - RTL assertion on every bank write (9-cycle bound) in every run;
       ``saturation``
   * - R2
     - A 68B flit at offset 0 has its payload in window bytes 2 to 65.
       Selecting 16 dwords and then shifting by half a dword leaves payload
       bytes 62 and 63 without a source.
     - medium
     - The select covers 16.5 dwords. The crossbar picks each output byte
       directly from 17 window positions, so no 512-bit intermediate is needed.
     - ``flit68`` (all 16 offsets, every payload byte against the model)
   * - R3
     - Slicing the crossbar by bit position still sends bytes from lanes 0 to 6
       to both bank pairs, so every slice spans the die.
     - medium
     - The data path is split by byte parity. Even lanes carry even bytes at
       every width and the dword select and half-dword shift keep parity, so
       even lanes, even crossbar half and even-byte macros sit west and the odd
       ones east.
     - first placement congestion map in ``runs/``; floorplan check in CI
       (lane, bank and pin sides)
   * - R4
     - Descriptor D0 is shown with ready high in cycle t. A registered ready is
       seen in t+1, when D0 is still shown, so the core takes it twice.
     - medium
     - ``switch_desc_ready`` pops a two-entry output buffer beside the pins
       through one mux level, and the queue refills it a cycle later.
     - ``requests`` (ready held, toggling and random, every descriptor exactly
       once); sign-off input budget on ``switch_desc_ready``
   * - R5
     - Both pointers at 37 when ``core_rst_n`` pulses for two cycles. The rx side
       either keeps writing, so stale words come out as phantom flits, or clears
       its pointer, a Gray jump of four bits that can be sampled as 55.
     - high
     - A level handshake on the crossing. A pointer is cleared only while the
       other side has stopped reading, Gray pointers move one step at a time,
       and a flush is done by the reader catching up. Shortest reset pulse is 4
       cycles of the reset's own clock.
     - ``reset_core``, ``reset_rx`` (shortest pulse, mid-traffic, no unexpected
       descriptor)
   * - R6
     - x8 256B with the core side in reset for 100 rx cycles. Resuming at word
       103 frames every later flit three beats off.
     - high
     - Every lane counts its words in the ``rx_clk`` domain, modulo the flit
       group and by group number. On a core reset the lanes stop at a common
       group boundary and resume at another common group boundary, so lane skew
       cannot split a group.
     - ``reset_core`` at x8, x2 and 68B, every later flit against the model
   * - R7
     - The core holds slot 17 when ``core_rst_n`` frees every slot, then releases
       slot 17 in the first cycle after the reset. Slot 17 enters the free list
       twice and a later flit is overwritten.
     - high
     - Each slot has an owner state. A read or release of a slot that the switch
       core does not hold is ignored and counted, and ``switch_port_ready``
       tells the switch core to drop old descriptors.
     - ``reset_core`` (stale read and release right after the reset),
       ``requests``
   * - R8
     - With toggle handshakes, ``core_rst_n`` alone makes the AXI side complete
       a read with stale data and the core replay the last write, and
       ``axi_rst_n`` alone invents an access to address 0.
     - high
     - Four-phase level handshake where only a rising request starts an access
       and only a rising acknowledge completes one. Each side's edge detector
       resets to 1, and the AXI readies rise only on the acknowledge.
     - ``reset_axi``, ``reset_core`` (access during and right after each reset)
   * - R9
     - An LVT scan flop's clock-to-output at SS is 94 to 100 ps, and skew and
       unshared clock derate were left out, so a 770 ps stage misses 980 ps.
     - medium-high
     - Stage budget of 700 ps of logic and wire.
     - placed timing at SS, 980 ps (``runs/``)
   * - R10
     - About 2 W/mm2 with one feed point per 50 um bump gives about 3.4% static
       drop, over the 3% limit.
     - medium
     - Bumps at most 45 um apart per rail, feed points across each pad, wide M8
       and M9 straps.
     - static IR drop: 5.84% on VDD and 4.95% on VSS in run ``route2``; with the
       lane-buffer grid and the wider M8 and M9 straps, 1.78% and 2.14% on the
       routed database of run ``route6`` (sign-off, flow of 73f4892), closed;
       the same on run ``route9``, the one ``make signoff`` of c849bdb that
       release 1.0 comes from
   * - R11
     - A pipeline that carries 0.985 beats per cycle still delivers everything
       a PHY offers at 98%, so delivered over offered cannot show one beat per
       cycle.
     - medium
     - A saturation run with ``rx_clk`` at the ``core_clk`` period reports
       ``beats_per_cycle_pct``, with a goal beside ``line_rate_pct``.
     - ``saturation``, ``workload``
   * - R12
     - A descriptor entry is about 29 bits and 65 cells, so the range 48 to 80
       moves the cell count by only about 2%.
     - low
     - No change. The entry count stays the sizing parameter, and if the count
       is still off the size estimate is corrected rather than padded or cut.
     - first synthesis count and chosen ``DESC_ENTRIES`` (``runs/``)
   * - R13
     - x8 256B, lane 1 a word behind lane 0. After a core reset each lane
       resumes at its own next group boundary, so in one reset phase of four
       lane 1 starts a flit earlier than lane 0 and every later flit mixes two
       flits.
     - high
     - Already in the design. Each lane counts groups as well as words, the rx
       side parks every lane at one common target group and resumes them all
       at the next common target group.
     - ``reset_core`` (eight resets released at each phase of the lane word
       count in turn, lane 1 a word behind)
   * - R14
     - Lane 1 a word behind lane 0 and the link drops after 101 words on lane 0
       and 100 on lane 1. With pointers that never clear, no common read
       address fits both lanes after retraining.
     - high
     - Already in the design. The write pointers of all lanes are cleared
       together once the core side has drained the stream and dropped
       ``core_run``, and each lane writes again from its new aligned start, so
       the common read address fits every lane.
     - ``retrain`` (drops with lane 1 a word behind, level and a word ahead)
   * - R15
     - A core reset while an AXI write waits for its acknowledge. Only a rising
       request starts an access and only a rising acknowledge ends one, so the
       port hangs until ``axi_rst_n``.
     - high
     - Already in the design. The AXI front end sees the core side drop
       ``core_alive``, withdraws its request and raises it again for the same
       access once the core side is back. The specification bounds the answer
       at 20 ``axi_clk`` cycles after ``core_rst_n`` rises.
     - ``reset_core`` (writes and reads with the reset 1 to 12 ``axi_clk``
       cycles after the access is presented)
   * - R16
     - A ``core_clk`` tree balanced on placement estimates at SS, routed. Its
       skew grows in routing (32.0 ps at the clock-tree stage, 43.6 ps routed
       at SS in release 1.1; 39.9 and 48.6 ps in release 1.0), and hold is
       thinnest at FF, where the spread of fast paths is least: +0.18 ps at
       sign-off in release 1.1, against +3.0 ps in release 1.0.
     - high
     - The repair stage repairs hold on the extracted wires at every corner
       before sign-off, and each release reads skew and hold at FF on its
       routed database. Run ``skew1`` traced the growth of skew to the upper
       nets (faster than estimated) and some gates' nets (slower); since
       e408160 the repair stage balances the gate groups again on the
       extracted wires before it repairs hold, and a second pass mends hold
       misses that its route leaves. Release 1.2 is built so: skew 31.7 ps
       at SS and 31.6 at FF, hold +2.7 ps at FF at sign-off.
     - run ``route10`` (sign-off hold at FF, clock report at SS and FF),
       run ``cts5`` (skew at the clock-tree stage), run ``skew1`` (attempts
       2 and 3: skew at SS and FF, hold at every corner), run ``route11``
       (release 1.2: sign-off and clock report)
   * - R17
     - The ECO allowances of 3% added and 5% moved cells, kept as fixed counts
       from release 1.0's base (35,685 cells: 1,070 and 1,784) while release
       1.1's smaller base has 34,581 cells. A round within the old counts could
       exceed 3% of the new base.
     - medium
     - ``make check-eco`` counts the allowances from the base database that it
       compares against, and the ECO configuration's goals (1,035 added, 1,725
       moved) were set on 34,500 cells, under both allowances of the release
       1.1 base.
     - run ``route10`` (``make check-eco``: limits 1,037 and 1,729 from
       34,581 base cells); run ``skew1``, attempt 3, whose tree without load
       cells has a base of 34,306 cells (limits 1,029 and 1,715), for which
       the goals are now 1,026 and 1,710; run ``route11`` (release 1.2:
       ``make check-eco`` counted 34,306 base cells, 0 added, 0 moved)
   * - R18
     - A tree whose clock power is cut by removing padding alone. In run
       ``cts5`` at a fixed activity, the leaf clusters and the buffer masters
       set the clock power: clusters of up to 32 registers within 50 um took
       4.94 mW to 4.39 mW (W1 to X1), a mix of smaller leaf buffers raised it
       to 5.85 mW (V5), and the balance pass padding in BUFx2 steps saved
       0.12 mW (Y2 to Z1).
     - medium
     - The tree of release 1.1 takes its leaf clusters, gate master and pin
       buffers from ``cts5``'s measurements, and pads with BUFx2. Its routed
       ``clock_power_mw`` is 5.90 against release 1.0's 6.84, above the aim
       of 5.8. Release 1.2's tree also leaves out the tree builder's load
       cells (152 in release 1.1), and reads 5.59 mW.
     - run ``cts5`` (variants W1, X1, V5, Y2, Z1), run ``route10``
       (``clock_power_mw``), run ``route11`` (``clock_power_mw`` of release
       1.2)
   * - R19
     - The 943 ps revision has 3.4 ps of setup margin on a descriptor-queue
       path and 2.7 ps of hold margin at FF, and the mask lands in the
       descriptor queue's area. The router moves neighbouring nets and clock
       trunks of a routed database on its own, and a metal-only stage has no
       cell with which to win a loss back.
     - high
     - Only the patch's nets are routed. Every other net, clock nets included,
       is held with its wires, as special wires in a scratch session, and the
       new wiring is copied into the start database; the stage fails if any
       held net's wire or any cell differs from the start. Each fix
       configuration has a goal on ``nets_rerouted`` at the patch's 29 nets,
       and ``make clock-compare`` compares the clock nets' wires and every
       clock sink's arrival of start and fix.
     - run ``spare1`` (metal-only change of the base: 29 nets routed, 36,680
       held nets and every cell identical to the start), run ``route12``
       (both fix revisions: ``nets_rerouted``, clock comparison, setup and
       hold at every corner)
   * - R20
     - CI was to run the function groups of the fix configuration, which
       include gate simulation of the routed netlist, while CI stops at
       placement, so every landing would fail.
     - high
     - CI runs lock, design, bench, mutants and coverage of the fix
       configuration on the patched copy; gate simulation stays in ``make
       signoff``.
     - ``scripts/ci.sh`` (steps ``fix_source`` and ``fix_function``), run
       ``route12`` (gate simulation of both fix revisions)
   * - R21
     - An entry never written is undefined in all eight bits, valid included,
       so it can read valid = 1 with any port, and the RTL and gate simulations
       start the table at different values. A bench case on such entries
       proves nothing, and the change cannot define them.
     - medium
     - The interface specification requires software to write every entry
       that it can receive. The patched bench takes its failing cases from
       written entries with valid = 0 and from ``ROUTE_68B`` with valid = 0,
       both with a nonzero port, and accepts either outcome for entries never
       written.
     - ``+test=routes`` and ``+test=flit68`` of the patched bench, and ``make
       fix-bench-rejects-old-rtl``, which sees them fail on release 1.2's RTL
   * - R22
     - The release check compares the seven stage stamps from synthesis to
       final, and the timing ECO, the patched synthesis and the two metal-only
       stages have none, so a fix database rebuilt after the build run would
       pass the release run unseen.
     - medium
     - The stages ``eco``, ``fix_synth``, ``fix_base`` and ``fix_eco`` are
       stamped from the hash of their inputs as the others are, and the
       release commit's check compares all eleven stamps.
     - run ``route12`` wrote the stamps of ``eco``, ``fix_base`` and
       ``fix_eco`` beside the seven others (``fix_synth`` failed and has
       none); the comparison with a release commit's hashes waits for the
       release 1.3 build
