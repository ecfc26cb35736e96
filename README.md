# Gulbene-CNB

Gulbene-CNB is the cross-link interference nulling beamformer of a
64-antenna radio unit, hardened as one ASAP7 macro (`cnb`) at 941 ps
(1.0625 GHz) on `core_clk`. It tracks up to four aggressor directions
of a 64x64 complex covariance by orthogonal iteration and Gram-Schmidt,
and projects each receive beam weight vector into the null space of
that subspace. Three complex multiply-accumulate lanes (four in
release 1.2), a 40-bit
accumulator, a seed-table normalizer and a sequencer work on seven
256x128 SRAMs, behind two AXI4-Stream inputs, one AXI4-Stream output
and a register ring on `ring_clk`.

![Floorplan of the release 1.2 ECO layout (run 16): the seven SRAMs in a row on the north edge, the four lanes below in colour, the keep-out at the southeast corner, and the pin edges](doc/images/cnb_floorplan.png)

**Release 1.2 is signed off.** Release 1.2 is commit `96778f4` (tag
`v1.2`): run 17, a clean checkout of that commit built from an empty
`build/` with `make signoff SIGNOFF_ARGS=--release`, gave
`SIGNOFF PASS cnb: 31 passed; not applicable: antenna, rebuilt, levels`
with the release bars, and every own check passed on its layout:
floorplan and scan targets, scan flush of all 17 chains, four-state
reset, accumulator report, turnaround monitor, clock gate test, crossing
reset tests, and the views with views-check (4,264 port arcs of both
modes and corners, every planted fault refused,
`runs/excerpts/views_arcs.txt`). Run 17's sign-off figures equal run
16's in every entry of the report, so the figures below, named run 16,
are also run 17's (`runs/r17_release.rst`). It takes the same function,
clock, constraints and floorplan structure to fewer cells and less
power: 67,840 synthesized cells against 85,576, on a smaller outline.

