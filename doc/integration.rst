Gulbene-CNB integration notes
=============================

These notes are for the radio-unit top that instantiates the ``cnb``
macro once. Ports, registers and behaviour are in the interface
document, and the arithmetic, pipeline and floorplan in the
specification.

They describe release 1.3 (tag ``v1.3``), the three-lane derivative of
release 1.2. Its outline is fixed at the freeze. Every other figure
names the run it comes from:

- Run 26 made the release's layout from a clean checkout, with the
  flow, the hold ECO, the whole sign-off run and the views. Run 27,
  the release run, signed that layout off in the same build and built
  its views again, and every figure below reads the same in both.
- Run 26 views are the views that the same ``make signoff`` built from
  that run's timing sessions and extraction, and checked with
  ``make views-check``.

Outline and pins
----------------

The macro is 215.514 x 165.000 um (core 213.354 x 162.840 um), about
1.31 times as wide as tall. It must be placed on the 8.64 um grid that
every track pitch and the row site divide. Placed off that grid, the
top's router finds no access point on some pins.

The pin edges and layers are fixed by the floorplan. The positions
along each edge are run 26's, read from the abstract of run 26 views
(pin extents).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``cov_*``, ``wgt_*`` (262 pins)
     - West, 53.8 to 78.8 um from the bottom edge
     - M4
   * - ``out_*`` (131 pins)
     - East, 114.6 to 132.7 um from the bottom edge, above the keep-out
     - M4
   * - Clocks, resets, ring, scan (145 pins)
     - North, 18.8 to 214.5 um from the west edge
     - M5
   * - ``VDD``, ``VSS``
     - 10 straps each across the block, 1.6 um wide, pitch 21.6 um
     - M9

Signals use M1 to M7. The abstract obstructs M1 to M8 over the whole
block, since the block's own supply straps run on M8 under the M9
pins.

Keep-out
--------

The 40 x 40 um square at the die's southeast corner holds the process
and thermal monitor. The block has no cell, row, tap or M1 to M4 shape
there. The top must keep its own cells and M1 to M4 wiring out of it
too. M5 and above may cross.

Power
-----

The block is fed only through its M9 pins. Inside, M9 and M8 carry the
supply down to M7, M6 and M5 straps and to the M1 and M2 rails, and M5
straps pass over each memory onto its M4 supply stripes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
     - Note
   * - Power of the ``workload`` bench run at TT
     - 65.7 mW
     - Run 26
     - Estimate. The memories have a typical view only, counted at 3 mW
       each
   * - Static IR drop inside the block
     - 1.20% of the supply (8.38 mV)
     - Run 26
     - Estimate on the same grounds, with the M9 pins as feed points

The static IR-drop limit of 3% of the supply is shared between the
levels, since their drops add. With run 26's drop, the top must keep
its drop from the bumps to the block's M9 pins within the remaining
1.80%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Role
     - Requirement at the top
   * - ``core_clk``
     - 941 ps (1.0625 GHz), the datapath and streams
     - From the top's core clock tree
   * - ``ring_clk``
     - 8 ns, the register ring
     - Asynchronous to ``core_clk``
   * - ``core_rst_n``
     - Core domain reset, active low, asynchronous
     - Held low for at least 32 ``core_clk`` and 4 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - Ring domain reset, active low, asynchronous
     - The same minimum length. Either reset may be used alone

Each reset enters its own two-flop synchronizer inside the block, so no
reset tree is needed at the top. In shift mode both clocks run at
10 ns.

Port budgets
------------

The block is signed off with these budgets outside it, counted from
the clock arrival at a register near the mean of the block's
registers. The top must balance its clock tree to that arrival (see
Clock latency). The SDC views give each budget as a plain port delay
from the clock's edge at the block's clock port, and name the
reference register and its arrivals (see Views).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``cov_*``, ``wgt_*`` inputs, ``cov_tready``, ``wgt_tready``
     - ``core_clk``
     - 380 ps
   * - ``out_*`` outputs, ``out_tready``
     - ``core_clk``
     - 470 ps
   * - ``ring_*``
     - ``ring_clk``
     - 3.6 ns
   * - ``scan_*``
     - Clock of the chain
     - 40% of the period

The hold ECO is set to leave 10 ps of hold slack at FF on the stream
inputs. In run 26 it left 9.1 ps on the ``cov_*`` and ``wgt_*``
inputs and 8.4 ps on ``scan_in``. The repair read at least 10.2 ps
everywhere with the new buffers' wires estimated, and the rerouted
layout's extraction reads less. The sign-off sessions of run 26 give
these least hold margins at the ports at FF, which the FF views carry
(both modes alike):

.. list-table::
   :header-rows: 1

   * - Ports
     - Hold slack at FF (run 26)
     - Port
   * - ``cov_*``, ``wgt_*`` inputs
     - 9.1 ps
     - ``wgt_tdata[60]``
   * - ``out_tready``
     - 23.1 ps
     - ``out_tready``
   * - ``ring_*`` inputs
     - 15.6 ps
     - ``ring_in_data[6]``
   * - ``scan_in``
     - 8.4 ps
     - ``scan_in[5]``
   * - ``out_*`` outputs
     - 42.3 ps
     - ``out_tdata[57]``
   * - ``ring_*`` outputs
     - 39.1 ps
     - ``ring_out_data[25]``

