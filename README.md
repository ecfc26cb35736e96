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

![Placed layout of run 05: macro row on the north edge, lanes below, keep-out in red](doc/images/cnb_placed.png)

The design is **signed off**: the whole sign-off run on the routed
and ECO-repaired layout of run 05 gave `SIGNOFF PASS` (29 checks
passed, commit `c573cda`), and the project's own checks passed on the
same layout.

## Targets and results

Figures come from run 05 (layout from commit `0fb9deb`, hold ECO and
sign-off at commit `c573cda`, routed with 0 violations), the bench run
`workload` and the project's own checks on the same layout, as each
row says. Records are in `runs/`.

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 941 ps | +24.9 ps | sign-off `slack`, run 05 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.1 ps (FF), +19.8 ps (SS) | sign-off `slack`, run 05 | met |
| shift mode, both clocks 10 ns | slack >= 0 | setup +5.67 ns, hold +10.1 ps | sign-off `slack`, run 05 | met |
| ring_clk setup | 8 ns | met | sign-off `slack`, run 05 | met |
| Projection, one beam at 4 lanes | <= 160 cycles | 143 | bench `workload` | met |
| One subspace iteration at 4 lanes | <= 5,600 cycles | 5,152 | bench `workload` | met |
| Coefficient turnaround | <= 9 cycles | 8, asserted in every bench run | RTL assertion | met |
| Accumulator | single cycle, no exception | 423 ps register to register, slack +411.7 ps, plain max path | `make accumulator-report` in the sign-off timing session, `runs/excerpts/accumulator_setup.txt` | met |
| Port budgets | 380 ps streams in, 470 ps out, 3.6 ns ring | port skew 34.9 ps (limit 47.1); `sdc` 21 of 21 | sign-off, run 05 | met |
| Clock pin slew | <= 60 ps at TT | 41.9 ps | sign-off `clocks`, run 05 | met |
| SLVT share | <= 28% of cells | 0.2% (225 of 90,328) | `check_floorplan.py` on the final layout | met |
| Starting utilization | 54% | 54.00% | `check_floorplan.py` | met |
| Outline | rectangle about 1.3:1, wider than tall | core 227.3 x 175.8 um (1.293), die 229.4 x 178.0 um | `check_floorplan.py` | met; fixed at RTL freeze |
| Keep-out | 40 x 40 um at the southeast corner, no cells, rows or M1-M4 | clean after routing | `check_floorplan.py`, run 05 | met |
| Pin edges | streams in west, out east, ring and clocks north | as required | `check_floorplan.py` | met |
| Routing layers | signals M1-M7, power M8-M9 | no signal above M7; supply pins on M9 | `check_floorplan.py`, run 05 | met |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.61% (11.3 mV) at 78.1 mW | sign-off `ir`, run 05 | met (estimate: the SRAM views are typical only) |
| Scan | full scan, 16 + 1 chains | 17 chains (472 or 473 flip-flops on core_clk, 251 on ring_clk), 7,812 of 7,816 flip-flops; flush passes | `tests/scan/run_scan_flush.sh` on the final layout | met |
| Size | planned 100,000 cells (limits) | 85,576 synthesized, 90,328 placed | sign-off `size`, run 05 | inside the planned size |

## What is closed and what is open

Closed:
- Specification, interface and integration documents in `doc/`, with
  the design review table.
- Bit-exact reference model (`model/`) and generated bench cases.
- RTL of every unit, with the turnaround assertions.
- Self-checking bench of 11 runs, coverage 99.4% of lines and 98.6% of
  branches, mutants 28 of 30 and 17 of 20 in control logic.
- Constraints for `func` and `shift`; `signoff run --early` on the
  globally placed database passes in CI.
- Floorplan, power grid, scan flip-flop swap and stitching by location,
  placement, clock tree with a leaf buffer for each memory, routing,
  the hold ECO stage (`make eco`) and GDS.
- The whole sign-off run on that layout (`SIGNOFF PASS`), with
  `runs/signoff.csv` recorded from it.
- Own checks on the final layout: floorplan and scan targets
  (`scripts/check_floorplan.py`), the scan flush of all 17 chains
  (`tests/scan/run_scan_flush.sh`, seen to fail on a broken chain), the
  four-state reset simulation in Icarus (`tests/reset/run_reset.sh`,
  seen to fail with a reset of 1 or 3 `core_clk` cycles) and the
  accumulator report.
- A formal proof that the scale pass never waits at its last beat
  (`make formal`), which shows one surviving mutant to be equivalent.

Open, and written down:
- Five mutants survive, each with its reason in `tb/README.md`. Two are
  clock gate enables that change only power. No bench run can see them
  without probing inside the design, which the gate-level runs of the
  same bench cannot do.
- `scan_mode` is read by no logic of this block. It stays in the
  interface and is listed under `[[allow]]` in `signoff/cnb.toml`.
- Power and IR drop rest on the memories' typical-only views, so they
  are estimates.
- The hold margin left at FF is 10.1 ps, which the ECO stage was set to
  reach. Flat timing with a parent level may read a few ps less.
- `signoff/pending` is empty and has been removed.

## RTL freeze

The RTL is frozen at commit `df8e1b5` (the last change to `rtl/`).
Later RTL changes need a reason from a report, a review or a failing
test. The outline that gives 54% starting utilization by the
specification's definition, from the synthesis of that RTL:

| Quantity | Value |
|---|---|
| Synthesized standard cells | 85,576, 10,357 um2 |
| With every flip-flop as its scan flip-flop | 10,927 um2 |
| Macros | 7 x fakeram_256x128, 9,831 um2 |
| Core | 227.286 x 175.800 um, 39,957 um2 (1.29:1) |
| Die | 229.446 x 177.960 um |
| Keep-out inside the core | 1,515 um2 (40 x 40 um at the die's southeast corner) |
| Starting utilization | 54.00% |

## Running

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, SymbiYosys (`sby`), Verilator, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make test` | Unit benches, model self-test, top-level bench, four-state reset simulation, scale pass proof |
| `make ci` | What CI runs: cases regenerated and compared, `make test`, the function checks of `signoff`, the flow through global placement with its checks, `signoff --early`, and `scripts/check_floorplan.py` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Flow stages into `build/flow/`; each stage restarts from the previous stage's database |
| `make eco` | Hold repair on the routed layout with its sign-off extraction, incremental routing, fill and GDS (flow variant `eco`) |
| `make signoff` | The flow to the ECO layout, the whole sign-off run on it (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), then the own checks |
| `make formal` | The scale pass proof (part of `make test`) |
| `make placed-image`, `routed-image` | Layout pictures into `build/flow/` |
| `make scan-flush`, `reset-four-state` | Own checks: the scan flush of every chain, the four-state reset simulation |
| `make clock-report`, `accumulator-report` | Own reports: clock insertion, skew and pin slew after the tree; the accumulator's paths in the last whole sign-off run's timing session |

`build/` is not part of the repository. Logs and databases stay there.
