Run grid1: where the lane buffers' IR drop accrues
===================================================

Run ``route2`` read 5.84% on VDD and 4.95% on VSS at the lane buffers, and
3.0 to 4.0% in the standard cells of the south band, against 3%. We rebuilt
the power grid of the ``route2`` database (its placement and cells unchanged,
its old supply wires removed) with nine grid designs and ran the sign-off
command's ``ir`` check on each (``signoff run --only ir``, about 11 minutes
each at two threads). Each lane buffer counts 7.1 mW there, its Liberty power
plus the limits' ``power.macro_mw``. For the designs with other M9 straps the
bump file was written again by ``scripts/bump_sources.tcl`` from the same
bump array (43.2 um pitch per rail, 120 VDD and 114 VSS feed points).

A lane buffer is 8.36 um wide and takes its supply through eighteen M4 bars
per rail. In ``route2`` one or two 0.12 um M5 straps per rail crossed it, the
core grid's M6 carried its current sideways to the nearest M7 strap (21.6 um
pitch), and M8 and M9 were 1.6 um straps at 21.6 um.

.. list-table::
   :header-rows: 1

   * - design
     - change from ``route2``
     - VDD (%)
     - VSS (%)
     - lane buffer worst (%)
     - cells of the south band (%)
   * - Z (``route2``)
     - none
     - 5.84
     - 4.95
     - 5.84
     - 4.02
   * - A
     - lane-buffer grid: M5 at 1.08 um, M6 at 2.16 um, M7 at 4.32 um over
       each lane buffer, joined to M8
     - 4.91
     - 4.47
     - 4.91
     - 3.26
   * - B
     - A, with the core grid's M5 and M6 at 10.8 um
     - 4.97
     - 4.51
     - 4.97
     - 4.06
   * - C
     - A, with the lane-buffer M5 at 2.16 um
     - 5.14
     - 4.66
     - 5.14
     - 3.26
   * - E
     - A, with the core grid's M7 at 10.8 um
     - 4.78
     - 4.47
     - 4.78
     - 3.26
   * - H
     - M8 and M9 straps 2.0 um wide at 10.8 um (twice as many, a quarter
       wider), stock lane-buffer grid
     - 4.27
     - 3.59
     - 4.27
     - 2.49
   * - D
     - A and H together
     - 1.56
     - 1.87
     - 1.87
     - 1.48
   * - F
     - D, with the core grid's M7 at 10.8 um
     - 1.40
     - 1.85
     - 1.85
     - 1.34
   * - G
     - D, with the core grid's M5 and M6 at 10.8 um
     - 2.87
     - 2.39
     - 1.88
     - 2.87
   * - I
     - D, with the core grid's M5 at 10.8 um
     - 2.50
     - 2.09
     - 1.87
     - 2.50

Neither change alone meets 3%. The lane-buffer grid takes the current off the
M4 bars and M6, and the M8 and M9 straps then carry it to the bumps; with the
1.6 um straps at 21.6 um the M8 and M9 path alone held about 3% of drop.
Denser core M7 adds little (F against D). The core grid's M5 and M6 matter for
the standard cells once the lane buffers are fed (G against D).

M8 and M9 carry no signals, so their straps cost no routing. The lane-buffer
grid blocks M5 to M7 tracks over the lane buffers only. The core grid's M5
sets the number of M2-to-M5 via stacks beside the cells (``route3.rst``), so
the grid kept for the next run is I: the core M5 straps at 10.8 um, M6 at
5.4 um, the lane-buffer grid and the M8 and M9 straps of D.

The analysis here ran on the ``route2`` cells and placement with the new
grid drawn over them; the signal wires of ``route2`` were not rerouted, so
these databases were used for the drop only.
