# Bench

`tests/run_bench.sh` builds `tb/cnb_tb.sv` with Verilator and runs the
twelve runs listed at its top, which are also the plusargs of
`design.json` (the sign-off tool takes at most twelve). Each run reads
the frames and expected results that `tests/gen_cases.py` generates from
the reference model into `tests/cases/`.

The `residual` run holds the residual test of the Gram-Schmidt step to
three cases, each after a reset of both domains for 40 core cycles:

- A rank-one covariance at `RQ_SHIFT` 16 and one at the reset
  configuration. Slots 1 to 3 must come out weak, leaving a valid mask
  of 0x1, and at `RQ_SHIFT` 16 a weight frame steered at the aggressor
  must be nulled to the rounding level.
- Four aggressors of falling power over a noise floor (covariance frame
  11) at `DIMS` 4, `ITERATIONS` 2, `RQ_SHIFT` 20 and `RESIDUAL_MIN` 38,
  then a projection of weight frame 0. The last target's coefficient
  against slot 2 is (-712, 38), with a lead of 9 and a leak grade of 17,
  and that grade is what lets slot 3 pass. `STATUS` must read 0x00F. A lead of
  11 or more makes slot 3 weak (0x807), so a lead that takes bit 11 of
  the coefficient's real part as 0 fails the run. The generator plants
  that fault in the model and stops if `STATUS` does not change.

## Surviving mutants

The sign-off tool's function checks on the RTL of `41de514` pass, and
six drawn mutants survive, because the tool judges them only with the
sign-off bench and its own equivalence check, which does not settle
them. None was removed by changing the design or the draw. Each is seen
by a test or a proof of our own. The draw numbers are the tool's for
that run, and they move with the RTL.

The run was `make signoff-function` (`signoff run signoff/cnb.toml
--only lock,design,bench,coverage,mutants`, signoff 1.6d).

| Check | Result |
|---|---|
| lock | 3 of 3 items |
| design | 14 of 14 items |
| bench | 12 runs pass, projection 192 cycles a beam, iteration 6,887 |
| coverage | lines 99.4% (1,135 of 1,142), branches 98.3% (462 of 470) |
| mutants | 26 of 30 caught (86.7%, bar 85%), control 18 of 20 (90%, bar 70%), three proved equivalent, one set aside by the tool's rule and redrawn |

