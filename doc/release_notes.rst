Release notes
=============

Release 1.1 (not released)
--------------------------

Release 1.1 is to add the sticky clip flag ``CLIP`` at ring address 0x0C,
which firmware reads to mark an overrange sweep (:doc:`interface`). Release
1.0 is with the chip team, so the change is a functional ECO on its routed
top, with the tile and every existing cell of the top kept as released. It
is not released: the route of its changed nets with every other wire held
has not ended clean, and its sign-off has not been run on a routed database
of this form. Use release 1.0, which has no ``CLIP`` register, until a
release 1.1 section replaces this one.

What stands, from ``runs/eco_clip_flag.rst``:

- The RTL, model and testbench changes are patches in ``eco/``, and make
  rebuilds release 1.0 unchanged. Each word's rail compare is registered
  beside the output registers and the flag is set at the second ``clk`` edge
  after a clipped block, because the flag formed in one cycle from all 16
  words missed setup at SS by 83 ps after routing (case E6 of
  :doc:`design_review`). The patched bench passes its 12 runs with 100% line
  and branch coverage and 29 of 30 mutants caught, in CI too.
- The ECO stages run from make on the rebuilt release database. On the
  placement of try 5, 726 cells are added and 34 removed with every release
  cell locked in place (sign-off's ``frozen`` check has not run on this
  try), and placement estimates give setup of +77.7 ps or
  more on every new path with the release's ports and worst paths within 3 ps
  of their own estimates (cases E9 and E10).
- The held-net route leaves corner spacing between new and held wires that
  its scratch router does not see (case E8). A check of the spliced wires
  now finds them, but the rounds that route the named held nets again had
  not converged on try 5.

Release 1.0
-----------

Release 1.0 of Kasolite-LIN is commit 623c079. It holds the linearizer of
one digitizer channel hardened in ASAP7 as ``lin_top``: 16 instances of the
tile ``lin_tile``, three ``fakeram_256x128`` SRAMs and the shared logic, in a
notched die of 262.496 x 507.303 um, clocked at 889 ps (1.125 GHz).

Both levels pass sign-off on that commit. ``signoff run --release``, which
fails on any open item, gave SIGNOFF PASS on ``lin_tile`` (run
``lin_tile.full``) and on ``lin_top`` (run ``lin_top.release``). Nothing stands in
``signoff/pending``. Flat timing of the whole block, with every tile's netlist
and parasitics, meets setup at SS and hold at FF at every tile, and the core
clock skew across the hierarchy is within its 100 ps.

The views that you integrate against are committed under ``release/1.0`` and
``release/lin_tile``: each level's abstract, its Liberty views at SS, TT and
FF, and its stand-alone constraints of the functional and scan shift modes.
Both sign-off configurations compare them with the views rebuilt from the
databases, under ``[[rebuilt]]``. ``release/1.0/MANIFEST.toml`` lists these
and the views that stay build products (GDS, Verilog netlists, SPEF of each
corner and the M9 bump map) with their checksums and the runs that wrote them.
How to use them is described in :doc:`integration`. The manifest names commit
0df3007, which differs from the release commit only in
``doc/integration.rst``.

Closed
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``lin_tile`` sign-off, both modes
     - SIGNOFF PASS, setup +11.2 ps at SS, hold +7.9 ps at FF
     - ``signoff run signoff/lin_tile.toml --release``
   * - ``lin_top`` sign-off, both modes
     - SIGNOFF PASS, setup +12.7 ps at SS, hold +3.5 ps at FF
     - ``signoff run signoff/lin_top.toml --release``
   * - Flat timing across the hierarchy
     - broadcast, window, advance and result met at every tile, worst +14.7
       ps setup at SS (tile 13 broadcast), design +11.2 ps setup at SS and
       +3.5 ps hold at FF
     - ``make flat-timing``
   * - Core clock skew across the hierarchy
     - 74.5 ps at SS and 49.2 ps at FF, against 100 ps
     - ``make clock-skew``
   * - Scan chains flushed on the routed netlists
     - 21 of 21 chains (4 in the tile, 17 in the top)
     - ``make scan-shift``
   * - SLVT share, channels, tuning-word latency
     - SLVT 0.25% of the tile and 0% of the top against 25%, channels 9.758 to 9.985 um against 10 um, tuning word to coefficients in 6 cycles against 8
     - ``make check-targets``
   * - Hand-off QA of the top's views
     - 17 of 17 items, on the views and manifest of ``make handoff``
     - ``make handoff-check``
   * - Power at the sustained workload, TT
     - tile 6.13 mW, top 140.1 mW (SS 5.05 and 119.5 mW, FF 8.12 and 177.2 mW)
     - sign-off's power check, ``make power-corners``
   * - Static IR drop
     - tile 0.32% against 1%, top 1.24% on VDD and 1.05% on VSS against 2%
     - sign-off's ir check

Open
~~~~

- Nothing stands open. ``make signoff``, which rebuilds every result from a
  clean checkout in one go, ran on commit 80a7b98, whose flow, scripts,
  constraints and RTL are this commit's (the commits between them change
  records, documents and ``release/`` only). Every step passed in 2 h 40 min
  at 8 threads, and every figure above came out equal to the release build's.
  ``runs/signoff.csv`` holds that run's figures, written by ``signoff run
  --record`` of each level on its databases. The GDS and SPEF that it wrote
  differ from the manifest's checksums in their time stamps and date header;
  the other 15 files of the manifest have its checksums.

Known limits
~~~~~~~~~~~~

- The SRAM is ``fakeram_256x128`` from the ASAP7 platform, an abstract without
  layout, whose timing view is typical only. The top's GDS has no SRAM layout,
  its timing derates the SRAM's delays by 10% each way, and its power uses the
  SRAM's typical Liberty power, so the top's power and the timing of the SRAM
  paths are estimates.
- The top's own sign-off reads the tiles from their Liberty views. Flat timing
  with every tile's netlist and parasitics read tile inputs up to 37.6 ps worse
  than the views on one build, which the ECO's 45 ps margin on the paths into
  the tiles covers. A later build that moves the channel buffers needs flat
  timing again.
- Two mutants survive the testbench, because no input can make them change an
  output (see :doc:`integration`).

Rebuilding
~~~~~~~~~~

Every result comes from the committed files with the tools that the README
names. The thread counts are fixed (8 in both flows), and runs repeat exactly
only at these counts.

.. list-table::
   :header-rows: 1

   * - Result
     - Command
   * - Tests of CI (bench, coverage, mutants, flows through placement)
     - ``make test``
   * - ``lin_tile`` to GDS and its views
     - ``make tile-views``
   * - ``lin_top`` to GDS
     - ``make top-final``
   * - Sign-off of each level
     - ``signoff run signoff/lin_tile.toml --release --out build/signoff/lin_tile.full``,
       then the same for ``lin_top``; the top reads the tile's finished run
   * - Flat timing, core skew, scan shift, targets, power at each corner
     - ``make flat-timing clock-skew scan-shift check-targets power-corners``
   * - Hand-off views, manifest and their QA
     - ``make handoff handoff-check``
   * - Release views and manifest in ``release/``
     - ``make release``
   * - All of the above, from a clean checkout
     - ``make signoff``
