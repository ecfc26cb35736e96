Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - before ``680f778``
     - Placement
     - 0 (worst slack +1.7)
     - 0
     - not run
     - not read
     - not run
     - 20,737
     - ``r01_trial_synthesis.rst``
   * - 02
     - ``680f778``
     - Function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r02_rtl_reading.rst``
   * - 03
     - ``1ec7880``
     - Placement
     - 0 (worst slack +2.5)
     - 0
     - not run
     - not read
     - not run
     - 20,755
     - ``r03_placement.rst``
   * - 04
     - ``1ec7880``
     - GDS, sign-off by groups
     - +17.0 (sign-off, SS)
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0
     - 11,206
     - ``r04_first_route.rst``
   * - 05
     - ``0fb9deb`` (layout), ``c573cda`` (ECO, sign-off)
     - GDS, hold ECO, whole sign-off run (PASS)
     - +24.9 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF); -2.3 before the ECO
     - 0
     - 0
     - 11,369
     - ``r05_stitched_route.rst``
   * - 07
     - ``dee923d``
     - Clean checkout to GDS, hold ECO, whole sign-off run (PASS)
     - +24.9 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 11,369
     - ``r07_clean_checkout.rst``
   * - 08
     - ``1b57841`` (release 1.0)
     - Clean checkout to GDS, hold ECO, whole sign-off run with ``--release`` (PASS), views
     - +24.9 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 11,369
     - ``r08_release.rst``
   * - 09
     - ``187868d``, views at ``fc773c6`` (release 1.1)
     - Clean checkout to GDS, hold ECO, whole sign-off run with ``--release`` (PASS), views and views check
     - +24.9 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 11,369
     - ``r09_release.rst``
   * - 10
     - run 09's build (release 1.1)
     - Census of the synthesized and final netlists and the sign-off power, no build
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r10_census.rst``
   * - 11
     - ``fa6f061``
     - Placement, with and without a region for each lane
     - 0 (worst slack +3.6 without, +18.4 with)
     - 0
     - not run
     - not read
     - not run
     - 20,353 without, 20,350 with (design area)
     - ``r11_lane_regions.rst``
   * - 12
     - ``26fe1d7`` with ``flow/synth.tcl``
     - Placement, area mapping of the units with slack
     - 0 (worst slack +1.1, +12.6 before)
     - 0
     - not run
     - not read
     - not run
     - 10,465 cells, 10,787 before
     - ``r12_area_mapping.rst``
   * - 13
     - ``2043d34`` (release 1.2 freeze), ECO and sign-off at ``1f2d668``
     - Clean checkout to GDS; hold ECO stopped (DRT-1231); whole sign-off run on the layout before the ECO (FAIL, all on the pending list)
     - +22.9 (sign-off, SS)
     - 0
     - -2.0 (sign-off, FF, no ECO)
     - 0
     - 0
     - 9,582
     - ``r13_first_pass.rst``
   * - 14
     - ``3998588``
     - Synthesis and floorplan, each stage redone by the content of its inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_rebuilds.rst``
   * - 15
     - ``c770cea``, without and with ``LANE_REGIONS=1``
     - Clock tree, with and without a region for each lane, and a global routing probe
     - 0 (worst slack +14.5 without, +12.2 with)
     - 0
     - +12.8 without, +12.2 with (placement estimate)
     - 0 (global routing probe)
     - not run
     - 9,095 without, 9,019 with
     - ``r15_lane_regions_cts.rst``
   * - 16
     - ``8587568``, ECO by ``eco.tcl`` of ``53371b0``
     - Clean checkout to GDS with one gate level and the new clock tree, hold ECO, whole sign-off run with ``--record`` (FAIL only on emptied pending rows and the first record)
     - +11.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 9,125
     - ``r16_clock_tree.rst``
   * - 17
     - ``96778f4`` (release 1.2, tag ``v1.2``)
     - Release run from an empty build folder: ``SIGNOFF PASS`` with ``--release``, every own check passed
     - +11.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0
     - 9,125
     - ``r17_release.rst``
   * - 18
     - ``71b3b5f`` (release 1.3 freeze) to routing; ECO and sign-off from ``88c73a0`` (same flow inputs)
     - Clean checkout of the three-lane design to GDS; the hold ECO stopped at 702 routing violations; whole sign-off run on the routed layout before it (FAIL: lock, frozen, port skew, die area goal, record)
     - +23.9 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 0
     - 0
     - 8,561
     - ``r18_three_lanes.rst``
   * - 19
     - ``acb887d`` on run 18's placement (same stage keys)
     - Chain ends at the mean clock arrival; port skew met (14.7 ps); the ECO stopped again (412 violations); whole sign-off run on the routed layout before it (FAIL: lock, port buffers on three scan inputs, the stale port skew row; open: frozen, die area goal, record)
     - +8.8 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0
     - 8,564
     - ``r19_chain_ends.rst``
   * - 20
     - ``877a515`` (clock tree) and ``6b1f929`` (routing), on run 19's placement
     - Scan inputs behind their buffers; routed layout without the ECO; whole sign-off run (FAIL: lock, the stale port buffer row; open: frozen, die area goal, record)
     - +34.8 (sign-off, SS)
     - 0
     - +0.3 (sign-off, FF)
     - 0
     - 0
     - 8,563
     - ``r19_chain_ends.rst``
   * - 21
     - ``a048190`` with the RTL of ``e3130fc`` to ``509c9b0`` and the scan order of ``f8d878a``
     - Trial of the new residual test, stopped in detailed routing when the rule changed again; found Yosys dropping the grade writes and a hold buffer ahead of a scan input's buffer
     - 
     - 
     - 
     - 0
     - not run
     - 
     - ``r21_residual_test.rst``
   * - 22
     - ``41de514`` (``9b19e81``)
     - Stopped in detailed routing when ``cnb.sv`` changed for Icarus
     - 
     - 
     - 
     - 0
     - not run
     - 
     - ``r21_residual_test.rst``
   * - 23
     - ``5922079``
     - Clean checkout to the ECO layout, whole sign-off run and own checks (FAIL: clocks, clock pin slew 67.2 ps at TT after the ECO's reroute of the clock nets)
     - +23.2 (sign-off, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0
     - 8,719
     - ``r21_residual_test.rst``
   * - 24
     - ``bd7a868`` (ECO only) on run 23's routed layout
     - ECO with the clock nets' wires kept, sign-off of clocks, slack and frozen (FAIL: clocks, 69.6 ps at TT on the same pins)
     - +23.5 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0
     - 
     - ``r21_residual_test.rst``
   * - 25
     - ``492beda`` on a copy of run 23's placed build
     - Trial of the split clock leaves at the clock tree and global route
     - +8.9 (global route, 10 ps margin)
     - 0
     - +10.9 (clock tree, placement estimate)
     - 0
     - not run
     - 
     - ``r25_leaf_split.rst``
   * - 26
     - ``492beda``
     - Clean checkout to the ECO layout, whole sign-off run and own checks (FAIL: clocks, only the pending row with nothing under it; clock pin slew 46.8 ps at TT)
     - +15.2 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 8,769
     - ``r25_leaf_split.rst``
   * - 27
     - ``5417481`` on run 26's layout
     - Release run: whole sign-off run with ``--release`` and own checks (SIGNOFF PASS, 31 passed)
     - +15.2 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 8,769
     - ``r25_leaf_split.rst``
