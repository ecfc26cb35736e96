Run 17: release 1.2
===================

A clean clone of commit ``96778f4`` in a folder beside the project's
parent folder, with ``build/`` an empty folder, eight threads and
``make signoff SIGNOFF_ARGS=--release``, started at 07:47 and ended
with exit status 0. The flow to the ECO layout took about 90 minutes
(detailed routing 34.7 minutes), the whole sign-off run ended at 09:18,
and the own checks and views at about 09:35.

::

    SIGNOFF PASS cnb: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` gives verdict ``PASS`` with ``release`` true and no
check left out. Every figure in it equals run 16's, entry by entry, so
the record that run 16 wrote held within its 2%.

Own checks on the same layout, each in ``make signoff``:

- ``check_floorplan.py``: every item passes.
- Scan flush: ``17 passed, 0 failed``.
- Four-state reset: ``RESET PASS``.
- Accumulator report: slack +393.1 ps at SS (excerpt committed).
- Turnaround: ``TURNAROUND PASS``, and the planted fault reads 10
  cycles and fails.
- ``CLOCK GATE PASS: 58 gates and 7 macros checked``, every planted
  fault caught.
- ``CROSSING PASS``, all three mutants fail both benches.
- Views and views-check: ``views check passed``, 4,264 arcs, every
  planted fault refused (``runs/excerpts/views_arcs.txt``).

Not done: the integration notes were not brought to run 17's view
figures, and CI on this state is not recorded.
