Gulbene-CNB integration notes
=============================

These notes are for the radio-unit top that instantiates the ``cnb``
macro once. Ports, registers and behaviour are in the interface
document, and the arithmetic, pipeline and floorplan in the
specification. Figures below come from the release run named in the
README.

Outline and pins
----------------

The macro is 229.446 x 177.960 um (core 227.286 x 175.800 um), about
1.3 times as wide as tall. It must be placed on the 8.64 um grid that
every track pitch and the row site divide. Placed off that grid, the
top's router finds no access point on some pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``cov_*``, ``wgt_*`` (262 pins)
     - West, 66.7 to 91.8 um from the bottom edge
     - M4
   * - ``out_*`` (131 pins)
     - East, 99.2 to 150.9 um from the bottom edge, above the keep-out
     - M4
   * - Clocks, resets, ring, scan (145 pins)
     - North
     - M5
   * - ``VDD``, ``VSS``
     - 11 straps each across the block, 1.6 um wide, pitch 21.6 um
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
     - Note
   * - Power of the ``workload`` bench run at TT
     - 78.1 mW
     - Estimate. The memories have a typical view only, counted at 3 mW each
   * - Static IR drop inside the block
     - 1.61% of the supply (11.3 mV)
     - Estimate on the same grounds, with the M9 pins as feed points

The static IR-drop limit of 3% of the supply is shared between the
levels, since their drops add. The top must keep its drop from the
bumps to the block's M9 pins within the remaining 1.39%.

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
the mean clock arrival at the block's port registers. The top must
balance its clock tree to that arrival, which is the sign-off run's
``clock_latency_ns`` figure.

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

The hold margin left inside the block at FF is about 10 ps on the
stream inputs, which the block's hold ECO was set to reach, and
40 ps on the outputs. Flat timing with the top can read a few ps
less, so the top should not count on more than the inputs' figure.

``ring_in_node`` must be tied to the block's node number. It is timed
as a ``ring_clk`` input, so a tie cell serves.

Test
----

- ``scan_en`` selects shift. It must be 0 in functional operation.
- ``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 chains on
  ``core_clk``, bit 16 a chain on ``ring_clk``. The chains hold 472 or
  473 flip-flops each on ``core_clk`` and 251 on ``ring_clk``. They
  invert, as the scan flip-flops have only an inverted output.
- The reset synchronizers are not scanned. In test they are driven by
  the reset pins, as in operation.
- ``scan_mode`` is the chip's test mode select. No logic of this block
  reads it, since the block has no asynchronous reset, clock mux or
  reset bypass. It must be 0 in functional operation.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the
signed-off ECO layout, and ``make views-check`` reads them back as a
parent would. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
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
   * - Timing models
     - ``cnb_ss.lib``, ``cnb_ff.lib``
     - ``write_timing_model``, one session per corner, with that
       corner's libraries, the sign-off extraction and an SDC without
       the port driver and load
     - Derates, and the early clock-to-output arcs (see below)
   * - Constraints
     - ``cnb_func.sdc``, ``cnb_shift.sdc``
     - The sign-off constraints of both modes, with the two files they
       source
     - Port delays are computed from the layout's clock arrival by the
       sign-off tool's ``sdc.tcl``, which the top must have at hand

Against flat timing of the same layout (``runs/excerpts/views_arcs.txt``),
the models' setup, hold and late clock-to-output arcs differ by what
the model writer sets aside: the port drivers and the 5% derates
(10% on the memories). Late clock-to-output is 20 to 48 ps faster in
the models than flat.

The model writer gives each output one clock-to-output table, the late
one, and uses it for the early arc too. Hold at the top on paths that
leave the block is therefore optimistic, on the arcs compared by up to
142 ps at SS and 113 ps at FF. Those paths must be timed flat, with
``cnb.v`` and ``cnb.spef``, before the top is signed off.

The memories have only a typical timing view, so every figure that
depends on their timing is an estimate. Sign-off derates them by 10%.
