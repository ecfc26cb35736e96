Run 15: lane regions at the clock tree
======================================

Run 11 fenced each lane in a region of its own and judged the result at
placement only, where the regions cost 4% of wire for 15 ps of setup
slack. Since then every lane has ten clock gates, one for each register
group, and the clock tree is built without obstruction awareness, with
each memory's leaf buffer beside its pin and the scan chains reordered
by clock leaf. A lane placed in two groups spreads the registers of its
gates over both, so we weighed the regions again at the clock tree.

The regions are now a flow option. ``LANE_REGIONS=1`` in
``flow/config.mk`` calls ``flow/lane_regions.tcl`` before the first
global placement and again before resizing. The first call builds run
11's band under the macro row, as wide as the row and centred on the
covariance banks, lane 0 in the west to lane 3 in the east. Each lane's
share of the band is its cell area at the placement density (0.60)
times a margin of 1.25. The call also opens the keep-out's placement
blockage, which the global placer would subtract from every region. The
rows under the keep-out are cut, so no cell can land there meanwhile.
The second call removes the regions, since repair buffers join no
group, and puts the blockage back. The setting and the hook are part of
the global placement key. The lanes of release 1.2 hold 6,106 um2 of
cells, so the band is 297 rows (80.2 um) tall, nearly all of the lane
band:

::

    [INFO FLW-0973] Lane 0: 12725 cells, 1537.0 um2, region (16.416 4.050) (56.484 84.240) um.
    [INFO FLW-0973] Lane 3: 12861 cells, 1551.5 um2, region (135.108 4.050) (175.534 84.240) um.
    [INFO FLW-0974] Opened 1 placement blockages for global placement.
    [INFO FLW-0975] Removed the lane regions and restored 1 placement blockages.

In the second global placement every region is filled to about 51%,
and the other 2,653 um2 of movable cells take 25.8% of the free area
outside the regions.

Run
---

Both layouts were built from commit ``c770cea`` with empty build
folders and ``make cts NUM_CORES=4``, one without and one with
``LANE_REGIONS=1``. They ran side by side on a machine shared with
another flow run at 8 threads. Synthesis to the clock tree took
15 min 26 s without the regions and 15 min 15 s with them. Each
``4_cts.odb`` was then read by ``make clock-census`` (SS and FF, placement
estimate), by ``scripts/clock_report.tcl`` at TT and by
``scripts/lane_groups.py --odb``. As a probe of routability, each
database was also routed globally with the flow's default arguments and
no repair (about 5 min each):

::

    load_design 4_cts.odb 4_cts.sdc
    pin_access
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

Results
-------

Latencies are the census's rising arrivals at the sinks, in ps, as mean
(min to max). Setup and hold figures are from ``4_1_cts.log``.

==========================================  ========================  ========================
At the clock tree (``4_cts.odb``)           without regions           with regions
==========================================  ========================  ========================
Lanes in one group                          0 of 4                    4 of 4
HPWL after detailed placement (um)          319,192                   348,322
HPWL after the clock tree (um)              361,089                   386,260
Global route wire (um), overflow            510,221, 0                538,038, 0
Standard cells                              72,534                    71,535
Standard cell area (um2)                    9,095.3                   9,018.5
``core_clk`` root tree, buffers (depth)     155 (4)                   164 (5)
Ungated registers at SS (1,066)             420.1 (382.8 to 448.4)    375.6 (363.3 to 399.2)
Gated registers at SS (4,728)               419.1 (367.7 to 488.2)    382.4 (345.6 to 428.8)
Memories at SS (7)                          450.8 (441.2 to 465.6)    394.3 (381.1 to 410.1)
``ring_clk`` registers at SS (253)          120.5 (118.6 to 121.9)    172.5 (165.1 to 181.8)
``core_clk`` latency at TT, skew            239.9 to 359.5, 119.6     223.0 to 322.8, 99.8
Slowest clock pin slew at TT (ps)           58.5                      35.7
Lane gates, farthest from their sinks (um)  33.4                      11.9
Setup before repair, WNS (ps), endpoints    -120.0, 66                -15.7, 25
Hold before repair, endpoints               1,590                     1,213
Hold before repair, WNS and TNS (ps)        -76.4, -9,339             -71.1, -4,253
Hold buffers inserted at the clock tree     2,991                     1,863
Worst slack after repair, setup / hold      +14.51 / +12.81           +12.23 / +12.21
==========================================  ========================  ========================

