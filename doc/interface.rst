Gulbene-CNB interface
=====================

This document gives what is seen at the ports and registers of the
``cnb`` macro: every port, the stream framing, the register ring and
its registers, the order of jobs, and what each reset does. The
arithmetic behind the data is in the specification (sections
"Number formats" and "Algorithms").

Ports
-----

All stream ports are on ``core_clk``. The ring ports are on
``ring_clk``. Every output is driven from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - North
     - Core clock, 1.0625 GHz (941 ps)
   * - ``ring_clk``
     - in
     - 1
     -
     - North
     - Register ring clock, 125 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - North
     - Core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - North
     - Ring domain reset, active low
   * - ``cov_tdata``
     - in
     - 128
     - core_clk
     - West
     - Covariance beat, four elements
   * - ``cov_tvalid``
     - in
     - 1
     - core_clk
     - West
     - Covariance beat valid
   * - ``cov_tlast``
     - in
     - 1
     - core_clk
     - West
     - Last beat of a covariance frame
   * - ``cov_tready``
     - out
     - 1
     - core_clk
     - West
     - Covariance beat accepted when high with ``cov_tvalid``
   * - ``wgt_tdata``
     - in
     - 128
     - core_clk
     - West
     - Weight beat, four elements
   * - ``wgt_tvalid``
     - in
     - 1
     - core_clk
     - West
     - Weight beat valid
   * - ``wgt_tlast``
     - in
     - 1
     - core_clk
     - West
     - Last beat of a subband
   * - ``wgt_tready``
     - out
     - 1
     - core_clk
     - West
     - Weight beat accepted when high with ``wgt_tvalid``
   * - ``out_tdata``
     - out
     - 128
     - core_clk
     - East
     - Projected weight beat, four elements
   * - ``out_tvalid``
     - out
     - 1
     - core_clk
     - East
     - Output beat valid
   * - ``out_tlast``
     - out
     - 1
     - core_clk
     - East
     - Last beat of an output subband
   * - ``out_tready``
     - in
     - 1
     - core_clk
     - East
     - Downstream accepts the beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - North
     - Ring packet valid
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - North
     - Ring packet
   * - ``ring_in_node``
     - in
     - 6
     - static
     - North
     - Node number of this block, tied off at the top
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - North
     - Ring packet valid
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - North
     - Ring packet
   * - ``ring_out_irq``
     - out
     - 1
     - ring_clk
     - North
     - Interrupt, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     - both
     - North
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - North
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - both
     - North
     - Chain inputs, bits 15 to 0 on ``core_clk``, bit 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - North
     - Chain outputs, held at 0 until the chains are stitched

Streams
-------

The three streams are AXI4-Stream without ``tkeep``, ``tstrb``,
``tid``, ``tdest`` or ``tuser``. A beat moves on a rising ``core_clk``
edge where ``tvalid`` and ``tready`` are both high. The block never
lowers ``out_tvalid`` or changes ``out_tdata`` or ``out_tlast`` while
a beat waits for ``out_tready``. The block's ``cov_tready`` and
``wgt_tready`` do not depend on ``tvalid``.

Element ``e`` of a vector or of a covariance row is in beat
``e div 4``, at bits ``[32(e mod 4)+31 : 32(e mod 4)]``, with I in the
low 16 bits and Q in the high 16 bits, both in Q1.15 two's complement.

.. list-table:: Frames
   :header-rows: 1

   * - Stream
     - Beats
     - Order
     - ``tlast``
   * - Covariance
     - 1,024
     - Row 0 beat 0, row 0 beat 1, ... row 63 beat 15
     - Beat 1,024 only
   * - Weights
     - 256
     - Beam 0 beat 0, ... beam 15 beat 15 (64 antennas a beam)
     - Beat 256 only
   * - Output
     - 256
     - As the weight frame it came from
     - Beat 256 only

A frame ends at its ``tlast`` or at its full beat count, whichever
comes first. If the two do not fall on the same beat, the frame is
dropped, its stream's frame error counter counts one, and the next
beat starts a new frame. A frame of 1,024 covariance beats without
``tlast`` is therefore dropped at its last beat, and a weight frame
whose ``tlast`` is missing loses only that frame. Beats of a dropped
frame may have been written into the memories already. A dropped
covariance frame leaves the stored matrix undefined until the next
good frame, and starts no iteration. A dropped weight frame leaves its
buffer free, and the next frame goes into that buffer.

Output frames keep the order of their weight frames, one output frame
for each good weight frame.

Jobs
----

There are two kinds of job, both run on the one set of lanes:

- An iteration job runs ``ITERATIONS`` subspace iterations on the
  stored covariance matrix. It becomes ready on the edge on which a
  good covariance frame's last beat is accepted.
