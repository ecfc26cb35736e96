Gulbene-CNB specification
=========================

Gulbene-CNB nulls cross-link interference for a 64-antenna radio unit.
During measurement symbols it receives a 64x64 complex inter-cell
covariance ``R``, tracks up to four aggressor directions by orthogonal
iteration, and projects each receive beam weight vector into the null
space of that subspace. It is one ASAP7 macro, level and top module
``cnb``, timed at 941 ps on ``core_clk`` at the slow corner. Ports,
registers, framing, job order and resets are in the interface
document. This document gives the arithmetic, the algorithms, the
pipeline, and the floorplan and clocking with their main sizes.

Number formats
--------------

- A sample is complex, 16-bit I and 16-bit Q, each Q1.15 two's
  complement (-1 to 1 - 2^-15).
- A product of two samples is kept at full width. Each real product
  is 32 bits. The real and imaginary parts of a complex product are 33
  bits each.
- The sum of the four lane products of one beat is 35 bits a part.
  An accumulation over a vector is 40 bits a part.
- Every result is rounded half-up and saturated to Q1.15. With ``s``
  the rounding position, ``round(x, s) = (x + 2^(s-1)) >> s`` for
  ``s > 0`` (arithmetic shift, so ties go toward plus infinity) and
  ``round(x, 0) = x``. ``sat(x)`` clips to -32768 and 32767. I and Q are
  rounded and saturated separately.
- For complex ``x`` and ``y``: ``x * y`` has real part
  ``xr*yr - xi*yi`` and imaginary part ``xi*yr + xr*yi``;
  ``x * conj(y)`` has ``xr*yr + xi*yi`` and ``xi*yr - xr*yi``.
  Conjugation is done in the combination of products, never by
  negating an operand, so -32768 needs no special case.

Integer values below are the raw two's complement numbers: a Q1.15
sample ``a`` is the integer ``A = a * 2^15``.

Algorithms
----------

Inner product
~~~~~~~~~~~~~

``dot(u, w) = sum over e of w[e] * conj(u[e])``, exact, 40 bits a
part. Its rounded coefficient is ``coef(u, w) = sat(round(dot(u, w), 15))``.
A coefficient counts once in ``COEF_SATURATIONS`` when its I or its Q
part saturated (projection and Gram-Schmidt coefficients alike).

Projection
~~~~~~~~~~

For each beam ``w`` (64 elements) in frame order, with ``M`` the valid
mask of the installed basis ``q_0`` to ``q_3``:

1. ``c_k = coef(q_k, w)`` for each ``k`` in ``M``, ascending.
2. ``out[e] = sat(round(W[e] * 2^15 - sum over k in M of C_k * Q_k[e], 15))``,
   where ``C_k * Q_k[e]`` is the exact complex product. The sum is exact
   (35 bits), so its order does not matter, and there is one rounding
   per element.

With an empty mask, ``out = w``.

Iteration
~~~~~~~~~

An iteration job samples ``D = min(DIMS, 4)``, ``T = max(ITERATIONS, 1)``,
``S = RQ_SHIFT`` and ``RESIDUAL_MIN`` when it starts. The basis memory
has two halves. Each half ``h`` stores four vector slots and, in
flip-flops, a start mask ``start[h]`` (the slot holds a usable start
vector) and a valid mask ``valid[h]`` (the slot is an orthonormal basis
vector). After a core reset both halves have empty masks, the read
half ``cur`` is 0, and projection uses an empty mask. Each of the ``T``
iterations does:

1. Start vectors. For each ``k < D`` with ``start[cur][k]`` = 0, in
   ascending ``k``, slot ``(cur, k)`` is written with the next restart
   pattern, and ``start[cur][k]`` is set.
2. R Q. For each ``k < D`` and row ``r``:
   ``V_k[r] = sat(round(sum over c of R[r][c] * Q_k[c], S))`` (no
   conjugate), with ``q_k`` from half ``cur``. ``v_k`` goes into slot
   ``(nxt, k)``, ``nxt = 1 - cur``. Masks of half ``nxt`` are cleared
   when step 2 starts.
3. Gram-Schmidt, for ``j = 0`` to ``D-1`` on slot ``(nxt, j)``:

   a. ``n0 = real(dot(v_j, v_j))``. If ``n0 = 0`` the slot is left zero,
      ``start`` and ``valid`` stay 0, zero flag ``j`` is set, and ``j``
      is done.
   b. ``v_j = scale(v_j, n0)``. If ``n0 < 4096``, ``v_j`` carries too
      few significant bits to be trusted as a direction: ``start`` bit
      ``j`` is set, weak flag ``j`` is set, ``valid`` bit ``j`` stays 0,
      and ``j`` is done.
   c. If no ``i < j`` has ``valid[nxt][i]`` set, ``valid`` and ``start``
      bits ``j`` are set and ``j`` is done.
   d. ``c_i = coef(q_i, v_j)`` for every ``i < j`` in ``valid[nxt]``,
      all from the same ``v_j`` (classical Gram-Schmidt).
   e. ``v_j[e] = sat(round(V_j[e] * 2^15 - sum over i of C_i * Q_i[e], 15))``.
   f. ``n1 = real(dot(v_j, v_j))``. If ``n1 = 0``: as in a. Otherwise
      ``v_j = scale(v_j, n1)`` and ``start`` bit ``j`` is set. With
      ``lead(n)`` the position of the leading one of ``n`` (step 1 of
      "Normalization"), if ``lead(n0) + lead(n1) < RESIDUAL_MIN`` weak
      flag ``j`` is set and ``valid`` bit ``j`` stays 0, else ``valid``
      bit ``j`` is set.

