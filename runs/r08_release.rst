Run 08: release 1.0
===================

A clean clone of commit ``1b57841``, with ``build/`` an empty folder
and four threads. The first command was ``make signoff
SIGNOFF_ARGS="--release --record"``. It built the layout from
synthesis through the hold ECO (routing logs equal to run 07's), but
the sign-off tool refused the two options together: ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of
your own``. No check ran, and the own checks that read the sign-off
session failed for want of it. ``make views views-check routed-image``
then ran on the same layout and passed. ``make signoff
SIGNOFF_ARGS=--release`` was then run in the same clone, which found
the layout up to date and ran the whole sign-off run and the own
checks on it, followed by ``make clock-record``. The commit changes no input of the layout since run
07. It adds the turnaround monitor, the clock gate test, two proofs,
the views and the record scripts.

Detailed routing took 77 minutes (peak 26.8 GB) and was held for 20
minutes while run 07's ECO used the memory.

Result
------

``SIGNOFF PASS cnb: 30 passed; not applicable: lock, antenna, rebuilt,
levels``. The goals check passed its four items (projection 143
cycles, iteration 5,152, and both bounds of the outline goal at
40,832.2 um2), and ``record`` passed its 20 figures against
``runs/signoff.csv`` of run 07. ``make views-check`` read back every
view and refused its five planted faults. The own checks passed on the same layout:
the floorplan and scan targets, the flush of all 17 chains, the
four-state reset simulation, the accumulator report (423 ps register
to register, slack +411.72 ps, ``runs/excerpts/accumulator_setup.txt``)
and the turnaround monitor (8 cycles in all 11 runs, 10 on the planted
fault, which fails).

Comparison with run 07
----------------------

Nothing differs. Every numeric figure of the sign-off report equals
run 07's (and so run 05's): setup +24.873 ps at SS, hold +10.085 ps at
FF, clock pin slew 41.853 ps, 90,328 placed cells. The routing logs
show the same violations after each iteration.

What limits the margins
-----------------------

From ``runs/excerpts/timing_paths.txt`` (``make timing-record``), func
at SS for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack
     - Path
   * - Input to register, setup
     - +24.9 ps
     - ``out_tready`` into the output FIFO's head register, 9 levels,
       336 ps of data
   * - Register to register, setup
     - +46.0 ps
     - ``u_sequencer/rq_shift`` into ``u_coef_round/value``, 20 levels,
       832 ps of data, capture clock 33.7 ps ahead of launch
   * - Register to output, setup
     - +112.5 ps
     - Core reset synchronizer to ``out_tvalid``
   * - Register to register, hold
     - +10.1 ps
     - Lane 1 to lane 2 base pipeline, no logic, 26.8 ps of skew
       between the two lane clock gate branches
   * - Input to register, hold
     - +10.2 ps
     - ``wgt_tdata`` and ``cov_tdata`` into ``u_stream_in``, behind the
       ECO's hold buffers
   * - Register to output, hold
     - +40.5 ps
     - Ring node to ``ring_out_data``

The period is limited by two paths:

- ``out_tready``. The 470 ps budget outside leaves 336 ps for the
  ready decode and the FIFO's head and store enables. Two buffers that
  fan the pop decision out to 13 and 6 loads take 91 ps of it. The
  input is timed from the mean clock arrival (322.7 ps), while the head
  register is clocked 48 ps earlier. We would first upsize and split
  ``place7334`` (BUFx3, 53.6 ps) and keep its loads together, then
  delay the head register's leaf by about 30 ps, which its paths to the
  ``out_tdata`` ports can give (225 ps of setup slack).
- The rounding shifter. ``rq_shift`` reaches the shift decode of
  ``u_coef_round`` through four high-fanout stages (34, 13, 27 and 15
  loads) that take about 270 ps, the worst an ``INVx3`` at 95.9 ps.
  We would first upsize that inverter and clone the decode buffers for
  the real and imaginary rounding units, then delay the ``value``
  register leaf, whose own paths have setup slack to spare.

Hold is limited by the ECO's target of 10 ps. The worst hold paths at
FF are short: lane to lane across two lane clock gate branches, the
stream input registers into the memories, the covariance capture
registers, and the stream data inputs into their registers. A target
of 15 ps in the ECO stage would be tried first. The stream data inputs
have 293 ps of setup slack at SS (queried in run 07's func SS session,
whose figures equal this run's: ``cov_tdata`` 297.9, ``wgt_tdata``
293.2), so hold buffers there cost no period. Beyond that, the lane
branches would be balanced more closely.

Clock tree
----------

From ``runs/excerpts/clock_tree.txt`` (``make clock-record``), on the
signed-off layout with the sign-off extraction, rising edges:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
   * - ``core_clk`` insertion delay at the sinks
     - 249.9 to 357.3 ps
     - 187.4 to 277.3 ps
   * - ``core_clk`` latency spread
     - 107.4 ps
     - 89.9 ps
   * - ``ring_clk`` insertion delay at the sinks
     - 116.6 to 161.4 ps
     - 83.0 to 118.2 ps
   * - ``ring_clk`` latency spread
     - 44.8 ps
     - 35.2 ps
   * - Spread behind each clock gate
     - 8.0 to 23.5 ps
     -
   * - Slowest clock pin slew
     - 49.9 ps
     - 41.9 ps (limit 60)

The latency spread is taken over all sinks. The sign-off run reads a
clock skew of 65 ps over the paths it times, and a port skew of
34.9 ps against 47.1.

Not run or not judged
---------------------

- ``lock`` was not applicable, since the clone lies outside the
  project's parent folder. ``signoff lock`` passes in the working
  checkout.
- The views take their parasitics from a sign-off extraction of their
  own (``make views``), which equals the whole run's extraction apart
  from its date line. The Liberty models have no early clock-to-output
  table, as the integration notes say.