Flat timing with the top can read a few ps less, so at the inputs the
top should count on no more than the table's margin or the ECO's 10 ps,
whichever is smaller.

``ring_in_node`` must be tied to the block's node number. It is timed
as a ``ring_clk`` input, so a tie cell serves.

Clock latency
-------------

Release 1.3's clock latency is a little smaller than release 1.2's
(mean arrival 354.2 ps at SS in run 26, 357.6 ps in run 17).
Sign-off's mean arrival at the registers, the ``clock_latency_ns``
figure at SS, is the arrival the top balances to. Each SDC view counts
its port delays from one reference register near that mean, and each
model carries the latency from its clock pin to the registers in its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the
constraints' driver at the clock port and the derates counted in.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (run 26)
     - Reference register, early to late (run 26 views)
     - Clock tree path in the models, rising edge (run 26 views)
   * - ``core_clk``
     - SS
     - 354.2 ps
     - 331.4 to 377.0 ps
     - 283.8 to 448.7 ps
   * - ``core_clk``
     - FF
     - 211.2 ps
     - 196.8 to 225.6 ps
     - 170.3 to 269.7 ps
   * - ``ring_clk``
     - SS
     - 105.9 ps
     - 97.8 to 114.0 ps
     - 95.9 to 116.4 ps
   * - ``ring_clk``
     - FF
     - 59.9 ps
     - 55.6 to 64.3 ps
     - 54.5 to 65.8 ps

Both modes give the same figures. In run 26 views the reference
registers are ``u_sequencer/u_op_pipeline/acc_enable[0]`` (SS) and
``u_stream_out/g_entry[1].data_q[6]`` (FF) on ``core_clk``, and
``u_regs/status_copy_q[1]`` (SS) and ``u_regs/config_send_q[10]`` (FF)
on ``ring_clk``. Sign-off picks them again on every layout, so a
top must take them from the header of the views it reads.

Test
----

- ``scan_en`` selects shift. It must be 0 in functional operation.
- ``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 chains on
  ``core_clk``, bit 16 a chain on ``ring_clk``. In run 26's layout the
  ``core_clk`` chains hold 384 or 385 flip-flops (eight of each) and
  the ``ring_clk`` chain 251. Each scan flip-flop inverts, as it has
  only an inverted output, so a chain of odd length inverts (in run 26
  the eight odd-numbered ``core_clk`` chains, of 385, and the
  ``ring_clk`` chain, as its scan flush shows).
- The reset synchronizers are not scanned. In test they are driven by
  the reset pins, as in operation.
- ``scan_mode`` is the chip's test mode select. No logic of this block
  reads it, since the block has no asynchronous reset, clock mux or
  reset bypass. It must be 0 in functional operation.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the
ECO layout, and ``make views-check`` reads them back as a parent would.
None of them is committed. The constraints and models come from the
sign-off tool's own timing sessions of that layout, one for each mode
and corner, so they carry the numbers that the block was signed off
with. ``make signoff`` builds and checks the views from the whole
sign-off run's sessions and extraction. Alone, ``make views`` runs the
tool's timing checks into a folder of its own first.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built from
     - Leaves out
   * - Layout
     - ``cnb.gds``
     - The flow's final GDS
     - Memory contents: the seven ``fakeram_256x128`` are instances
   * - Abstract
     - ``cnb.lef``
     - ``write_abstract_lef`` on the final database, with the bloated
       M9 obstruction taken off the supply pins
     - Everything below the pins and obstructions
   * - Netlist
     - ``cnb.v``
     - The flow's final netlist, with scan chains, clock tree and hold
       buffers
     - Fill, tap and other physical-only cells
   * - Parasitics
     - ``cnb.spef``
     - The sign-off extraction of the ECO layout
     - Nothing at the block level. The extraction has one RC corner
   * - Constraints
     - ``cnb_func_ss.sdc``, ``cnb_func_ff.sdc``, ``cnb_shift_ss.sdc``,
       ``cnb_shift_ff.sdc``
     - The sign-off constraints of each mode as read in the sign-off
       session of each corner, with their comments
     - Nothing. Each file stands alone and sources no other
   * - Timing models
     - ``cnb_MODE_CORNER_early.lib`` and ``cnb_MODE_CORNER_late.lib``,
       for both modes at SS and FF
     - ``write_timing_model`` on ``cnb.v`` and ``cnb.spef``, with every
       delay annotated at its derated value, then aligned at the pins
     - Internal paths. Setup and hold arcs are single values
   * - Sequential libraries
     - ``liberty/asap7sc7p5t_SEQ_*_nldm_220123.lib``
     - Run-time copies of the kit's libraries whose clock gate arc from
       ``CLK`` to ``GCLK`` has no ``when`` condition, as sign-off reads
       them
     - Nothing else differs from the kit