4. ``cur = nxt``.

When the job's last iteration ends, the projection mask becomes
``valid[cur]`` and projection reads half ``cur``. Zero and weak flags in
``STATUS`` are those of the job's last iteration. A weak vector is left
out of projection and of the orthogonalization of later vectors, but it
is the next iteration's start, so a weak direction can grow back.
The two weak tests keep rounding noise out of the basis. The rounding
of R Q leaves a noise power of about 11 squared LSBs in a vector of
``V``. Below ``n0`` = 4096 the direction is off by more than about 5%.
The residual test must be made on the scale of ``V``, not of the
normalized vector, because normalizing a small ``V`` scales its noise up
with it. The residual's squared norm on that scale is ``n1 * n0 / 2^30``,
and the leading-one positions bound it within a factor of four, so the
reset value of 38 asks for a residual of at least 256 squared LSBs,
about 23 times the noise. Without the ``n0`` factor, a rank-one
covariance at the reset configuration left slots 1 to 3 valid, with
pairwise overlaps up to 0.88, and nulled the aggressor to only 2.3%
(model run, reset configuration). A
zero vector is restarted with a fresh pattern at the next iteration,
so a quiet covariance never leaves the basis stuck.

Slots ``k >= D`` of half ``nxt`` are not written and their mask bits
are 0. Raising ``DIMS`` between jobs therefore starts the added slots
from restart patterns.

Normalization
~~~~~~~~~~~~~

``scale(v, n)`` for ``n > 0`` (40 bits, unsigned):

1. ``p`` is the position of the leading one of ``n`` (0 to 39),
   ``h = p >> 1`` and ``x = p & 1``. ``m = n << (39 - p)`` has its leading
   one at bit 39.
2. The seed table is indexed by ``{x, m[38:34]}`` (64 entries):
   ``seed[i] = min(65535, floor(65536 / sqrt(t) + 1/2))`` with
   ``t = (1 + (m[38:34] + 1/2) / 32) * 2^x``. It is computed once by the
   generator in the model folder and committed as a generated RTL table.
3. Newton step, all unsigned integers, ``Y0 = seed``, ``Tm = m[39:24]``:

   - ``A = (Y0 * Y0) >> 16``
   - ``B = (Tm * A) >> (15 - x)``
   - ``C = max(0, 196608 - B)``
   - ``Y1 = (Y0 * C) >> 18``
   - ``G = min(Y1, 32767)``, the scale mantissa in Q1.15

4. Each element: ``v[e] = sat(round(V[e] * G, h))``, I and Q alike.

The mantissa ``G`` approximates ``2^15 / sqrt(t)`` and the shift ``h``
takes out the even power of two, so ``|v|`` comes out close to 1 (within
about 2^-12 after the one Newton step).

``Y0`` depends only on the table index, so ``A`` is tabulated with the
seed and the step has two multiplications. Both are made on one 16 x 18
multiplier with a carry-save product register, ``Tm * A`` in the
normalizer's third stage and ``Y0 * C`` in its fifth. The operand
registers take ``A`` and ``Tm`` at the end of the second stage and
``Y0`` and ``C`` at the end of the fourth. A norm taken two cycles after
another would need the multiplier in the same cycle as the earlier one,
so the normalizer must not be given one. A norm is the sum of 16
beats, and the sequencer issues the next norm only after the scale of
the last one is registered at the lanes, so norms arrive at least 16
cycles apart. The RTL asserts the one property the multiplier needs:
no norm arrives exactly two cycles after another. Only a faulty
sequencer could break it.

Restart patterns
~~~~~~~~~~~~~~~~

A restart pattern is a dense vector with entries ``+1/8`` or ``-1/8``
on I (4096 or -4096) and 0 on Q, so its norm is exactly 1. Its signs
come from a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11
(``bit = l[15] ^ l[13] ^ l[12] ^ l[10]``, ``l = {l[14:0], bit}``),
loaded with 0xACE1 by a core reset. For each element ``e`` = 0 to 63 of
the pattern, the LFSR steps once and the element is -4096 if the new
``l[0]`` is 1 and 4096 otherwise. Each pattern takes the next 64 steps,
so every restart gets a new pattern. The LFSR steps only when a pattern
is written.

Pipeline
--------