Without the regions every lane is placed in two groups at the clock
tree, its multipliers in one and its round and update adders in the
other, 5 to 42 um apart. The lanes are also out of order, with lane 2's
multipliers at the west edge and lane 0 in the east half:

::

    g_lane[1]  12,736     two   9,706 / 3,030   (96, 30) (174, 62)      25.0      99.5%
    g_lane[2]  11,682     two   7,919 / 3,763   (37, 52) (140, 69)      42.4     100.0%

A lane's gates then drive registers in both groups. The operand gates
of lanes 0 to 2 lie 26 to 33 um from the centroid of their registers,
and the worst setup path before repair ends at the enable of lane 2's
main gate:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -119.950 |     -581.2 |     -547.4 |     66 | g_lane\[2\].u_lane/u_clock_gate/u_icg/ENA

The slowest clock pin at TT is 1.5 ps under the 60 ps limit, on a lane
3 register:

::

    58.53 ps  g_lane[3].u_lane/y[12]$_SDFF_PN0_/CLK

With the regions every lane is one group and every lane gate lies
within 12 um of its registers. The mean latency falls by 37 to 57 ps
across the register and memory sinks at SS, and by 23 to 36 ps at FF.
The skew at TT falls by 20 ps and the slowest clock pin transition by
23 ps. Hold repair meets fewer and smaller violations and inserts 38%
fewer buffers, and the design has 999 fewer cells:

::

    without regions
    [INFO RSZ-0046] Found 1590 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2991 hold buffers.
    with regions
    [INFO RSZ-0046] Found 1213 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1863 hold buffers.

The cost is the one run 11 found. The wire grows by 7.0% in HPWL after
the tree and by 5.5% in global routing, which still ends without
overflow (17.6% of the routing resources used instead of 16.5%). The
units outside the lanes are pushed into the strips around the band.
The basis store's capture gate lies 32 um from its registers and one
result beat gate 25 um from its own. The ``ring_clk`` tree is 52 ps
later at SS, which we did not trace. The setup slack after repair is
2.3 ps lower.

Decision
--------

We propose the regions for the next layout, but the default flow stays
without them until a routed comparison confirms the gain. At the clock
tree the regions remove the lane splits that run 13 showed and give a
shorter and tighter tree, 38% fewer hold buffers and 23 ps of margin on
the clock pin slew, which without them is 1.5 ps from its limit. The
wire penalty of 5.5% is routable at global routing. Both layouts should
be taken through detailed routing, extraction and sign-off timing at SS
and FF, and the regions switched on only if the sign-off setup slack
holds and the hold ECO stays smaller.

Not checked
-----------

- Detailed routing, DRC, extraction and sign-off timing of either
  layout, the hold ECO and power. The added wire adds switching power.
- Repeatability. Each variant was run once at four threads, and the
  placement depends on the thread count.
- Margins other than 1.25, and a band that leaves room for the units
  outside the lanes.
- The port budgets of ``ring_clk`` with its later tree.
- ``make check-place`` on the region variant. Its databases from the
  first global placement to the second have no keep-out blockage, so
  that check would fail there. The final ``4_cts.odb`` of both
  variants has the blockage, no regions and no cell in the keep-out.
- The census counts hold buffers by a top-level name (``hold*``, 1,666
  and 1,031) and misses those that repair puts inside a module. The
  table gives the flow's own count.
