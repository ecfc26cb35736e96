Runs 21 to 23: the residual test that counts every rounding error
=================================================================

Release 1.3's RTL changes in the Gram-Schmidt residual test
(specification, "Iteration", step 3f). A rank-one covariance had let
rounding noise pass the old test, ``lead(n0) + lead(n1) >=
RESIDUAL_MIN``, and become valid basis vectors that overlapped the
true one and spoiled the null (design review, row N3). The new test
bounds each rounding error in the residual by a grade and keeps span
and skew grades per slot. A review of the rule in the model found two
more sources, the normalization's gain error and the leaks that a valid
residual carries on (rows N4 and N5), and the rule took both before the
layout run.

Run 21: trial, stopped
----------------------

A clone of ``a048190`` with the first form of the rule's RTL
(``e3130fc``) and the ECO of ``1b8da1c``. Its first attempt was stopped
at the clock tree when the sign-off tool's mutant flow showed that
Yosys read the RTL differently from Verilator: the writes
``span_grades[5*target +: 5] <= ...`` were dropped for targets above 0,
so the netlist would have marked slots 2 and 3 weak in the workload
(STATUS 0xC03 against 0xF). The writes were rewritten with constant
part-selects (``509c9b0``), and the bench passes with the sequencer as
Yosys writes it out. The second attempt stopped at the clock tree
stage on ``FLW-0970``: placement's hold repair had put a hold buffer
(HB4xp67) between ``scan_in[16]`` and its input buffer. The scan order
now joins a chain's head behind the last buffer that the port drives
alone (``f8d878a``). The third attempt reached detailed routing and
was stopped when the rule changed again (``41de514``).

Run 22: stopped
---------------

A clone of ``41de514`` (the rule with the gain grade and the inherited
leaks) with an empty pending list (``9b19e81``). It was stopped in
detailed routing, to leave the cores and memory to run 23, when CI
showed that Icarus does not bind ``coef_lead`` in the four-state reset
simulation, since ``cnb.sv`` used it in a port connection ahead of its
declaration (``bc80e2f`` moves two declarations).

Run 23: the release candidate
-----------------------------

A clean clone of ``5922079`` (the mended rule, the declaration order
for Icarus, and the planted coefficient fault made again against the
present ``cnb.sv``) with an empty ``build/``, eight threads, and
``make signoff SIGNOFF_ARGS="--record -j 4"``: the flow, the hold ECO,
the whole sign-off run and the own checks. Run 22 and a CI clone ran
beside it for part of the time.

Flow. Synthesis gives 63,328 cells. The clock tree stage put 1,271 hold
buffers in (``worst slack max 10.76``, ``worst slack min 13.26`` with
the placement estimate), and global routing had no overflow. Detailed
routing: 14,422 violations after the first pass, 1,560 after the
second and none after the seventh, in 53 minutes.

Hold ECO. With the sign-off extraction of the routed layout, setup was
+1.31 ps and hold -1.02 ps. Hold repair added 13 buffers (the 10 ps
margin is not reached, since setup keeps its own). Every signal net
was routed again from its guides::

    [INFO FLW-0950] ECO changed 13 cells.
    DRT-0199 violations by pass: 14177, 1587, 1155, 23, 3, 3, 0

Sign-off::

    SIGNOFF FAIL cnb (not signed off): 29 passed; failed: clocks; not
    applicable: antenna, rebuilt, levels, record

- clocks: clock pin slew 67.196 ps at TT (limit 60) on five pins, the
  ``round_stage2`` registers of ``g_lane[1]`` on leaf net
  ``clknet_3_7__leaf_g_lane[1].u_lane/operand_clk``, whose driver's
  output reads 27.4 ps. Port skew passes (25.2 ps at SS, limit 47.05).
- record: 18 figures were written to ``runs/signoff.csv``.

The leaf's far pins had been routed again by the ECO. At SS, with the
sign-off session's libraries and the ECO's extraction of the routed
layout before it (``signoff/route/parasitics``), the worst of those pins
read 17.3 ps there against 74.3 ps on the ECO layout, so the ECO was
changed to keep the clock nets' wires (``bd7a868``). Run 24 shows that
reading was wrong: with the wires kept, the pin reads 69.6 ps at TT.
Why the routed layout's extraction gave 17.3 ps was not looked into.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 20 (before the new rule, no ECO)
   * - Setup, SS
     - +23.2 ps
     - +34.8 ps
   * - Hold, FF / SS
     - +1.8 / +3.3 ps
     - +0.3 / +7.7 ps
   * - Shift setup, SS
     - +5.67 ns
     - +5.75 ns
   * - Port skew, SS
     - 25.2 ps
     - 15.3 ps
   * - Clock pin slew, TT
     - 67.2 ps (fails)
     - 48.7 ps
   * - Latency, skew at SS
     - 349.5 ps, 91.5 ps
     - 345.3 ps, 93.8 ps
   * - Power, IR drop
     - 65.56 mW, 1.22% (8.5 mV)
     - 65.26 mW, 1.55%
   * - Placed cells, cell area
     - 68,966, 8,718.5 um2
     - 67,215, 8,562.7 um2
   * - Wire length
     - 398.9 mm
     - 388.1 mm

Passed among the 29: slack in both modes at every corner, frozen (13
cells added, none moved or resized), DRC, LVS, routing, grid, IR drop,
power, electrical, crossings, sdc, constrained, exceptions, goals (die
area 35,559.8 um2, 144 and 5,165 cycles scaled to four lanes), bench,
coverage, mutants (26 of 30, control 18 of 20), gate simulation,
equivalence, the RTL comparison and the planted coefficient fault.

Own checks on run 23's layout and RTL: ``check_floorplan.py`` passes every item (outline, utilization 54.19%
at placement, keep-out, macros, pins, routing layers, SLVT 1.1%, 6,403
of 6,407 flip-flops in 17 chains); the scan flush gives ``17 passed, 0
failed``; the four-state reset simulation, the turnaround monitor (9
cycles for projection and Gram-Schmidt coefficients, 14 for the
normalizer; the planted fault reads 10 and fails), the clock gate test
and the crossing reset tests pass on the RTL; the accumulator's worst
path has +386.8 ps at SS (``runs/excerpts/accumulator_setup.txt``); the
views pass ``views-check`` with every planted fault refused
(``runs/excerpts/views_arcs.txt``). ``make clock-record`` on the run's
timing sessions wrote ``runs/excerpts/timing_paths.txt`` and
``clock_tree.txt``. ``make signoff`` exited 2, as the sign-off run did.

Run 24: the ECO with the clock nets' wires kept
----------------------------------------------

``flow/eco.tcl`` of ``bd7a868`` on run 23's routed layout and
extraction (a copy of run 23's build folder, whose stage keys up to the
parasitics equal the commit's), eight threads, ``make eco``, then
``signoff run signoff/cnb.toml --only clocks,slack,frozen -j 4``. Hold
repair again added 13 buffers, and detailed routing came to 14,523,
1,488, 1,086, 28, 2, 1, 1 and 0 violations. Sign-off::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.577 ps (at most 60),
            g_lane[1].u_lane/round_stage2[3]$_SDFF_PN1_/CLK; 5 of 6407 pins over

Setup +23.5 ps and hold +1.9 ps, as in run 23. The slew is the clock
tree's: the five ``round_stage2`` registers hang on a leaf of
``g_lane[1].u_lane/operand_clk`` far from its other sinks, and the
driver's output reads 27.4 ps. Splitting that leaf, or placing those
registers with it, belongs to the clock tree stage and needs a new run.

Not run on this layout: the rest of the sign-off run, the own checks
and the record.
