Run 16: release 1.2, clock tree closure
=======================================

A clean clone of commit ``8587568`` in a folder beside the project's
parent folder, with ``build/`` an empty folder, eight threads and
``make signoff SIGNOFF_ARGS=--record``. The RTL is that of ``8bebd47``
(one gate level) and the outline that of the release 1.2 freeze.

Causes found in run 13's tree
-----------------------------

``scripts/clock_tree_census.py`` reads a database, walks the clock tree
from each clock port and reports every register's arrival by the number
of gates above it, every gate against the centroid of its registers,
the branches that hold the port registers, each memory against the
registers that capture its read data, and the hold buffer count. On
run 13's tree (``4_cts.odb``, placement estimate at SS) it showed three
causes.

- Gates in series. The lane, normalizer and output FIFO gates drove
  the group gates in their units. The tree builder treats each gate's
  clock pin as a macro sink, builds the gate's subtree first and then
  delays the other branches to match (65 delay buffers). The ungated
  registers ended 18 buffer levels deep, and the latency at the
  registers rose to 536 to 574 ps at the estimate (471 ps at sign-off).
  The gates themselves sat within 1 to 35 um of their registers'
  centroid, so their place was not the cause.
- Branch buffers in a channel. The register tree's upper branches
  cross the macro row. The tree builder moved the buffers that landed
  on a macro out of it, and nine branch buffers of the register tree
  ended in the channel between ``cov2`` and ``cov3``, up to 135 um from
  the leaves they drive. One such net had 79.5 ps of wire delay and a
  240 ps slew at FF before its leaf, which put ``u_lane_sum``'s
  registers 100 ps after their neighbours on the scan chain.
- Scan order. The chains were stitched by place before the tree, so
  neighbours on a chain hung on different gates and leaves. Two thirds
  of the hold endpoints were scan inputs, each needing buffers for the
  skew between two leaves.
- The memories hung on buffers placed at the nearest register leaf's
  buffer, up to 50 um from their clock pins, and the leaf search took
  a gate's clock pin for a register, so ``cov3`` hung on a delay chain
  in front of a lane gate.

Fixes
-----

- One gate level (``8bebd47``, RTL): each unit gate moved into its
  unit and clocks only the registers that load on every enabled edge,
  and every group gate takes ``core_clk`` with the unit enable ANDed
  into its load term. The gate count stays at 58. The clock gate test
  checks every gate's clock pin against ``core_clk``.
- The tree builder no longer moves branch buffers out of the macro row
  (``-no_obstruction_aware``). Detailed placement then puts a buffer
  that lands on a macro on the nearest free site, which for most of
  them lies under the row rather than in one channel.
- Scan chains are reordered leaf by leaf once the tree is built
  (``flow/scan_reorder.tcl``). Each chain keeps its flip-flops and its
  stripe's sweep, and 3,296 of 6,043 scan inputs moved.
- Each memory's leaf buffer starts beside its clock pin, and a gate's
  clock pin is no longer taken for a register leaf.
- Slew is repaired to 80% of the 320 ps limit (``SLEW_MARGIN = 20``).

Each fix was judged on run 13's placement of the new RTL at the clock
tree, before hold repair, with the fast corner's hold shortfall against
the flow's 15 ps margin as the measure:

.. list-table::
   :header-rows: 1

   * - Before hold repair, FF, placement estimate
     - endpoints
     - shortfall
   * - Stock tree builder
     - 3,414
     - 52.5 ns
   * - ``-no_obstruction_aware``
     - 3,316
     - 43.3 ns
   * - Scan reordered by leaf
     - 1,719
     - 32.0 ns
   * - Both
     - 1,604
     - 24.7 ns
   * - Both, memory buffers at the pins
     - 1,491
     - 22.9 ns


Moving every branch buffer to the centre of its loads was also tried
and left the shortfall at 51.8 ns on 3,397 endpoints, since the long wire then moved to
the buffer's input.

The run
-------

The flow to the routed layout took about 75 minutes at eight threads,
detailed routing 35 minutes of it (peak 24.9 GB), with no overflow
after global routing and no violation after detailed routing. Global
routing repaired hold on 198 endpoints with 191 buffers.

The first hold ECO (``eco.tcl`` of ``8587568``) added 32 hold buffers
on 51 endpoints, and its router stood at 474, 396 and 396 violations
after its first three passes, nearly all M1 and M2 spacing. It was
stopped there, so whether it would have converged is not known; release
1.1's ECO had stood at 60 for two passes and cleared at the third. The
ECO now routes again the nets of every cell within two rows of a new,
resized or moved cell as well (``53371b0``), since a new cell sits
where filler was, under its neighbours' pin access. The same checkout
with that ``eco.tcl`` then freed 927 nets, went from 1,367 violations
to 395, 377, 1 and none at the fourth pass, and wrote the ECO layout.

::

    worst slack max 23.91
    worst slack min -2.25
    [INFO RSZ-0046] Found 51 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [INFO FLW-0950] ECO changed 52 cells; the 927 nets of those and 557 cells beside them are routed again.

``signoff run signoff/cnb.toml --record`` on the ECO layout then gave
``SIGNOFF FAIL`` with 26 checks passed. Every failure was a pending
row with nothing left under it (``frozen``, hold at FF, port skew,
clock pin slew at TT and slew at FF) and ``record``, which wrote
release 1.2's figures to ``runs/signoff.csv`` for the first time:

::

    FAIL  frozen       4 of 5 items passed, 178 s
            fail pending/*: nothing fails under the pending row cnb:frozen: remove the row
    FAIL  clocks       16 of 18 items passed, 285 s
            fail pending/port_skew/*: nothing fails under the pending row cnb:clocks:port_skew/*: remove the row
            fail pending/slew/*/TT: nothing fails under the pending row cnb:clocks:slew/*/TT: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            note: 18 figures were written to runs/signoff.csv, not compared

Those rows were removed and the record committed (``96778f4``). The
own checks on the ECO layout: ``check_floorplan.py`` first failed its
scan chain item, because the chain check took the first output port
that a chain's last flip-flop reaches as the chain's end, and two
chains now end on a port register (``out_tdata[106]``,
``ring_out_data[41]``) that also drives its ``scan_out``. The check now
requires that the chain reach its own ``scan_out``, and a planted fault
that swaps two chains' ``scan_out`` ports is caught on the placed
database (``tests/floorplan_faults.py``). With that, every item passed.
The scan flush of all 17 chains (17 passed), the four-state reset
simulation, the accumulator report and the turnaround monitor passed on
the same layout. The clock gate test, the crossing reset tests and the
views were not run on this checkout, whose ``make signoff`` did not yet
include them.

Clock tree, before and after
----------------------------

At the clock tree stage (``scripts/clock_tree_census.py`` at SS on the
placement estimate; run 13's tree against run 16's):

.. list-table::
   :header-rows: 1

   * - Clock tree stage, SS, placement estimate
     - run 13
     - run 16
   * - Registers with no gate, mean (range), ps
     - 565 (504-603)
     - 420 (383-448)
   * - Registers behind one gate, mean (range), ps
     - 546 (497-596)
     - 419 (368-488)
   * - Registers behind two gates, mean (range), ps
     - 536 (497-577)
     - none
   * - Memories, mean, ps
     - 574
     - 451
   * - Delay buffers of the tree builder
     - 47
     - 22
   * - Hold endpoints, hold buffers (RSZ-0046, RSZ-0032)
     - 3,814, 4,399
     - 1,590, 2,991
   * - Slowest clock pin slew at TT, ps
     - not measured
     - 58.5


After routing, from the sign-off run (SS unless named; hold buffers
counted by name in the final layout):

.. list-table::
   :header-rows: 1

   * - Sign-off
     - 1.1, run 09
     - run 13
     - run 16
   * - Clock latency at the registers, ps
     - 301
     - 471
     - 357.6
   * - Clock skew, ps
     - 65
     - 109
     - 105.7
   * - Port register skew (limit 47.05), ps
     - 34.9
     - 53.6
     - 34.4
   * - Clock pin slew at TT (limit 60), ps
     - 41.9
     - 97.6
     - 47.2
   * - Hold buffers named at the top
     - 3,029
     - 6,075
     - 1,820
   * - Hold buffers, all
     - not counted
     - 8,044
     - 3,384
   * - Worst setup slack, ps
     - +24.9
     - +22.9
     - +11.1
   * - Worst hold slack at FF, ps
     - +10.1
     - -2.0 (before the ECO)
     - +9.7
   * - Placed cells
     - 90,328
     - 78,799
     - 72,864
   * - Power of the workload at TT, mW
     - 78.1
     - 67.2
     - 66.4
   * - Clock power, mW
     - 9.98
     - 5.69
     - 5.28
   * - Wire length, mm
     - 453.0
     - 391.2
     - 401.8
   * - Static IR drop
     - 1.61%
     - 1.59%
     - 1.38%


Run 13's figures are from its sign-off run on the layout before its
ECO. Release 1.1's hold buffers were counted at the top only; its
databases were overwritten since, so the count inside its units is not
known.

The latency fell by 113 ps and the hold buffers by more than half, but
the skew across all registers stayed near run 13's. It sits inside the
lanes: at SS the earliest register is a lane 2 multiplier stage on the
lane's unit gate (293 ps) and the latest a lane 2 result register on
its group gate (450 ps). Lanes 2 and 3 are each placed in two groups
(picture), so a lane gate's subtree spans up to 50 um. The worst setup
path is ``out_tready`` into the output FIFO's head register (+11.1 ps),
as in release 1.1, and the head registers' gate now sits one level
deep instead of two.

Memory clocks
-------------

Each memory hangs on a leaf buffer of its own at the registers' depth,
beside its clock pin. Its read data is captured at edge 1 by the
registers behind its capture gate. At SS, from the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock pin, ps
     - Capture registers, ps
     - Read setup
     - Read hold
   * - ``cov0``
     - 410
     - 347-351
     - +544.7 ps
     - +201.4 ps
   * - ``cov1``
     - 412
     - 348-351
     - +544.3 ps
     - +203.2 ps
   * - ``cov2``
     - 420
     - 424-428
     - +604.7 ps
     - +132.9 ps
   * - ``cov3``
     - 412
     - 425-431
     - +614.1 ps
     - +123.6 ps
   * - ``wgt0``
     - 400
     - 351-354
     - +558.0 ps
     - +188.4 ps
   * - ``wgt1``
     - 400
     - 351-355
     - +558.3 ps
     - +187.6 ps
   * - ``basis``
     - 406
     - 419-425
     - +613.4 ps
     - +123.6 ps


The covariance read path is launched by the memory's clock at the
registers' depth and captured one cycle later, as the specification
plans, with more than 540 ps of setup and 120 ps of hold at SS.

Lane regions
------------

Run 15 weighed a region for each lane at the clock tree on the same
commit: latency 37 to 57 ps lower, skew at TT 100 ps against 120, the
slowest clock pin slew 35.7 ps against 58.5 and 1,863 hold buffers
against 2,991 at the tree, for 5.5% more global route wire. Run 16
kept the flow without regions, since the release run must repeat
run 16's recorded figures and the regions were not routed.

Not checked
-----------

- The first ECO's convergence, which was stopped after three passes.
- Whether the neighbours' nets needed freeing at all.
- The skew inside the lanes, which regions may reduce. No routed run
  with regions was made.