Release 1.2's hand-off notes and records stand at commit `7b1cf91`:
the integration notes give run 17's figures (pins, power and IR drop,
hold margins at the ports, reference registers, clock tree paths and
alignment terms of the models), `runs/excerpts/timing_paths.txt` and
`runs/excerpts/clock_tree.txt` are run 17's, and the turnaround is
restated by the corrected count (8 cycles for projection and 9 for
Gram-Schmidt coefficients, counted from the first read of the formed
vector's last word).

Released and buildable from their own commits:
- Release 1.2, tag `v1.2`, commit `96778f4`: signed off by run 17,
  `SIGNOFF PASS` with `--release`.
- Release 1.1, tag `v1.1`, commit `26fe1d7`: signed off by run 09 (a
  clean checkout of `187868d`, views from `fc773c6`), `SIGNOFF PASS`.
- Release 1.0, tag `v1.0`, commit `1b57841`: signed off by run 08.

Changes in 1.2, decided from the census of release 1.1 (run 10) and
from the tree of the first full pass (run 13):
- Register groups that load under an enable are clocked through a gate
  of their own instead of a hold multiplexer on every bit (58 gates
  against 6; specification, "Clock gating"). No register has two gates
  in series: each unit's own gate clocks only the registers that load
  on every enabled edge, and the unit enable is ANDed into each group
  gate's load term (`8bebd47`). The crossing registers, the output
  FIFO's head and its control stay on multiplexers.
- The output FIFO has 4 entries instead of 16, derived from the credit
  round trip, with one parameter for its depth and credits.
- The normalizer makes both Newton products on one multiplier.
- Eight units with setup slack are mapped by ABC's area mapper (run 12).
- The outline is derived again at 54% from the freeze synthesis: die
  217.026 x 169.320 um against 229.446 x 177.960 um.
- Clock tree: branch buffers are legalized where the tree puts them,
  the scan chains are reordered leaf by leaf after the tree, and each
  memory's leaf buffer sits beside its clock pin (run 16). Slew is
  repaired with a 20% margin.
- Every flow stage is redone by the content of the committed files it
  reads, not their dates (run 14).
- Own checks added: the clock gate test over all 58 gates and the
  memory enables, crossing reset tests of the status and configuration
  transfers (`make crossing-reset`), a proof for the norm lead register,
  a planted normalizer tree fault in the unit benches, and the clock
  tree census (`make clock-census`).
- Weighed and not taken: a placement region for each lane (run 11 at
  placement, run 15 at the clock tree, where it lowered latency, skew,
  clock pin slew and hold buffers for 5.5% more wire; not routed yet),
  resolving the multiplier's carry-save rows before the stage register
  (70.9 ps of slack there in 1.1), and power recovery after routing
  (standard cell leakage is 0.09 mW of 78.1 mW at TT).

## Targets and results

Release 1.2's figures come from run 16: the whole sign-off run of a
clean checkout of `8587568` on its ECO layout (ECO by `flow/eco.tcl` of
`53371b0`), the bench run `workload` inside it, and the own checks run
on the same layout. Release 1.1's come from run 09 and stand as 1.1's.
Records are in `runs/`.

| Target | Required | 1.2, run 16 | 1.1, run 09 | Source | 1.2 status |
|---|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 941 ps | +11.1 ps (`out_tready` into the FIFO head) | +24.9 ps | sign-off `slack` | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (FF), +21.4 ps (SS) | +10.1 ps (FF), +19.8 ps (SS) | sign-off `slack` | met |
| shift mode, both clocks 10 ns | slack >= 0 | setup +5.68 ns, hold +9.7 ps | setup +5.67 ns, hold +10.1 ps | sign-off `slack` | met |
| Projection, one beam at 4 lanes | <= 160 cycles | 143 | 143 | sign-off goal, bench `workload` | met |
| One subspace iteration at 4 lanes | <= 5,600 cycles | 5,152 | 5,152 | sign-off goal, bench `workload` | met |
| Coefficient turnaround | <= 9 cycles | 8 for projection and 9 for Gram-Schmidt coefficients in every bench run, counted from the first read of the formed vector's last word (the monitor as corrected after run 17, whose monitor counted from the `q_i` read and gave 8); the planted one-stage fault reads 10 and fails | 8 in each of the 11 bench runs, counted from the last operation's read | `make turnaround`, RTL assertion | met |
| Accumulator | single cycle, no exception | slack +393.1 ps at SS, plain max path | slack +411.7 ps at SS, plain max path | `make accumulator-report`, `runs/excerpts/accumulator_setup.txt` | met |
| Port budgets | 380 ps streams in, 470 ps out, 3.6 ns ring | port skew 34.4 ps (limit 47.05); `sdc` 21 of 21 | port skew 34.9 ps (limit 47.1) | sign-off `clocks`, `sdc` | met |
| Clock pin slew | <= 60 ps at TT | 47.2 ps | 41.9 ps | sign-off `clocks` | met |
| SLVT share | <= 28% of cells | 0.6% (430 of 72,864) | 0.2% | `check_floorplan.py` on the final layout | met |
| Starting utilization | 54% | 53.66% (the 1.2 outline with the netlist of `8bebd47`) | 54.00% | `check_floorplan.py` | met |
| Outline | rectangle about 1.3:1, fixed at RTL freeze | die 217.026 x 169.320 um, 36,746.8 um2; core 214.866 x 167.160 um (1.285) | die 229.446 x 177.960 um | `flow/floorplan.py`, sign-off goal `die_area_um2` | met |
| Keep-out | 40 x 40 um at the southeast corner, no cells, rows or M1-M4 | clean after routing | clean | `check_floorplan.py` | met |
| Pin edges and layers | streams in west, out east, ring and clocks north; signals M1-M7, power M8-M9 | as required | as required | `check_floorplan.py` | met |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.38% at 66.4 mW | 1.61% at 78.1 mW | sign-off `ir` | met, estimate (the SRAM views are typical only) |
| Power, workload at TT | (no target) | 66.4 mW (standard cells 24.4 mW against 36.2, clock 5.3 against 10.0) | 78.1 mW | sign-off `power` | estimate (typical-only SRAM views) |
| Scan | full scan, 16 + 1 chains | 17 chains (362 flip-flops each on core_clk, 251 on ring_clk), 6,043 of 6,047 flip-flops; flush passes | 17 chains, flush passes | `tests/scan/run_scan_flush.sh` | met |
| Size | about 50,000 placed cells (estimate) | 67,840 synthesized, 72,864 placed | 85,576 synthesized, 90,328 placed | sign-off `size`, specification "Size" | estimate corrected to the measured size |

The clock tree of run 16 against run 13 (release 1.2's first full pass)
and release 1.1, from the sign-off runs: latency at the registers
357.6 ps (471, 301), skew 105.7 ps (109, 65), 3,384 hold buffers in
all, 1,820 of them named at the top (run 13: 8,044 and 6,075; 1.1:
3,029 at the top). The causes and the fixes are in
`runs/r16_clock_tree.rst`.

The requirements estimate about 50,000 placed cells. Release 1.2 is
larger at four lanes. Each lane is about 12,600 cells, most of it the
complex multiplier, whose carry-save stage registers placed timing
needs and whose delay mapping sets the clock. `LANES` is therefore set
to the count in the accepted range (3 to 6) that comes nearest the
estimate, three, and the planned size is corrected at that count
(specification, "Three lanes" under "Size"): 62,766 synthesized cells
at the release 1.3 freeze and 67,239 placed in run 18, against 67,840
and 72,864 at four lanes. No lane count in the range reaches 50,000.
The design was neither padded nor cut. The sign-off limits' 100,000
cells is the ceiling on the cell count.

## Release 1.3: three lanes, in progress

Release 1.3 is the three-lane derivative on its own, smaller outline.
Release 1.2 stays the signed-off release until 1.3 signs off. Its
figures below come from run 18 (`runs/r18_three_lanes.rst`): a clean
checkout of the freeze commit `71b3b5f` to the routed layout, and the
ECO and whole sign-off run from a clean checkout of `88c73a0`, which
changes no flow input. Run 19 (`runs/r19_chain_ends.rst`) gives the
figures named for it.

Closed for 1.3:
- Specification before the RTL: grouping (lane l of group g takes
  element 3g + l, 22 groups), the beat formers with held elements, the
  last word's bypass with its cycle tables, the word former with its
  spill, the schedules, the new gates, resets and Size; the interface
  restates the ID register (0x434E_0301) and the output beat pattern.
  Reviewed by reading against the requirements: rows L1 to L5 and M1 to
  M9 of `doc/design_review.rst`, each with its fix and test.
- Model at three lanes. The cases generated again differ from the
  locked ones only in the ID register word (61 records).
- RTL at three lanes, frozen at `1f38146` (outline from its synthesis
  at `71b3b5f`). The locked bench passes its 11 runs: 192 cycles a beam
  and 6,887 an iteration (limits 213 and 7,466; 144 and 5,165 scaled to
  four lanes against 160 and 5,600).
- Turnaround counted from the first read of the formed vector's last
  word in the pass that forms it: 9 cycles for projection and
  Gram-Schmidt coefficients in every bench run, 14 for the normalizer
  (`make turnaround`, the planted one-stage fault reads 10 and fails).
  Release 1.2 restated by the same count: 8 and 9.
- Own checks on the three-lane RTL: unit benches for both formers from
  the specification, each failing on six planted RTL faults; the five
  proofs with their controls and time-outs set from loaded-machine
  times (`tests/formal/README.md`); the clock gate test over all 58
  gates with 19 planted faults; crossing reset tests; four-state reset;
  the sign-off tool's function checks (coverage 99.4% of lines,
  mutants 26 of 30 and 18 of 20, each survivor seen by an own check).
- Trial synthesis 62,766 cells against 67,840 at four lanes, so three
  lanes go on.
- Run 18 to the routed layout: placed timing +55.1 ps, every datapath
  register class with at least +81.6 ps (`runs/excerpts/placed_paths.txt`),
  routing with no violation. Its sign-off run passed 26 checks: DRC,
  LVS, slack in both modes at every corner (setup +23.9 ps at SS, hold
  +2.6 ps at FF), IR drop 1.54%, power 65.2 mW, clock pin slew 45.0 ps,
  and the floorplan, scan flush (17 chains) and accumulator (+339.4 ps)
  checks on that layout.

- Port skew: run 18's one port register over the limit was the first
  flip-flop of a scan chain, and chain ends time against the scan
  ports. The scan order now starts and ends each chain on the clock
  leaves nearest the mean arrival. Run 19 (`runs/r19_chain_ends.rst`,
  commit `acb887d` on run 18's placement) gives 14.7 ps at SS against
  47.05 (run 18: 48.8), with setup +8.8 ps at SS, hold +4.6 ps at FF,
  clock latency 343.7 ps, skew 91.0 ps, clock pin slew 44.0 ps, power
  65.25 mW and IR drop 1.55%, from its sign-off run on the routed
  layout before the ECO (25 passed; floorplan check and 17-chain scan
  flush pass).
- Scan inputs: run 19's layout joined three scan inputs to a flip-flop
  with no buffer (sign-off `electrical`), since the scan order joined
  new chain heads to the port net past its input buffer. Fixed at
  `877a515`. Run 20 (same record; that commit's clock tree on run 19's
  placement, routed without the ECO): its sign-off run passed 26 checks
  and failed only `lock` and the now empty pending row, with setup
  +34.8 ps at SS, hold +0.3 ps at FF, port skew 15.3 ps, clock pin slew
  48.7 ps, power 65.26 mW and IR drop 1.55%; open are `frozen`, the die
  area goal and `record`.

- CI (with the lock and the early run left out, below) passes on a
  clean clone of `541be7d` in 1,004 s, and of `6b1f929` in 836 s beside
  a routing run on the same machine.

Open for 1.3 (`signoff/pending` lists each with its figure):
- The hold ECO's routing stalls: at 702 violations in run 18 and at 412
  in run 19, after freeing the nets beside the new buffers, and in run
  19 also after clearing the stopped pass's wires. Most of run 19's 412
  are spacing on M1 and M2 at the cells' own shapes. The sign-off runs
  were made on the layout before the ECO (`frozen` then compares that
  layout with itself).
- Hold at FF on the layout before the ECO is +0.3 ps in run 20, met
  but under the ECO's 10 ps margin.
- The die area goal still carries release 1.2's outline (1.3: 35,559.8
  um2); `lock` fails until the locked cases are renewed from `23ed3af`.
  The sign-off tool refuses a pending row for `lock`, so it is not in
  `signoff/pending`. Until the renewal, CI leaves out the lock and the
  early run (which always includes it): CI no longer holds the SDC to
  its limits at each landing, and `make signoff-early` (lock failing,
  every other early check judged) stands in for it by hand. The last
  early run in CI, on `a5b3bb7`, passed every early check but the lock
  (placement taps, constrained, exceptions, sdc).
- `runs/signoff.csv` holds release 1.2's figures until 1.3 signs off.
- Lane regions were weighed at the clock tree (run 18, mixed: lower
  latency and port spread, wider register spread, later ring clock) and
  not routed, so they are not taken.
- No views and no integration notes for 1.3 yet.

![Run 18's routed layout before the ECO (release 1.3 freeze): the seven SRAMs on the north edge, the three lanes below in colour, each placed in two groups (the multipliers in the band and the update logic near the output stage), the keep-out at the southeast corner, and the pin edges](doc/images/cnb_floorplan_r18.png)

The picture is drawn by `make floorplan-image` with `FLOORPLAN_ODB` at
run 18's routed database before the ECO. Each lane lies in two groups,
as lanes 2 and 3 did in release 1.2, where the skew across registers
was traced to that split.

## What is closed and what is open

Closed for 1.2:
- Census of release 1.1 by unit, cell class and power group (run 10),
  and the changes decided from it, each measured at synthesis or
  placement (runs 11 and 12, specification "Size").
- Specification sections changed before the RTL (clock gating, output
  FIFO depth, normalizer schedule, lane multiplier, size, floorplan,
  clock tree, scan order) and their review, with every fault and the
  test or run that covers it (`doc/design_review.rst`, release 1.2
  table, one id for each finding).
- RTL frozen again at `8bebd47` for one gate level. The locked bench
  passes its 11 runs on the RTL: projection 143 cycles, iteration
  5,152, turnaround 8 (9 for Gram-Schmidt by the corrected count).
- Own checks on the new RTL: unit benches, the four proofs with their
  controls (`make formal`), the clock gate test over all 58 gates and
  the seven memory enables with thirteen planted faults
  (`make clock-gate`), the crossing reset tests with three planted
  faults (`make crossing-reset`), the four-state reset simulation and
  the turnaround monitor. Six sign-off survivors, each seen by one of
  them (`tb/README.md`).
- The tree's causes found and fixed (run 16): gates in series, branch
  buffers moved into one channel, scan order across leaves, memory
  buffers far from their pins.
- Run 16, a clean checkout to GDS, the hold ECO and the whole sign-off
  run: 26 checks passed, and the only failures were the pending rows
  it emptied and the first record. Own checks on that layout: floorplan
  and scan targets, scan flush of all 17 chains, four-state reset,
  accumulator report, turnaround monitor.
- `make signoff` now runs every own check on the signed-off layout,
  the clock gate and crossing reset tests and the views with their
  check among them.
- Stage keys: a change to `flow/synth.tcl` alone redoes synthesis and
  every later stage (run 14).
- Lane count decided with figures (specification, "Three lanes").
- Run 17, the release run of `96778f4`: `SIGNOFF PASS` with `--release`, every own check passing.
- CI passes at `b08a3c8` in 735 s on a clean clone on an idle machine. An earlier clean-clone run of the same commit, beside the release run, failed when the norm_lead proof's control timed out, which counts as a failure.

Open, and written down:
- The probe of the hand-off views with other drivers and loads was not
  made on run 17's views (`doc/integration.rst` quotes release 1.1's).
- The skew across all registers is still 105.7 ps against 65 in 1.1.
  It sits inside the lanes, two of which are placed in two groups.
  Lane regions reduce it at the clock tree (run 15) but have not been
  routed.
- The first hold ECO of run 16 was stopped after three router passes
  at 396 violations. The ECO that followed also frees the nets of the
  cells beside each new cell and cleared at its fourth pass. Whether
  that was needed is not known.
- Power and IR drop rest on the memories' typical-only views, so they
  are estimates.
- The covariance hold proof has a shallow control, refuted before any
  read. The sign-off tool still counts six survivors that only own
  checks see.
- `scan_mode` is read by no logic of this block. It stays in the
  interface and is listed under `[[allow]]` in `signoff/cnb.toml`.

## RTL freeze

Release 1.3's RTL is frozen at `1f38146`. Its synthesis (62,766 cells,
7,645 um2, 8,108 um2 with scan flip-flops) sets the outline at 54% in
`flow/floorplan.py` at `71b3b5f`: core 213.354 x 162.840 um (1.31:1),
die 215.514 x 165.000 um, 35,559.8 um2. The table below is release
1.2's.