- A projection job projects the 16 beams of one weight buffer and
  sends them on the output stream. It becomes ready on the edge on which
  a good weight frame's last beat is accepted.

Rules:

1. Jobs run one at a time, in the order in which they became ready,
   and are never preempted. When an iteration job and a projection job
   become ready on the same edge, the projection job runs first.
2. After a good covariance frame's last beat is accepted,
   ``cov_tready`` is low until the last iteration of the job on that
   matrix has made its last covariance read. A waiting iteration job
   therefore always finds its own matrix. Otherwise ``cov_tready`` is
   high.
3. The weight stream fills the two weight buffers in turn. A buffer
   is free again when its projection job ends. A projection job ends
   when its last operation has left the pipeline. Its last beat has
   then entered the output FIFO, so with ``out_tready`` low up to four
   of its beats may still wait. Two ``core_clk`` edges later the buffer
   is free and ``PROJECTION_JOBS`` counts the job, and ``IRQ_STATUS``
   bit 1 is set when the status copy next takes that count.
   ``wgt_tready`` is low
   while the buffer that the next frame goes into is full. Otherwise
   ``wgt_tready`` is high. Loads into a buffer or into the covariance
   memory go on while a job runs.
4. The configuration (``DIMS``, ``ITERATIONS``, ``RQ_SHIFT`` and
   ``RESIDUAL_MIN``) is sampled when a job starts. A register write or a
   ring reset while a job runs takes effect at the next job.
5. An iteration job's result, the new basis and its valid mask, is
   installed when the job ends. Every beam of a projection job sees one
   basis.
6. Until the first iteration job after a core reset ends, no basis
   vector is valid and projection passes weights through unchanged.
7. The output stream has credit-based flow control inside the block.
   The block keeps at most four output beats issued and not yet sent,
   counting beats still in its pipeline. When ``out_tready`` is held low,
   the projection job stops issuing at that count and resumes two cycles
   after a beat leaves, so no beat is lost or repeated. Back-pressure
   changes no output value. With ``out_tready`` high, the beats of a
   beam at four valid vectors leave 4, 4 and 8 cycles apart in turn,
   and a beam with an empty mask comes out in bursts of at most four
   beats, a credit returning 13 cycles after its beat was issued. A beam
   at four valid vectors takes about 192 cycles at the output and an
   iteration at four dimensions about 6,900, against 143 and 5,152 at
   four lanes.

Register ring
-------------

A ring packet is one 48-bit beat on ``ring_in_data`` qualified by
``ring_in_valid``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - Write (1) or read (0)
   * - 46
     - Response (1) or request (0)
   * - 45:40
     - Node number
   * - 39:32
     - Register address
   * - 31:0
     - Data

On every ``ring_clk`` edge the node drives ``ring_out_valid`` and
``ring_out_data`` from what it received on the edge before. A request
whose node number equals ``ring_in_node`` is answered: a write updates
the register and returns the packet with the response bit set and the
data as written; a read returns the packet with the response bit set
and the register's value as data. Every other packet (responses, and
requests for other nodes) is forwarded unchanged. So every packet
leaves the node exactly one ``ring_clk`` cycle after it arrived. An
address with no register reads as 0, and a write to it or to a
read-only register changes nothing but is still answered.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x434E_0301
     - [31:16] 0x434E, [15:8] number of lanes (3), [7:0] version 1
   * - 0x01
     - ``CONFIG``
     - RW
     - 0x0000_1514
     - [2:0] ``DIMS`` (0 to 4, values 5 to 7 act as 4), [7:4] ``ITERATIONS``
       (1 to 15, 0 acts as 1), [12:8] ``RQ_SHIFT`` (0 to 31); other bits read 0
   * - 0x02
     - ``RESIDUAL_MIN``
     - RW
     - 0x0000_0026
     - [5:0] least sum of the residual test's bound and the leading-one
       position of the residual's squared norm for a vector to be valid
       (specification, "Iteration"). The sum cannot exceed 59, so values
       from 60 leave every vector after the first valid one weak. Other
       bits read 0
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - [3:0] enables of ``IRQ_STATUS`` bits 3:0
   * - 0x04
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - [0] iteration job done, [1] projection job done, [2] frame error,
       [3] coefficient saturated
   * - 0x05
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [3:0] valid mask of the installed basis, [7:4] vectors found zero in
       the last completed iteration, [11:8] vectors found weak in the last
       completed iteration, [12] a job is running. Bits 11:4 are loaded
       at the end of every iteration, so during a job of several
       iterations they sit beside the previous job's mask
   * - 0x06
     - ``ITERATION_JOBS``
     - RO
     - 0
     - [15:0] iteration jobs completed, wrapping
   * - 0x07
     - ``PROJECTION_JOBS``
     - RO
     - 0
     - [15:0] projection jobs completed, wrapping
   * - 0x08
     - ``COV_FRAME_ERRORS``
     - RO
     - 0
     - [15:0] covariance frames dropped, wrapping
   * - 0x09
     - ``WGT_FRAME_ERRORS``
     - RO
     - 0
     - [15:0] weight frames dropped, wrapping
   * - 0x0A
     - ``COEF_SATURATIONS``
     - RO
     - 0
     - [15:0] coefficients that saturated, wrapping

