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
- The sum of the three lane products of one group is 35 bits a part.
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
      bits ``j`` are set, the grades of slot ``j`` are
      ``span[j] = min(lead(n0), 30)`` and ``skew[j] = 30``, and ``j`` is
      done.
   d. ``c_i = coef(q_i, v_j)`` for every ``i < j`` in ``valid[nxt]``,
      all from the same ``v_j`` (classical Gram-Schmidt).
   e. ``v_j[e] = sat(round(V_j[e] * 2^15 - sum over i of C_i * Q_i[e], 15))``.
   f. ``n1 = real(dot(v_j, v_j))``. If ``n1 = 0``: as in a. Otherwise
      ``v_j = scale(v_j, n1)`` and ``start`` bit ``j`` is set. The
      residual test follows, with ``lead(n)`` the position of the
      leading one of ``n`` (step 1 of "Normalization") and ``lead(c)``
      the leading-one position of the bitwise OR of a coefficient's two
      parts, each negative part taken as ``-x - 1`` (0 when that OR is
      0). Over the ``i`` of step d, the span bound ``p`` is the least of
      ``lead(n0)``, 29 and ``min(30, max(0, span[i] + 27 - 2 * lead(c_i)))``,
      and the skew bound ``s`` is the least of 29, ``skew[i]`` and
      ``min(30, 52 - 2 * lead(c_i))``. If
      ``min(p, s) + lead(n1) < RESIDUAL_MIN`` weak flag ``j`` is set and
      ``valid`` bit ``j`` stays 0. Otherwise ``valid`` bit ``j`` is set,
      ``span[j] = g(p)`` and ``skew[j] = g(s)``, with
      ``g(x) = min(30, max(0, x + lead(n1) - 30))``.

4. ``cur = nxt``.

When the job's last iteration ends, the projection mask becomes
``valid[cur]`` and projection reads half ``cur``. The zero and weak
flags in ``STATUS`` are loaded at the end of every iteration, so while a
job of several iterations runs, ``STATUS`` shows those of its last
completed iteration beside the previous job's mask. A weak vector is
left out of projection and of the orthogonalization of later vectors,
but it is the next iteration's start, so a weak direction can grow back.

The two weak tests keep rounding noise out of the basis. One rounding
of 64 complex elements has a noise power of about 11 squared LSBs, and
below ``n0`` = 4096 that noise turns the direction by more than about 5%.

The residual test compares the residual with each error that it holds.
An error of grade ``g`` has a power of about ``11 * 2^(30 - g)``
squared LSBs at the normalized scale, where a vector's squared norm is
about ``2^30``. The grades of slots ``(nxt, k)`` are kept only until the
iteration ends. The residual of step e holds these errors:

- The rounding of R Q in ``V_j``. Normalizing scales it up by
  ``2^30 / n0``, so its grade is ``lead(n0)``.
- The roundings of steps b and e, each at the normalized scale, whatever
  ``n0`` is. Together they have grade 29.
- The span error of each earlier valid vector. The roundings of R Q and
  of steps b and e turn the span of ``q_0`` to ``q_i`` away from that
  of the exact ``V``, and its squared sine has grade ``span[i]``. The
  subtraction leaves it in ``v_j`` times ``|c_i|^2``, which is at most
  ``2^(2 * lead(c_i) + 3 - 30)``. A valid residual carries the span
  errors that it was left with into its own span grade.
- The gain error of each earlier valid vector. A normalized vector's
  squared norm is within ``2^-11`` of ``2^30`` (one Newton step), so
  the subtraction leaves ``(1 - |q_i|^2) * c_i`` along ``q_i``, at most
  ``2^(2 * lead(c_i) - 19)`` squared LSBs, which is grade
  ``52 - 2 * lead(c_i)``.
- The skew of each earlier valid vector, its component along the valid
  vectors before it, which the classical Gram-Schmidt subtracts along
  with the vector. A skew comes from the roundings of steps b and e in a
  small residual, from the gain errors, and from the skew of the
  vectors that it was orthogonalized against.

