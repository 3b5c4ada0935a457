Run route4: the routing fixes together, routed to the router's end
==================================================================

Run ``route4`` is the flow of 3f8698e with the grid of 4dad231 (RTL of
62a90a7): chains kept by clock gate and walked by nearest neighbour, the five
crowded masters padded by two sites, the core grid's M5 at 10.8 um, the
lane-buffer grid and the wider M8 and M9 straps, a slew margin of 20% in
repair, and detailed routing to the router's own end condition. Synthesis
was taken over from ``route3`` (same inputs); every later stage ran at eight
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route2``
     - ``route4``
   * - placement HPWL, legalized (um)
     - 367,275
     - 382,426
   * - scan-input (SI) nets, HPWL (um)
     - 65,880
     - 74,144
   * - hold buffers after the tree
     - 3,600 (2,852 on scan inputs)
     - 1,353 (90 on scan inputs)
   * - repair at global route
     - 200 hold buffers
     - 17 buffers in 12 nets (slew), 67 hold buffers
   * - global routing: wirelength, usage, overflow, time
     - 534,561 um, 17.0%, 0, 1 min
     - 541,196 um, 17.2%, 0, 1 min
   * - setup / hold WNS after repair at global route (ps)
     - +4.2 / +5.0
     - +9.9 / +5.1
   * - router markers after the first pass
     - 14,612 (25 min at 14 threads)
     - 14,100 (40 min at 8 threads)
   * - after the second pass
     - 2,482 (40 min at 14 threads)
     - 2,102 (53 min at 8 threads)
   * - after the third pass
     - not run (two-pass cap)
     - 1,509 (40 min at 8 threads)

The hold cells are gone from the scan paths, but the first router pass ended
with as many markers as before, again mostly M2 end-of-line keep-outs at cell
pins:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    196      0    142      0
   EOL                  0    684      0     71      0     82      0     17
   Metal Spacing       36    283      0    458      0    439      0    119
   Recheck             18   2686      0   1502      0    389      0    103
   Short                0    894     45    214      9    216     22     63
   eolKeepOut           0   4200      0    285      0    501      0     57

So the crowding at the south centre and the via stacks were not what set the
router's first-pass count. The run was stopped after its third pass, two and
a quarter hours into detailed routing, with 1,509 markers left, to free the
machine for the next experiment (``route5.rst``): at about 600 markers a pass
it would not have reached the router's end within the session.

Clock tree
----------

The tree builder puts the clock gates on a branch of their own at the root
(``clkbuf_0_core_clk``) and the ungated registers on another
(``clkbuf_regs_0_core_clk``). Each gated register sits below the gate and two
more buffer levels, so the builder delays the ungated branch to match: in
``route4`` eight BUFx12f (``delaybuf_27`` to ``delaybuf_34``) stand in
series between the ``core_clk`` pin and the register tree, with the SRAM
clock taps hung on the last three. In ``route2`` there were nine. Cutting
the chain means a shallower tree below each gate (the queue's gates drive 40
to 256 registers each); that was not tried in this run.