Four lanes take element ``l`` of each beat. The sequencer issues one
operation a cycle, each with one read of the basis memory and one read
of either a covariance bank or a weight buffer. The stages are counted
as clock edges from the edge on which the memory samples the address:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Memory samples the address (from the sequencer's issue register)
   * - 1
     - Read data captured beside the memory pins
   * - 2
     - Bank and source mux, then operand registers ``x`` and ``y`` and the
       base register at each lane
   * - 3
     - Four 16x16 products
   * - 4
     - Complex product, 33 bits a part
   * - 5
     - Lane sum (35 bits) and, in each lane, the update sum
   * - 6
     - Accumulator (40 bits, clear and hold); in each lane the update
       result rounded and saturated
   * - 7
     - Accumulator rounded at ``s`` and saturated; lane results as a beat
   * - 8
     - Coefficient registered at each lane, or R Q element collected

The accumulator is a single-cycle path: a 40-bit complex add of the
lane sum to its own output, or a load of the lane sum when the
operation starts a vector, or a hold. Its adder is a parallel-prefix
adder written in the RTL.

Lane multiplier. Each lane's complex product takes two stages. The
first forms the four 16x16 partial product arrays and compresses them
to carry-save rows, which are registered at edge 3 (254 flip-flops a
lane). The second adds the rows into the 33-bit real and imaginary
parts, registered at edge 4, which feed the lane sum. In release 1.1's
sign-off timing at SS, paths into the carry-save rows had 70.9 to
97.5 ps of slack in the four lanes, too little for a 33-bit carry
propagate add before the register. Paths from the rows to the product
registers and from those to the lane sum had at least 223 ps, but each
is longer than half the cycle, so the two cannot share one stage. Both
registers therefore stay.

Operand sources:

- ``x``: covariance bank (R Q), weight buffer (projection
  coefficients), basis (updates, scaling, norms), or the lane's hold
  register (Gram-Schmidt coefficients, which need ``v_j`` and ``q_i``
  from the same single-port memory).
- ``y``: basis (with or without conjugate), a coefficient ``c_k`` of the
  lane's coefficient registers, the scale ``(G, 0)``, or zero.
- base: weight buffer (projection) or basis (Gram-Schmidt update),
  shifted left 15 bits at stage 5. Scaling uses a base of zero and adds
  the product instead of subtracting it.

Coefficient turnaround. The turnaround is counted from the edge on
which the memory samples the address of the first read of the last
word of the vector whose coefficient is formed (edge 0) to the edge on
which the rounded coefficient is registered at the lanes' update
multipliers. That vector is the weight vector in a projection and
``v_j`` in Gram-Schmidt. The finished basis vector that it is
projected on (``q_k`` or ``q_i``) is not written in that phase and may
be read earlier. A projection coefficient reads both words in one
operation and arrives at edge 8. A Gram-Schmidt pair reads ``v_j``'s
last beat into the hold register one cycle before ``q_i``'s, so its
coefficient arrives at edge 9. The requirement is at most 9, so
Gram-Schmidt has no spare stage. The bench runs measure both kinds
with the turnaround monitor (``make turnaround``, 8 and 9 cycles in
every run). The RTL assertion counts from the operation's last issue
(``q_i``'s read in Gram-Schmidt), so it reads 8 for both kinds and
bounds only the pipeline behind the issue register.

Normalizer turnaround. The scale path (accumulator, leading-one
position, seed and its tabulated square, the two products of the Newton
step on the one multiplier, clip, broadcast) has its own bound of 14
cycles from the memory read of the last beat, asserted the same way.
The scale arrives after 13 cycles. The scale is not a rounded inner
product, so the 9-cycle bound does not apply to it. At four dimensions
the normalizer runs at most seven times an iteration (``n0`` of every
vector and ``n1`` of the last three), so each cycle of its latency costs
an iteration at most seven cycles. One iteration takes 5,152 cycles
against the target of 5,600.

Basis port. The basis memory has one port. A write of a result beat
takes the port in the cycle after the beat is ready, and the sequencer
issues no basis read in that cycle. A phase that reads what an earlier
phase wrote starts only when that phase's writes have landed.

Output flow control. The output FIFO has 4 entries, the port register
and three store entries behind it. The sequencer keeps a credit count,
takes a credit for every output beat it issues and gets it back when a
beat leaves on the output stream. It issues the first operation of an
output beat only while it holds a credit, so no stall signal goes back
into the pipeline.

The depth follows from the credit round trip. An output beat takes
``V`` operations in a row, one for each valid basis vector, or one
when the mask is empty and the weights pass through. Counted from the
edge ``n`` on which the beat's first operation enters the issue register
and takes its credit, with ``out_tready`` high:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``n + V - 1``
     - Last operation of the beat enters the issue register
   * - ``n + V + 7``
     - Beat registered in the result beat register
   * - ``n + V + 8``
     - Beat loaded into the FIFO's head register
   * - ``n + V + 9``
     - Beat leaves on the output stream, ``beat_taken`` registered
   * - ``n + V + 10``
     - Credit back in the count
   * - ``n + V + 11``
     - Earliest edge on which the credit is taken again

A credit therefore returns after ``V + 11`` cycles, and the sequencer
never waits for one if the FIFO has at least ``ceil((V + 11) / V)``
entries. Four valid vectors set the projection time. They give one
beat every 4 cycles and a round trip of 15 cycles, which needs 4
entries, so the workload bench keeps its 143 cycles a beam. With 3
entries the sequencer would issue 3 beats every 15 cycles instead of
one every 4, and a beam would take 158 cycles, 2 below the target of
160. With 2 entries it would take 192.

Fewer valid vectors issue beats faster than their credits return, so
their update phase runs at 4 beats every ``V + 11`` cycles. A
pass-through beam issues one operation a beat and takes 48 cycles
instead of 16. With one to three valid vectors, both the coefficient
and the update phase stay shorter than with four, so four valid vectors
remain the longest beam. Iteration jobs send no output beats, and their
5,152 cycles do not depend on the depth.

Schedules
~~~~~~~~~

These are the sequencer's loops. Cycle counts are for four lanes and
four valid dimensions.

- Projection beam: 4 x 16 coefficient operations (``x`` weight, ``y``
  conjugated basis), then, once ``c_3`` is at the lanes, 16 x 4 update
  operations (``x`` basis ``q_k``, ``y`` = ``c_k``, base from the weight
  buffer on ``k = 0``).

The projection figure is counted at the output port: from the edge on
which the previous beam's last beat leaves (or, for a subband's first
beam, the later of that edge and the edge on which the subband's last
weight beat is accepted) to the edge on which this beam's last beat
leaves. The locked workload gives at most 143 cycles at four valid
vectors.
- R Q: ``k`` outer, row ``r``, beat ``b`` inner, one operation each
  (``x`` covariance word ``16r + b``, ``y`` basis ``q_k`` beat ``b``). A
  beat of ``v_k`` (four rows) is written every 64 cycles: 4,096
  operations and 64 writes.
- Gram-Schmidt vector ``j``: norm (16 operations), scale (16 reads and
  16 writes), for each valid ``i < j`` a coefficient (16 pairs of reads:
  ``v_j`` beat into the hold register, then ``q_i`` beat), update (for
  each beat, ``v_j`` into the base, then ``q_i`` for each valid ``i``;
  one write), norm, scale. About 920 cycles for four vectors with
  pipeline drains.

Memories
--------

All seven memories are ``fakeram_256x128``: 256 words of 128 bits, one
read-write port, read data 218 ps after the clock (typical view only).

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Word
   * - ``cov0`` to ``cov3``
     - Covariance, 4,096 elements
     - Matrix word ``n = 16 r + b`` in bank ``n mod 4`` at address ``n div 4``
   * - ``basis``
     - Two halves of four vectors
     - Address ``64 h + 16 k + b``; words 128 to 255 unused
   * - ``wgt0``, ``wgt1``
     - One subband each
     - Address ``16 beam + b``

Consecutive words of a row lie in different banks, so each bank is
enabled in one cycle of four during R Q.

Each macro's read data is captured at edge 1 in a 128-bit register
beside its pins. The register is clocked through a gate of its own that
opens at edge 1 of each read, in reset and in scan shift, so the capture
holds between reads with no multiplexer on its input.

Clock gating
------------

A register group that loads under an enable is clocked through a gate
of its own instead of holding its value with a multiplexer on every
bit. The gate passes an edge only in the cycles where the group loads,
and the flip-flops' D inputs take the new value directly. Every gate is
a ``cnb_clock_gate`` instance, one ``ICGx1`` cell, and follows these
rules:

- The enable is the group's load term or the synchronized reset of its
  domain (``reset`` inside a unit, ``core_reset`` at the top), so gated
  flip-flops see clock edges during reset. A gated register with a
  synchronous reset keeps it.
- The test enable is ``scan_en``, which opens every gate during scan
  shift. A unit that contains gates has a ``test_enable`` input, tied
  to ``scan_en`` in ``cnb``.
- A gate clocks exactly one group. It is named ``u_<group>_clock_gate``,
  or ``g_<group>[k].u_clock_gate`` in an array, and its enable is a
  signal named ``<group>_clock_enable``.

A gated register without a reset takes whatever its D input carries
while the reset is asserted. No such register may be read before its first
load after a reset, so that value is never seen.

Unit gates
~~~~~~~~~~

Three unit enables, present since release 1.0, stop whole units while
the block is idle. The sequencer's ``busy`` is set when a job starts and
cleared when the job's last operation has left the eight stages of the
operation pipeline and its result writes have landed. Every norm of a
job is followed by the scaling operations that use its scale, so the
normalizer is empty before ``busy`` falls. ``output_outstanding`` is set
while the credit count is below the FIFO depth. A credit returns one
edge after ``beat_taken`` is registered, so the output FIFO's clock still
passes the edge that clears ``beat_taken`` after the last beat leaves.

Each enable is formed in ``cnb`` with ``core_reset`` ORed in and goes to
its unit as ``clock_enable``. Inside the unit, a gate named
``u_clock_gate`` clocks the registers that load on every enabled edge,
and every group gate of the unit takes the free-running ``core_clk``
with ``clock_enable`` ANDed into its load term. No register therefore
has two gates in series on its clock path. In release 1.2's first
layout the unit gate drove the group gates, and the tree's latency at
the registers rose from 301 ps (release 1.1) to 471 ps, because the
tree builder delayed every other branch to match the paths through two
gates (65 delay buffers, 18 buffer levels to the ungated registers).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``clock_enable``
     - Unit gate clocks
   * - Lane ``i`` (``g_lane[i].u_lane``)
     - ``busy``
     - Control and base pipelines, rounding shifts, multiplier stages
   * - Normalizer (``u_rsqrt``)
     - ``busy``
     - Every stage after the first
   * - Output FIFO (``u_stream_out``)
     - ``busy``, or an issued beat not yet sent (``output_outstanding``)
     - Head register, pointers, count, ``beat_taken``

Group gates
~~~~~~~~~~~

Each group gate sits in the unit that holds its registers and takes
``core_clk``. Every load term below is ORed with the unit's ``reset``.
In a lane, the normalizer and the output FIFO, the load term is also
ANDed with the unit's ``clock_enable``, so a group gate passes an edge
only where the unit gate would.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Load term
   * - Lane ``g_coef[k].u_clock_gate``, ``k`` = 0 to 3
     - Coefficient ``k`` (``g_coef[k].coefficient``)
     - ``coef_load`` and ``coef_load_index`` = ``k``
   * - Lane ``u_scale_clock_gate``
     - ``mantissa``, ``shift``
     - ``scale_load``
   * - Lane ``u_hold_clock_gate``
     - ``hold``
     - ``valid`` and ``hold_load``
   * - Lane ``u_operand_clock_gate``
     - ``x``, ``y``, ``conj_operand``, ``base_stage2``, ``round_stage2``
     - ``valid``
   * - Lane ``u_sum_clock_gate``
     - ``sum_re``, ``sum_im``
     - ``valid_stage[2]``
   * - Lane ``u_result_clock_gate``
     - ``result``
     - ``valid_stage[3]`` and ``last_stage[3]``
   * - Output FIFO ``g_entry[k].u_clock_gate``
     - Store entry ``k``
     - ``beat_valid`` and write pointer = ``k``
   * - Covariance store ``g_bank[i].u_capture_clock_gate``
     - Read capture of bank ``i``
     - The bank's ``read_sampled``
   * - Weight store ``g_buffer[i].u_capture_clock_gate``
     - Read capture of buffer ``i``
     - The buffer's ``read_sampled``
   * - Basis store ``u_capture_clock_gate``
     - Read capture
     - ``read_sampled``
   * - Result beat ``g_slot[i].u_clock_gate``
     - Beat slot ``i`` (32 bits)
     - ``lane_load``, the slot's element load, or ``pattern_load``
   * - Coefficient rounding ``u_value_clock_gate``
     - ``value``, ``saturated``
     - ``load``
   * - Normalizer ``u_input_clock_gate``
     - First stage (``norm_1``, ``position_1``, ``zeros_1``, ``zero_1``)
     - ``in_valid``

Registers that load on every edge, such as the lanes' control and base
pipelines and the multiplier's stage registers, are not gated. The
rounding stage's ``norm_lead`` (6 bits) is too narrow to pay for a gate
and keeps its multiplexers.

A FIFO entry's load term leaves out ``out_tready``. Entry ``k`` loads
every beat that arrives while the write pointer is ``k``. When such a
beat goes straight to the head register instead, the pointer does not
move and the entry is not in use, so its new contents are never read.

In a lane, the coefficient broadcast into the coefficient registers and
the operand registers are on paths that set the clock period. Their D
inputs lose the hold multiplexer, and their enables are decoded from
registers in a few gates, so gating shortens these paths.

Registers kept on multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing registers of ``cnb_regs`` are never gated: ``status_copy_q``,
``status_send_q``, ``config_send_q`` and the core's configuration copy
(``cfg_dims``, ``cfg_iterations``, ``cfg_rq_shift``, ``cfg_residual_min``).
Their resets do not fit the enable rule:

- ``status_copy_q`` is cleared by either domain's reset. A gate enabled
  by its load or the ring reset would pass no edge during a core reset
  alone and leave the ring's status copy uncleared.
- ``status_send_q`` is held through a core reset. A gate enabled by its
  load or the core reset would clock it during that reset, and the
  flip-flops would load a torn snapshot into a transfer that the
  crossing constraints treat as held.
- ``config_send_q`` is the same case in the other direction, held
  through a ring reset. The core's configuration copy, which captures
  it, stays on its multiplexer as well.

The output FIFO's head register (``head_valid_q``, ``head_data_q``,
``head_last_q``), its pointers and its count also stay on multiplexers.
Their loads depend on ``out_tready``, which arrives 470 ps after the
clock and gave the worst setup path of release 1.1 (+24.9 ps at SS,
into the head register). A gate's enable is timed to the gate's own
clock pin, which is a tree branch ahead of the flip-flops it clocks,
so moving that decision onto a gate would take the branch delay off
this path.