Normalizing the residual scales every error by ``2^30 / n1``, which
gives the grades of a valid vector. With ``min(p, s) + lead(n1) >=
RESIDUAL_MIN``, the residual's power is about ``2^(RESIDUAL_MIN - 30) /
11`` times that of each error or more. At the reset value of 38 that is
23 times. The test does not add the errors up. Up to eleven can be
of about equal size, and one rounding of R Q can reach 32 squared LSBs
when its parts round the same way, so the margin over their sum can be
far smaller in a worst case. The valid vectors keep a skew grade of at
least ``RESIDUAL_MIN - 30``, which at the reset value puts a vector's
component along the earlier valid vectors at about 4% of its power
(``|q_i^H q_j|`` about 0.2). In the model's sweep of 26,564 jobs on
covariances of integer rank 1 to 3 at ``RQ_SHIFT`` 12 to 24, no job has
more valid vectors than the rank, pairs of valid vectors overlap by at
most 0.053, and at most 5.8% of a valid vector's power lies outside the
aggressors' span (model self-test, whose bars are 0.1 and 25%). Where
two errors just under the test's margin add in amplitude, that share
can reach about 17%.

A zero vector is restarted with a fresh pattern at the next iteration,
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
so the normalizer must not be given one. A norm is the sum of 22
groups, and the sequencer issues the next norm only after the scale of
the last one is registered at the lanes, so norms arrive at least 22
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

