# Formal proofs

`make formal` runs four SymbiYosys proofs on instrumented copies of the RTL
in `build/`. A script passes only if every proof ends in PASS from PDR and
every control, a planted variant, ends in FAIL on the expected assertion. A
time-out, an undecided run, or a missing tool or file fails the script. The
bench notes (`tb/README.md`, "Surviving mutants") say why each proof is
needed and how it is built.

| Script | Proves | Controls that must be refuted |
|---|---|---|
| `run_scale_proof.sh` | The scale pass always accepts group 21 after reset | The same at group 10 |
| `run_beat_reset_proof.sh` | A group counter reset to 1 changes no sequencer output | The mutant without the load at the job start |
| `run_cov_hold_proof.sh` | No held covariance capture value reaches a lane, through the capture, the former register or the held element | Store output compared in every cycle, held elements loaded on every edge, groups 4m + 3 taken with the pattern of 4m + 1, capture gate left open |
| `run_norm_lead_proof.sh` | The norm lead bit 2 mutant changes no value that the sequencer reads | Normalizer gate without reset, bit 2 held inverted, free norm lead in every cycle |

## Three-lane port

The proofs were written for four lanes. At three lanes they prove the same
properties, and two were restated for the new structure.

- Scale pass. "GS_SCALE at beat 15 always accepts" became "GS_SCALE at group
  21 always accepts", since the beat counter is now the group counter. The
  control moved from beat 8 to group 10, because group 8 no longer waits.
- Covariance hold. Four lanes took the covariance straight from the store's
  output, and the property compared that output with a second set of
  capture registers. At three lanes the capture feeds the beat former, so
  the property compares what a lane takes (from the capture, the former
  register or the held element) with what the second set gives through a
  second former. The proof is split into a timing check and a data path
  check, which assumes exactly the four facts that the timing check proves.
  The data path check holds `scan_en` low out of reset, which the four-lane
  proof left free.

The group reset miter compares three more output fields only under the
strobes that sample them, and the norm lead lemmas cover the nine-stage
pipeline. Both properties are unchanged.

## Solver slots

Each script starts all its runs at once, and each run is one solver
process. The runs take one of `FORMAL_JOBS` lock files in
`build/formal_slots` first, and `make formal` sets 4, so no more than four
solvers run together. Before, `make formal` ran fourteen. A run's time-out
starts only when it has a slot.

PDR runs without ABC's anytime schedule, which sby turns on. That schedule
restarts on time limits, so the work done depended on the machine's load,
and the norm lead miter control took between 148 and 398 s on one model.
Without it, every run of a task makes the same number of SAT calls (last
column below), which all six measured runs showed, so only the machine's
speed changes the time. The norm lead sequencer proof keeps the schedule.
Signal correspondence leaves it a constant output, and PDR calls that
undecided without the schedule.

## Time-outs

Each task has its own sby time-out, about three times its loaded time and
at least 120 s. The outer limit of a script is 2 minutes above its longest
sby time-out, so only a hung front end or trace replay meets it. The times
are the wall clock of each sby run, front end and trace replay included,
measured with the RTL and runs of this commit. The first loaded pair and
the run beside OpenROAD alone used `74d53cf`, which has the same runs
except for the `held` task.

- Idle: one `make formal` on an otherwise idle machine with 15 processors.
- Loaded: two `make formal` side by side in separate build folders, eight
  solvers, beside an 8-thread OpenROAD run, with a load average of 9 to 14.
  This was done twice, and the column gives the slowest of the four runs.

| Proof | Task | Result | Idle (s) | Loaded (s) | Time-out (s) | SAT calls |
|---|---|---|---:|---:|---:|---:|
| `norm_lead` | `read` | PASS | 2 | 6 | 120 | 11,270 |
| `norm_lead` | `read_reset` | refuted, step 3 | 1 | 3 | 120 | 30 |
| `norm_lead` | `read_load` | refuted, step 163 | 36 | 56 | 170 | 343,567 |
| `norm_lead` | `sequencer` | PASS | 4 | 9 | 120 | decided by scorr |
| `norm_lead` | `sequencer_control` | refuted, step 108 | 99 | 127 | 390 | 631,668 |
| `cov_hold` | `timing` | PASS | 17 | 30 | 120 | 156,110 |
| `cov_hold` | `path` | PASS | 30 | 57 | 180 | 50,120 |
| `cov_hold` | `stale` | refuted, step 53 | 3 | 7 | 120 | 17,832 |
| `cov_hold` | `control` | refuted, step 1 | 1 | 3 | 120 | 9 |
| `cov_hold` | `held` | refuted, step 9 | 29 | 45 | 140 | 43,878 |
| `cov_hold` | `hold` | PASS | 19 | 41 | 130 | 30,976 |
| `cov_hold` | `gate` | refuted, step 1 | 2 | 6 | 120 | 1,302 |
| `scale` | `proof` | PASS | 1 | 4 | 120 | 362 |
| `scale` | `control` | refuted, step 1,486 | 89 | 123 | 370 | 1,053,084 |
| `beat_reset` | `proof` | PASS | 5 | 12 | 120 | 2,390 |
| `beat_reset` | `control` | refuted, step 8 | 6 | 14 | 120 | 2,993 |

`make formal` took 2 min 22 s idle, 2 min 27 s once beside the OpenROAD run
and 3 min 10 s to 3 min 15 s in the loaded pairs. The scale control and the
norm lead miter control set the length. A time-out still fails a script.
With the scale control's time-out set to 20 s and the covariance data path
check's to 20 s in a copy, both scripts failed on status TIMEOUT.
