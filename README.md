# Gulbene-CNB

Gulbene-CNB is the cross-link interference nulling beamformer of a
64-antenna radio unit, hardened as one ASAP7 macro (`cnb`) at 941 ps
(1.0625 GHz) on `core_clk`. It tracks up to four aggressor directions
of a 64x64 complex covariance by orthogonal iteration and Gram-Schmidt,
and projects each receive beam weight vector into the null space of
that subspace. Three complex multiply-accumulate lanes, a 40-bit
accumulator, a seed-table normalizer and a sequencer work on seven
256x128 SRAMs, behind two AXI4-Stream inputs, one AXI4-Stream output
and a register ring on `ring_clk`.

![Floorplan of run 23's ECO layout (release 1.3): the seven SRAMs in a row on the north edge, the three lanes below in colour, the keep-out at the southeast corner, and the pin edges](doc/images/cnb_floorplan_r23.png)

The picture is drawn by `make floorplan-image` from run 23's ECO
layout.

## Status

**Release 1.3 is not signed off yet.** Run 23, a clean checkout of
`5922079` built from an empty `build/` with `make signoff
SIGNOFF_ARGS="--record -j 4"`, gave `SIGNOFF FAIL cnb: 29 passed;
failed: clocks; not applicable: antenna, rebuilt, levels, record`. The
one failure is clock pin slew: 67.2 ps at TT on five leaf pins of
`g_lane[1]`'s operand clock (the `round_stage2` registers), against
60 ps; the leaf's driver output reads 27.4 ps, so the wire to those
five far sinks makes the slew. Run 24 repeated the ECO with the clock
nets' wires kept (`bd7a868`) and read 69.6 ps on the same pins, so the
ECO's reroute is not the cause. The leaf must be split or its sinks
placed nearer at the clock tree stage, which needs a new run.
Release 1.2 stays the signed-off release.

The commits after `5922079` change no flow input but `flow/eco.tcl`
(`bd7a868`): they change CI's Makefile target, the documents and the
records.

Released and buildable from their own commits:
- Release 1.2 (four lanes), tag `v1.2`, commit `96778f4`: signed off by
  run 17, `SIGNOFF PASS` with `--release`. Its figures, hand-off views
  and integration notes are in that commit's README and
  `doc/integration.rst`.
- Release 1.1, tag `v1.1`, commit `26fe1d7`: signed off by run 09.
- Release 1.0, tag `v1.0`, commit `1b57841`: signed off by run 08.

## Release 1.3

Release 1.3 is the three-lane derivative of release 1.2 on its own,
smaller outline, with a Gram-Schmidt residual test that bounds every
rounding error in the residual.

- Lanes. `LANES` is 3, the count in the accepted range (3 to 6) that
  comes nearest the requirements' estimate of about 50,000 placed
  cells. Lane l of group g takes element 3g + l (22 groups). The
  specification gives the beat and word formers, the last word's
  bypass, the schedules, the gates and the resets at three lanes.
- Residual test. A vector is valid only when its residual stands clear
  of the rounding of R Q, the roundings at the normalized scale, and
  each earlier valid vector's span error, gain error and skew, kept as
  grades per slot (specification, "Iteration", step 3f; design review
  rows N3 to N5). A rank-one covariance leaves one valid vector at any
  `RQ_SHIFT`, where the rule of the freeze let rounding noise become
  valid vectors.
- Outline fixed at the freeze from the synthesis of `1f38146` at 54%:
  die 215.514 x 165.000 um (35,559.8 um2), core 213.354 x 162.840 um
  (1.31:1). Later netlists are placed on it by `flow/floorplan.py`.
- Scan. Each chain starts and ends on the clock leaves nearest the mean
  arrival, behind its scan input's buffers.
- Hold ECO. After the hold buffers are placed, every signal net but the
  clock nets is routed again from its guides (`flow/eco.tcl`). The ECO
  of runs 18 and 19, which rerouted only the changed nets and their
  neighbours and stalled, is `flow/eco.tcl` at `a048190`, and run 23's,
  which rerouted the clock nets too, is `flow/eco.tcl` at `5922079`.
  Neither is needed by a later layout.

## Targets and results

Release 1.3's figures come from run 23: a clean checkout of `5922079`
built from an empty `build/` with `make signoff SIGNOFF_ARGS="--record
-j 4"` (the flow, the hold ECO, the whole sign-off run and the own
checks), and the bench run `workload` inside it. Release 1.2's come
from run 16 (equal to run 17's, its release run). Records are in
`runs/`.

| Target | Required | 1.3, run 23 | 1.2, run 16 | Source | 1.3 status |
|---|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 941 ps | +23.2 ps (`g_lane[2].u_lane/x[13]` into the multiplier's partial product rows) | +11.1 ps | sign-off `slack` | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +1.8 ps (FF), +3.3 ps (SS), `scan_in[7]` into a coefficient register's scan input | +9.7 ps (FF), +21.4 ps (SS) | sign-off `slack` | met |
| shift mode, both clocks 10 ns | slack >= 0 | setup +5.67 ns, hold +1.8 ps | setup +5.68 ns, hold +9.7 ps | sign-off `slack` | met |
| Projection, one beam, scaled to 4 lanes | <= 160 cycles | 192 at 3 lanes, 144 scaled | 143 | sign-off goal, bench `workload` | met |
| One subspace iteration, scaled to 4 lanes | <= 5,600 cycles | 6,887 at 3 lanes, 5,165 scaled | 5,152 | sign-off goal, bench `workload` | met |
| Coefficient turnaround | <= 9 cycles | 9 for projection and Gram-Schmidt coefficients in every bench run, counted from the first read of the formed vector's last word; the planted one-stage fault reads 10 and fails | 8 and 9 | `make turnaround`, RTL assertion | met |
| Accumulator | single cycle, no exception | +386.8 ps at SS, plain max path | +393.1 ps at SS | `make accumulator-report`, `runs/excerpts/accumulator_setup.txt` | met |
| Port budgets | 380 ps streams in, 470 ps out, 3.6 ns ring | port skew 25.2 ps (limit 47.05); `sdc` 21 of 21 | port skew 34.4 ps | sign-off `clocks`, `sdc` | met |
| Clock pin slew | <= 60 ps at TT | 67.2 ps on 5 of 6,407 pins, one leaf's far sinks (see Status) | 47.2 ps | sign-off `clocks` | open |
| SLVT share | <= 28% of cells | 1.1% (763 of 68,966) | 0.6% | `check_floorplan.py` on the final layout | met |
| Starting utilization | 54% | 54.19% at placement; 53.76% on the final layout | 53.66% | `check_floorplan.py` | met |
| Outline | rectangle about 1.3:1, fixed at RTL freeze | die 215.514 x 165.000 um, 35,559.8 um2; core 213.354 x 162.840 um (1.31:1) | die 217.026 x 169.320 um | `flow/floorplan.py`, sign-off goal `die_area_um2` | met (goal `die_area_um2` passes) |
| Keep-out | 40 x 40 um at the southeast corner, no cells, rows or M1-M4 | clean after routing | clean | `check_floorplan.py` | met |
| Pin edges and layers | streams in west, out east, ring and clocks north; signals M1-M7, power M8-M9 | as required | as required | `check_floorplan.py` | met |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.22% (8.5 mV) at 65.6 mW | 1.38% at 66.4 mW | sign-off `ir` | met, estimate (the SRAM views are typical only) |
| Power, workload at TT | (no target) | 65.6 mW (macros 42.0, clock 5.2, leakage 1.0) | 66.4 mW | sign-off `power` | estimate (typical-only SRAM views) |
| Scan | full scan, 16 + 1 chains | 17 chains (16 on core_clk, 1 on ring_clk, longest 385), 6,403 of 6,407 flip-flops; flush passes | 17 chains, flush passes | `tests/scan/run_scan_flush.sh` | met |
| Size | about 50,000 placed cells (estimate) | 63,328 synthesized, 68,966 placed | 67,840 synthesized, 72,864 placed | sign-off `size`, specification "Size" | estimate corrected to the measured size |

The requirements estimate about 50,000 placed cells. Each lane is about
12,600 cells, most of it the complex multiplier, whose carry-save stage
registers placed timing needs and whose delay mapping sets the clock.
`LANES` is therefore set to the count in the accepted range (3 to 6)
that comes nearest the estimate, three, and the planned size is
corrected at that count (specification, "Three lanes" under "Size").
No lane count in the range reaches 50,000. The design was neither
padded nor cut. The sign-off limits' 100,000 cells is the ceiling on
the cell count.

## What is closed and what is open

Closed for 1.3:
- Specification before the RTL, at three lanes (grouping, formers,
  bypass, schedules, gates, resets, Size) and for the residual test
  (step 3f with its derivation), each reviewed against the requirements
  and the model: rows L1 to L5, M1 to M9 and N3 to N5 of
  `doc/design_review.rst`, each with its fix and test.
- Model and model self-test: the residual rule, a rank-one sweep of
  1,066 jobs (plane waves k = 0 to 63 and random directions, powers 0.3
  to 0.9, `RQ_SHIFT` 14 to 22, `ITERATIONS` 1 and 4) with one valid
  vector in every job, and a sweep of 26,564 jobs on covariances of
  integer rank 1 to 3 with no job holding more valid vectors than the
  rank; both fail on the model of the freeze.
- Bench: 12 runs pass, 192 cycles a beam and 6,887 an iteration. The
  `residual` run (two rank-one cases and a case decided by a small
  coefficient's leak grade) fails on the RTL of the freeze. The
  expected outputs of every run are generated from the model.
- Own checks on the RTL: unit benches, the five proofs with their
  controls (`make formal`), the four-state reset simulation, the clock
  gate test over all 58 gates with 19 planted faults, the crossing
  reset tests, and the turnaround monitor (9 cycles for projection and
  Gram-Schmidt coefficients, 14 for the normalizer; the planted
  one-stage fault reads 10 and fails).
- The sign-off tool's function checks on the RTL (lock, design, bench,
  coverage 99.4% of lines and 98.3% of branches, mutants 26 of 30 and
  control 18 of 20, each survivor seen by an own check, `tb/README.md`).
- The interface states when each ready is high, which buffer a frame
  takes after a dropped one, when a projection job ends, and the
  configuration's, the status copy's and the resets' bounds in
  `ring_clk` edges, derived from the RTL and simulated.
- CI runs the lock and the early sign-off run again: a clean clone of
  `3cbe762` passed in 1,032 s beside a routing run on the same machine.
- Run 23 (`runs/r21_residual_test.rst`): the flow, the hold ECO (13
  hold buffers, every signal net routed again to no violation), the
  whole sign-off run and the own checks of a clean checkout of
  `5922079`. 29 sign-off checks pass, among them slack in both modes at
  every corner, frozen, DRC, LVS, IR drop, power, goals (the die area
  and the cycle goals), gate simulation, equivalence, the RTL
  comparison, mutants and the planted coefficient fault. Every own
  check passes: floorplan and scan targets, scan flush of all 17
  chains, four-state reset, accumulator report (+386.8 ps), turnaround
  monitor and its planted fault, clock gate test, crossing reset tests,
  and the views with `views-check` (4,264 port arcs within 1.5 ps of
  pessimism and none optimistic, every planted fault refused,
  `runs/excerpts/views_arcs.txt`). The timing and clock tree excerpts
  (`runs/excerpts/timing_paths.txt`, `clock_tree.txt`) are run 23's.

Open, and written down:
- Clock pin slew: 67.2 ps at TT in run 23 and 69.6 ps in run 24 on the
  five `round_stage2` registers of one `g_lane[1]` operand clock leaf
  (limit 60); `signoff/pending` lists it. The tree places those sinks
  on a leaf whose other sinks lie far from them; the fix belongs to the
  clock tree stage and needs a new run, then the release run.
- Hold at FF is met by 1.8 ps in run 23 (`scan_in[7]` into a
  coefficient register's scan input). The ECO's 10 ps hold margin is
  not reached there, since hold repair keeps setup's own margin and
  setup had 1.3 ps with the routed layout's extraction.
- `runs/signoff.csv` holds run 23's figures, written with `--record`.
  None of them is the failing clock slew.
- Integration notes. Run 23 built and checked the views, but
  `doc/integration.rst` still describes release 1.2.
- Power and IR drop rest on the memories' typical-only views, so they
  are estimates.
- The residual test weighs each error against the residual and does
  not add them up, so its margin over their sum can be far smaller than
  23 times in a worst case (specification, "Iteration").
- The covariance hold proof has a shallow control, refuted before any
  read. The sign-off tool counts six survivors that only own checks see
  (`tb/README.md`).
- Lane regions were weighed at placement and at the clock tree (runs
  11, 15 and 18) and never routed, so they are not taken.
- `scan_mode` is read by no logic of this block. It stays in the
  interface and is listed under `[[allow]]` in `signoff/cnb.toml`.
- CI took 1,032 s on a clean clone of `3cbe762` and 847 s on one of
  `4085a2e`, each beside a routing run on the same machine.

## Running

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, SymbiYosys (`sby`), Verilator, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make test` | Unit benches, model self-test, top-level bench, four-state reset simulation, the proofs, the clock gate test, the crossing reset tests |
| `make ci` | What CI runs: cases regenerated and compared, then side by side `make test`, the function checks of `signoff` (lock, design, bench, coverage, mutants), and the flow through global placement with its checks, `signoff --early` and the scan flush. It fails when any of them fails |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Flow stages into `build/flow/`; each stage restarts from the previous stage's database |
| `make eco` | Hold repair on the routed layout with its sign-off extraction, the new cells placed among the locked ones, every signal net routed again from its guides, fill and GDS (flow variant `eco`) |
| `make signoff` | The flow to the ECO layout, the whole sign-off run on it, then the own checks, each run even when one before it fails: on the layout the floorplan and scan targets, the scan flush, the accumulator report and the views from the run's own timing sessions with their check; on the RTL the four-state reset simulation, the turnaround monitor, the clock gate test and the crossing reset tests. It fails when an own check fails, and otherwise exits as the sign-off run did. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` makes it a release run, which compares with that record |
| `make views`, `views-check` | The hand-off views into `build/views/` (GDS, LEF, netlist, SPEF, an SDC view and an early and a late model for each mode and corner), from the sign-off tool's own timing sessions (a timing run of their own, or the whole run's under `make signoff`); then their read-back, the comparison of every port arc with flat timing (`runs/excerpts/views_arcs.txt`) and eight planted faults the check must refuse |
| `make timing-record`, `clock-record` | The worst paths by class (`runs/excerpts/timing_paths.txt`) and the clock tree figures (`runs/excerpts/clock_tree.txt`) from the last whole sign-off run; `TIMING_SESSIONS` names another run's timing folder, `TIMING_ROOT` a checkout of that run's commit whose constraints its sessions read, and `TIMING_RUN` the run named in the excerpts' headers |
| `make accumulator-report`, `turnaround` | The accumulator paths in the sign-off timing session (`runs/excerpts/accumulator_setup.txt`); the bench runs with the turnaround monitor, then the planted fault it must report |
| `make crossing-reset` | Ring reads through a core reset with events in flight, and a core reset swept over every cycle of a status transfer, with three planted faults |
| `make placed-paths` | Worst setup paths into the three-lane datapath's register classes on the placed database (`FLOW_WORK` may name another run's flow folder) |
| `make formal`, `clock-gate` | The five proofs with their controls (`tests/formal/README.md`); the clock gate test with its memory macro and structure checks and its nineteen planted faults |
| `make placed-image`, `routed-image`, `floorplan-image` | Layout pictures into `build/flow/`; the floorplan picture takes `FLOORPLAN_ODB`, by default the ECO layout |
| `make scan-flush`, `reset-four-state`, `clock-report` | The scan flush of every chain on the stitched netlist, the four-state reset simulation of the RTL, clock figures after the tree |
| `make clock-census`, `clock-census-final`, `cts-trial` | Latency by gate depth, gates against their groups, port register branches, memories against their read captures and hold buffers, at the clock tree and on the signed-off layout; a trial of the tree on the placed database with extra tree builder arguments (`CTS_TRIAL_ARGS`), judged by the hold shortfall before repair |

`build/` is not part of the repository. Logs and databases stay there.
