Run 07: clean-checkout sign-off with the outline goal
=====================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``dee923d``, with ``build/`` an empty folder and four threads, as in
run 05. That commit adds the outline goal of the limits
(``die_area_um2`` between 40,832.0 and 40,832.5 um2) and changes no
input of the layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory
   * - Synthesis to placement
     - 17
     - 1.8 GB
   * - Clock tree and repair
     - 6
     - 2.0 GB
   * - Global route
     - 12
     - 3.0 GB
   * - Detailed route
     - 71
     - 27.2 GB
   * - Fill, report, GDS
     - 6
     - 3.4 GB
   * - Extraction for the ECO, hold ECO, report, GDS
     - 48
     - 27.5 GB
   * - Whole sign-off run
     - 12
     -
   * - Own checks
     - 3
     -

Detailed routing shared the machine with other work and took 71
minutes against run 05's 62.

Result
------

``SIGNOFF PASS cnb: 29 passed; not applicable: lock, antenna, rebuilt,
levels, record``. The goals check passed its four items: projection
143 cycles (at most 160), iteration 5,152 (at most 5,600), and the
die area of 40,832.2 um2 against both bounds of the outline goal.
``record`` wrote
``runs/signoff.csv``. The clone lies outside the project's parent
folder, so ``lock`` found no locked files to compare and was not
applicable. ``signoff lock`` passes in the working checkout. Every own
check passed on the same layout: the floorplan and scan targets, the
flush of all 17 chains, the four-state reset simulation and the
accumulator report (411.72 ps of slack).

Comparison with run 05
----------------------

Nothing differs. The databases have run 05's hashes through the clock
tree, and the global and detailed routing logs match run 05's: 16,173,
1,393 and 692 violations after the first three iterations, then 0, and
452,958 um of wire. The ECO found the same 16 hold endpoints and the
frozen check counted the same change (17 cells added, 64 nets
rerouted). Every numeric figure of the sign-off report equals run
05's, and the recorded ``runs/signoff.csv`` is byte for byte the
committed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - Setup slack, func SS
     - +24.873 ps
     - +24.873 ps
   * - Hold slack, func FF / SS
     - +10.085 / +19.791 ps
     - +10.085 / +19.791 ps
   * - Setup slack, shift SS
     - +5.674 ns
     - +5.674 ns
   * - Clock pin slew, TT
     - 41.853 ps
     - 41.853 ps
   * - Port skew
     - 34.9 ps
     - 34.9 ps
   * - Placed cells, cell area
     - 90,328, 11,369.4 um2
     - 90,328, 11,369.4 um2
   * - Wire length, vias
     - 452,968.6 um, 844,366
     - 452,968.6 um, 844,366
   * - Power, IR drop
     - 78.14 mW, 1.612%
     - 78.14 mW, 1.612%
   * - Die area
     - 40,832.21 um2
     - 40,832.21 um2

The GDS files differ only in their time stamps. The signed-off layout
therefore rebuilds from committed files alone.
