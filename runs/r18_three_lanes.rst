Run 18: three lanes, first full pass
====================================

A clean clone of commit ``71b3b5f`` (the release 1.3 freeze: RTL of
``1f38146``, outline 215.514 x 165.000 um) with ``build/`` an empty
folder, eight threads and ``make signoff``. The flow ran to the routed
layout and GDS (variant ``base``). The hold ECO then stopped at its
first step: the ECO times the layout with the sign-off tool's
extraction, and the tool refused ``signoff/pending``, whose ``lock``
row it does not allow (``the lock can't be left open``). The row was
taken out at ``88c73a0``, which changes no file that a flow stage
reads, and a clean clone of that commit was run on the same build
folder. Every stage up to routing was kept by its content key, and the
run went on with the ECO.

Placement and routing
---------------------

- Global placement, repair and detailed placement: worst slack +55.1 ps
  at SS with the placement estimate. The datapath's register classes
  (``make placed-paths``, ``runs/excerpts/placed_paths.txt``): the
  former registers +258.7 ps, the held elements +324.2 ps, the lane
  operand registers +276.5 ps (from the read captures, group 20's
  bypass), the coefficient broadcast +547.8 ps, the rounding stage
  +81.6 ps and the accumulator +164.9 ps. The coefficient path has no
  stage to spare and needed none.
- Global routing: no overflow, worst slack +10.4 ps.
- Detailed routing: 13,996 violations after the first pass, 1,673 after
  the second, none at the end.
- Routed layout before the ECO, in the ECO's own timing: setup
  +20.9 ps, hold +2.6 ps.

Hold ECO
--------

The ECO inserted 16 hold buffers (hold +2.6 to +10.3 ps against its
10 ps margin) and freed the nets of those cells and of the 194 cells
beside them, 355 nets in all. Detailed routing stopped once on
DRT-1231 at a scan enable pin of a lane's coefficient register, whose
net was freed and routed again. The router then started from 14,628
violations, came down to 702 after its fourth pass and stayed at 702
through the twentieth, so the ECO stopped (FLW-0952). The violations
are spread over the die on M2 and M3 (290 spacing, 212 shorts, 168
end-of-line keep-outs), which points at the freed neighbour nets
rather than at the 16 buffers. Release 1.2's ECO (run 16) freed the
same neighbours and cleared at its fourth pass. The ECO was not run
again in this session.

Since hold was already met on the routed layout, the whole sign-off
run was made on that layout (``signoff run signoff/cnb.toml -D
layout=base``).

Sign-off
--------

::

    SIGNOFF FAIL cnb (not signed off): 26 passed; failed: lock, frozen,
    clocks, goals, record; not applicable: antenna, rebuilt, levels

- lock: the 11 ``regs.hex`` files regenerated at ``23ed3af`` (the ID
  register word only) differ from the locked copies. The tool does not
  allow a pending row for it.
- frozen: the start database is the signed-off layout itself, since no
  ECO layout exists.
- clocks: port skew 48.8 ps against 47.05 at SS, one of 450 port
  registers over (``g_lane[2].u_lane/hold[23]`` at 395 ps against a mean
  arrival of 346.2 ps). The ECO's layout would not move clock arrivals.
- goals: the die area goal still carries release 1.2's outline.
- record: ``runs/signoff.csv`` holds release 1.2's figures.

The function checks passed on the three-lane RTL: coverage 99.4% of
lines and 98.4% of branches, mutants 26 of 30 and control 18 of 20
(survivors 7 and 13, each seen by an own check, ``tb/README.md``),
gate simulation, equivalence and the RTL comparison. DRC, LVS,
routing, power, IR drop, slack in both modes at every corner,
electrical, sdc, constrained and exceptions passed.

Own checks
----------

On the RTL, from the clean checkout of ``88c73a0``:
``RESET PASS``; ``TURNAROUND PASS`` (9 cycles for projection and for
Gram-Schmidt coefficients, 14 for the normalizer, in every bench run;
the planted fault reads 10 and fails); ``CLOCK GATE PASS`` over 58
gates and 7 macros with every planted fault caught; ``CROSSING PASS``.
The proofs (``make formal``) passed on the main branch after the run,
with every control refuted. On the routed layout before the ECO
(``make -k signoff-floorplan signoff-scan-flush accumulator-report
ECO_RESULTS=build/flow/results/asap7/cnb/base``): ``check_floorplan.py``
passes every item (utilization 53.99%, SLVT 1.0%, 17 chains of at most
382 flip-flops), the scan flush gives ``17 passed, 0 failed``, and the
accumulator's worst path has +339.4 ps at SS as a plain single-cycle
path (``runs/excerpts/accumulator_setup.txt``). The views were not
made, since they follow the ECO layout.

Lane regions at the clock tree
------------------------------

The same placement flow with a region for each lane (``LANE_REGIONS =
1``, the band from under ``wgt1`` to under the basis macro) was taken
to the clock tree beside run 18, on four threads. At SS with the
placement estimate (``scripts/clock_tree_census.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18, no regions
     - Regions
   * - Register arrival, min to max
     - 362.8 to 453.2 ps (90.4)
     - 346.3 to 443.3 ps (97.0)
   * - Mean arrival, registers behind a gate
     - 409.4 ps
     - 385.0 ps
   * - Port registers, core clock
     - 392.4 to 423.7 ps
     - 376.7 to 397.3 ps
   * - Ring clock registers
     - 127.4 to 130.2 ps
     - 163.3 to 180.2 ps
   * - Hold buffers after the tree
     - 3,248
     - 3,075

Regions lower the latency, the port registers' spread and the hold
buffers, but widen the spread over all registers and delay the ring
clock by about 40 ps. The gain is not clear at the tree, and no routed
comparison was made, so the regions were not taken.

Before and after
----------------

Run 16 is release 1.2's signed-off layout; run 18's figures are from
its sign-off run on the layout before the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (1.2, four lanes)
     - Run 18 (three lanes)
   * - Cells synthesized
     - 67,840
     - 62,766
   * - Lanes, synthesized
     - 51,658 (four)
     - 39,220 (three), formers 4,167
   * - Cells placed
     - 72,864
     - 67,239
   * - Hold buffers, final layout
     - 3,384 (1,820 named at the top)
     - 3,399 (1,878), before the ECO
   * - Power at TT
     - 66.4 mW
     - 65.2 mW
   * - Setup at SS
     - +11.1 ps
     - +23.9 ps
   * - Hold at SS and FF
     - +21.4 and +9.7 ps
     - +14.2 and +2.6 ps
   * - Shift setup and hold
     - +5.68 ns, +9.7 ps
     - +5.67 ns, +2.6 ps
   * - Port skew (limit 47.05 ps)
     - 34.4 ps
     - 48.8 ps
   * - Clock latency and skew
     - 357.6 and 105.7 ps
     - 346.2 and 96.1 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 47.2 ps
     - 45.0 ps
   * - IR drop
     - 1.38%
     - 1.54% (10.8 mV)
   * - Wire length
     - 402 mm
     - 384 mm
   * - DRC
     - 0
     - 0
   * - Utilization and die
     - 53.66%, 217.026 x 169.320 um
     - 53.31%, 215.514 x 165.000 um
   * - Projection, iteration
     - 143, 5,152 cycles
     - 192, 6,887 cycles (144 and 5,165 scaled to four lanes)
   * - Turnaround
     - 8 and 9 cycles
     - 9 and 9 cycles

Not done: the ECO's routing was not made to converge, so no ECO layout
and no views exist for release 1.3; the port skew miss was not worked
on; the lane regions were not routed.
