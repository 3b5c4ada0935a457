Sign-off runs on route6
=======================

Three databases of run ``route6`` (RTL of 62a90a7) went through the whole
``signoff run signoff/fdm.toml``, both modes at SS, TT and FF. The first two
ran with the ``signoff/pending`` rows of 8412f7b, the third with an empty
pending list:

- ``route6 routed``: the routed database of the route stage (flow of
  73f4892), taken through the final stage without the repair stage, in a
  build folder of its own. Three jobs, 75 minutes, not recorded.
- ``route6 repaired``: the flow's own result, after the repair stage of
  e318970, from ``make signoff`` (14 jobs, ``--record``, so its figures are
  in ``runs/signoff.csv`` until the third run replaced them).
- ``route6 repaired 4``: the flow's result after the fourth attempt of the
  repair stage (025d657), from ``make signoff`` at 11 threads
  (``--record``, the figures now in ``runs/signoff.csv``).

``route6 routed``
-----------------

::

   SIGNOFF FAIL fdm (not signed off): 22 passed; failed: routing, ir, drc,
   lvs, electrical, record; open: slack

Every failure but one is a pending row that no longer covers anything:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - pass (the row for ``route2``'s 1,678 markers now covers nothing)
   * - lvs
     - no short and no open (the row for ``route2``'s 84 shorts covers nothing)
   * - drc
     - no marker beyond the 16 rules that stock blocks break (32,494 markers in
       those, not judged), on 92 of the die's 459 windows
   * - electrical
     - slew, capacitance and fanout pass (the scan-enable slew row covers
       nothing)
   * - ir
     - 1.78% on VDD, 2.14% on VSS, against 3%
   * - slack
     - setup met everywhere (+13.9 ps at SS); hold misses by 6.4 ps at SS
       (``scan_in[14]`` into a lane write register), 5.9 ps at TT and 6.6 ps
       at FF (54 endpoints, ``phy_lane_start[7]`` the worst)
   * - record
     - cell area 5,793.6 um2 against 6,062.3 recorded for ``route2`` (the run
       was not recorded)
   * - all others (function, equivalence, crossings, power, macros, grid,
       corners, parasitics, sdc, constrained, gate simulation, mutants)
     - pass

From the IR logs (``ir/VDD.log``, ``ir/VSS.log``) and the figures line:

::

   Worstcase IR drop: 1.25e-02 V
   Percentage drop  : 1.78 %
   Worstcase IR drop: 1.50e-02 V
   Percentage drop  : 2.14 %

   figures: ... die_area_um2=44673 core_area_um2=42817 cell_area_um2=5793.6
   wire_length_um=4.5666e+05 power_mw=120.25 period_ns=0.98
   setup_slack_ns=0.013868 hold_slack_ns=-0.006638

So the current flow's route, grid and clock tree are clean as sign-off
judges them, and the IR drop is within 3% per rail on a routed database for
the first time (review finding R10). What is left is hold.

``route6 repaired``
-------------------

::

   SIGNOFF FAIL fdm (not signed off): 22 passed; failed: routing, ir, drc,
   lvs, electrical; open: slack

Again every failure is a pending row that covers nothing: routing, LVS,
the deck (32,489 markers in the stock rules, none beyond them, 92 windows),
slew and IR (1.78% on VDD, 2.14% on VSS) all pass on the repaired database
too. The router's 46 markers from the repair stage's incremental route
(``route6.rst``) show up in none of them. Slack is open on one endpoint:

::

   fail hold/func/FF: -0.006622 ns (at least 0), phy_lane_start[7] to
   u_phy_input.lane_start[7]$_DFF_P_/D; 1 of 18465 endpoints miss, by 0.006622 ns in all
   fail hold/shift/FF: -0.006622 ns (at least 0), phy_lane_start[7] to
   u_phy_input.lane_start[7]$_DFF_P_/D; 1 of 18465 endpoints miss, by 0.006622 ns in all

The path is the port, its input buffer ``input1122`` (BUFx2) and the
register's D pin, with no hold buffer. Its input delay counts from the clock
pin of a lane data register behind the lane's clock gate (arrival 109.3 ps
at FF), while the capture register hangs below the four delay buffers of
the ``rx_clk`` register tree (134.5 ps), so 25 ps of skew stand against it.
The repair stage listed it as its worst endpoint (-7.68 ps) at the first
iteration and then went on without adding a cell to it, although the path
has 441 ps of setup slack at SS. A probe on the repaired database (no
routing, new wires without parasitics) put one HB1xp67 on its D pin and one
on ``lane_start[0]`` (+0.7 ps, inside the 3 ps margin) and read hold +3.0 ps
at FF, +8.3 at TT and +9.1 at SS, setup unchanged at +14.5 ps. The repair
stage now does this for every pin that repair_timing leaves within its
margin where setup has 100 ps or more; it has not yet run in a routed
build.

Figures recorded in ``runs/signoff.csv``: setup slack +13.8 ps, hold slack
-6.6 ps, cell area 5,812.5 um2, wire length 456,741 um, power 120.3 mW.

The own checks of ``make signoff`` that ran after it passed on the same
database: bump array, floorplan (every target), SLVT share 6.2% (2,206 of
35,835 cells), the four-state reset simulation, and the scan shift through
all 16 chains (8,295 flops).

``route6 repaired 4``
---------------------

::

   SIGNOFF PASS fdm: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every check passes in both modes at SS, TT and FF, with nothing on the
pending list. From the run's report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (``func``)
     - +13.8 / +101.2 / +148.4 ps
   * - hold slack, SS / TT / FF (both modes)
     - +9.0 / +8.3 / +3.0 ps
   * - ``shift`` setup slack at SS
     - +562.4 ps
   * - IR drop, VDD / VSS
     - 1.78% / 2.14%
   * - deck
     - no marker beyond the 16 rules that stock blocks break (32,487 markers
       in those, not judged), on 92 of the die's 459 windows
   * - routing and LVS
     - pass; sign-off's own router check counts 0 markers
   * - power at TT, workload
     - 120.27 mW, 98.59 mW of it in macros
   * - cell area, wire length, vias
     - 5,812.6 um2, 456,730 um, 416,116
   * - placed cells
     - 35,838
   * - ``core_clk`` latency and skew at SS (sign-off's figures)
     - 374.1 ps mean, skew 41.5 ps; clock slew 40.3 ps
   * - mutants, all modules / control
     - 96.7% / 90.0% (the same three survivors)
   * - coverage, lines / branches
     - 99.5% / 99.5%

The 84 markers that the repair stage's incremental route left
(``route6.rst``) show up in none of sign-off's checks: no short or open in
LVS, no deck marker beyond the stock rules. The deck reads 92 of the 459
windows, so the other windows, where some of those markers may lie, were
not read by this run.
