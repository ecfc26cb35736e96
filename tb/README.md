# Bench

`tests/run_bench.sh` builds `tb/cnb_tb.sv` with Verilator and runs the
eleven runs listed at its top, which are also the plusargs of
`design.json`. Each run reads the frames and expected results that
`tests/gen_cases.py` generates from the reference model into
`tests/cases/`.

## Surviving mutants

The sign-off mutant check (`signoff run signoff/cnb.toml --only
lock,design,bench,coverage,mutants`, commit `58e99b4`) catches 28 of 30
drawn mutants (2 more proved equivalent by the tool) and 17 of 20 in
control logic, so both bars pass. Five survive, the same five as at
commit `66ba638`. None was removed by changing the design.

| Mutant | Why no run sees it |
|---|---|
| `cnb_cov_store.sv:54`, bank 2 capture bit 27 stuck at 1 on the hold input | The capture register of a bank that was not read in the last cycle is never selected by the bank mux, so its held value reaches no output. No test can show it. |
| `cnb_clock_gate.sv:9`, lane 0 gate test enable stuck at 1 | The gate stays open; only power changes. |
| `cnb.sv:179`, sequencer busy stuck at 1 in the lane gate enable | The lane gates stay open; only power changes. |
| `cnb_sequencer.sv:574`, reset value of the beat counter bit 0 inverted | Every loop loads the counter before it uses it, so its reset value reaches no output. Not proved. |
| `cnb_sequencer.sv:764`, `accept` stuck at 1 in the scale pass, in the next-state logic of `state` only | The state would leave the scale pass early only in a cycle where beat 15 waits for a result write. That cycle never occurs. The norm pass accepts its beat 15 only with no write pending and writes nothing itself, so the scale pass starts at beat 0 with an empty write path. Each scale beat's write-back is then due exactly 8 cycles after it is accepted, so beats 0 to 7 go in cycles 0 to 7, their writes hold beat 8 for cycles 8 to 15, and beats 8 to 15 go in cycles 16 to 23 with the port free. Every scale pass in the runs shows this 24-cycle pattern. The SymbiYosys proof `tests/formal/run_scale_proof.sh` (`make formal`) on the sequencer with all its inputs free shows that `state == GS_SCALE && beat == 15` implies `accept` after reset, so the mutant is equivalent. Note that editing the source to `if (1'b1)` also advances the beat counter while a write is due, and every run catches that. |
