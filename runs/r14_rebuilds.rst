Run 14: stages redone by the content of their inputs
====================================================

The physical flow decided by file dates. Synthesis was left to ORFS,
which does not track its synthesis script, so after a change to
``flow/synth.tcl`` a build folder kept its old netlist until the
results were removed by hand. ``flow/parasitics.tcl`` and the sign-off
configuration were no prerequisite of any stage, and ORFS wrote the ABC
clock period again only when the SDC wrapper ``flow/cnb.sdc`` was newer
than its copy. A build folder restored in a later session carries new
dates, so whether a stage was redone depended on the order in which its
files had been copied.

Each stage now has a key, the sha256 of the committed files that it
reads and of the key of the stage before it. A stage records its key in
``build/flow/keys`` when it ends without error, and it is redone when
the key differs or its result is missing. No file date is compared,
neither of committed files nor of results. Synthesis calls ORFS's own
steps (``do-yosys-canonicalize do-yosys``) instead of its dated target
and removes ``clock_period.txt`` first. Every byte counts, comments
included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Key
   * - Netlist
     - ``flow/config.mk``, ``flow/flow.mk``, ``rtl/*.sv``, ``flow/synth.tcl``, ``constraints/cnb_flow.sdc`` (ABC clock period)
   * - Synthesized database
     - netlist, ``constraints/*.sdc``, ``flow/cnb.sdc``
   * - Floorplan
     - synthesized database, ``floorplan.py``, ``outline.tcl``, ``scan_swap.tcl``, ``macros.tcl``, ``keepout.tcl``, ``pdn.tcl``, ``parasitics.tcl``
   * - Global placement
     - floorplan, ``pins.tcl``, ``connect.tcl``, ``scan_stitch.tcl``
   * - Placement, routing, finishing
     - the stage before
   * - Clock tree
     - placement, ``cts_pre.tcl``, ``cts_post.tcl``
   * - Extraction for the ECO, timing sessions of the views
     - finishing or ECO, ``signoff/cnb.toml``, ``signoff/cnb.limits.toml``, ``design.json``
   * - ECO
     - extraction, ``eco.tcl``
   * - Placement report, placed and routed pictures
     - placement or ECO, ``report.tcl`` or ``image.py``

The sign-off files are those that the configuration names, since which
of them the extraction reads is not known from outside the tool.

Run
---

A checkout of ``3998588`` with an empty build folder and four threads
(``NUM_CORES=4``). ``make synth`` took 1 min 14 s and ``make floorplan``
1 min 45 s. For comparison the flow of ``8bebd47`` was run on the same
build folder at each step.

.. list-table::
   :header-rows: 1

   * - Case
     - ``8bebd47``
     - ``3998588``
   * - ``make floorplan`` again
     - nothing redone
     - nothing redone
   * - Every committed file touched, then the results in reverse stage order, as after a restore
     - ``floorplan.py`` and the floorplan redone (2 min 22 s)
     - nothing redone
   * - One comment line added to ``flow/synth.tcl``
     - ``1_2_yosys.v is up to date``, ``floorplan.py`` run, floorplan kept
     - synthesis, database, ``floorplan.py`` and floorplan redone (3 min 17 s)

With the comment line the new flow gave:

::

    rm -f build/flow/results/asap7/cnb/base/clock_period.txt
    make ... do-yosys-canonicalize do-yosys
    make ... do-1_synth
    python3 flow/floorplan.py --netlist build/flow/results/asap7/cnb/base/1_2_yosys.v \
    make ... do-floorplan

The netlist, the synthesized database, ``floorplan.tcl`` and
``2_floorplan.odb`` came out byte for byte as in the first build, both
after the comment and after the old flow's redone floorplan. With the
line taken out again, ``make -n floorplan`` listed the same steps, since
the keys recorded were those of the edited script, and the build was
redone (2 min 59 s).

We then added one comment line to a single file at a time, read what
``make -n`` would run and took the line out:

- ``flow/pins.tcl``: ``floorplan`` has nothing to do.
- ``constraints/cnb_func.sdc``: ``synth`` runs ``do-1_synth`` only.
- ``constraints/cnb_flow.sdc``, ``rtl/cnb_sync.sv``, ``flow/config.mk``
  and ``flow/flow.mk``: ``synth`` runs synthesis and ``do-1_synth``.
- ``flow/parasitics.tcl``: ``synth`` has nothing to do, ``floorplan``
  runs ``floorplan.py`` and ``do-floorplan``.

Not checked
-----------

- Placement and the later stages were not run. Their rules were only
  read with ``make -n``.
- A build folder made before this change holds no keys, so its first
  ``make`` redoes every stage it is asked for.
- An edit of ``flow/config.mk`` or ``flow/flow.mk``, a comment
  included, redoes the whole flow. The comment above left every result
  unchanged, but the flow does not compare results.
- ORFS, the kit libraries, the tools and the top-level ``Makefile`` are
  not in the keys. A result removed by hand is made again alone, and the
  later stages keep theirs.