Size
----

The requirements estimate about 50,000 placed cells. Release 1.1
synthesized to 85,576 standard cells at four lanes and placed 90,328
once scan, the clock tree, hold buffers and timing repair were added.
Release 1.2 keeps the function and the clock and takes cells out where
the census of release 1.1 found them (runs/r10_census.rst): hold
multiplexers in front of enabled registers, the output FIFO's sixteen
entries, and the normalizer's second multiplier. The planned size is
the measured one, never a padded or cut figure, and the sign-off limits
cap the count at 100,000 as a ceiling.

Standard cells by unit, from the flow's synthesis statistics
(``scripts/size_by_unit.py``). The first estimate was made before any
RTL existed. The release 1.2 estimate starts from release 1.1's
synthesis and takes off what each change measured on its own unit,
one cell for each hold multiplexer removed. The last column is the
synthesis of the release 1.2 freeze, which also maps the units with
slack for area.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - 1.1 synthesized
     - 1.2 estimate
     - 1.2 synthesized
   * - Lanes, four
     - 22,000
     - 53,795
     - 52,300
     - 51,658 (12,814 to 12,977 each)
   * - Output FIFO (``u_stream_out``)
     - 2,000
     - 9,271
     - 1,800
     - 1,870
   * - Normalizer (``u_rsqrt``)
     - 3,500
     - 6,801
     - 4,800
     - 3,070
   * - Lane sum, accumulator, rounding
     - 1,500
     - 4,944
     - 4,900
     - 4,871
   * - Stream input, weight and basis stores, result beat
     - 2,500
     - 3,683
     - 3,200
     - 2,075
   * - Covariance capture and bank mux
     - 2,000
     - 2,784
     - 2,300
     - 1,652
   * - Sequencer
     - 2,000
     - 2,219
     - 2,200
     - 2,239
   * - Register ring, node and reset synchronizers
     - 1,500
     - 2,051
     - 2,050
     - 1,607
   * - Clock gates and top-level buffers
     - 0
     - 28
     - 80
     - 28
   * - Total
     - 37,000
     - 85,576
     - 73,600
     - 69,070