Draw 15 (bit 11 of the coefficient's real part stuck at 0 where the
coefficient's lead is taken) is caught only by the leak grade case of
the `residual` run.

| Draw | Mutant | Seen by | Make target |
|---|---|---|---|
| 7 | `cnb_rsqrt.sv:193`, bit 3 of `in_c` of the first adder of tree level 2 inverted | normalizer unit bench `tb_rsqrt` in `tests/unit/run_arith.sh` | `make unit` |
| 13 | `cnb_op_pipeline.sv:183`, the basis `y` term of the basis former's load stuck at 1 | former gate check of the clock gate test (its `basis_group_any_operation` fault plants the same change) | `make clock-gate` |
| 14 | `cnb_cov_store.sv:37`, `read_bank == i` stuck at 1 for bank 1 | macro enable check of the clock gate test `tests/clock_gate/run_clock_gate.sh` | `make clock-gate` |
| 23 | `cnb_coef_round.sv:76`, bit 2 of the `norm_lead` register's input inverted | SymbiYosys proofs `tests/formal/run_norm_lead_proof.sh` | `make formal` |
| 95 | `cnb_op_pipeline.sv:272`, the R Q term of `write_due_next` stuck at 0 | SymbiYosys proof `tests/formal/run_rq_write_proof.sh` | `make formal` |
| 101 | `cnb.sv:203`, sequencer busy stuck at 1 in the lane clock enable | clock gate test (its `lane_enable_busy` fault plants the same change) | `make clock-gate` |

Mutants 23 and 95 change no result. Of the other four, 7 shows at the
normalizer's output and 13, 14 and 101 only in power. The beat counter
reset and scale pass proofs of release 1.2, and the covariance capture
proof of release 1.1, were written again for the three-lane sequencer
and pass with their controls (`tests/formal/README.md`, "Three-lane
port").

All three targets are part of `make test`. On the three-lane RTL we
measured `make clock-gate` at 305 s, `make unit` at 117 s, the norm lead
proofs at 142 s and the R Q write proof at 8 s.

### Basis former load

Mutant 13 loads the basis former register on every operation instead of
only on those that take a group from it. An operation that takes its
group from a former loads it on the same edge, so a group loaded for
any other operation is overwritten before it is read, and only power
changes. The clock gate test read the former gate's load term from the
former's own `group_load` input, which comes from the same decode, so it
passed this mutant. It now takes the term from the lanes' controls,
which load on the same edge as the former register, and checks the gate
after that edge. `basis_group_any_operation.patch` must fail there on the
basis former's group gate alone, and it does from the first iteration.

### R Q write beside group 20

Group 20 of a single-vector loop issues only when no result write takes
the basis port in the next cycle, and `write_due_next` tells the
sequencer so one cycle ahead, from an update word at stage 6 or an R Q
word at stage 7. Mutant 95 drops the R Q term. In the R Q loop the word
of rows `4k` to `4k + 3` is due 11 cycles after row `4k + 3`'s group 20,
while the next row is at its first ten groups, and the loop waits for
all its writes before the next phase starts. No R Q write therefore
falls in the cycle after a group 20, and the term never acts.

The proof takes the sequencer with all its inputs free and reset forced
in the first cycle, and shows that in every cycle after one in which
group 20 is offered (`op_valid` and `op_bypass`) out of reset, no R Q
write is due. The mutant changes `accept` only in such a cycle pair, so
it is equivalent. The control widens the window to the 12 cycles after
group 20 and must be refuted. It is, at step 117, by row 3's write, due
11 cycles after its group 20 with row 4 at group 9.

### Clock gate enables

No bench that stays at the ports can see a gate enable stuck open. A gate
that stays open only gives edges to flip-flops whose loads are idle or
whose value nobody reads in those cycles, so no port changes and only
power does. The rules for the sign-off bench forbid it to reach inside
the design, and the same bench runs on the flat gate netlists, where the
gated clocks have no RTL names to probe.

The clock gate test has its own bench, `tests/clock_gate/clock_gate_tb.sv`.
It drives the block through the ports with the first configuration of
the workload case, covariance frame 0 and both weight frames, holds
`out_tready` low 11 of every 17 cycles in the first projection so that
every FIFO entry takes beats, and checks the 512 output beats against
the case. It checks all 58 gates of the three-lane design: the unit
gates (`u_clock_gate`) of the three lanes, the normalizer and the output
FIFO, and 53 group gates, among them the group and held element gates
of the three beat formers and the word former's spill gate.

- Each gate's load term is computed in the bench from the unit's own
  ports and state, written out again from the specification's "Clock
  gating" tables and never read from the gate's enable pin. A unit
  gate's term is `busy`, or `busy` or `output_outstanding` for the FIFO,
  read from the sequencer. On every core edge from the fourth edge of
  reset on, each gate must pass the edge exactly when its term or the
  reset is set, and every edge while `scan_en` is high. The term of a
  group gate in a lane, the normalizer or the FIFO is ANDed with its
  unit's enable.
- The held element gates take a read of their path two edges earlier,
  from the stores' ports, on the basis path only for the vector slot in
  address bits 5:4 of that read. The word slots and the spill take the
  word former table against `lane_pattern`.
- A former's own load input comes from the same decode as its gate, so
  a wrong decode would pass a term read from it. The former register
  loads on the edge on which the lanes' controls take the operation, so
  each former gate is checked after that edge against the controls: a
  valid operation whose `x` takes the path's former register, or on the
  weight path a weight base, or on the basis path a basis `y`, a basis
  base or a hold register load.
- The sequencer never issues work to a stopped unit, so no job tests
  that AND. In 48 idle cycles the bench forces every load term of those
  units on, at the units' ports and at the pipeline and pointer
  registers that the terms name, and no gate may pass an edge. The
  design's assertions are off from this window to the end of the core
  reset that follows it.
- Every gate's clock pin must follow `core_clk` in the middle of each
  phase, so a gate placed behind another is found.
- In six windows of 400 cycles with nothing queued and `scan_en` low, and
  while the covariance frame streams in, no gate may pass any edge.
- Every gate must have been seen open on its load term and closed, and
  each group gate of a unit with its term set while the unit was
  stopped. The run on the RTL of `1f38146` checked 12,811 cycles with work or
  reset, 4,559 idle cycles and 100 with `scan_en` high. The spill gate
  was open in 462 of them and each basis slot's held element gate in
  2,176 to 2,208.
- The gates are listed twice, from a Yosys elaboration with the wrapper
  as a black box and from a module bound into every wrapper instance in
  the simulation, and both lists must equal the bench's.
- On the same elaboration, `tests/clock_gate/gate_structure.py` checks
  the rules that no edge shows: each gate's clock pin on `core_clk` and
  its test enable on `scan_en` through port connections alone, its
  enable a signal named `<group>_clock_enable` (`clock_enable` for a
  unit gate), a gated clock that drives flip-flop clock pins and
  nothing else, and exactly the registers of the gate's row in the
  "Group gates" table on a group gate's clock. A unit gate may clock
  only registers of its own unit and none of a group. On the RTL of
  `1f38146` the 58 gates and 6,447 flip-flop bits pass.

The script applies each planted fault as a patch from `tests/clock_gate/`
to a copy of `rtl/` in `build/clock_gate/`. It passes only if the RTL
passes and each fault is caught on the gate or macro it targets:

| Fault | Caught by |
|---|---|
| Lane 0 unit gate test enable stuck at 1 | idle window, on that gate alone |
| Lane enable stuck at 1 (mutant 101) | idle window |
| Group gate stuck open: lane 2 operand, FIFO entry 1, covariance bank 2 capture, word slot 3, spill, rounded value | cycle check, on that gate alone |
| FIFO entry 2 stuck shut | cycle check, on that gate alone |
| Basis slot 2's held elements loaded on every basis read | cycle check, on that gate alone |
| Basis former group gate without the reset in its enable | cycle check in reset, on that gate alone |
| Basis former register loaded by every operation (mutant 13) | cycle check, on that gate alone |
| Normalizer input gate without the unit enable | cycle check in the forced window, on that gate alone |
| FIFO entry 0 gate behind the FIFO's unit gate | clock pin check alone |
| Extra gate, extra macro | both inventories |
| Bank 1 read decode (mutant 14) | macro enable check and its capture gate |
| Spill's high half clocked by word slot 3's gate | structure check on those two gates, the bench passes |
| Spill gate's enable renamed | structure check on that gate, the bench passes |

The test takes 5 minutes for the RTL and its 19 faults.

### Memory macro enables

Mutant 14 decodes every covariance read as a read of bank 1 as well. The
bank 1 macro is then enabled and its capture register loads on every
covariance read. The store's output still comes from the bank that was
read, and a write never meets a read, so only power changes. The capture
gate's load term in the test was the store's own `read_sampled`, which
carries the wrong decode, so the test passed this mutant.

The test now checks every memory macro in every cycle. The chip enable of
each of the seven macros (four covariance banks, two weight buffers and
the basis memory) must equal the bank or buffer decode of its store's
ports, and each capture gate's load term is a read of its own macro
without a write one edge earlier, taken from the same ports. Each macro
must have been seen enabled and disabled. The macros are listed in the
design and in the simulation as the gates are, and both lists must equal
the checked ones.

The mutant's patch `cov_bank1_read_select.patch` must fail on the enable
of the bank 1 macro and on its capture gate, and on no other macro or
gate. It enables that macro in 3,072 cycles where its bank is neither
read nor written. A planted spare macro (`extra_macro.patch`) must show
as unchecked in both lists.

### Covariance capture registers

The reason given before, that the bank mux never selects an unread bank,
was not right. The bank select holds the bank of the last read, so a held
capture value does show at the store's output, from reset until the first
read and after the last read of each burst. It never reaches a lane.

At three lanes the capture also feeds the covariance beat former. A lane
takes the capture itself only for group 20, on the cycle after word 15 was
captured. Every other group comes from the former register, which loads at
edge 2 from positions of the capture and from the held elements, and group
21 comes from the held element into lane 0. The held elements load from the
capture on the cycle after each read, and in reset. The proof therefore
follows a capture value through the former, and it is split in two parts
whose interface is four facts about the read timing.

- The timing check takes the stream input, the sequencer and the store as
  `cnb` connects them, with every other input free. It proves that no
  covariance bank is written and read in one cycle, and that a lane takes
  the capture only on the cycle after a read, the former register only
  when its last load took fresh capture positions and fresh held elements,
  and the held element only after a read since the last reset. Lemmas on
  the job queue, the covariance lock and the reads and groups of the issue
  register and pipeline stages 0 and 1 are proved with it.
- The data path check takes the store and two beat formers, with every
  input free except that the four facts are assumed and the read data of
  the four macros is free in every cycle. A second set of capture registers
  loads the macro data whenever the real ones do and takes a free value in
  every other cycle, and the second former takes it in place of the
  store's output. In every cycle where a lane takes a covariance element,
  both give the same. This covers any held value, not only the mutant's
  bit, so the mutant is equivalent.

The data path check holds `scan_en` low out of reset, which the release
1.2 proof left free. In scan shift every gate opens and the held elements
reload from captures that hold. The RTL then carries the same word, but
the second set of capture registers cannot follow it.

Four controls must be refuted. The every-cycle control compares the
store's output in every cycle and fails at the first cycle after reset.
The held element control loads the former's held elements on every edge,
so that they also take a capture that holds, and fails at step 9 of the
data path check.
The stale group control runs a copy of the sequencer that takes groups
4m + 3, which read no word, with the pattern of groups 4m + 1, so the
former register takes two positions from a capture that holds. It fails
on the former register's timing at step 53, the first group 3 of R Q. It
takes the frame strobes as free inputs instead of the stream input, since a
real covariance frame takes 1,024 beats. The gate control, with the
capture gate left open, fails on the hold check of the store alone.

### Reset value of the group counter

At three lanes the beat counter is the group counter (`group`, 0 to 21), and
the mutant sets its reset value to 1. The miter holds the sequencer and the
mutated copy, with all inputs shared and free, both starting from zeros as
the tool's proofs do and reset forced in the first cycle. It compares every
output of the sequencer in every cycle, except for fields that their loads
sample only under a strobe.

| Field | Compared while | Why |
|---|---|---|
| `cov_bank`, `cov_address` | `cov_read` | The store samples them only with the strobe, and a disabled macro ignores its address |
| `wgt_address` | `wgt_read` | As above |
| `group_pattern` | any of the three group loads | The formers take it only into their former registers |
| `basis_group_slot` | `basis_group_load` | It selects only the basis former's next group |
| `lane_pattern` | `lane_load` | The result word takes it only into its slots and spill register |

These fields differ while the block is idle after reset, until the first
job loads the counter with 0, because the issue register takes the former
and word patterns from the counter in every cycle. A former register and
the spill register also load in reset, but neither is read before its next
load. Without the masks the miter is refuted at step 4 on `group_pattern`,
and with that one masked at step 10 on `lane_pattern`. The pipeline's field
arrays are mapped to flip-flops, or they would start from free values and
refute the miter at step 0.

The control also removes the load of the counter at the start of a job, so
that a projection job starts from the reset value. It must be refuted, and
it is, at step 8 on `wgt_read`. Signal correspondence in ABC runs before
PDR, since PDR alone does not converge on the two copies.

### Scale pass accept

The state leaves the scale pass on the accept of group 21. The pass does
wait at some groups. Groups 0 to 9 issue in consecutive cycles, and the
writes of the words completed by groups 1 to 3 take the basis port in the
three cycles where group 10 would read. Group 21 never waits, since group
20 issues only when the port is free in the next cycle and group 21 follows
it at once. The proof on the sequencer with all its inputs free shows that
`state == GS_SCALE && group == 21` implies `accept` after reset, so the
mutant is equivalent. The same property at group 10 must fail as a
control, and it does at step 1,486, in the scale pass after an R Q pass of
one dimension.

### Normalizer multiplier

Mutant 7 inverts bit 3 of the third input of the first adder at level 2
of the multiplier tree. That bit is always 0, since the partial product
rows that reach it start at bit 5. Inverting it adds 8 to both
carry-save products, Tm times A and Y0 times C. The mantissa changes by 1
where the dropped low bits lie within 8 of a carry into the kept ones,
which the sign-off bench's norms never hit. The normalizer's unit bench
compares every mantissa input and 20,000 reference vectors with the
model, and the mutant gives 13 wrong mantissas out of 85,536 results.
`tests/unit/run_arith.sh` applies `tests/unit/rsqrt_tree_bit3.patch` to a
copy of `rtl/` and passes only if `tb_rsqrt` then reports a wrong result.

### Norm lead register

Mutant 22 inverts bit 2 of the register's D input, which carries the
reset value, the loaded value and the held value alike. The mutated
register loads the leading-one position with bit 2 inverted and then
toggles bit 2 on every core edge. The sequencer reads
`norm_lead` only in the cycle where the normalizer's result arrives, and
that is exactly 6 edges after the load, so an odd number of toggles has
put bit 2 back. The mutant is equivalent because of that parity.

Two proofs show this, both with all inputs free.

- The first takes the sequencer, the rounding stage, a mutated copy of it
  from `tests/formal/norm_lead_bit2.patch` and the normalizer on its gated
  clock, as `cnb` connects them. Registers start from any value, and
  the reset is held for the first two core edges. In every cycle with a
  normalizer result out of reset, both copies must hold the same norm
  lead. Lemmas proved with it say that one norm at most is in flight,
  from the issue register to the normalizer's last stage, that the
  sequencer waits for it with `busy` high, so the gate passes every
  edge, and that the copies differ by 4 at even normalizer stages and
  agree at odd ones.
- The second is a miter of two sequencers with shared inputs, except
  that one of them takes a free norm lead in every cycle in reset or
  without a normalizer result. Every output is compared in every cycle,
  with no field masked.

The first control opens the normalizer gate on `busy` alone, so that the
reset no longer clears the valid pipeline, and it is refuted at step 3.
The second keeps bit 2 inverted after the load instead of toggling it,
and the third gives the miter's second sequencer a free norm lead in
every cycle. These two need a real norm pass, which comes more than
1,400 cycles after reset, so both cut the R Q pass to one row and the
third also fixes the job to one dimension. The second is refuted at the
first norm result, at step 163 (about 80 cycles after reset), and the third
at step 108, where the scale pass has ended with a different weak flag. The
first proof and its controls run with the clock as a free input and the
gate cell's model, as the covariance proof does. At three lanes the norm's
last operation reaches the normalizer from stage 7 of the operation
pipeline instead of stage 6, and the in-flight lemma covers the stages up
to there.

### Proofs and controls

Each proof script runs its proofs and controls side by side, within the
solver slots that the four scripts share. It passes only if every proof
ends in PASS from the PDR engine and every control ends in FAIL on the
expected assertion. A time-out, an undecided run, a missing tool or file
fails the script. `tests/formal/README.md` lists the runs with their
times and time-outs. The R Q write proof (`run_rq_write_proof.sh`) runs
beside the four on its own processes.