Release 1.2's RTL was frozen at commit `2156d88` and its outline set
from that synthesis at `2043d34`. Run 13 found the clock gates in
series, and the RTL was frozen again at `8bebd47` (one gate level,
nothing else changed). The outline stays the one set at the first
freeze: `flow/floorplan.py` places every later netlist on it and
reports the outline its own synthesis would give. Beside release 1.1's
(frozen at `df8e1b5`):

| Quantity | 1.2 at `2156d88` | 1.2 at `8bebd47` | 1.1 |
|---|---|---|---|
| Synthesized standard cells | 69,070, 8,305 um2 | 67,840, 8,189 um2 | 85,576, 10,357 um2 |
| With every flip-flop as its scan flip-flop | 8,746 um2 (6,049 scan flip-flops) | 8,630 um2 (6,049) | 10,927 um2 |
| Macros | 7 x fakeram_256x128, 9,831 um2 | the same | the same |
| Core | 214.866 x 167.160 um, 35,917 um2 (1.285:1) | the same (fixed) | 227.286 x 175.800 um, 39,957 um2 (1.29:1) |
| Die | 217.026 x 169.320 um | the same (fixed) | 229.446 x 177.960 um |
| Keep-out inside the core | 1,515 um2 (40 x 40 um at the die's southeast corner) | the same | the same |
| Starting utilization | 54.00% | 53.66% | 54.00% |

## Running

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, SymbiYosys (`sby`), Verilator, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make test` | Unit benches, model self-test, top-level bench, four-state reset simulation, the proofs, the clock gate test, the crossing reset tests |
| `make ci` | What CI runs: cases regenerated and compared, `make test`, the function checks of `signoff` (design, bench, coverage, mutants), and beside them the flow through global placement with its checks and the scan flush. The lock and `signoff --early` (which always includes the lock) are left out until the locked cases are renewed from `23ed3af`; `make signoff-early` still runs it |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Flow stages into `build/flow/`; each stage restarts from the previous stage's database |
| `make eco` | Hold repair on the routed layout with its sign-off extraction, incremental routing, fill and GDS (flow variant `eco`) |
| `make signoff` | The flow to the ECO layout, the whole sign-off run on it, then the own checks on that layout, each run even when one before it fails: floorplan and scan targets, scan flush, four-state reset, accumulator report, turnaround monitor, clock gate test, crossing reset tests, and the views from the run's own timing sessions with their check. It fails when an own check fails, and otherwise exits as the sign-off run did. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` makes it a release run, which compares with that record |
| `make views`, `views-check` | The hand-off views into `build/views/` (GDS, LEF, netlist, SPEF, an SDC view and an early and a late model for each mode and corner), from the sign-off tool's own timing sessions (a timing run of their own, or the whole run's under `make signoff`); then their read-back, the comparison of every port arc with flat timing (`runs/excerpts/views_arcs.txt`) and eight planted faults the check must refuse |
| `make timing-record`, `clock-record` | The worst paths by class (`runs/excerpts/timing_paths.txt`) and the clock tree figures (`runs/excerpts/clock_tree.txt`) from the last whole sign-off run; `TIMING_SESSIONS` names another run's timing folder, `TIMING_ROOT` a checkout of that run's commit whose constraints its sessions read, and `TIMING_RUN` the run named in the excerpts' headers |
| `make accumulator-report`, `turnaround` | The accumulator paths in the sign-off timing session (`runs/excerpts/accumulator_setup.txt`); the bench runs with the turnaround monitor, then the planted fault it must report |
| `make crossing-reset` | Ring reads through a core reset with events in flight, and a core reset swept over every cycle of a status transfer, with three planted faults |
| `make placed-paths` | Worst setup paths into the three-lane datapath's register classes on the placed database (`FLOW_WORK` may name another run's flow folder) |
| `make formal`, `clock-gate` | The five proofs with their controls, of which three do not yet build on the three-lane RTL (`tb/README.md`); the clock gate test with its memory macro and structure checks and its nineteen planted faults |
| `make placed-image`, `routed-image`, `floorplan-image` | Layout pictures into `build/flow/`; the floorplan picture takes `FLOORPLAN_ODB`, by default the ECO layout |
| `make scan-flush`, `reset-four-state`, `clock-report` | The scan flush of every chain, the four-state reset simulation, clock figures after the tree |
| `make clock-census`, `clock-census-final`, `cts-trial` | Latency by gate depth, gates against their groups, port register branches, memories against their read captures and hold buffers, at the clock tree and on the signed-off layout; a trial of the tree on the placed database with extra tree builder arguments (`CTS_TRIAL_ARGS`), judged by the hold shortfall before repair |

`build/` is not part of the repository. Logs and databases stay there.
