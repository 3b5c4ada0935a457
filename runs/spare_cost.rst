Cost of the spare cells
=======================

Release 1.2 (run ``route11``, 5787441) has no spare cells. Run ``route12``
(6b4b443) builds the same RTL and constraints with 63 spare groups placed
after global placement, the clock-tree stage's one-register split mended and
the repair stage's slew split capped at 24 loads a buffer. Both columns are
from the ``signoff run --record`` of the 980 ps base, and for the 943 ps
revision from its own sign-off run. Runs ``spare2`` and ``route12`` built
the same base stages and read the same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route11``
     - ``route12``
     - change
   * - placed cells (sign-off's count)
     - 34,306
     - 35,340, of them 1,008 spare cells
     - +1,034
   * - cell area
     - 5,624.9 um2
     - 5,721.9 um2, of it 91.9 um2 spares
     - +97.0 um2 (+1.7%)
   * - wire, vias
     - 445,631 um, 400,557
     - 446,955 um, 404,768
     - +0.3%, +1.1%
   * - leakage at TT
     - 1.735 mW
     - 1.736 mW
     - +0.001 mW
   * - ``power_mw`` / ``clock_power_mw`` at TT
     - 118.83 / 5.59
     - 118.84 / 5.58
     - +0.01 / -0.01 mW
   * - setup WNS at SS, 980 ps
     - +11.9 ps
     - +5.4 ps
     - -6.5 ps
   * - hold WNS at SS / TT / FF, both modes
     - +5.7 / +7.6 / +2.7 ps
     - +14.6 / +7.9 / +3.3 ps
     - better
   * - ``core_clk`` mean latency / skew at SS
     - 301.4 / 31.7 ps
     - 304.7 / 36.9 ps
     - +3.3 / +5.2 ps
   * - ``rx_clk`` mean arrival at SS (sign-off)
     - 214.6 ps
     - 214.4 ps
     - -0.2 ps
   * - register clock-pin slew at TT
     - 39.4 ps
     - 49.0 ps
     - +9.6 ps (limit 60)
   * - port-register skew, worst clock and corner
     - 18.0 ps
     - 23.4 ps
     - +5.4 ps (limit 49)
   * - IR drop VDD / VSS
     - 1.79% / 2.35%
     - 1.81% / 1.91%
     - +0.02 / -0.44 points
   * - stock deck markers
     - 31,031
     - 31,657
     - +626
   * - setup WNS at SS, 943 ps revision
     - +3.4 ps
     - +3.5 ps
     - +0.1 ps
   * - hold WNS at FF, 943 ps revision
     - +2.7 ps
     - +3.3 ps
     - +0.6 ps
   * - ``power_mw`` / ``clock_power_mw``, 943 ps revision
     - 120.5 / 5.69
     - 120.53 / 5.68
     - about 0
   * - ECO round: cells added / resized or swapped / moved
     - 0 / 4 / 0 of 34,306
     - 0 / 5 / 1 of 35,353 (0.05 um)
     - 

The worst setup path is the same in both, the descriptor queue's read
pointer through its ready selection into ``present[18]``. Its data arrive
9.0 ps later (1.2380 against 1.2290 ns) and its capture clock 2.0 ps later.
The descriptor queue is a control tile with two groups each, so its cells
stand a little further apart; we did not trace the 9 ps cell by cell.
Hold and power moved by little, as a new placement moves them. The
``VSS`` drop fell by 0.44 points, which we did not trace. The clock-pin
slew and the skew rose with the placement, both within their limits and
goals.