Bits that no field names read 0, and writes to them are ignored. The
reset value of ``CONFIG`` gives ``DIMS`` = 4, ``ITERATIONS`` = 1 and
``RQ_SHIFT`` = 21.

Status reaches the ring side as a copy. The core side sends a
snapshot of all status fields through a request and acknowledge
handshake, again and again. A read returns the latest copy, a value
that the core held within the 9 ``ring_clk`` cycles before the edge on
which the read is answered. The copy is refreshed every 6 ``ring_clk``
cycles, and a snapshot is about 3 cycles old when the ring side
captures it. After a ring reset the first refresh reaches the copy on
edge ``Q+4`` (see "Resets"), so reads sampled on edges ``Q+2`` and
``Q+3`` return 0 in ``STATUS`` and the counters, whatever the core
holds.

An ``IRQ_STATUS`` bit is set when the copy of its counter changes
(bits 0, 1, 3) or when either frame error counter changes (bit 2). A
reset that clears the copy, and the first refresh after either reset,
set no bit, so a counter change that the copy has not received when a
reset begins, or that comes before that refresh, sets none. A write of
1 clears a bit. When a set and a clear meet on one edge, the set wins.
``ring_out_irq`` is the OR of the enabled status bits, from a
flip-flop.

Configuration reaches the core by the same kind of handshake. After
a write to ``CONFIG`` or ``RESIDUAL_MIN``, the whole configuration is
sent to the core once more. The core holds the last value that it
received, and a job samples that value when it starts (rule 4 of
"Jobs"). At the specified clocks, a job that starts more than 9
``ring_clk`` cycles after the edge on which the write is answered uses
the new value, and one that starts earlier may use either. The bound
comes from a write that meets a transfer in flight, which waits for
that transfer's acknowledge to rise and fall, about 8.5 ``ring_clk``
cycles in all. After a ring reset the reset values follow the same
bound, counted from edge ``Q+1``.

Resets
------

Each domain has its own active-low reset pin. Inside, each pin goes
through two flip-flops of its own clock before it reaches any logic,
for assertion and release alike, so the domain enters and leaves reset
on a clock edge. Each reset is also brought through two flip-flops of
the other clock, where it clears that side of both handshakes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - Sequencer and jobs, stream frames, weight buffer flags, the basis
       valid masks (projection passes through again), all status
       counters and flags, the core copy of the configuration (reset
       values until the first transfer), the ring side's status copy
     - Ring registers ``CONFIG``, ``RESIDUAL_MIN``, ``IRQ_ENABLE``,
       ``IRQ_STATUS``; the contents of the memories (never read
       before being written again)
   * - ``ring_rst_n``
     - All ring registers to their reset values, the ring node's
       output (no packet), the ring side of both handshakes
     - A running job and its sampled configuration, the core status
       counters

Timing of a reset. Let ``N`` be the first ``core_clk`` edge that
samples ``core_rst_n`` low and ``M`` the first edge that samples it high
again. The core domain is in reset from just after edge ``N+1`` to just
after edge ``M+1``.

- ``cov_tready``, ``wgt_tready`` and ``out_tvalid`` are low throughout
  the core reset. Each is the AND of its own flip-flop and the inverted
  internal reset, so no beat moves on edges ``N+2`` to ``M+1``. Beats
  that move on edges ``N`` and ``N+1`` are lost with their frame.
- The first beat can move on edge ``M+2``.
- ``out_tlast`` is low from edge ``N+2`` until the first beat after the
  reset.
- With ``P`` and ``Q`` the ``ring_clk`` edges that sample ``ring_rst_n``
  low and high, the ring domain is in reset from just after ``P+1`` to
  just after ``Q+1``. ``ring_out_valid`` and ``ring_out_irq`` are low in
  that time. A packet sampled on edge ``P`` or later, up to ``Q+1``,
  is neither answered nor forwarded, because the node holds each packet
  for one cycle before it answers or forwards it. The first packet that is handled is
  one sampled on edge ``Q+2``.
- After either reset ends, the whole configuration is sent to the core
  once, and the status copy is refreshed.

Minimum reset length. Each reset must be held low for at least 32
``core_clk`` cycles and at least 4 ``ring_clk`` cycles, that is 32 ns
at the specified clocks. The derivation is in the specification
(section "Resets").
