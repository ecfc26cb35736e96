Design review
=============

The architecture plan was reviewed twice by reading, each time against
the requirements only. Further faults were found later by the reference
model and by unit benches. Each row gives the failing case, its
severity, what was done, and the bench run, test or check that covers
it. Bench runs are those of ``tests/run_bench.sh``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A covariance completes while a projection runs, and the next one
       overwrites it before the waiting iteration starts
     - Serious
     - ``cov_tready`` stays low after a good last beat until the job's
       last covariance read
     - Run ``review_order`` (B sent right behind A during a projection)
   * - R2
     - A coefficient above one saturates and spoils the projection
     - Serious
     - Normalize before and after orthogonalization; weights must have
       a norm of at most one; saturations are counted
     - Run ``numeric`` (strong covariance, over-scale weights, counter)
   * - R3
     - The iteration figure includes time spent queueing behind a
       projection
     - Serious
     - Measured only on jobs that find the lanes idle, divided by the
       iteration count
     - Run ``workload`` (``FIGURE iteration_cycles``)
   * - R4
     - The normalizer's scale cannot reach the lanes in 9 cycles
     - Serious as raised, no change to the bound
     - The 9-cycle bound covers rounded inner products; the scale has
       its own bound of 14 cycles. Both are RTL assertions
     - Every bench run; the turnaround monitor (``make turnaround``),
       which prints each run's figures; the planted fault that adds a
       coefficient stage
   * - R5
     - Repeated iterations read the same half and recompute one result
     - Serious
     - Each iteration reads the half the previous one wrote
     - Run ``review_order`` (ITERATIONS 2 and 3)
   * - R6
     - Toggle crossings lose or replay transfers after a reset of one side
     - Serious
     - Four-phase handshakes, each reset synchronized into the other
       domain, one full transfer after either reset
     - Runs ``reset_traffic``, ``sweep_ring``, ``sweep_core``; unit bench
       ``tb_ring``
   * - R7
     - A closed clock gate hides the synchronous reset, and a random start
       state leaks out
     - Serious
     - Every gate's enable includes its domain's internal reset
     - Bench runs from random start states (``+verilator+rand+reset+2``);
       the four-state reset simulation (``tests/reset/run_reset.sh``);
       the sign-off gate-level runs from random and all-ones starts on
       both netlists; the clock gate test (``make clock-gate``)
   * - R8
     - A quiet covariance leaves the basis stuck at zero
     - Serious
     - A zero vector leaves the mask and restarts from a fresh pattern
     - Run ``review_basis`` (zero covariance, then rank two)
   * - R9
     - Raising D projects against vectors never written
     - Serious
     - D is sampled at the job start and stored as a valid mask; added
       slots start from restart patterns
     - Run ``review_basis`` (DIMS raised between jobs and written during
       a projection)
   * - R10
     - Five or six lanes miss both throughput targets
     - Serious
     - LANES is chosen between 3 and 4
     - Run record of the trial synthesis
   * - R11
     - Rows under the keep-out get taps, rails and vias
     - Serious
     - Row segments are cut before taps and the grid; M1 to M4 are
       blocked there; no pin on that edge span
     - ``scripts/check_floorplan.py``, seen to fail on bad databases made
       by ``tests/floorplan_faults.py``
   * - R12
     - The outline was sized from the final cell area
     - Minor
     - One definition of utilization, from the synthesized netlist with
       scan flip-flops
     - ``scripts/check_floorplan.py`` (utilization item)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - R = 4096 everywhere but R[1][5] = R[5][1] = 4097, D = 2: one LSB of
       residual is normalized into a valid vector and spoils the null
     - Serious
     - Weak tests on the squared norm before orthogonalization and on the
       residual against each rounding error that it holds (row N3); a
       weak vector leaves the mask but stays the next start
     - Run ``review_second``; model self-test
   * - S2
     - Antenna 0 muted: R e0 = 0 at every restart, so nulling stops for good
     - Serious
     - Dense restart patterns of +-1/8 from an LFSR, new at each restart
     - Run ``review_second`` (muted antenna covariance); model self-test
   * - S3
     - RQ_SHIFT changed, or the ring reset alone, in the middle of R Q
     - Serious
     - The whole configuration is sampled at the job start
     - Run ``review_second`` (RQ_SHIFT written mid-iteration)
   * - S4
     - Asynchronous reset assertion reaches synchronous-reset flip-flops
       between clock edges
     - Serious
     - Assertion and release both pass through two flip-flops of the
       domain's clock
     - Unit bench ``tb_library``; runs ``reset_traffic`` and
       ``reset_minimum``
   * - S5
     - Both streams' last beats accepted on one edge: job order undefined
     - Serious
     - Ready is the accepting edge; on a tie the projection runs first
     - Run ``review_second`` (same-edge last beats)
   * - S6
     - A missing weight ``tlast`` has two readings of recovery
     - Serious
     - A frame ends at ``tlast`` or its full count, whichever is first;
       the next beat starts a new frame
     - Runs ``review_second`` and ``framing``

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A rank-one covariance at the reset configuration leaves slots 1 to
       3 valid (overlaps up to 0.88) and nulls the aggressor to only 2.3%,
       because a fixed residual threshold ignores how few bits the vector
       had before normalization
     - Serious
     - The residual test counts the norm before orthogonalization among
       the errors' grades (row N3, reset ``RESIDUAL_MIN`` 38)
     - Model self-test (muted antenna case and rank-one sweep); runs
       ``review_basis`` (rank two) and ``residual``
   * - N2
     - The status copy cannot be at most 6 ``ring_clk`` cycles old with a
       four-phase handshake through two-flop synchronizers (about 8.7 at
       worst)
     - Minor
     - The interface states at most 9 cycles
     - Unit bench ``tb_ring`` (age and refresh period)
   * - N3
     - A rank-one covariance, ``DIMS`` 4, ``RQ_SHIFT`` 16 (or the reset
       configuration): slot 1's residual is the rounding of steps 3b and
       3e, or the direction error of ``q_0``, yet passes
       ``lead(n0) + lead(n1) >= 38``; slots 1 to 3 become one vector and
       the output keeps 1.87 times the aggressor
     - Serious
     - The residual test bounds every error in the residual: the R Q
       rounding, the roundings at the normalized scale, and each earlier
       valid vector's span error (weighted by its coefficient), gain
       error and skew, kept as grades per slot (specification,
       "Iteration", step 3f)
     - Run ``residual``; model self-test (rank-one sweep over
       ``RQ_SHIFT`` 14 to 22 and both plane-wave cases)
   * - N4
     - Two real aggressors of amplitudes 65.5 and 2.2, ``DIMS`` 4,
       ``RQ_SHIFT`` 13: a normalized vector's squared norm is off
       ``2^30`` by up to ``2^-11``, so the subtraction leaves
       ``(1 - |q_0|^2) c_0`` along ``q_0``; slot 3 passed with
       ``|q_0^H q_3|`` = 0.46 and both aggressors were left at 0.21
     - Serious
     - Each coefficient adds the gain grade ``52 - 2 lead(c)`` to the
       skew bound
     - Model self-test (the case, and the integer-rank sweep)
   * - N5
     - Two aggressors, ``DIMS`` 4, ``RQ_SHIFT`` 14, ``ITERATIONS`` 1:
       ``q_1`` passed on the leak of ``q_0``'s span error but its span
       grade counted only its own roundings, so slot 3 passed on that
       error (mask 0xB, the strong aggressor 37 dB less nulled than at
       ``DIMS`` 2)
     - Serious
     - A valid residual's span grade takes the leaks of its
       coefficients
     - Model self-test (the case, and the integer-rank sweep)

