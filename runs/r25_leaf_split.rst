Runs 25 to 27: clock leaves split by location
=============================================

Run 23's layout failed clock pin slew at TT: 67.2 ps on the five
``round_stage2`` registers of ``g_lane[1]``, limit 60 ps. They hung on
the leaf ``clknet_3_7__leaf_g_lane[1].u_lane/operand_clk``, 71 um from
its buffer. A census of run 23's tree (every clock net that drives
registers or clock gates, with the distance from its driver to the
farthest of them) showed the same shape on 23 leaves, most of them on
the lanes' gated ``scale_clk`` and ``operand_clk`` trees. Each of those
trees has only 20 to 110 sinks. The tree builder splits a branch until
it holds at most 15 sinks and does not look at how far apart they lie,
so a leaf of a few scattered registers gets one long wire. The slew
limit was met elsewhere only by margin: the ``round_stage2`` registers
of ``g_lane[0]`` read 57.2 ps on a leaf of 56 um.

The clock tree stage now splits such leaves after the tree is built
(``flow/cts_leaves.tcl``, ``492beda``). A leaf whose farthest register
or clock gate lies more than 30 um from its buffer has its sinks halved
along the longer side of their bounding box until each group spans at
most 40 um. The group nearest the buffer keeps it, and the buffer moves
to that group if it is still out of reach. Every other group gets a
buffer of the same cell at its centre, driven from the leaf buffer's
input net, so each register keeps its depth in the tree and no clock
gate is crossed. The memories' own leaf buffers and branch nets keep
their drivers where the tree put them.

Run 25: trial at the clock tree and global route
------------------------------------------------

A copy of run 23's build folder and a checkout of ``492beda``. The
commit adds the new script to the clock tree stage's key in
``flow/flow.mk``, which also enters the netlist's key, so the keys of
the stages before the tree were written again by hand from ``make``'s
own key functions. Their inputs were unchanged since ``5922079``. Then
``make cts`` and the global route step alone, eight threads.

::

    [INFO FLW-0948] Split 23 clock leaves with 40 new buffers; moved 5 leaf buffers to their sinks.

.. list-table::
   :header-rows: 1

   * - Figure, placement estimate
     - Run 23's tree
     - Run 25
   * - Clock pin slew at TT, worst
     - 60.0 ps (``g_lane[1].u_lane/round_stage2[3]``)
     - 41.9 ps (``g_lane[0].u_lane/x[19]``)
   * - ``core_clk`` latency at TT, latest register
     - 344.8 ps (a memory)
     - 358.6 ps (``g_lane[0].u_lane/x[19]``)
   * - Hold buffers of the tree stage
     - 1,271
     - 1,213
   * - Worst slack after the tree, setup / hold (margins 10 / 15 ps)
     - 10.76 / 13.26 ps
     - 10.37 / 10.86 ps
   * - Global route: overflow, worst setup slack
     - 0, 10.08 ps
     - 0, 8.93 ps

The split groups hang on longer wires of their parent net, so some
registers of ``g_lane[0]`` arrive later. No overflow and timing within
about 1 ps of run 23 at global route were enough to start a clean run.

Run 26: the layout from a clean checkout
----------------------------------------

A clean clone of ``492beda`` with an empty ``build/``, eight threads,
and ``make signoff SIGNOFF_ARGS="--record -j 4"``: the flow, the hold
ECO, the whole sign-off run and the own checks, in 167 minutes. The
synthesized, placed and clock tree databases are byte for byte those of
run 25.

Flow. Detailed routing came to 14,288, 1,436, 1,072, 72, 2, 2 and 0
violations in 42 minutes (24.6 GB). Hold ECO: with the sign-off
extraction of the routed layout, setup was +10.72 ps and hold
-2.28 ps. Hold repair added 15 buffers and read at least 10.17 ps
everywhere, and every signal net was routed again from its guides::

    [INFO FLW-0950] ECO changed 15 cells.
    DRT-0199 violations by pass: 14843, 1587, 1095, 37, 0

Sign-off::

    SIGNOFF FAIL cnb (not signed off): 29 passed; failed: clocks; not
    applicable: antenna, rebuilt, levels, record

The one failed item is the pending row itself: ``nothing fails under
the pending row cnb:clocks:slew/*: remove the row``. Clock pin slew is
46.8 ps at TT on ``g_lane[0].u_lane/y[30]``, and no pin is over. The
row was removed (``5417481``), and 18 figures were written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 26
     - Run 23
   * - Clock pin slew, TT
     - 46.8 ps
     - 67.2 ps (fails)
   * - Setup, SS
     - +15.2 ps (``out_tready`` into ``u_stream_out/out_tdata[41]``)
     - +23.2 ps
   * - Hold, FF / SS
     - +8.4 / +12.0 ps (``scan_in[5]``, ``scan_in[9]``)
     - +1.8 / +3.3 ps
   * - Shift setup, SS
     - +5.65 ns
     - +5.67 ns
   * - Port skew, SS
     - 22.1 ps (limit 47.05)
     - 25.2 ps
   * - Latency, skew at SS
     - 354.2 ps, 112.4 ps
     - 349.5 ps, 91.5 ps
   * - Power, IR drop
     - 65.75 mW, 1.20% (8.4 mV)
     - 65.56 mW, 1.22%
   * - Placed cells, cell area
     - 69,579, 8,769.4 um2
     - 68,966, 8,718.5 um2
   * - Utilization, wire length
     - 53.91%, 398.1 mm
     - 53.76%, 398.9 mm

Own checks on run 26's layout and RTL: ``check_floorplan.py`` passes
every item (utilization 54.19% at placement, SLVT 1.2%, 849 of 69,579
cells, 6,403 of 6,407 flip-flops in 17 chains of up to 385); the scan
flush gives ``17 passed, 0 failed``; the four-state reset simulation,
the turnaround monitor with its planted fault, the clock gate test and
the crossing reset tests pass; the accumulator's worst path has
+389.9 ps at SS; the views pass ``views-check`` (4,264 arcs within
0.006 ps of optimism and 1.5 ps of pessimism) with every planted fault
refused. ``make signoff`` exited 1, as the sign-off run did.

Run 27: the release run
-----------------------

The checkout of run 26, advanced to ``5417481`` (the pending row
removed, run 26's figures in ``runs/signoff.csv``), and the same build
folder. No flow input changed, so every stage key was equal and
``make signoff SIGNOFF_ARGS="--release -j 4"`` went straight to the
whole sign-off run and the own checks, in 38 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cnb: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed again, and the accumulator and views excerpts it
wrote equal run 26's. ``make clock-record`` on run 27's timing sessions
wrote ``runs/excerpts/timing_paths.txt`` and ``clock_tree.txt``, and
``scripts/integration_figures.py`` reads the same figures from both
runs' build folders. ``make signoff`` exited 0.