Constraints
~~~~~~~~~~~

Sign-off counts each port budget from the clock arrival at one
register near the mean of the block's registers, a reference pin that
its helper picks on the layout. The SDC views write each such delay as
a number from the clock's edge at the block's clock port: an input's
budget plus the reference arrival and an output's budget less it, with
the late arrival for ``-max`` and the early one for ``-min``. The
header of each view names the reference register and both arrivals.
Clocks, uncertainty, derates, case analysis, drivers, loads, the
crossing bounds and the reset bounds are written as sign-off reads
them, each under the comment that gives its reason.

A fresh OpenSTA session that reads ``cnb.v``, ``cnb.spef``, the
corner's libraries and one SDC view gives the sign-off session's slack
at every port. ``make views-check`` compares the two, and in run 26
views they agreed within 0.001 ps.

The kit's clock gate cells carry a condition on their ``CLK`` to
``GCLK`` arc, and with it OpenSTA passes no clock edge through a gate
whose ``SE`` is held at 1. In shift mode that leaves every register
behind a gate untimed, which in release 1.3 includes register groups
of each of the three lanes, the output FIFO entries and the memory
read captures. Sign-off reads the sequential libraries without the
condition, and so do the views' sessions. A top that times shift mode
must do the same, or those paths go untimed.

Timing models
~~~~~~~~~~~~~

Each mode and corner has two models. The late model holds the setup
and hold arcs of every input and the late clock-to-output arc of every
output, the early model the same checks and the early clock-to-output
arcs. The top reads them as the minimum and maximum libraries of the
corner, and takes its derates off the block, since the models carry
them::

    read_liberty -min cnb_func_ss_early.lib
    read_liberty -max cnb_func_ss_late.lib
    ...
    set_timing_derate -early -cell_delay 1.0 [get_cells u_cnb]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_cnb]

Each corner's models are written in a session that has that corner's
libraries alone, and the session stops when it holds a library of
another corner. With several corners loaded, the FF models would take
the SS clock-to-output delays and hide hold misses at the top. In run
26 views every entry of the FF late clock-to-output tables is 49 to
61% of the SS one, in both modes (``out_tdata[13]`` at 8 fF rises
287.1 ps after ``core_clk`` at FF against 499.9 ps at SS).

The model writer sets the derates aside, takes clock to output from
the latest path only, and sees each port as an ideal source. The
models are therefore built in three sessions for each mode and corner:

- Flat timing with the SDC view writes every cell and wire delay into
  SDF, with the ports' drivers and loads in place, and records the
  arrival at every port.
- The SDF is scaled by the constraints' derates (5% on cells and wires,
  10% on the memories, early on the minimum and late on the maximum
  delays) and read back, and the writer runs twice: with early and
  late delays for the checks and the late clock to output, and with
  early delays in both places for the early tables. The reset pins are
  bounded by ``set_max_delay -ignore_clock_latency``, so their setup
  arcs are set to the data delay and the register's setup without the
  clock latency that the writer takes off.
- The models are placed in a parent with the view's port constraints,
  which records the arrival at every pin of the block.

A Liberty pin is a lumped capacitance, where flat timing has the
block's RC net behind each port, and the writer adds an output's load
at its driver only. Each arc then takes the difference between the
flat arrival at the port and the parent's at the pin, for data and
clock alike, so that the models agree with flat timing under the
constraints' drivers (``BUFx2_ASAP7_75t_R``) and loads (4 fF, 8 fF on
``out_*``). In run 26 views these terms reached 19.4 ps on an input
check and 139.8 ps on a clock-to-output table at SS, and 7.9 and
86.2 ps at FF. A top with other drivers or loads gets its own driver's
delay into the pin capacitance and the writer's load slope, which the
check does not cover. No probe with other drivers and loads was made
on run 26 views, so that error is not known for release 1.3. On
release 1.1's views (run 09), one such probe, func at SS only, with
``BUFx4_ASAP7_75t_R`` drivers and twice the loads in both flat timing
and the parent, found every port arc within 4.8 ps of optimism and
5.1 ps of pessimism.

``make views-check`` places the models in a parent whose ports carry
the view's port constraints (clocks, uncertainty, derates, drivers,
loads and port delays), and compares the slack of every port (setup
and hold at inputs, late and early at outputs) with flat timing under
the same view. No arc may be more than 5 ps optimistic, and none may
be 20 ps or more pessimistic. In run 26 views the 4,264 arcs of both
modes and corners lay within 0.006 ps of optimism and 1.5 ps of
pessimism, the most on ``ring_in_node[1]`` setup at SS. The check
writes its summary to ``runs/excerpts/views_arcs.txt`` (run 26's) and
lists every arc in ``build/views-check/views_arcs_ports.txt``. ``scan_en`` and
``scan_mode`` are held by case analysis in both modes and have no
arcs.

The memories have only a typical timing view, so every figure that
depends on their timing is an estimate. Sign-off derates them by 10%.
