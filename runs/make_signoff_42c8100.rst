make signoff from a clean checkout of commit 42c8100
====================================================

What was run
------------

``make signoff`` on a fresh clone of commit 42c8100, which holds the stage
scripts of release 1.1, with an empty ``build/``, in one go at the fixed
thread counts (8 in both flows, 8 in the held-net route, 7 in the guided
route, ``SIGNOFF_JOBS`` 6). It ran from 20:31 UTC on 2026-12-23 to 00:40 UTC, 4 h 9 min, and ended
``signoff: failed: signoff-eco`` with exit status 2. For its first 110 min
it ran beside other work on the 15 cores (the sign-off runs of try 8 and the
project's checks on it), and a CI run shared its last hour.

It builds release 1.0 (the tile to GDS and its views, the top to GDS), signs
off both levels with the project's checks and hand-off beside the ECO's
stages, then signs off the ECO and runs ``make eco-checks``,
``eco-handoff`` and ``eco-handoff-check``.

Step times, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``lin_tile`` synthesis to GDS and views
     - 13 min
   * - ``lin_top`` synthesis to clock tree
     - 6 min
   * - ``lin_top`` global routes with repair
     - 21 min
   * - ``lin_top`` detailed route
     - 36 min
   * - ``lin_top`` ECO, fill, GDS and report
     - 5 min
   * - ECO stages (synthesis to placement 1 min, clock and scan 4 min,
       held-net rounds 34 min, guided route 42 min, swaps, fill and GDS
       7 min), beside release 1.0's sign-off, checks and hand-off
     - 88 min
   * - ``signoff`` on the ECO
     - 46 min
   * - ``make eco-checks``, ``eco-handoff``, ``eco-handoff-check``
     - 26 min

Release 1.0
-----------

Every release 1.0 step passed, with the figures of the release build:

- ``signoff run signoff/lin_tile.toml`` (``lin_tile.full``)::

    SIGNOFF PASS lin_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

  setup +11.164 ps, hold +7.928 ps, 6.1302 mW, 70,778 um of wire.
- ``signoff run signoff/lin_top.toml`` (``lin_top.full``)::

    SIGNOFF PASS lin_top: 31 passed; not applicable: frozen, antenna, faults

  setup +12.74 ps, hold +3.54 ps, 140.146 mW, 518,215 um of wire, 21,376
  endpoints.
- ``make reset-check``: 3 passed. ``make check-targets``: 4 passed.
  ``make scan-shift``: 21 chains flushed, and its self-test caught both
  planted faults. ``make flat-timing``: PASS at SS and FF. ``make
  clock-skew``: 74.5 ps at SS and 49.2 ps at FF over 20,405 registers.
  ``flat-timing-self-test``: every planted fault failed. ``make
  power-corners``: its table. ``make handoff-check``: 17 passed, and its
  self-test caught every fault.

Release 1.1
-----------

The ECO's stages gave try 8's database: the guided route's checksum
``4382a56b14b6e80749d7`` equals try 7's, and the Vt-swap session read and
made the same 32 swaps (start setup -24.7 ps, hold +6.2 ps, 1 slew miss;
end +13.5 ps, 0 slew misses).

``signoff run signoff/lin_top_eco.toml`` (``lin_top_eco.full``) failed one
check::

    FAIL  rebuilt      7 of 12 items passed, 1 s
            fail release/1.1/lin_top/lin_top_fast.lib: 345 entries differ from build/handoff_eco/lin_top/lin_top_fast.lib: ...
    SIGNOFF FAIL lin_top_eco (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, faults

Commit 42c8100 still held try 6's views in ``release/1.1``; try 8's views
were committed after it, in 50c26c9. The views that this run built equal
those of 50c26c9 byte for byte (``cmp`` on the LEF, the three Liberty views
and both SDCs), and the other 31 checks passed with try 8's figures: setup
+15.146 ps, hold +6.159 ps, 140.339 mW, IR drop 1.245%, 539,377 um of wire,
707 cells added, 34 removed, 0 moved, 31 resized and 14,123 nets rerouted.

``make eco-checks`` passed every check on this database
(``eco-checks: every check passed``): the four-state reset check on the ECO
netlist (3 passed), flat timing (PASS at SS and FF), core skew (71.7 ps at
SS and 47.5 ps at FF over 20,426 registers), scan shift (21 chains
flushed), targets (4 passed) and power corners. ``make eco-handoff`` wrote
23 files with their manifest, and ``make eco-handoff-check`` passed (17
passed, HANDOFF CHECK PASS).

The run therefore ended with ``signoff-eco`` listed as failed. ``make
signoff`` has not yet run in one go on a commit whose ``release/1.1`` holds
try 8's views.