Group gates are counted in the units that hold them. Scan, the clock
tree, hold buffers and timing repair bring the routed layout of run 13
to 78,799 placed cells (90,328 in release 1.1), before its hold ECO.

The lanes stay the largest unit, and each lane's complex multiplier
(about 7,100 cells) is most of it. What limits a further cut:

- The multiplier's carry-save stage registers are needed by placed
  timing (see "Lane multiplier" under Pipeline).
- The coefficient, operand and update registers are the lane's
  function. With hold multiplexers gone, a lane holds no cell that a
  narrower datapath or another stage boundary could remove without
  changing results or the clock.
- Three lanes do not reach the estimate either ("Three lanes" below).

Three lanes
~~~~~~~~~~~

The requirements accept 3 to 6 lanes (``LANES``) and set the cycle
targets at four. We costed three lanes against the present RTL, which
accepts only ``LANES`` = 4 and stops elaboration otherwise. The memories
keep their words of four elements, so a vector of 64 elements becomes
22 groups of three instead of 16 beats, and the last group holds
element 63 alone. Group ``g`` starts at element ``3g``, at word offsets
0, 3, 2 and 1 in turn, so two groups in four take their elements from
two words. A beat former regroups the elements on each path between a
store and the lanes:

.. list-table::
   :header-rows: 1

   * - Path
     - Beat former
   * - Covariance and weight reads
     - Behind the read capture and bank select (edge 1). It holds
       elements 2 and 3 of the previous word (64 bits), selects one of
       four element positions for each lane, fills zeros past element
       63, and registers the group at edge 2.
   * - Basis read
     - As for the covariance, but with held elements for each of four
       vectors (4 x 64 bits). The update and coefficient loops interleave
       up to four vectors on the one port (``q_0`` to ``q_3`` in a
       projection update, ``v_j`` and up to three ``q_i`` in
       Gram-Schmidt).
   * - Basis write-back and output
     - Between the lanes' results (edge 6) and the result beat register
       (edge 7). Each slot of the beat takes one of the three lanes, and
       elements past the end of a word wait in a 64-bit spill register
       for the next word. A word is complete on 16 of the 22 groups. It
       is written to the basis port (scale and update) and sent as one
       128-bit output beat, so the output FIFO and port do not change.
       The sequencer takes write slots and output credits for each
       completed word instead of each operation.
   * - R Q results
     - None. The elements of ``V`` are collected one at a time into the
       result beat, as at four lanes.

