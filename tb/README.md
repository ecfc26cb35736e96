# Bench

`tests/run_bench.sh` builds `tb/cnb_tb.sv` with Verilator and runs the
eleven runs listed at its top, which are also the plusargs of
`design.json`. Each run reads the frames and expected results that
`tests/gen_cases.py` generates from the reference model into
`tests/cases/`.

## Surviving mutants

We reran the sign-off mutant check (`signoff run signoff/cnb.toml --only
lock,design,bench,coverage,mutants -j 4`) on the tree that adds the clock
gate test and the two proofs below, at commit `a29776d`, and the
release run 08 (commit `1b57841`) gave the same figures. It catches 28 of
30 drawn mutants (2 more proved equivalent by the tool) and 17 of 20 in
control logic, so both bars pass. The same five survive, because the tool
judges them only with the sign-off bench and its own equivalence check,
which does not settle them. None was removed by changing the
design. Each is now seen by a test or a proof of our own.

| Mutant | Seen by | Make target |
|---|---|---|
| `cnb_cov_store.sv:54`, bank 2 capture bit 27 stuck at 1 on the hold input | SymbiYosys proof `tests/formal/run_cov_hold_proof.sh` | `make formal` |
| `cnb_clock_gate.sv:9`, lane 0 gate test enable stuck at 1 | clock gate test `tests/clock_gate/run_clock_gate.sh` | `make clock-gate` |
| `cnb.sv:179`, sequencer busy stuck at 1 in the lane gate enable | clock gate test `tests/clock_gate/run_clock_gate.sh` | `make clock-gate` |
| `cnb_sequencer.sv:574`, reset value of the beat counter bit 0 inverted | SymbiYosys miter `tests/formal/run_beat_reset_proof.sh` | `make formal` |
| `cnb_sequencer.sv:764`, `accept` stuck at 1 in the scale pass, in the next-state logic of `state` only | SymbiYosys proof `tests/formal/run_scale_proof.sh` | `make formal` |

Both targets are part of `make test`. Together they take about three
minutes with at most four processes.

### Clock gate enables

The sign-off bench cannot see either clock gate mutant, and no bench that
stays at the ports can. A gate that stays open only gives edges to
flip-flops whose loads are idle, so no port changes and only power does.
The rules for the sign-off bench forbid it to reach inside the design, and
the same bench runs on the flat gate netlists, where the gated clocks have
no RTL names to probe. The gate-level runs therefore cannot see them
either.

The clock gate test has its own bench, `tests/clock_gate/clock_gate_tb.sv`.
It drives the block through the ports as the sign-off bench does, with the
first configuration of the workload case, covariance frame 0 and weight
frame 0, and checks the 256 output beats against the case. It probes the
four lane clocks and the normalizer clock in the RTL.

- On every core edge, each of these gates must pass the edge exactly when
  the sequencer is busy, the core is in reset or `scan_en` is high.
- In five windows with nothing queued and `scan_en` low, among them most
  of the covariance frame, no gate may pass any edge.
- The run must have checked at least 5,000 cycles with work or reset,
  1,600 idle cycles and 100 with `scan_en` high. It checked 7,236, 3,421
  and 100.

The script applies each mutant as a patch from `tests/clock_gate/` to a
copy of `rtl/` in `build/clock_gate/`. It passes only if the RTL passes
and both mutant copies fail on an edge in an idle window. The lane 0
mutant must also show on lane 0 alone. We also saw a gate held shut
during work fail the cycle check.

### Covariance capture registers

The reason given before, that the bank mux never selects an unread bank,
was not right. The bank select holds the bank of the last read, so a held
capture value does show at the store's output, from reset until the first
read and after the last read of each burst. It never shows in a cycle where
a lane registers the covariance element.

The proof takes the stream input, the sequencer and the covariance store
as `cnb` connects them, with every other input free and the read data of
the four macros free in every cycle. A second set of capture registers
loads the macro data whenever the real ones do and takes a free value in
every other cycle. The proof shows that in every cycle where a lane takes
its covariance element, the store's output equals that of the second set.
This covers any held value, not only the mutant's bit, so the mutant is
equivalent.

The proof also needs the covariance lock, since a bank written in the
cycle it is read would leave its capture register holding. Lemmas on the
job queue's slots and the lock are proved with it. They show that no
covariance write and read ever meet, which is stronger than the store's
own assertion. The control compares the store's output in every cycle and
must be refuted. It is, at the first cycle after reset.

This control is shallow, since it is refuted before any read. A control
that needs real reads would need a trace of about 1,100 cycles, and it did
not finish in 150 s. That the lanes do take covariance elements in the
compared cycles is shown by the bench runs, not by the proof.

### Reset value of the beat counter

The miter holds the sequencer and a mutated copy, with all inputs shared
and free, both starting from zeros as the tool's proofs do and reset forced
in the first cycle. It compares every output of the sequencer in every
cycle, except the covariance bank and address and the weight address.
Those three are compared only while their read strobe is high. They do
differ while the block is idle after reset, until the first job loads the
counter with 0. Both stores sample them only with the read strobe, and a
macro ignores its address while it is disabled. Without that mask the
miter is refuted at step 2.

The control also removes the load of the counter at the start of a job, so
that a projection job starts from the reset value. It must be refuted, and
it is. Signal correspondence in ABC runs before PDR, since PDR alone does
not converge on the two copies.

### Scale pass accept

The state would leave the scale pass early only in a cycle where beat 15
waits for a result write. That cycle never occurs. The norm pass accepts
its beat 15 only with no write pending and writes nothing itself, so the
scale pass starts at beat 0 with an empty write path. Each scale beat's
write-back is then due exactly 8 cycles after it is accepted, so beats 0
to 7 go in cycles 0 to 7, their writes hold beat 8 for cycles 8 to 15, and
beats 8 to 15 go in cycles 16 to 23 with the port free. Every scale pass in
the runs shows this 24-cycle pattern. The proof on the sequencer with all
its inputs free shows that `state == GS_SCALE && beat == 15` implies
`accept` after reset, so the mutant is equivalent. Editing the source to
`if (1'b1)` also advances the beat counter while a write is due, and every
run catches that.

### Proofs and controls

Each proof script runs its proof and its control in parallel. It passes
only if the proof ends in PASS from the PDR engine and the control ends in
FAIL on the expected assertion. A time-out, an undecided run, a missing
tool or file fails the script.
