make signoff from a clean checkout of commit 80a7b98
====================================================

What was run
------------

``make signoff`` on a fresh clone of commit 80a7b98, whose flow, scripts,
constraints and RTL are those of the release commit 623c079 (the commits
between them change records, documents and ``release/`` only), with an empty
``build/``, in one go at the fixed thread counts (8 in both flows,
``SIGNOFF_JOBS`` 6), alone on the 15 cores. It ran from 11:25 to 14:05 UTC on
2026-12-22, 2 h 40 min, and ended ``signoff: every step passed`` with exit
status 0.

Step times, from the logs' times:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``lin_tile`` synthesis to GDS and views
     - 20 min
   * - ``lin_top`` synthesis to clock tree
     - 6 min
   * - ``lin_top`` global routes with repair
     - 22 min
   * - ``lin_top`` detailed route
     - 42 min
   * - ``lin_top`` ECO, fill, GDS and report
     - 5 min
   * - hand-off views, ``signoff`` on the top, the project's checks and hand-off
     - 65 min

The tile's sign-off ran beside the top's flow, as the target intends.

Figures
-------

Every figure below equals the release build's (run record
:doc:`lin_top_closure`), which ran on another machine of the same kind:

- Global routes: worst slack +20.27 ps setup and +20.00 ps hold at the end of
  the repair.
- Detailed route: 0 violations, 518,214 um of wire, 273,829 vias; the ECO
  wrote 165 swaps.
- ``signoff run signoff/lin_tile.toml`` (``lin_tile.full``)::

    SIGNOFF PASS lin_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

  setup +11.164 ps, hold +7.928 ps, 6.1302 mW, 70,778 um of wire.
- ``signoff run signoff/lin_top.toml`` (``lin_top.full``)::

    SIGNOFF PASS lin_top: 31 passed; not applicable: frozen, antenna, faults

  setup +12.74 ps, hold +3.54 ps, 140.15 mW, 518,210 um of wire, 21,376
  endpoints.
- ``make reset-check``: 3 passed. ``make check-targets``: 4 passed (SLVT 0.25%
  tile, 0% top; utilization 58.11%; channels 9.758 to 9.985 um; tuning word
  in 6 cycles).
- ``make scan-shift``: 4 tile chains and 17 top chains flushed; its self-test
  caught the cut chain.
- ``make flat-timing``: ``flat_timing: PASS`` at SS and FF; ``make
  clock-skew``: 74.5 ps at SS and 49.2 ps at FF over 20,405 registers;
  ``flat-timing-self-test``: every planted fault failed.
- ``make power-corners``: the table of both levels at SS, TT and FF.
- ``make handoff``: both databases judged by their runs (SIGNOFF PASS);
  ``make handoff-check``: HANDOFF CHECK PASS; its self-test caught 23 of 23
  faults.

Views against release/
----------------------

The manifest of this run lists 23 files. 15 have the checksums that
``release/MANIFEST.toml`` gives, among them every committed text view, the
netlists and the bump map. The GDS of both levels and the SPEF of both levels
differ: the SPEF writer puts the date of writing in its header, and the GDS
carries time stamps. Their content beyond that was not compared, because the
release build's files are not on this machine.

Records with --record
---------------------

After the run, ``signoff run --record`` of each level on this run's databases
(``build/record/lin_tile``, then ``build/record/lin_top`` with the tile's run
``lin_tile.full`` beside it) gave SIGNOFF PASS (28 and 30 passed, record not
compared) and wrote ``runs/signoff.csv``. The tile's figures did not change;
the top's moved from the previous build to this one: setup +0.557 to
+12.74 ps, hold +3.701 to +3.54 ps, 140.105 to 140.146 mW, 518,510 to
518,215 um of wire, 3,814.55 to 3,830.02 um2 of cells.
