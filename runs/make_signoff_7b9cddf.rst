make signoff from a clean checkout of commit 7b9cddf
====================================================

What was run
------------

``make signoff`` on a fresh clone of commit 7b9cddf, which holds release
1.1's stage scripts and try 8's views in ``release/1.1``, with an empty
``build/``, in one go at the fixed thread counts (8 in both flows, 8 in the
held-net route, 7 in the guided route, ``SIGNOFF_JOBS`` 6). It ran alone on
the machine (15 cores, 47 GB) from 01:20 UTC to 06:25 UTC on 2026-12-24,
5 h 4 min, and ended ``signoff: every step passed`` with exit status 0.

It builds release 1.0 (the tile to GDS and its views, the top to GDS), signs
off both levels with the project's checks and hand-off beside the ECO's
stages, then signs off the ECO and runs ``make eco-checks``,
``eco-handoff`` and ``eco-handoff-check``.

Step times, from the modification times of each step's last output:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``lin_tile`` synthesis to GDS and views
     - 20 min
   * - ``lin_top`` synthesis to clock tree (beside the tile's sign-off)
     - 7 min
   * - ``lin_top`` global routes with repair
     - 27 min
   * - ``lin_top`` detailed route
     - 46 min
   * - ``lin_top`` ECO, fill, GDS and report
     - 6 min
   * - ECO stages (synthesis to placement 1 min, clock and scan 3 min,
       held-net rounds 39 min, guided route 56 min, swaps 1 min, fill,
       GDS and report 7 min), beside release 1.0's sign-off, checks and
       hand-off
     - 110 min
   * - ``signoff`` on the ECO
     - 59 min
   * - ``make eco-checks``, ``eco-handoff``, ``eco-handoff-check``
     - 28 min

The run took 55 min longer than the run on 42c8100 (4 h 9 min), which
shared the machine with other work for part of its time. The causes were
not measured; the steps that grew most are the top's routing and the
guided route of the ECO, which ran beside release 1.0's sign-off.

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
  ``make scan-shift``: 21 passed (SCAN SHIFT PASS), and its self-test
  caught both planted faults. ``make flat-timing``: PASS at SS and FF.
  ``make clock-skew``: 74.5 ps at SS and 49.2 ps at FF over 20,405
  registers.
  ``flat-timing-self-test``, ``power-corners``, ``handoff`` and
  ``handoff-check`` (17 passed, HANDOFF CHECK PASS; self-test 23 of 23
  faults caught) passed.

Release 1.1
-----------

The ECO's stages gave try 8's database: the guided route's checksum
``4382a56b14b6e80749d7`` equals try 7's and try 8's, and the Vt-swap
session wrote and made the same 32 swaps.

``signoff run signoff/lin_top_eco.toml`` (``lin_top_eco.full``) passed,
with ``rebuilt`` (12 of 12 items: the views it built equal those committed
in ``release/1.1``) and ``record`` (19 of 19 items against
``runs/signoff.csv``)::

    SIGNOFF PASS lin_top_eco: 32 passed; not applicable: antenna, faults

Its figures equal try 8's: setup +15.146 ps, hold +6.159 ps, 140.339 mW,
IR drop 1.245%, 539,377 um of wire, 707 cells added, 34 removed, 0 moved,
31 resized and 14,123 nets rerouted. The mutant check kept its two known
survivors (``lin_interp.sv:45`` bit 0 in the whole-design set, and
``u_ring.clear_failed`` stuck at 0 in the control set).

``make eco-checks`` passed every check (``eco-checks: every check
passed``): the four-state reset check on the ECO netlist (3 passed), flat
timing (PASS at SS and FF), core skew (71.7 ps at SS and 47.5 ps at FF
over 20,426 registers), scan shift (21 passed, SCAN SHIFT PASS),
targets (4 passed) and power corners (lin_top 119.704 / 140.338 / 177.447
mW at SS / TT / FF). ``make eco-handoff`` wrote 23 files with their
manifest, and ``make eco-handoff-check`` passed (17 passed, HANDOFF CHECK
PASS).

``make signoff`` has therefore run in one go, with every step passed, on a
commit that holds release 1.1's scripts and views.
