# Gulbene-CNB

Gulbene-CNB is the cross-link interference nulling beamformer of a
64-antenna radio unit, hardened as one ASAP7 macro (`cnb`) at 941 ps
(1.0625 GHz) on `core_clk`. It tracks up to four aggressor directions
of a 64x64 complex covariance by orthogonal iteration and Gram-Schmidt,
and projects each receive beam weight vector into the null space of
that subspace. Four complex multiply-accumulate lanes, a 40-bit
accumulator, a seed-table normalizer and a sequencer work on seven
256x128 SRAMs, behind two AXI4-Stream inputs, one AXI4-Stream output
and a register ring on `ring_clk`.

![Floorplan of the release 1.2 routed layout (run 13, before the hold ECO): the seven SRAMs in a row on the north edge, the four lanes below in colour, the keep-out at the southeast corner, and the pin edges](doc/images/cnb_floorplan.png)

**Release 1.2 is in progress and not signed off.** It takes the same
function, clock, constraints and floorplan structure to fewer cells and
less power: 69,070 synthesized cells against 85,576, on a smaller
outline. The RTL is frozen at commit `2156d88`, and the outline and
flow settings at `2043d34`. The first full pass on the new outline
(run 13) is recorded in `runs/r13_first_pass.rst`. It built a clean checkout of `2043d34` to GDS; its hold ECO stopped in detailed routing (DRT-1231, now handled in `flow/eco.tcl` at `f746d7f` but not yet run), so the whole sign-off run was made on the routed layout before the ECO. It gave `SIGNOFF FAIL`: 25 checks passed, and hold at FF (-2.0 ps without the ECO), port skew, clock pin slew, one slew limit, the die area goal, the frozen check and the record failed. What it leaves open is in `signoff/pending`
and below.

Released and buildable from their own commits:
- Release 1.1, tag `v1.1`, commit `26fe1d7`: signed off by run 09 (a
  clean checkout of `187868d`, views from `fc773c6`), `SIGNOFF PASS`.
- Release 1.0, tag `v1.0`, commit `1b57841`: signed off by run 08.

Changes in 1.2, decided from the census of release 1.1 (run 10):
- Register groups that load under an enable are clocked through a gate
  of their own instead of a hold multiplexer on every bit (58 gates
  against 6; specification, "Clock gating"). The crossing registers,
  the output FIFO's head and its control stay on multiplexers.
- The output FIFO has 4 entries instead of 16, derived from the credit
  round trip, with one parameter for its depth and credits.
- The normalizer makes both Newton products on one multiplier.
- Eight units with setup slack are mapped by ABC's area mapper (run 12).
- The outline is derived again at 54% from the freeze synthesis: die
  217.026 x 169.320 um against 229.446 x 177.960 um.
- Own checks added: the clock gate test over all 58 gates and the
  memory enables, crossing reset tests of the status and configuration
  transfers (`make crossing-reset`), a proof for the norm lead register,
  and a planted normalizer tree fault in the unit benches.
- Weighed and not taken: a placement region for each lane (4% more
  wire, run 11), resolving the multiplier's carry-save rows before the
  stage register (70.9 ps of slack there in 1.1), and power recovery
  after routing (standard cell leakage is 0.09 mW of 78.1 mW at TT).

## Targets and results

Release 1.2's figures come from run 13: the sign-off report of a clean
checkout of `2043d34` (the sign-off run on its routed layout before the
ECO, in the same checkout at `1f2d668`), the bench run
`workload` inside it, and the own checks run on the same layout.
Release 1.1's come from run 09 and stand as 1.1's. Records are in
`runs/`.

