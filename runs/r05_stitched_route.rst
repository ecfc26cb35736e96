Run 05: stitched scan, memory clock leaves, hold ECO
====================================================

Commit ``0fb9deb`` for the flow (scan chains stitched by location, each
memory clock pin on a leaf buffer of its own), ``make finish`` from
synthesis at four threads: synthesis to placement 22 minutes, clock
tree and repair 5, global route 11, detailed route 62 (peak 26.8 GB),
report and GDS 4. Global route had no overflow (usage 36% on M2, 28% on
M3, 17% on M4, under 8% above). Detailed route ended with 0 violations
(16,173 after the first iteration, 1,393 after the second).

Clock slew
----------

Run 04 failed the clock pin slew limit at the two ``core_clk`` reset
synchronizer flip-flops (71.5 ps at TT against 60). The tree step had
hung two memory clock pins, 25 fF each, on the register leaf of those
flip-flops, 14 and 19 um away. The memories now get a ``BUFx12`` leaf
buffer each, driven from the net above the nearest register leaf
(``flow/cts_post.tcl``). ``scripts/clock_report.tcl`` reproduces
sign-off's figure on run 04's layout (71.52 ps) and gave 44.8 ps at
most after the tree on the same placement.

.. list-table::
   :header-rows: 1

   * - Clock pin slew at TT
     - Run 04
     - Run 05
   * - Worst register pin (sign-off ``clocks``)
     - 71.5 ps, ``u_core_reset_sync/stage1_q``
     - 41.8 ps
   * - Clock skew, latency (sign-off, SS)
     - 75 ps, 301 ps
     - 65 ps, 300 ps

Whole run on the routed layout
------------------------------

``make signoff`` at commit ``90ae718`` (the layout of ``0fb9deb``;
later commits changed only documents and tests) gave ``SIGNOFF FAIL``
with 25 checks passed:

::

    FAIL  structure    unread_input: scan_mode
    FAIL  slack        hold/func/FF: -0.002282 ns, wgt_tdata[51] to
                       u_stream_in/wgt_write_data[51]/D; 2 of 16591 endpoints miss
    FAIL  clocks       nothing fails under the pending row cnb:clocks: remove the row
    FAIL  record       wire_length_um: 4.5296e+05, recorded as 4.3106e+05

Setup was +25.1 ps at SS, clock pin slew 41.8 ps, IR drop 1.61%, power
78.1 mW, DRC, LVS, equivalence, gate-level simulation, crossings,
coverage and mutants passed.

- ``scan_mode`` is read by no logic. The block has no asynchronous
  reset, clock mux or reset bypass, so it has no use for a test mode
  select. The port stays, as the interface defines it, and is listed
  under ``[[allow]]`` with that reason.
- The pending row for clock slew is removed.
- The two hold misses are input ports into ``u_stream_in`` at FF,
  by 2.3 and 0.3 ps. They are fixed by the hold ECO below.
- ``record`` compares with the figures of run 04. The next whole run is
  recorded with ``--record``.

Hold ECO
--------

``make eco`` (``flow/eco.tcl``) reads the routed layout with the
sign-off extraction of that layout at SS and FF, repairs hold to a
10 ps margin with setup held at its flow margin, places the new cells
with every old cell locked, reroutes only the nets of changed cells
and places fill again. The flow's own report and GDS steps then finish
it as the flow variant ``eco``. Sign-off's ``frozen`` check holds the
ECO to the routed layout's logic, pins, outline and clock tree.

In its own session the ECO read the hold slack as -4.2 ps at FF, on
16 endpoints under the margin, and changed 17 cells on 34 nets.
The incremental detailed route rerouted those nets and their
neighbours in 33 minutes (68 violations after the first pass, 0 at the
end, peak 28 GB).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Routed layout
     - After the ECO
   * - Hold, func, FF
     - -2.3 ps (2 endpoints)
     - +10.1 ps
   * - Hold, func, SS
     - +1.6 ps
     - +19.8 ps
   * - Setup, func, SS
     - +25.1 ps
     - +24.9 ps
   * - Placed cells
     - 90,311
     - 90,328
   * - ``frozen``
     -
     - 17 cells added, none removed, resized or moved; 64 nets
       rerouted; logic, pins, outline and clock tree unchanged

Whole run on the ECO layout
---------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``c573cda`` gave
``SIGNOFF PASS`` with 29 checks passed (lock, antenna, rebuilt, levels
and record not applicable; record wrote ``runs/signoff.csv``). The
project's own checks on the same layout passed: the floorplan and scan
targets of ``scripts/check_floorplan.py``, the scan flush of all 17
chains, the four-state reset simulation and the accumulator report.
The flush first stopped because the ECO variant had no chain list
beside its database. ``make eco`` now copies it there, and the flush
was then run by hand on the same database.

The accumulator's feedback is a plain single-cycle path in the
sign-off timing session (``make accumulator-report``, excerpt in
``runs/excerpts/accumulator_setup.txt``): 423 ps from clock pin to
data, slack +411.7 ps at SS, hold +89.8 ps.

.. image:: ../doc/images/cnb_routed.png

Signal wiring after the ECO: M2 blue, M3 green, M4 violet, M5 orange,
M6 teal, M7 olive; the keep-out in red.

Rebuild from a clean checkout
-----------------------------

``make signoff`` from a clean clone of commit ``e948ef2`` (run 06, four
threads) was started to confirm that the whole chain rebuilds. Its
databases had the same hashes as run 05's up to the clock tree. From
global routing on the hashes differ, but the global and detailed
routing logs match run 05's line for line: the same repairs, the same
violations after each iteration, 452,958 um of wire and 844,265 vias.
Run 06 was not completed in this session, so its ECO and sign-off
were not run and none of its figures are used.