Three lanes (``LANES`` = 3) work on groups of three elements. The
memories keep their words of four elements, so a 64-element vector is
22 groups: lane ``l`` of group ``g`` takes element ``3g + l``, and
group 21 holds element 63 alone, with zeros in lanes 1 and 2. The
sequencer issues one operation a cycle, each for one group, with at
most one read of the basis memory and one read of either a covariance
bank or a weight buffer. A beat former on each read path turns the
memory words into groups, and a word former on the write side turns
the lanes' results back into words. The stages are counted as clock
edges from the edge on which the memory samples the address:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Memory samples the address (from the sequencer's issue register)
   * - 1
     - Read data captured beside the memory pins
   * - 2
     - Bank select and element select, then the former register of
       each read path
   * - 3
     - Source select, then operand registers ``x`` and ``y`` and the
       base register at each lane
   * - 4
     - Four 16x16 products
   * - 5
     - Complex product, 33 bits a part
   * - 6
     - Lane sum of three products (35 bits) and, in each lane, the
       update sum
   * - 7
     - Accumulator (40 bits, clear and hold); in each lane the update
       result rounded and saturated
   * - 8
     - Accumulator rounded at ``s`` and saturated; lane results into the
       result word and its spill register
   * - 9
     - Coefficient registered at each lane, or R Q element collected

The operand registers are on paths that set the clock period (see
"Group gates"), so the element select cannot join the bank and source
multiplexers in front of them and has a register stage of its own.
Products are full width and the lane sum and accumulator are exact
integer sums, so the grouping changes no result.

The accumulator is a single-cycle path: a 40-bit complex add of the
lane sum to its own output, or a load of the lane sum when the
operation starts a vector, or a hold. Its adder is a parallel-prefix
adder written in the RTL.

Lane multiplier. Each lane's complex product takes two stages. The
first forms the four 16x16 partial product arrays and compresses them
to carry-save rows, which are registered at edge 4 (254 flip-flops a
lane). The second adds the rows into the 33-bit real and imaginary
parts, registered at edge 5, which feed the lane sum. In release 1.1's
sign-off timing at SS, paths into the carry-save rows had 70.9 to
97.5 ps of slack, too little for a 33-bit carry propagate add before
the register. Paths from the rows to the product registers and from
those to the lane sum had at least 223 ps, but each is longer than
half the cycle, so the two cannot share one stage. Both registers
therefore stay.

Operand sources:

- ``x``: covariance (R Q), weight (projection coefficients and the
  pass-through), basis (updates, scaling, norms), or the lane's hold
  register (Gram-Schmidt coefficients, which need ``v_j`` and ``q_i``
  from the same single-port memory).
- ``y``: basis (with or without conjugate), a coefficient ``c_k`` of the
  lane's coefficient registers, the scale ``(G, 0)``, or zero.
- base: weight (projection) or basis (Gram-Schmidt update), shifted
  left 15 bits at stage 6. Scaling uses a base of zero and adds the
  product instead of subtracting it.

Beat formers
~~~~~~~~~~~~

Group ``g`` starts at element ``3g``, at word positions 0, 3, 2 and 1
in turn, so the groups repeat every four groups and three words. With
``m`` = 0 to 4:

.. list-table::
   :header-rows: 1

   * - Group
     - Elements
     - Word read
     - Lanes 0, 1 and 2 take
   * - ``4m``
     - ``12m`` to ``12m + 2``
     - ``3m``
     - Positions 0, 1, 2 of word ``3m``
   * - ``4m + 1``
     - ``12m + 3`` to ``12m + 5``
     - ``3m + 1``
     - Position 3 of word ``3m`` (held), positions 0, 1 of word ``3m + 1``
   * - ``4m + 2``
     - ``12m + 6`` to ``12m + 8``
     - ``3m + 2``
     - Positions 2, 3 of word ``3m + 1`` (held), position 0 of word ``3m + 2``
   * - ``4m + 3``
     - ``12m + 9`` to ``12m + 11``
     - None
     - Positions 1, 2, 3 of word ``3m + 2`` (held)
   * - 20
     - 60 to 62
     - 15
     - Positions 0, 1, 2 of word 15
   * - 21
     - 63
     - None
     - Position 3 of word 15 (held), zero, zero

Each read path has a former behind its read capture and, on the
covariance path, behind the bank select. It keeps the positions of the
last word read that a later group still needs (the held elements),
selects one of four positions or a held element for each lane, fills
zeros past element 63, and registers the group at edge 2.

.. list-table::
   :header-rows: 1

   * - Path
     - Held elements
     - Loaded
   * - Covariance (after the bank select)
     - Positions 1 to 3 of the last word read (96 bits)
     - At edge 2 of each covariance read
   * - Weight
     - Positions 1 to 3 of the last word read (96 bits)
     - At edge 2 of each weight read
   * - Basis
     - Positions 1 to 3 for each of the four vector slots (4 x 96 bits)
     - At edge 2 of each basis read, in the slot of the vector that was
       read (address bits 5:4)

The basis path needs a set for each vector because the update loops
interleave up to four vectors on the one port (``q_0`` to ``q_3`` in a
projection update, ``v_j`` and up to three ``q_i`` in Gram-Schmidt). In
group 2, for example, a projection update reads word 2 of ``q_0`` to
``q_3`` in four cycles, and group 3 then needs positions 1 to 3 of
``q_0``'s word 2 while the capture holds ``q_3``'s. Reading the word
again in groups ``4m + 3`` would save one element a vector but cost a
read in each of those operations and the port cycles that the write
slots can otherwise use, so the three elements are held.

Last word
~~~~~~~~~

Word 15 feeds two groups. Taken through the former register, group 21
would reach the operand registers four edges after word 15's read, and a
coefficient would arrive 10 cycles after that read. Groups 20 and 21
therefore bypass the former register:

- Group 20 goes from the capture (and bank select) straight to the
  operand registers, the path that four lanes used for every beat.
- Group 21 goes from the held elements straight to lane 0's operand
  registers, one edge later, with zeros in lanes 1 and 2.

In the loops that read one vector on each path (projection
coefficients, R Q, norms and scaling), groups 20 and 21 issue in
consecutive cycles. Group 20 issues with no read, and word 15 is read
with group 21, whose own elements need no new word. Group 20 therefore
issues only in a cycle after which group 21 can issue at once: not
when a result write takes the basis port in the next cycle. These
loops take no output credit. The bypass enters as the last select in
front of the operand registers. With ``s`` the edge on which the memory
samples word 15's address:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``s``
     - Word 15's address sampled; group 19 (no read) in the former
       register from the held elements
   * - ``s + 1``
     - Word 15 captured; group 19 at the operand registers
   * - ``s + 2``
     - Group 20 at the operand registers from the capture; positions 1
       to 3 into the held elements
   * - ``s + 3``
     - Group 21 at lane 0's operand registers from the held elements
   * - ``s + 4`` to ``s + 8``
     - Carry-save rows, product, lane sum, accumulator, rounding
   * - ``s + 9``
     - Coefficient at the lanes

A Gram-Schmidt coefficient takes two cycles a group for groups 0 to 19:
``v_j``'s group goes into the hold register, then ``q_i``'s group is
``y`` with the hold register as ``x``. The last word takes two cycles
instead of four. ``q_i``'s word 15 is read with group 20 and ``v_j``'s
with group 21:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``s - 1``
     - ``q_i``'s word 15 address sampled
   * - ``s``
     - ``v_j``'s word 15 address sampled (the count starts); ``q_i``'s
       word captured
   * - ``s + 1``
     - ``v_j``'s word captured; ``q_i``'s positions 0 to 2 in the former
       register, 1 to 3 into ``q_i``'s held elements
   * - ``s + 2``
     - Group 20 at the operand registers: ``x`` is ``v_j``'s positions 0
       to 2 from the capture, ``y`` is ``q_i``'s from the former register;
       ``v_j``'s positions 1 to 3 into its held elements
   * - ``s + 3``
     - Group 21 at lane 0: ``x`` and ``y`` are position 3 of ``v_j`` and
       of ``q_i`` from their held elements
   * - ``s + 9``
     - Coefficient at the lanes

The update loops and the pass-through interleave vectors or wait for
output credits between groups. They read word 15 with group 20 and
take it through the former register, and group 21 of each vector comes
from its held elements through the former register, so a stall between
the two groups changes nothing.

Coefficient turnaround. The turnaround is counted from the edge on
which the memory samples the address of the first read of the last
word of the vector whose coefficient is formed (edge 0) to the edge on
which the rounded coefficient is registered at the lanes' update
multipliers. That vector is the weight vector in a projection and
``v_j`` in Gram-Schmidt, and the read is the first of its word 15 in
the pass that forms the coefficient (earlier passes, such as the
coefficient passes of other vectors or the norm, read it too). The
finished basis vector that it is projected on (``q_k`` or ``q_i``) is
not written in that phase and may be read earlier, as ``q_i``'s word 15
is. Word 15 is read once a pass. Both kinds take 9 cycles, the
requirement's bound, so no stage is spare: a coefficient path that
misses timing is fixed by placement, sizing or logic, never by a
stage. The turnaround monitor measures both kinds in every bench run
(``make turnaround``), and an RTL assertion checks the bound.

Release 1.2 (four lanes) formed a projection coefficient in 8 cycles
and a Gram-Schmidt coefficient in 9 by this count. Its own monitor
counted from the ``q_i`` read and reported 8 for both.

Normalizer turnaround. The scale path (accumulator, leading-one
position, seed and its tabulated square, the two products of the Newton
step on the one multiplier, clip, broadcast) has its own bound of 14
cycles from the memory read of the last word, asserted the same way.
The scale arrives after 14 cycles, one more than at four lanes. The
scale is not a rounded inner product, so the 9-cycle bound does not
apply to it.

Word former
~~~~~~~~~~~

The lanes' results (edge 7) are collected into the result word register
at edge 8, four slots of 32 bits that feed the basis write port and the
output FIFO. Each slot takes one of the three lanes or the spill
register, and results past the end of a word go into the 64-bit spill
register for the next word:

.. list-table::
   :header-rows: 1

   * - Group
     - Result word slots
     - Spill
     - Word complete
   * - ``4m``
     - 0, 1, 2 from lanes 0, 1, 2
     - Unchanged
     - No
   * - ``4m + 1``
     - 3 from lane 0
     - Lanes 1, 2
     - Word ``3m``
   * - ``4m + 2``
     - 0, 1 from the spill, 2, 3 from lanes 0, 1
     - Lane 2
     - Word ``3m + 1``
   * - ``4m + 3``
     - 0 from the spill, 1, 2, 3 from lanes 0, 1, 2
     - Unchanged
     - Word ``3m + 2``
   * - 20
     - 0, 1, 2 from lanes 0, 1, 2
     - Unchanged
     - No
   * - 21
     - 3 from lane 0
     - Lanes 1, 2 (zeros, never read)
     - Word 15

Group 21 loads like a group ``4m + 1``. A word is complete on 16 of the
22 groups. Its push into the output FIFO comes with the lane load of
its last group, so the word and its valid flag are registered on the
same edge. Basis writes and output
beats stay whole words, so the output FIFO, the output port and the
basis port do not change. A complete word is written to the basis
port in the cycle after it is registered (scaling and update) or
pushed into the output FIFO (projection). The slots of a word that is
not yet complete keep their values until the group that completes it.
R Q results do not pass the word former: the element of row ``r`` is
collected into slot ``r mod 4`` at edge 9, as at four lanes.

Basis port. The basis memory has one port. A write of a result word
takes the port in the cycle after the word is ready. An operation that
reads the basis memory or writes a restart pattern waits for it, and
one that reads no basis word issues beside it. A phase that reads what an earlier
phase wrote starts only when that phase's writes have landed.

Output flow control. The output FIFO has 4 entries, the port register
and three store entries behind it. The sequencer keeps a credit count,
takes a credit for every output word it issues and gets it back when a
beat leaves on the output stream. It issues the first operation of a
group that completes a word only while it holds a credit, so no stall
signal goes back into the pipeline.

The depth follows from the credit round trip. A group takes ``V``
operations in a row, one for each valid basis vector, or one when the
mask is empty and the weights pass through. Counted from the edge ``n``
on which the first operation of a word-completing group enters the
issue register and takes its credit, with ``out_tready`` high:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``n + V - 1``
     - Last operation of the group enters the issue register
   * - ``n + V + 8``
     - Word registered in the result word register
   * - ``n + V + 9``
     - Word loaded into the FIFO's head register
   * - ``n + V + 10``
     - Beat leaves on the output stream, ``beat_taken`` registered
   * - ``n + V + 11``
     - Credit back in the count
   * - ``n + V + 12``
     - Earliest edge on which the credit is taken again

A credit therefore returns after ``V + 12`` cycles. Four valid vectors
set the projection time: a group takes 4 cycles and three groups in
four complete a word, so the beats leave 4, 4 and 8 cycles apart in
turn, at most four in any 16 cycles, and the 4 entries never hold up
the sequencer. With an empty mask a credit
returns after 13 cycles, and the weights pass through in bursts of at
most four beats. Iteration jobs send no output beats.

Schedules
~~~~~~~~~

These are the sequencer's loops. Cycle counts are for three lanes and
four valid dimensions.

- Projection beam: 4 x 22 coefficient operations (``x`` weight, ``y``
  conjugated basis), then, once ``c_3`` is at the lanes, 22 x 4 update
  operations (``x`` basis ``q_k``, ``y`` = ``c_k``, base from the weight
  on the group's first operation), 176 operations.
- R Q: ``k`` outer, row ``r``, group ``g`` inner, one operation each
  (``x`` covariance row ``r``, ``y`` basis ``q_k``). A word of ``v_k``
  (four rows) is written every 88 cycles: 5,632 operations and 64
  writes.
- Gram-Schmidt vector ``j``: norm (22 operations), scale (22 operations
  and 16 writes), for each valid ``i < j`` a coefficient (20 pairs and
  the two cycles of the last word, 42 cycles), update (for each group,
  ``v_j`` into the base, then ``q_i`` for each valid ``i``; 16 writes),
  norm, scale.

An operation that reads ``c_k`` may enter the issue register 7 edges
after the last operation of ``c_k``, as at four lanes, because the
coefficient and the operand registers are both one edge later.

The projection figure is counted at the output port: from the edge on
which the previous beam's last beat leaves (or, for a subband's first
beam, the later of that edge and the edge on which the subband's last
weight beat is accepted) to the edge on which this beam's last beat
leaves. The sign-off goals scale the bench's figures by ``LANES`` / 4
and hold them to 160 and 5,600 cycles, so at three lanes the bench may
read at most 213 cycles a beam and 7,466 an iteration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes, release 1.2 bench
     - Three lanes, derived
     - Three lanes, bench
     - Three-lane limit
   * - Projection, one beam, four valid vectors
     - 143 = 128 operations + 15 other cycles
     - 176 operations + 16 = 192
     - 192
     - 213
   * - One iteration, four dimensions
     - 5,152 = 4,656 operations + 496 other cycles
     - 6,390 operations + 507 = 6,897
     - 6,887
     - 7,466
   * - Coefficient turnaround
     - 8 (projection), 9 (Gram-Schmidt)
     - 9 for both
     - 9 for both
     - 9

The operations of an iteration are 5,632 of R Q, 154 of norms, 154 of
scaling, 252 cycles of six coefficients and 198 of updates. The other
cycles are those of four lanes (port writes, job start, waits, drains
and the interrupt), plus one for each of the 11 drains of the pipeline
and its writes. The waits for a coefficient or a scale do not grow,
because the result and the operand registers are both one edge later.
Port writes fall on other cycles of a pass than at four lanes, which
moves the figure by a few cycles either way. The projection gains one
cycle on the way to the output port. The bench figures are those of the
locked bench's 12 runs on the three-lane RTL (``make turnaround`` and
``tests/run_bench.sh``); with a result write holding up every
operation, not only those that read the basis memory, an iteration
would take 6,989 cycles.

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