The operand registers are on paths that set the clock period (see
"Group gates"), so the former's select cannot join the bank and source
multiplexers in front of them and needs a register stage of its own.
Every result of a read then lands one edge later:

.. list-table::
   :header-rows: 1

   * - Edge
     - Four lanes
     - Three lanes
   * - 0
     - Memory samples the address of the last beat
     - Memory samples the address of the last group's word
   * - 1
     - Read data captured
     - Read data captured
   * - 2
     - Operand registers
     - Beat former register
   * - 3
     - Carry-save rows
     - Operand registers
   * - 4
     - Complex product
     - Carry-save rows
   * - 5
     - Lane sum
     - Complex product
   * - 6
     - Accumulator
     - Lane sum of three products
   * - 7
     - Rounded coefficient
     - Accumulator
   * - 8
     - Coefficient registered at the lanes
     - Rounded coefficient
   * - 9
     -
     - Coefficient registered at the lanes

The coefficient turnaround becomes 9 cycles. That meets the bound of
9 but spends the spare stage, which is then no longer available to
placed timing. The last group of a vector needs no new word, because
word 15 was read for elements 60 to 62. The sequencer must read word 15
again for that group, in a cycle where the port would otherwise be
idle. Counted from the first read of word 15, the turnaround would be
10. The normalizer's scale arrives after 14 cycles, which is exactly its
own bound.

The cycle counts follow the schedules. Lane operations scale with the
groups (22 instead of 16 a vector). Port writes stay at 16 a vector,
because a result word and a restart pattern are still four elements.
The other cycles (port writes, job start, waits, drains and the
interrupt) stay, except that each wait for a read's result takes one
more cycle. At four lanes and four dimensions an iteration has 4,096
R Q operations and 560 Gram-Schmidt operations (seven norms and seven
scales of 16, 192 coefficient and 144 update operations). The sign-off goals multiply the
bench figure by ``LANES`` / 4 and hold it to 160 and 5,600, so at three
lanes the bench may read at most 213 and 7,466 cycles (159.75 and
5,599.5 after scaling).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes, locked bench (11 runs)
     - Three lanes, derived
     - Three-lane limit
   * - Projection, one beam, four valid vectors
     - 143 = 128 operations (4 x 16 + 16 x 4) + 15 other cycles
     - 176 operations (4 x 22 + 22 x 4) + 15 + 2 = 193
     - 213
   * - One iteration, four dimensions
     - 5,152 = 4,656 operations + 496 other cycles
     - 4,656 x 22 / 16 = 6,402 operations + 496 + 21 = 6,919
     - 7,466
   * - Coefficient turnaround
     - 8
     - 9
     - 9

