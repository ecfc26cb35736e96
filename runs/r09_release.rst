Run 09: release 1.1
===================

A clean clone of commit ``187868d`` in a folder beside the project's
parent folder, with ``build/`` an empty folder and four threads. ``make
signoff SIGNOFF_ARGS=--release`` built the layout from synthesis
through the hold ECO, ran the whole sign-off run and then the own
checks. It took 2 hours 48 minutes, of which detailed routing took 62
minutes (peak 26.8 GB). The clone was then brought to commit
``fc773c6``, which adds the new views and changes no input of the
layout, and ``make views views-check`` ran on the same layout in 19
minutes. Make found every flow stage up to date.

Result
------

``SIGNOFF PASS cnb: 31 passed; not applicable: antenna, rebuilt,
levels``. Lock passed, since the clone lay beside the parent folder.
The goals check passed its four items and ``record`` its 20 figures.
Every figure of ``runs/signoff.csv`` equals the report's at the file's
precision: setup +24.873 ps at SS, hold +10.085 ps at FF, 85,576
synthesized and 90,328 placed cells, 452,969 um of wire, 78.14 mW. The
clock pin slew (41.853 ps), port skew (34.9 ps) and IR drop (1.612%)
equal run 08's too. The own checks passed: floorplan and scan targets,
the flush of all 17 chains, the four-state reset simulation, the
accumulator report (unchanged excerpt) and the turnaround monitor.

Views
-----

``make views`` wrote the four SDC views and eight timing models from
the sign-off tool's own timing sessions of the layout (``signoff run
--only timing``). ``make views-check`` passed:

- Every SDC view stands alone, and a fresh OpenSTA session on
  ``cnb.v``, ``cnb.spef`` and the view gives the sign-off session's
  slack at every port within 0.001 ps.
- All 4,264 port arcs of both modes and corners agree with flat timing
  within 0.004 ps of optimism and 0.16 ps of pessimism (worst at
  ``ring_in_node[4]`` setup, func at FF).
- The check refused its eight planted faults, among them the optimistic
  model (``out_tvalid`` late clock to output 10 ps faster, refused as
  10.0 ps optimistic) and an SDC view that sources a file.

Before and after, worst optimism of the models against flat timing, in
ps of slack. Release 1.0 compared eleven sampled arcs at each corner
in func mode only, and had no shift models.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0, SS
     - 1.0, FF
     - 1.1, at most, SS and FF, both modes
   * - Input setup
     - 61.2 (``wgt_tvalid``)
     - 26.1 (``wgt_tvalid``)
     - 0.004
   * - Input hold
     - 34.5 (``ring_in_data[0]``)
     - 15.8 (``cov_tdata[0]``)
     - 0.004
   * - Output, late
     - 47.9 (``out_tvalid``)
     - 26.6 (``out_tvalid``)
     - 0.004
   * - Output, early
     - 141.8 (``out_tvalid``)
     - 112.6 (``out_tvalid``)
     - 0.004

How the models were brought there
---------------------------------

The writer sets the derates aside, so the models are written from
delays annotated by SDF at their derated values. It takes clock to
output from the latest path only, so the early tables come from a
second model. The reset pins' setup arcs are set without the clock
latency that their ``-ignore_clock_latency`` bound leaves out.

A first version wrote the SDF in the model session itself, whose ports
had only an input slew. Tried on the base layout of this build (func
at SS), it was within 2.4 ps at most ports, but the first buffer
behind ``wgt_tlast``, whose port net carries 17.7 fF, took 24 ps more
than in flat timing, and the model was 13.3 ps optimistic on that
port's hold. The outputs were up to 5.6 ps optimistic, since the writer
adds the load at the driver and not through the port net. The SDF is
now written in flat timing with the ports' drivers and loads, and each
arc is aligned at the block's pins under the constraints' drivers and
loads (integration notes, section Views). The alignment terms reached
51.5 ps on an input check and 130.5 ps on an early clock-to-output
table at SS. The agreement above is therefore exact by construction at
those drivers and loads, and the check mainly guards the writer's
internal arcs, the early and late merge, the rise and fall edges and
the file handling. A top with other drivers or loads is not compared
by the check. One probe by hand on the release views, func at SS only,
gave the ports ``BUFx4_ASAP7_75t_R`` drivers and twice the loads in
both the flat session and the parent: the worst arcs were 4.8 ps
optimistic (``scan_out[14]`` late) and 5.1 ps pessimistic
(``scan_in[16]`` hold).

Sign-off times shift mode with the kit's sequential libraries stripped
of the clock gate arc's ``when`` condition. The views' sessions read
the same change from ``scripts/views_icg_liberty.py``, whose copies
are byte for byte those of the sign-off run. Without it the output
stream ports were untimed in shift mode.

Not done
--------

No clean checkout of the ``v1.1`` commit itself was built through
sign-off. The sign-off run is of ``187868d``, and the views of
``fc773c6`` in the same build folder. A local clean-clone CI run of
``fc773c6`` passed in 1,064 s while the views ran beside it.