Consecutive words of a row lie in different banks, so during R Q a
bank is read at most once in any four cycles.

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
cleared when the job's last operation has left the nine stages of the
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
   * - Former ``u_<path>_former.u_group_clock_gate``, ``<path>`` =
       ``cov``, ``weight``, ``basis``
     - Former register (``group``, three elements)
     - An operation that takes its group from the path at edge 2
   * - Former ``u_<path>_former.g_held[v].u_clock_gate``
     - Held elements of vector slot ``v`` (``v`` = 0 on the covariance and
       weight paths, 0 to 3 on the basis path)
     - The path's read at edge 2, on the basis path for vector ``v`` only
   * - Result word ``g_slot[i].u_clock_gate``
     - Word slot ``i`` (32 bits)
     - The slot's load from a lane or the spill by the last operation of
       a group, its R Q element load, or ``pattern_load``
   * - Result word ``u_spill_clock_gate``
     - Spill register (64 bits)
     - The last operation of a group that spills (``4m + 1`` and
       ``4m + 2``) at edge 8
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
(about 7,100 cells) is most of it. With hold multiplexers gone, a lane
holds no cell that a narrower datapath or another stage boundary could
remove without changing results or the clock, and the multiplier's
carry-save stage registers are needed by placed timing (see "Lane
multiplier" under Pipeline). The lane count is therefore the size.

Three lanes
~~~~~~~~~~~

The requirements accept 3 to 6 lanes (``LANES``) and set the cycle
targets at four. ``LANES`` is set to the count in that range that comes
nearest the estimate, and the planned size is corrected at that count.
Three lanes are nearest. They meet both cycle bounds (192 cycles a beam
and about 6,900 an iteration, derived under "Schedules", against 213 and
7,466) and the turnaround at its bound of 9 with no spare stage.

The estimate starts from the flow's synthesis of commit ``8bebd47``
(67,840 cells), the RTL of release 1.2 with one gate level, which runs
16 and 17 built. The 69,070 cells above are the earlier freeze at
``2156d88`` that set release 1.2's outline. The decision below is
taken against 67,840:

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
   * - Three lanes before the formers
     - 55,012
     -
   * - Beat and word formers
     - +7,592
     - Estimate below
   * - Three lanes, synthesized
     - 62,604
     -
   * - Three lanes, placed
     - 67,200 to 71,400
     - Ratios of run 16 (72,864 placed to 67,840 synthesized, 1.074)
       and run 13 (78,799 to 69,070, 1.14)
   * - Three lanes, synthesized, measured
     - 62,766
     - The flow's synthesis of the release 1.3 freeze (RTL of
       ``1f38146``), with the result word mapped for delay