| Target | Required | 1.2, run 13 | 1.1, run 09 | Source | 1.2 status |
|---|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 941 ps | +22.9 ps | +24.9 ps | sign-off `slack` | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | -2.0 ps (FF, before the hold ECO), +18.7 ps (SS) | +10.1 ps (FF), +19.8 ps (SS) | sign-off `slack` | open (pending; the ECO did not complete) |
| shift mode, both clocks 10 ns | slack >= 0 | setup +5.69 ns, hold -2.0 ps (FF, no ECO) | setup +5.67 ns, hold +10.1 ps | sign-off `slack` | setup met, hold open |
| Projection, one beam at 4 lanes | <= 160 cycles | 143 | 143 | sign-off goal, bench `workload` | met |
| One subspace iteration at 4 lanes | <= 5,600 cycles | 5,152 | 5,152 | sign-off goal, bench `workload` | met |
| Coefficient turnaround | <= 9 cycles | 8 in each of the 11 bench runs; the planted fault reads 10 and fails | 8 in each of the 11 bench runs | `make turnaround`, RTL assertion | met |
| Accumulator | single cycle, no exception | slack +412.9 ps at SS, plain max path | slack +411.7 ps at SS, plain max path | `make accumulator-report`, `runs/excerpts/accumulator_setup.txt` | met |
| Port budgets | 380 ps streams in, 470 ps out, 3.6 ns ring | port skew 53.6 ps (limit 47.05); `sdc` 21 of 21 | port skew 34.9 ps (limit 47.1) | sign-off `skew`, `sdc` | open (pending) |
| Clock pin slew | <= 60 ps at TT | 97.6 ps on 9 lane 3 pins | 41.9 ps | sign-off `clocks` | open (pending) |
| SLVT share | <= 28% of cells | 0.5% (389 of 78,799) | 0.2% | `check_floorplan.py` on the final layout | met |
| Starting utilization | 54% | 54.00% | 54.00% | `check_floorplan.py` | met |
| Outline | rectangle about 1.3:1, fixed at RTL freeze | die 217.026 x 169.320 um, 36,746.8 um2; core 214.866 x 167.160 um (1.285) | die 229.446 x 177.960 um | `flow/floorplan.py`, sign-off goal `die_area_um2` | set at the 1.2 freeze; the locked goal still carries 1.1's outline (pending) |
| Keep-out | 40 x 40 um at the southeast corner, no cells, rows or M1-M4 | clean after routing | clean | `check_floorplan.py` | met |
| Pin edges and layers | streams in west, out east, ring and clocks north; signals M1-M7, power M8-M9 | as required | as required | `check_floorplan.py` | met |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.59% at 67.2 mW | 1.61% at 78.1 mW | sign-off `ir` | met, estimate (the SRAM views are typical only) |
| Power, workload at TT | (no target) | 67.2 mW (standard cells 25.2 mW against 36.2) | 78.1 mW | sign-off `power` | estimate (typical-only SRAM views) |
| Scan | full scan, 16 + 1 chains | 17 chains (362 flip-flops each on core_clk, 251 on ring_clk), 6,043 of 6,047 flip-flops; flush passes | 17 chains, flush passes | `tests/scan/run_scan_flush.sh` | met |
| Size | about 50,000 placed cells (estimate) | 69,070 synthesized, 78,799 placed | 85,576 synthesized, 90,328 placed | sign-off `size`, specification "Size" | estimate corrected to the measured size |

The requirements estimate about 50,000 placed cells. Release 1.2 is
still larger at four lanes. Each lane is about 12,900 cells, most of it
the complex multiplier, whose carry-save stage registers placed timing
needs and whose delay mapping sets the clock. The rest of the block is
near its first estimate (specification, "Size"). Three lanes need a
beat former between the memories' four-element words and the lanes,
which takes the spare turnaround stage (9 cycles against at most 9).
Derived from the schedules, they give 193 cycles a beam and 6,919 an
iteration against the three-lane limits of 213 and 7,466. From the
synthesis of `8bebd47` they come to about 60,500 cells synthesized and
69,000 placed, against 67,840 synthesized at four lanes, so they would
still not reach 50,000 and the design stays at four lanes
(specification, "Three lanes" under "Size"). The planned size is
corrected to the measured figures, and the design was neither padded
nor cut. The sign-off limits' 100,000 cells is the ceiling on the cell
count.

## What is closed and what is open

Closed for 1.2:
- Census of release 1.1 by unit, cell class and power group (run 10),
  and the changes decided from it, each measured at synthesis or
  placement (runs 11 and 12, specification "Size").
- Specification sections changed before the RTL (clock gating, output
  FIFO depth, normalizer schedule, lane multiplier, size, floorplan) and
  their review, with every fault and the test or run that covers it
  (`doc/design_review.rst`, release 1.2 table).
- RTL frozen at `2156d88`. The locked bench passes its 11 runs on the
  RTL: projection 143 cycles, iteration 5,152, turnaround 8.
- Own checks on the new RTL: unit benches, the four proofs with their
  controls (`make formal`), the clock gate test over all 58 gates and
  the seven memory enables with thirteen planted faults
  (`make clock-gate`), the crossing reset tests with three planted
  faults (`make crossing-reset`), the four-state reset simulation and
  the turnaround monitor. Seven sign-off survivors, each seen by one of
  them (`tb/README.md`).
- Outline set at 54% from the freeze synthesis by the same scripts.
- Run 13, the first full pass from a clean checkout on the new outline:
  synthesis, floorplan, placement, clock tree, routing with no violation, GDS, the whole sign-off run on the routed layout before the ECO (25 checks passed, among them bench on RTL and netlists, coverage, mutants, equivalence, crossings, DRC, LVS, IR and power), and the own checks on that layout (floorplan and scan targets, scan flush of all 17 chains, four-state reset, accumulator report, turnaround monitor).
- CI passes at `ceb3ac6` in 799 s on a clean clone, with the four proofs, the clock gate and crossing tests and the flow through global placement.

Open, and written down:
- The hold ECO stopped in detailed routing with DRT-1231 on two scan
  inputs whose nets it had not touched. `flow/eco.tcl` now reroutes
  such nets and tries again, but that has not been run, and no sign-off
  run has seen an ECO layout of 1.2. Hold at FF is -2.0 ps on 3
  endpoints without it.