Release 1.2 review
------------------

Release 1.2 changes the clock gating, the output FIFO, the normalizer
schedule and the size plan. The plan of these changes was reviewed
before the RTL (P rows), and the changed specification was reviewed
again by reading it against the requirements only (S7 to S14, numbered
on from the second review). Further faults were found by the new own
tests (T rows).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``status_copy_q`` is cleared by either domain's reset and
       ``status_send_q`` is held through a core reset. On a gate enabled
       by its load or its own domain's reset, the ring's status copy stays
       uncleared after a core reset alone, and a core reset between the
       ring's first and third capture edge loads zeros or a torn 97-bit
       word into a transfer the crossing constraints treat as held
     - Serious
     - The crossing registers (``status_copy_q``, ``status_send_q``,
       ``config_send_q``, the core's configuration copy) stay on hold
       multiplexers
     - ``make crossing-reset``: status reads through a core reset with
       events in flight, a core reset swept over every cycle and ring
       phase of a status transfer (896 cases), and three planted gates or
       clears of these registers, each caught by both benches
   * - P2
     - ``out_tready`` to the FIFO entries is the worst path of 1.1
       (+24.9 ps at SS). Area mapping of ``u_stream_out`` or an entry gate
       whose enable depends on ``out_tready`` misses it by 7 to 57 ps
     - Serious
     - The FIFO stays delay-mapped. The head register, pointers and count
       stay on multiplexers, and entry ``k`` loads under the beat's valid
       and write pointer alone, so no gate enable depends on
       ``out_tready``
     - Sign-off timing of run 13 (setup at SS, port skew)
   * - P3
     - ``rq_shift`` to ``u_coef_round`` (+46.0 ps, 20 levels) is the worst
       register path of 1.1. Area mapping or a spent turnaround stage would
       lose it
     - Serious
     - The rounding stage stays delay-mapped and adds no stage. Its value
       register moves onto a gate, which takes the hold multiplexer off
       the D pin
     - Turnaround monitor (``make turnaround``, 8 cycles in every run);
       sign-off timing of run 13
   * - P4
     - A FIFO of 3 entries gives about 158 cycles a beam and 2 about 192,
       because a credit is held about 15 cycles at four valid vectors
     - Minor
     - Depth 4, derived from the credit round trip of ``V + 11`` cycles
       in the specification; the bench gave 143, 158 and 192 cycles at
       depths 4, 3 and 2
     - Run ``workload`` (``FIGURE projection_cycles`` 143)
   * - P5
     - The FIFO depth, the sequencer's credits, its assertion and
       ``output_outstanding`` are separate copies of 16
     - Minor
     - One parameter, ``OUTPUT_DEPTH`` in ``cnb``, sets all of them
     - The credit assertion in every bench run; unit bench
       ``tb_stream_out`` (overflow run fails as it must)
   * - P6
     - The plan counted three normalizer multiplications and more
       normalizations than an iteration makes
     - Minor
     - The seed's square is tabulated, so the Newton step has two
       multiplications, both on one multiplier. An iteration normalizes
       at most seven times
     - Unit bench ``tb_rsqrt`` (every mantissa input); run ``workload``
       (``FIGURE iteration_cycles`` 5,152)
   * - P7
     - A new gate enable stuck open is a control mutant that no port bench
       sees, since the gated registers are not read in the cycles it
       adds
     - Minor
     - The clock gate test checks every gate on every edge against its
       load term
     - ``make clock-gate``: 58 gates and 7 memory enables, thirteen
       planted faults (stuck-open and stuck-closed gates, a unit enable,
       a group gate without its unit enable, a group gate behind its unit
       gate, an unlisted gate and memory), each caught on its own gate
   * - S7
     - The memories are clocked from the net that drives the register
       leaf nearest to their pins. That register is now the gated read
       capture, so a memory hung there would see no edge for its first
       read and stop
     - Serious as raised, no design change
     - The flow searches for the leaf from the memory's own ``core_clk``
       net through buffers only and never crosses a gate. The
       specification now says so
     - Flow log of the clock tree step (``FLW-0943``: every memory hung on
       a ``core_clk_regs`` leaf); sign-off timing and bench on the final
       netlist
   * - S8
     - ``busy`` and ``output_outstanding`` were undefined. If the output
       gate closed when the last beat left, ``beat_taken`` would stay set
       and the credits would run past the depth
     - Serious as raised, no design change
     - Both terms are defined in "Clock gating". ``output_outstanding`` is
       set while credits are below the depth, so the edge that clears
       ``beat_taken`` still passes
     - Credit assertion in every bench run; ``make clock-gate``
       (back-pressure at the end of a projection, then a second
       projection)
   * - S9
     - The floorplan table still came from the 1.1 synthesis, which on the
       smaller 1.2 netlist gives about 50% instead of 54%
     - Serious
     - The outline is derived again from the 1.2 synthesis at the RTL
       freeze, by the same scripts
     - ``check_floorplan.py`` in CI and in run 13
   * - S10
     - The size estimate took 2,395 cells off the lanes for 1,540
       multiplexers, and its rows did not add up to its total
     - Minor
     - The estimate is replaced by the measured synthesis at the freeze
     - Size table (``scripts/size_by_unit.py``)
   * - S11
     - The projection figure (143) and the Schedules text (about 133 a
       beam, 141 for the first) disagreed, and the figure had no stated
       start and end
     - Minor
     - The figure is defined at the output port
     - Run ``workload``
   * - S12
     - The interface said a job stops issuing once the FIFO has no free
       entry, while credits count beats still in the pipeline, so output
       comes in bursts with an empty mask even without back-pressure
     - Minor
     - Interface item 7 gives the count of four beats issued and not yet
       sent and the burst pattern
     - Run ``framing`` and ``workload`` (back-pressure), unit bench
       ``tb_stream_out``
   * - S13
     - Lane and FIFO registers sat two gates deep, others one or none,
       with no rule for the clock tree across gate levels, and a gate's
       enable is timed to a clock pin ahead of its registers
     - Serious once measured: run 13's tree delayed every other branch
       to match the two-gate paths (latency 471 ps against 301 in
       release 1.1) and its hold repair doubled
     - Design change at ``8bebd47``: each unit gate moved into its unit
       and clocks only the registers that load on every enabled edge,
       and every group gate takes ``core_clk`` with the unit enable in
       its load term, so no register has two gates in series. The
       clock gate test checks that every gate's clock pin is
       ``core_clk``. Sign-off checks setup and hold of every gate
       enable at SS and FF
     - ``make clock-gate`` (clock pin check and its planted fault);
       the tree's latency, skew and hold buffers before and after are
       in the record of run 16
   * - S14
     - The normalizer's spacing assertion was not stated exactly
     - Minor
     - The specification states the property: no norm exactly two cycles
       after another, which only a faulty sequencer could produce
     - The RTL assertion in every bench run; ``tb_rsqrt`` counts the
       spacings it drives
   * - T1
     - The interface bounds the status copy's age at 9 ring cycles but
       does not say when a core reset may lose an event. A gated send
       register that loses events raised up to 5 ring cycles before the
       reset stays inside that bound
     - Minor
     - Left in the interface as it stands. The specification's rule that
       held data stays stable until the acknowledge is seen catches it,
       and the crossing tests check that rule
     - ``make crossing-reset`` (held-word check)
   * - T2
     - The minimum core reset of 34 cycles is 31.99 ns, 6 ps short of the
       four ring cycles it is meant to span
     - Minor
     - No design change: the derivation needs about 3.3 ring cycles
       (26.4 ns), so the rounding has no effect. The interface's rule of
       at least 4 ``ring_clk`` cycles stands, and the own crossing tests
       hold the core reset for at least 35 cycles
     - ``make crossing-reset``; run ``reset_minimum``

Release 1.3 review
------------------

Release 1.3 is the three-lane derivative. The plan was reviewed before
the specification was changed (L rows), and the changed specification
was worked through again, case by case, by reading it against the
requirements only (M rows).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The turnaround was counted from a chosen read. A Gram-Schmidt pair
       reads ``v_j`` into the hold register one cycle before ``q_i``, and
       the monitor started at the ``q_i`` read, so release 1.2 read 8
       where the count from ``v_j``'s read is 9. At three lanes word 15
       feeds groups 20 and 21, and read again for group 21 it gave 10
       cycles after ``v_j``'s second read and 12 after its first
     - Serious
     - The turnaround is counted from the first read of the last word of
       the formed vector (weight vector, ``v_j``). Word 15 is read once,
       groups 20 and 21 bypass the former register, and ``q_i``'s word 15
       is read before ``v_j``'s ("Last word" under Pipeline). Group 20
       issues with no read and word 15 is read with group 21, so no
       bubble is needed
     - ``make turnaround``: release 1.2 restated as 8 (projection) and 9
       (Gram-Schmidt); the three-lane RTL reads 9 for both in every
       bench run; the planted one-stage fault reads 10 on a
       Gram-Schmidt coefficient and fails
   * - L2
     - Held elements on the basis path: with four vectors interleaved,
       group 2 reads word 2 of ``q_0`` to ``q_3`` in four cycles, so the
       capture holds ``q_3``'s word when group 3 needs positions 1 to 3
       of ``q_0``'s, and a 64-bit held slot has lost element 9
     - Minor
     - Three elements are held for each of the four basis vector slots
       (positions 1 to 3 of the slot's last word), costed under "Three
       lanes"; reading the word again was costed and not taken
     - Unit bench ``tb_beat_former`` (every interleave of up to four
       vectors); bench runs
   * - L3
     - More is visible than the ID register: at four valid vectors the
       output gives three beats 4 cycles apart and then none for 8
       cycles, and with an empty mask a credit returns after 13 cycles
     - Minor
     - The interface restates the output beat pattern and the time a
       beam and an iteration take (rule 7 under Jobs)
     - Bench run ``workload`` (cycles a beam and an iteration)
   * - L4
     - Placed cells were given as about 69,000 from run 13's ratio only
     - Minor
     - "Three lanes" gives 67,200 to 71,400, from the ratios of run 16
       and run 13, until three-lane placement measures it
     - Run 18 placed 67,239 cells (synthesis 62,766)
   * - L5
     - Lane regions sized as in run 15 (density 0.60, margin 1.25) need
       about 125 um of the 76 um band for three lanes, more than the 95
       um under the covariance macros
     - Minor
     - Regions span from under ``wgt1`` to under the basis macro, and are
       taken only if a routed comparison confirms the gain
     - Run 18 (regions weighed at the clock tree, not routed, not taken)
   * - M1
     - A scaling pass splits groups 20 and 21: the word writes of groups
       13 to 15 take the port in group 21's read slot, so group 20 issues
       at 28 and group 21 at 31, and group 20's bypass at 32 takes word
       14 from the capture. Elements 56 to 58 are written back as 60 to
       62, in every vector of every iteration
     - Serious
     - Group 20 of a loop that reads one vector on each path issues
       only when no result write takes the port in the next cycle, so
       group 21 always follows it at once. An RTL assertion stops a
       simulation where group 21 does not follow group 20. The updates
       and the pass-through read word 15 with group 20 through the
       former register
     - Bench runs (every iteration scales, R Q writes every fourth row)
       with the assertion; unit bench ``tb_beat_former`` (stalls between
       groups 20 and 21 of a former loop)
   * - M2
     - The pass-through splits groups 20 and 21 under back-pressure:
       group 20 needs no credit and group 21 does, so with ``out_tready``
       low group 20's bypass takes word 14 and elements 60 to 62 come out
       as 56 to 58, and every later beam of the job as well
     - Serious
     - The pass-through takes the last word through the former, like
       the update loops
     - Bench runs ``review_order`` and ``framing`` (empty mask with
       back-pressure)
   * - M3
     - The turnaround's start was ambiguous: the weight's word 15 is
       read in every coefficient pass and ``v_j``'s in the norm and
       earlier passes, and counted from ``q_i``'s word 15 the figure is 10
     - Minor
     - The read is the first of the formed vector's word 15 in the pass
       that forms the coefficient; the basis operand's earlier read is
       stated as allowed
     - ``make turnaround`` (the monitor starts at that read)
   * - M4
     - The iteration figure added a cycle to each coefficient and
       normalizer wait, which the rule that results and operands are both
       one edge later does not allow (10 cycles too many)
     - Minor
     - 6,897 derived (about 6,900), with port writes moving it a few
       cycles; the bench measures it
     - Bench run ``workload``
   * - M5
     - The former estimate left out the basis held-slot select for the
       former (96 bits at 4:1) and two of the three bypass sources on
       ``x``
     - Minor
     - Estimate raised by 976 cells to 62,604 synthesized; the decision
       does not change
     - Trial synthesis of the three-lane RTL
   * - M6
     - Two release 1.2 baselines (67,840 and 69,070 cells) were both
       called the freeze
     - Minor
     - "Three lanes" names 67,840 as the synthesis of ``8bebd47``, the
       RTL of runs 16 and 17, and takes the decision against it
     - Trial synthesis
   * - M7
     - The bypass path is not the four-lane path: lane 0's ``x``
       multiplexer grows from 4 inputs to about 10, on a path that sets
       the clock (no negative slack shown)
     - Minor (risk)
     - The bypass enters as the last select in front of the operand
       registers; placed timing of the formers and the operand paths is
       read at placement
     - Run 18's placed paths: operand registers +276.5 ps from the
       captures at SS (``runs/excerpts/placed_paths.txt``)
   * - M8
     - The output pattern was off by one: beats leave at ``t``, ``t +
       4``, ``t + 8`` and ``t + 16``, so 7 cycles carry no beat, not 8
     - Minor
     - The specification and the interface give the spacings 4, 4 and 8
     - Bench run ``workload`` (output beat spacing is not checked by the
       bench; the figure is derived)
   * - M9
     - Two wordings failed for some masks: the base from the weight "on
       ``k`` = 0" (mask 0b1010 has no ``k`` = 0), and the spill and slot
       loads without "last operation of the group" (at four vectors the
       first operation would load the spill from a stale lane result)
     - Minor
     - Reworded: the base on the group's first operation, the word slots
       and spill on the group's last operation
     - Bench run ``review_basis`` (masks with gaps); unit bench
       ``tb_result_beat``