The formers are estimated from rates in the same synthesis. A register
bit costs 2 cells (the basis read capture is 129 flip-flops and 131
inverters). A 4:1 select costs 7.5 cells a bit (the covariance bank
select maps its 128 bits to 964 NOR2 and OAI21 cells). A zero fill
costs 1 cell a bit, and a further input on an operand multiplexer
about 2 cells a bit.

.. list-table::
   :header-rows: 1

   * - Part
     - Bits
     - Cells
   * - Held elements (covariance 96, weight 96, basis 4 x 96)
     - 576 register
     - 1,152
   * - Former registers, three paths of three elements
     - 288 register
     - 576
   * - Element select for each lane, three paths
     - 288 at 4:1
     - 2,160
   * - Basis held-slot select, for the former and for group 21's
       ``x`` and ``y``
     - 160 at 4:1
     - 1,200
   * - Zero fill of lanes 1 and 2, three paths
     - 192
     - 192
   * - Bypass inputs (three sources on ``x``, one on ``y``) and
       group 21's inputs on lane 0
     - 512
     - 1,024
   * - Spill register
     - 64 register
     - 128
   * - Word slot select, one of three lanes or the spill
     - 128 at 4:1
     - 960
   * - Group and word counts in the sequencer (allowance)
     -
     - 200
   * - Total
     -
     - 7,592

