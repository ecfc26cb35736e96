Run 19: scan chain ends at the mean clock arrival, and the ECO again
=====================================================================

A clean clone of commit ``acb887d`` with ``build/`` a copy of run 18's
flow folder (synthesis to placement, whose stage keys equal this
commit's inputs), eight threads and ``make signoff``. Every stage from
the clock tree on was run again, because ``scan_reorder.tcl``,
``cts_post.tcl`` and ``eco.tcl`` changed.

What changed against run 18
---------------------------

- Port skew. Run 18's one port register over the limit,
  ``g_lane[2].u_lane/hold[23]`` (48.8 ps after the mean at SS, limit
  47.05), was the first flip-flop of scan chain 4. A chain's first and
  last flip-flops time against the scan ports, whose budgets count from
  the mean clock arrival, so they are port registers in every mode. The
  scan order now starts each chain on the clock leaf whose registers
  arrive nearest the mean and ends it on the next nearest (``FLW-0968``
  in the clock tree log: every chain's ends within 3.2 ps of the mean
  with the placement estimate).
- ECO routing. After DRT-1231 the nets that the stopped pass was
  routing lose their wires again, and if violations remain every signal
  net is routed again from its guides.

Clock tree and routing
----------------------

The tree is run 18's (mean clock arrival 407.7 ps on ``core_clk`` with
the placement estimate, 1,504 hold buffers after it against 1,548);
after repair, +15.6 ps setup and +5.4 ps hold with the placement
estimate. Detailed routing: 14,123 violations after the first pass,
1,550 after the second, none at the seventh.

Hold ECO
--------

The ECO's timing with the sign-off extraction of the routed layout:
setup +4.4 ps, hold +4.6 ps. It inserted 18 hold buffers and freed the
387 nets of those cells and the 213 beside them. Detailed routing came
to 1,533 violations after its first pass and 419 after its second, and
then stopped on DRT-1231 at the scan enable pins of
``u_basis_store/read_data[43]`` and ``u_stream_out/g_entry[1].data_q[43]``.
With the freed nets cleared again, the second attempt started from
14,285 violations, came down to 412 after its fifth pass and stayed at
412 through its twentieth, as run 18's did at 702. So the kept wires
of the stopped pass were not the cause, or not the only one. Of the
412, 147 are spacing on M1, which carries no routed wire in this
layout, and 254 spacing on M2: they lie at the cells' own shapes, which
points at the new cells' places beside their neighbours rather than at
the wires. The full reroute from the guides had started when the run
was stopped, to leave time for the sign-off run on the layout before
the ECO. The ECO is open.

Sign-off on the routed layout before the ECO
--------------------------------------------

``signoff run signoff/cnb.toml -D layout=base --out build/signoff/base
-j 4`` on the same checkout and build::

    SIGNOFF FAIL cnb (not signed off): 25 passed; failed: lock, clocks,
    electrical; open: frozen, goals, record; not applicable: antenna,
    rebuilt, levels

- clocks: port skew 14.7 ps at SS (limit 47.05; run 18: 48.8), 0 of 453
  port registers over, at every corner. The check failed only because
  the pending row for port skew now covers nothing, and the row is
  taken out.
- electrical: ``scan_in[1]``, ``scan_in[5]`` and ``scan_in[9]`` meet a
  flip-flop with no buffer between. The scan order joined each chain's
  new first flip-flop to the port net itself, past the port's input
  buffer; where timing repair later put a hold buffer on the port net,
  as on the other 14 chains, the check passed. Run 18's order had the
  same fault, hidden by such buffers on all 17 chains. Fixed at
  ``877a515``: the chain starts behind the input buffer. The clock tree
  stage was run again with that commit on run 19's placement, and every
  ``scan_in`` port then drives one buffer (its input buffer or a hold
  buffer ahead of it). No routed layout has been made from it.
- lock: the 11 ``regs.hex`` files regenerated at ``23ed3af``.
- frozen: no ECO layout, so the start database is the layout itself.
- goals: the die area goal still carries release 1.2's outline.
- record: ``runs/signoff.csv`` holds release 1.2's figures.

Figures: setup +8.8 ps at SS (``out_tready`` to
``u_stream_out/out_tdata[13]``; run 18: +23.9), hold +4.6 ps at FF and
+7.8 ps at SS, shift setup +5.62 ns, clock latency 343.7 ps, skew
91.0 ps, clock pin slew 44.0 ps at TT, power 65.25 mW, IR drop 1.55%
(10.8 mV), wire length 388.1 mm, 67,218 placed cells, cell area
8,563.7 um2, utilization 53.32%, DRC and LVS clean. Function checks,
gate simulation, equivalence, the RTL comparison, mutants and coverage
passed as in run 18.

Own checks on that layout: ``check_floorplan.py`` passes every item
(17 chains, 6,350 scan flip-flops, longest 382) and the scan flush
gives ``17 passed, 0 failed``. The accumulator report, the views and
the clock tree census were not run on it.

Run 20: the scan inputs behind their buffers
--------------------------------------------

The clock tree stage of ``877a515`` on run 19's placement (run 19's
flow folder up to placement, same stage keys), then routing and
finishing from a clone of ``6b1f929`` (no flow input changed), eight
threads, and ``signoff run signoff/cnb.toml -D layout=base --out
build/signoff/base -j 4`` on the routed layout. No ECO was run.

After the tree every ``scan_in`` port drives one buffer. Detailed
routing: 1,525 violations after the third pass, none at the end::

    SIGNOFF FAIL cnb (not signed off): 26 passed; failed: lock,
    electrical; open: frozen, goals, record; not applicable: antenna,
    rebuilt, levels

- electrical: every port has its buffer; the check failed only because
  the pending row for port buffers now covers nothing, and the row is
  taken out.
- clocks: passed; port skew 15.3 ps at SS (limit 47.05), clock pin slew
  48.7 ps at TT.
- lock, frozen, goals, record: as in run 19.

Figures: setup +34.8 ps at SS (``g_lane[2].u_lane/y[21]`` into the
multiplier's partial product rows), hold +0.3 ps at FF and +7.7 ps at
SS, shift setup +5.75 ns, clock latency 345.3 ps, skew 93.8 ps, power
65.26 mW, IR drop 1.55% (10.8 mV), wire length 388.1 mm, 67,215 placed
cells, utilization 53.32%, DRC and LVS clean; function checks, gate
simulation, equivalence, the RTL comparison, mutants and coverage
passed. Hold at FF is met by 0.3 ps without the ECO, whose 10 ps margin
this layout needs.

Own checks on run 20's layout: ``check_floorplan.py`` passes every item
and the scan flush gives ``17 passed, 0 failed``. The accumulator
report, the views and the clock tree census were not run on it.