The two extra projection cycles are the wait for ``c_3`` and the
pipeline to the output port. The extra 21 iteration cycles are the
seven normalizer waits, the three coefficient waits and the 11 drains
of the pipeline and its writes (before each norm and coefficient phase
and at the end of the iteration). At four valid vectors a word
completes at most once every 4 cycles and a credit returns after
``V + 12`` = 16 cycles, so the FIFO's 4 entries still suffice.

The cell count starts from the flow's synthesis of commit ``8bebd47``
(67,840 cells, after the release 1.2 freeze, with one gate level on
every clock path):

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Source
   * - Four lanes, synthesized
     - 67,840
     - Synthesis of ``8bebd47``
   * - One lane less
     - -12,608
     - Mean of the four lanes (12,731, 12,941, 11,893 and 12,867)
   * - Lane sum
     - -220
     - A 3:2 row replaces the two full-adder rows of each 4:2
       compressor (221 cells each)
   * - Three lanes before the beat former
     - 55,012
     -
   * - Beat former
     - +5,464
     - Estimate below
   * - Three lanes, synthesized
     - 60,476
     -
   * - Three lanes, placed
     - about 69,000
     - Ratio of run 13, 78,799 placed to 69,070 synthesized (1.14)

The former is estimated from rates in the same synthesis. A register
bit costs 2 cells (the basis read capture is 129 flip-flops and 131
inverters). A 4:1 select costs 7.5 cells a bit (the covariance bank
select maps its 128 bits to 964 NOR2 and OAI21 cells). A zero fill costs
1 cell a bit.

.. list-table::
   :header-rows: 1

   * - Part
     - Bits
     - Cells
   * - Held elements (covariance 64, weight 64, basis 4 x 64)
     - 384 register
     - 768
   * - Former registers at edge 2, three paths of three lanes
     - 288 register
     - 576
   * - Element select for each lane, three paths
     - 288 at 4:1
     - 2,160
   * - Basis held-vector select
     - 64 at 4:1
     - 480
   * - Zero fill of lanes 1 and 2, three paths
     - 192
     - 192
   * - Write spill register
     - 64 register
     - 128
   * - Result slot select, one of three lanes or the spill
     - 128 at 4:1
     - 960
   * - Group and word counts in the sequencer (allowance)
     -
     - 200
   * - Total
     -
     - 5,464

Three lanes would meet both cycle targets with about the margins of four
lanes (193 x 3 / 4 = 144.75 against 160, 6,919 x 3 / 4 = 5,189 against
5,600), and the turnaround only at its bound. They would save about
7,400 synthesized cells (11%) and still place about 69,000. Even without
the former, three lanes place about 62,800 (55,012 x 1.14). Placing
50,000 cells needs about 43,800 synthesized, which neither lane count
approaches. We therefore keep four lanes. Three lanes would not reach the
estimate, and the saving would cost the turnaround's spare stage, a new
unit on the paths that set the clock, and a three-lane form of every
sequencer loop. None of these figures is measured, since no three-lane
RTL exists.

Floorplan
---------

The block is one flat level. The macro row stands along the north
edge, the lanes below it, the output stage at the east edge above the
keep-out and the stream inputs at the west edge.

::

   north: clocks, resets, ring, scan (over the channels and the northeast corner)
   +-------------------------------------------------------------------+
   | wgt0 >|ch|< wgt1 cov0 >|ch|< cov1 cov2 >|ch|< cov3 basis >|  ring, |
   |        macro row, 84 um, flush with the core's top edge  | regs   |
   |-------------------------------------------------------------------|
   | cov_*, wgt_* in   lanes 0 to 3, lane sum, accumulator,            |
   | (west)            normalizer, sequencer                +----------+ out_* (east,
   |                                                       | keep-out |  above 40 um)
   +-------------------------------------------------------+----------+

Utilization is defined once: the standard-cell area of the synthesized
netlist with every flip-flop counted as its scan flip-flop, plus the
macro area, over the core area less the keep-out. The starting value is
54%. The outline is set at each RTL freeze by ``flow/floorplan.py``
from that synthesis. Release 1.2 is frozen at commit ``2156d88`` (RTL)
and its flow settings at ``2043d34``, whose synthesis gives:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.2
     - Release 1.1
     - Derivation
   * - Standard cells, with scan
     - 8,746 um2
     - 10,927 um2
     - 8,305 um2 synthesized, plus 441 um2 for 6,049 scan flip-flops
   * - Macros
     - 9,831 um2
     - 9,831 um2
     - 7 x 16.72 x 84.0 um
   * - Core less keep-out
     - 34,402 um2
     - 38,442 um2
     - (8,746 + 9,831) / 0.54
   * - Keep-out inside the core
     - 1,515 um2
     - 1,515 um2
     - The 40 x 40 um die corner less the die-to-core margin
   * - Core
     - 214.9 x 167.2 um
     - 227.3 x 175.8 um
     - 35,917 um2 at an aspect of 1.29
   * - Die
     - 217.0 x 169.3 um
     - 229.4 x 178.0 um
     - Core and a margin of 1.08 um
   * - Macro row
     - 159.1 um
     - 159.1 um
     - 7 x 16.72 um of macros and 3 channels of 14.0 um
   * - Northeast corner
     - 55.7 um wide
     - 68.2 um wide
     - Core width less the macro row, for the ring node and registers
   * - Lane band
     - 83.2 um tall
     - 91.8 um tall
     - Core height less the 84 um macro row

Rows and placement stop 12 rows (3.24 um) short of the keep-out, since
global placement lets cells overlap a blockage's edge until they are
legalized.