The measured synthesis by unit: lanes 13,020 to 13,108 each (39,220),
formers 4,167 (basis 2,251, covariance and weight 958 each), result
word 1,456, sequencer 2,581, lane sum 1,249, and the rest as in release
1.2. Each lane is about 400 cells above release 1.2's mean, since its
operand selects take the read captures directly for group 20. Three
lanes save 5,074 synthesized cells (7.5%). Run 18 placed 67,239 cells
(1.071 times the synthesized count), still above 50,000. Placing 50,000 cells would need
about 43,800 synthesized at run 13's ratio, which no lane count in the
accepted range reaches, because each lane is about 12,600. Trial
synthesis of the three-lane RTL decides: if it is not smaller than
release 1.2's 67,840 cells, four lanes stay.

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

Release 1.3 is frozen at the RTL of commit ``1f38146``. Its synthesis
(62,766 cells, 7,644.6 um2, and 463.4 um2 more for 6,356 scan
flip-flops) gives a core of 213.354 x 162.840 um (aspect 1.31,
utilization 53.99%) and a die of 215.514 x 165.000 um, with the same
macro row and a lane band 78.8 um tall.

Rows and placement stop 12 rows (3.24 um) short of the keep-out, since
global placement lets cells overlap a blockage's edge until they are
legalized.

