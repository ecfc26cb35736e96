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
       residual at the scale of that vector; a weak vector leaves the
       mask but stays the next start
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
     - ``RESIDUAL_MIN`` is a bound on the sum of the leading-one positions
       of the norms before and after orthogonalization (reset 38)
     - Model self-test (muted antenna case at the reset configuration);
       run ``review_basis`` (rank two)
   * - N2
     - The status copy cannot be at most 6 ``ring_clk`` cycles old with a
       four-phase handshake through two-flop synchronizers (about 8.7 at
       worst)
     - Minor
     - The interface states at most 9 cycles
     - Unit bench ``tb_ring`` (age and refresh period)