The lanes are not fenced. Release 1.1 placed each lane as two groups,
its multipliers near the memory stores and its update logic around the
lane sum. A region for each lane made every lane one group but added 4%
of wire, because the lanes are over half of the cell area and the rest
of the logic was pushed around them (run 11), so the placer keeps the
grouping that the data flow gives.

Each facing pair of macros shares one 14 um channel, which leaves room for the
read capture registers of both macros (256 flip-flops) and the hold
buffers of their inputs, about five for each of 139 input pins. The
basis macro is mirrored so that its pins face the northeast corner.
Both orientations keep the read data pins on the lower half of the pin
edge, nearest the lanes.

The keep-out is the 40 x 40 um square at the die's southeast corner.
Its row segments are cut before taps and the power grid are built, so
it holds no cell, tap, rail or via. M1 to M4 carry a routing blockage
there. No pin is placed on the east edge below 42 um.

Power grid. M1 and M2 carry the followpin rails, M5 and M6 the straps,
M7 light straps, and M8 and M9 the supply, with the block's supply pins
on M9. M5 straps over each macro reach its M4 supply pins. Signals use
M1 to M7.

Port budgets. Of the 941 ps period, 30 ps go to uncertainty. An input
stream with 380 ps outside leaves about 530 ps for the input buffer,
the wire to the first register and its setup. The output stream with
470 ps outside leaves about 440 ps for the clock-to-output of the last
register and the wire to the east edge. Both count from the mean clock
arrival at the port registers, so port registers should sit near that
arrival.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - ``core_clk``
     - ``core_clk``
     - 941 ps
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 8 ns, asynchronous
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates on cells and nets, and 10% on the memories, which have only a
typical view.

Clock gates are described under "Clock gating".

The clock tree is built from LVT buffers, with its wires estimated on
M5. The memories' clock pins are taken off ``core_clk`` before the tree
is built, since the tree builder would give them a branch of their own,
clocked well ahead of the registers. Afterwards each memory gets a
leaf buffer of its own, driven from the net that drives the register
leaf nearest to its pin, and the buffer is placed beside the pin. The
search starts at the memory's own ``core_clk`` net and passes only
through the tree's buffers, never through a clock gate, so no memory
is clocked behind a gate. A gate's clock pin does not count as a
register leaf. The nearest such leaf is not the gated read capture's,
which can lie a few micrometres farther from the pin. Memories are then
clocked at the registers' depth, and no register leaf carries a
memory's 25 fF clock pin. The limit on clock pin slew is 60 ps at TT.

The tree builder places its branch buffers where the tree's geometry
puts them, and detailed placement then moves those that land on a
macro to the nearest free site. The macro row is crossed by the
register tree's upper branches, and when the tree builder moved their
buffers out of the row itself, nine of them ended in one channel, up to
135 um from the leaves they drive (release 1.2's first layout).

Crossings
~~~~~~~~~

Only two kinds of signal cross between the clocks:

- Configuration (ring to core) and status (core to ring), each as
  held data qualified by a four-phase request and acknowledge handshake
  whose request and acknowledge go through ``cnb_sync`` (two flip-flops).
  The held data is stable from before the request is raised until the
  acknowledge is seen.
- Each domain's internal reset, synchronized into the other by
  ``cnb_sync``, which clears that side of both handshakes.

Resets
~~~~~~

Each reset pin goes through ``cnb_reset_sync``, two flip-flops of its own
clock without asynchronous set or clear, so assertion and release are
both synchronous and no running flip-flop sees the pin change between
edges. All other flip-flops have a synchronous reset, as ASAP7 has no
scan flip-flop with an asynchronous one.

Minimum reset length, worked for a reset of the ring side alone
(the longer case):

- ring side: 2 ``ring_clk`` edges to enter reset (16 ns);
- core side: the ring's internal reset, once asserted, reaches the
  core's handshake through 2 ``core_clk`` edges (2 ns), well inside the
  ring reset.
- The ring domain must stay in reset long enough for the core to see
  it: one ``ring_clk`` cycle of internal reset is at least 8 ns, against
  2.1 ns needed.

For a core reset alone, the core enters reset after 2 ``core_clk`` edges
and the ring side sees it after 2 more ``ring_clk`` edges. A pulse of the
internal core reset must be wide enough for a ``ring_clk`` flip-flop to
sample it, that is longer than one ``ring_clk`` period (8 ns) plus its
setup. The pin must therefore be held for the 2 synchronizer edges plus
one ring period plus the ring synchronizer's first stage, about 3.3
ring cycles. We round this up to 4 ``ring_clk`` cycles (32 ns, 34
``core_clk`` cycles) for either reset, and to at least 32 ``core_clk``
cycles, which also clears every pipeline stage (the deepest,
normalizer included, is 14 stages). Both resets together need no more.

Modes
~~~~~

``func`` has ``scan_en`` and ``scan_mode`` at 0. ``shift`` has both at 1
and both clocks at 10 ns. Scan is full scan except the reset
synchronizers: 16 chains on ``core_clk`` and one on ``ring_clk``.
Each chain takes a vertical stripe of its clock's flip-flops after the
first global placement. Once the clock tree is built, each chain is
reordered leaf by leaf, keeping its flip-flops and the sweep of its
stripe, so that neighbours on a chain mostly share a leaf. A shift path
between two leaves of different depth needs hold buffers for their
skew, and with the gated branches most of them did.