- Port skew (53.6 ps against 47.05), clock pin slew at TT (97.6 ps on 9
  lane 3 pins against 60) and slew at FF (0.3237 ns on 8 output FIFO
  pins against 0.32) fail on this layout. Each is in `signoff/pending`
  with its figure.
- `runs/signoff.csv` holds release 1.1's figures, so `record` fails
  until a 1.2 run that signs off is recorded.
- The die area goal of the locked limits still holds release 1.1's
  outline, so `cnb:goals:die_area_um2` stays in `signoff/pending` until
  the limits take the 1.2 outline.
- The clock tree's latency at the registers rose with the gates in
  series, and hold repair after the tree inserted more buffers than in
  1.1 (run 13). The tree settings were not changed for this pass.
- The views of 1.2 have been built only on run 13's layout before the
  ECO, in its place, to try the views flow on the new outline (both
  modes and corners, the port arcs and the eight planted faults passed).
  `doc/integration.rst` quotes those figures as run 13's. The release
  run builds the views of its own ECO layout.
- Power and IR drop rest on the memories' typical-only views, so they
  are estimates.
- The covariance hold proof has a shallow control, refuted before any
  read. The sign-off tool still counts seven survivors that only own
  checks see.
- `scan_mode` is read by no logic of this block. It stays in the
  interface and is listed under `[[allow]]` in `signoff/cnb.toml`.

## RTL freeze

Release 1.2's RTL is frozen at commit `2156d88` (the last change to
`rtl/`), and its flow settings at `2043d34`. The outline that gives 54%
starting utilization by the specification's definition, from the
synthesis of that commit, beside release 1.1's (frozen at `df8e1b5`):

| Quantity | 1.2 | 1.1 |
|---|---|---|
| Synthesized standard cells | 69,070, 8,305 um2 | 85,576, 10,357 um2 |
| With every flip-flop as its scan flip-flop | 8,746 um2 (6,049 scan flip-flops) | 10,927 um2 |
| Macros | 7 x fakeram_256x128, 9,831 um2 | the same |
| Core | 214.866 x 167.160 um, 35,917 um2 (1.285:1) | 227.286 x 175.800 um, 39,957 um2 (1.29:1) |
| Die | 217.026 x 169.320 um | 229.446 x 177.960 um |
| Keep-out inside the core | 1,515 um2 (40 x 40 um at the die's southeast corner) | the same |
| Starting utilization | 54.00% | 54.00% |

## Running

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, SymbiYosys (`sby`), Verilator, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make test` | Unit benches, model self-test, top-level bench, four-state reset simulation, the four proofs, the clock gate test, the crossing reset tests |
| `make ci` | What CI runs: cases regenerated and compared, `make test`, the function checks of `signoff`, and beside them the flow through global placement with its checks, `signoff --early` and the scan flush |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Flow stages into `build/flow/`; each stage restarts from the previous stage's database |
| `make eco` | Hold repair on the routed layout with its sign-off extraction, incremental routing, fill and GDS (flow variant `eco`) |
| `make signoff` | The flow to the ECO layout, the whole sign-off run on it, then the own checks on that layout, each run even when one before it fails: floorplan and scan targets, scan flush, four-state reset, accumulator report, turnaround monitor, clock gate test, crossing reset tests, and the views from the run's own timing sessions with their check. It fails when an own check fails, and otherwise exits as the sign-off run did. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` makes it a release run, which compares with that record |
| `make views`, `views-check` | The hand-off views into `build/views/` (GDS, LEF, netlist, SPEF, an SDC view and an early and a late model for each mode and corner), from the sign-off tool's own timing sessions (a timing run of their own, or the whole run's under `make signoff`); then their read-back, the comparison of every port arc with flat timing (`runs/excerpts/views_arcs.txt`) and eight planted faults the check must refuse |
| `make timing-record`, `clock-record` | The worst paths by class (`runs/excerpts/timing_paths.txt`) and the clock tree figures (`runs/excerpts/clock_tree.txt`) from the last whole sign-off run |
| `make accumulator-report`, `turnaround` | The accumulator paths in the sign-off timing session (`runs/excerpts/accumulator_setup.txt`); the bench runs with the turnaround monitor, then the planted fault it must report |
| `make crossing-reset` | Ring reads through a core reset with events in flight, and a core reset swept over every cycle of a status transfer, with three planted faults |
| `make formal`, `clock-gate` | The four proofs with their controls; the clock gate test with its memory macro check and its thirteen planted faults |
| `make placed-image`, `routed-image`, `floorplan-image` | Layout pictures into `build/flow/`; the floorplan picture takes `FLOORPLAN_ODB`, by default the ECO layout |
| `make scan-flush`, `reset-four-state`, `clock-report` | The scan flush of every chain, the four-state reset simulation, clock figures after the tree |

`build/` is not part of the repository. Logs and databases stay there.
