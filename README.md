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

![Floorplan of run 26's ECO layout (release 1.3): the seven SRAMs in a row on the north edge, the three lanes below in colour, the keep-out at the southeast corner, and the pin edges](doc/images/cnb_floorplan_r26.png)

The picture is drawn by `make floorplan-image` from run 26's ECO
layout.

## Status

**Release 1.3 is signed off**, tag `v1.3`, commit `5417481`. Run 26, a
clean checkout of `492beda` built from an empty `build/` with `make
signoff SIGNOFF_ARGS="--record -j 4"`, made the layout, and its only
failed item was the pending row for clock pin slew, with nothing left
under it. The row was removed in `5417481`, whose flow inputs equal
`492beda`'s. Run 27, `make signoff SIGNOFF_ARGS="--release -j 4"` on
`5417481` in the same checkout and build, reused run 26's layout, since
every stage key was unchanged, and ran the whole sign-off run and the
own checks again. It gave `SIGNOFF PASS cnb: 31 passed; not
applicable: antenna, rebuilt, levels`, with the record check's 20
items within 2% of run 26's figures, and every own check passed.

The commits after `5417481` change only the README, the documents, the
run records and `scripts/integration_figures.py`, which reads the
integration notes' figures from a build folder.

Released and buildable from their own commits:
- Release 1.3 (three lanes), tag `v1.3`, commit `5417481`: signed off
  by run 27 on run 26's layout.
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
- Clock leaves. After the tree is built, a leaf whose farthest register
  or clock gate lies more than 30 um from its buffer is split by
  location into groups of at most 40 um, each on a buffer of the same
  depth (`flow/cts_leaves.tcl`). The tree builder ends a branch at
  15 sinks wherever they lie, and the lanes' small gated trees had
  leaves of up to 72 um.
- Hold ECO. After the hold buffers are placed, every signal net but the
  clock nets is routed again from its guides (`flow/eco.tcl`). The ECO
  of runs 18 and 19, which rerouted only the changed nets and their
  neighbours and stalled, is `flow/eco.tcl` at `a048190`, and run 23's,
  which rerouted the clock nets too, is `flow/eco.tcl` at `5922079`.
  Neither is needed by a later layout.

## Targets and results

Release 1.3's figures come from run 26: a clean checkout of `492beda`
built from an empty `build/` with `make signoff SIGNOFF_ARGS="--record
-j 4"` (the flow, the hold ECO, the whole sign-off run and the own
checks), and the bench run `workload` inside it. Run 27, the release
run on the same layout, read the same figures. Release 1.2's come from run 16
(equal to run 17's, its release run). Records are in `runs/`.

| Target | Required | 1.3, run 26 | 1.2, run 16 | Source | 1.3 status |
|---|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 941 ps | +15.2 ps (`out_tready` into the output FIFO's `out_tdata[41]`) | +11.1 ps | sign-off `slack` | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps (FF, `scan_in[5]` into a coefficient register's scan input), +12.0 ps (SS, `scan_in[9]`) | +9.7 ps (FF), +21.4 ps (SS) | sign-off `slack` | met |
| shift mode, both clocks 10 ns | slack >= 0 | setup +5.65 ns, hold +8.4 ps | setup +5.68 ns, hold +9.7 ps | sign-off `slack` | met |
| Projection, one beam, scaled to 4 lanes | <= 160 cycles | 192 at 3 lanes, 144 scaled | 143 | sign-off goal, bench `workload` | met |
| One subspace iteration, scaled to 4 lanes | <= 5,600 cycles | 6,887 at 3 lanes, 5,165 scaled | 5,152 | sign-off goal, bench `workload` | met |
| Coefficient turnaround | <= 9 cycles | 9 for projection and Gram-Schmidt coefficients in every bench run, counted from the first read of the formed vector's last word; the planted one-stage fault reads 10 and fails | 8 and 9 | `make turnaround`, RTL assertion | met |
| Accumulator | single cycle, no exception | +389.9 ps at SS, plain max path | +393.1 ps at SS | `make accumulator-report`, `runs/excerpts/accumulator_setup.txt` | met |
| Port budgets | 380 ps streams in, 470 ps out, 3.6 ns ring | port skew 22.1 ps (limit 47.05); `sdc` 21 of 21 | port skew 34.4 ps | sign-off `clocks`, `sdc` | met |
| Clock pin slew | <= 60 ps at TT | 46.8 ps (`g_lane[0].u_lane/y[30]`), no pin over | 47.2 ps | sign-off `clocks` | met |
| SLVT share | <= 28% of cells | 1.2% (849 of 69,579) | 0.6% | `check_floorplan.py` on the final layout | met |
| Starting utilization | 54% | 54.19% at placement; 53.91% on the final layout | 53.66% | `check_floorplan.py` | met |
| Outline | rectangle about 1.3:1, fixed at RTL freeze | die 215.514 x 165.000 um, 35,559.8 um2; core 213.354 x 162.840 um (1.31:1) | die 217.026 x 169.320 um | `flow/floorplan.py`, sign-off goal `die_area_um2` | met (goal `die_area_um2` passes) |
| Keep-out | 40 x 40 um at the southeast corner, no cells, rows or M1-M4 | clean after routing | clean | `check_floorplan.py` | met |
| Pin edges and layers | streams in west, out east, ring and clocks north; signals M1-M7, power M8-M9 | as required | as required | `check_floorplan.py` | met |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.20% (8.4 mV) at 65.7 mW | 1.38% at 66.4 mW | sign-off `ir` | met, estimate (the SRAM views are typical only) |
| Power, workload at TT | (no target) | 65.7 mW (macros 42.0, clock 5.3, leakage 1.0) | 66.4 mW | sign-off `power` | estimate (typical-only SRAM views) |
| Scan | full scan, 16 + 1 chains | 17 chains (16 on core_clk, 1 on ring_clk, longest 385), 6,403 of 6,407 flip-flops; flush passes | 17 chains, flush passes | `tests/scan/run_scan_flush.sh` | met |
| Size | about 50,000 placed cells (estimate) | 63,328 synthesized, 69,579 placed | 67,840 synthesized, 72,864 placed | sign-off `size`, specification "Size" | estimate corrected to the measured size |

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
- Clock pin slew: 46.8 ps at TT at worst in run 26, with the split
  leaves, and the pending list is empty.
- Run 26 (`runs/r25_leaf_split.rst`): the flow, the hold ECO (15 hold
  buffers, every signal net routed again to no violation), the whole
  sign-off run and the own checks of a clean checkout of `492beda`.
  29 sign-off checks pass, among them slack in both modes at every
  corner, clocks but for the stale pending row, frozen, DRC, LVS, IR
  drop, power, goals (the die area and the cycle goals), gate
  simulation, equivalence, the RTL comparison, mutants and the planted
  coefficient fault. Every own check passes: floorplan and scan
  targets, scan flush of all 17 chains, four-state reset, accumulator
  report (+389.9 ps), turnaround monitor and its planted fault, clock
  gate test, crossing reset tests, and the views with `views-check`
  (4,264 port arcs within 0.006 ps of optimism and 1.5 ps of
  pessimism, every planted fault refused,
  `runs/excerpts/views_arcs.txt`).
- Run 27, the release run on run 26's layout: `SIGNOFF PASS` with
  `--release` (31 checks, the record among them), and every own check
  again. The timing and clock tree excerpts
  (`runs/excerpts/timing_paths.txt`, `clock_tree.txt`) are run 27's.
- Integration notes (`doc/integration.rst`) give release 1.3's outline,
  pins, power, port hold margins, clock latency, scan chains and views
  from run 26, as `scripts/integration_figures.py` reads them from the
  run's build folder.

Open, and written down:
- The ECO's 10 ps hold margin at FF is not quite kept at the ports:
  run 26 reads 9.1 ps on the stream inputs (`wgt_tdata[60]`) and 8.4 ps
  on `scan_in[5]`. The repair read at least 10.17 ps with the new
  buffers' wires estimated, and the rerouted layout reads less.
- The split leaves hang some `g_lane[0]` registers on longer wires of
  their parent nets, so `core_clk` skew at SS rose from 91.5 ps
  (run 23) to 112.4 ps (run 26). No limit binds it, and setup and hold
  pass with it.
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
- CI is near its 20-minute bound on a loaded machine: 1,032 s on a
  clean clone of `3cbe762` and 847 s on one of `4085a2e`, each beside a
  routing run, and 832 s for `5b6eca8`.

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
| `python3 scripts/integration_figures.py --build build` | Every figure that `doc/integration.rst` quotes, read from a build folder after `make signoff` (its sign-off report, views, views check and scan flush); it fails when a file or section is missing |
| `make accumulator-report`, `turnaround` | The accumulator paths in the sign-off timing session (`runs/excerpts/accumulator_setup.txt`); the bench runs with the turnaround monitor, then the planted fault it must report |
| `make crossing-reset` | Ring reads through a core reset with events in flight, and a core reset swept over every cycle of a status transfer, with three planted faults |
| `make placed-paths` | Worst setup paths into the three-lane datapath's register classes on the placed database (`FLOW_WORK` may name another run's flow folder) |
| `make formal`, `clock-gate` | The five proofs with their controls (`tests/formal/README.md`); the clock gate test with its memory macro and structure checks and its nineteen planted faults |
| `make placed-image`, `routed-image`, `floorplan-image` | Layout pictures into `build/flow/`; the floorplan picture takes `FLOORPLAN_ODB`, by default the ECO layout |
| `make scan-flush`, `reset-four-state`, `clock-report` | The scan flush of every chain on the stitched netlist, the four-state reset simulation of the RTL, clock figures after the tree |
| `make clock-census`, `clock-census-final`, `cts-trial` | Latency by gate depth, gates against their groups, port register branches, memories against their read captures and hold buffers, at the clock tree and on the signed-off layout; a trial of the tree on the placed database with extra tree builder arguments (`CTS_TRIAL_ARGS`), judged by the hold shortfall before repair |

`build/` is not part of the repository. Logs and databases stay there.