At three lanes a region for each lane, across the band from under
``wgt1`` to under the basis macro, was weighed at the clock tree in run
18: it lowered the mean latency by about 24 ps, the port registers'
spread and the hold buffers (3,075 against 3,248), but widened the
spread over all registers (97.0 against 90.4 ps) and delayed the ring
clock by about 40 ps. It was not routed and is not taken.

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

The tree builder uses LVT buffers (BUFx4, BUFx8 and BUFx12), with its
wires estimated on M5. Its repair of the clock nets runs with SLVT
allowed, like every repair after placement, and buffers the net from
the ``core_clk`` pin to the tree's root with two SLVT buffers (BUFx12f
and BUFx6f in runs 17, 23 and 26). The memories' clock pins are taken off
``core_clk`` before the tree is built, since the tree builder would give them a branch of their own,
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

The tree builder ends a branch once it holds at most 15 sinks, wherever
they lie, so the lanes' small gated trees (``scale_clk`` and
``operand_clk``, 20 to about 110 sinks each) get leaves whose few
registers hang on wires of up to 72 um. After the tree is built, each
leaf whose farthest register or clock gate lies more than 30 um from
its buffer is split along the longer side of its sinks' bounding box
until each group spans at most 40 um. The nearest group keeps the
buffer, which moves onto the group if it is still out of reach, and
every other group gets a buffer of the same cell, driven from the leaf
buffer's input net. Registers keep their depth in the tree, and no
clock gate is crossed. In run 26 this split 23 leaves with 40 buffers,
and the worst clock pin read 46.8 ps at TT.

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

A core reset drops every operation in the pipeline and returns the
sequencer to idle, so a job never resumes a vector. The former
registers, held elements, word slots and spill register have no reset.
Each is loaded by an earlier group of the same vector pass before a
group reads it: held elements by the read of their word, the spill and
a word's first slots by the groups before the one that completes the
word. A partial word left by a reset is never written or sent, and its
slots are loaded again before the next complete word.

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
