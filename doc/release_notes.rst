Release notes
=============

Release 1.2
-----------

Release 1.2 of Kasolite-LIN is built from commit c72ca57, and its views are
in ``release/1.2`` with their manifest, which names commit ae9eb4c with
changes (the same flow and sources, with the views, records and documents
not yet committed). It is signed off: ``signoff run
signoff/lin_top.toml`` gave SIGNOFF PASS with 30 checks passed, and the
tile's run gave SIGNOFF PASS with 29. The run with ``--release`` on the same database (``lin_top.release``) gave SIGNOFF PASS with 31 checks passed, the record among them. It has release 1.1's
function, ports, outline, pins and tile, and mends one fault of releases
1.0 and 1.1: the table SRAMs' enable followed the asynchronous core reset,
so that a core reset near a ``clk`` edge could change it inside the macros'
setup and hold window (case S1 of :doc:`design_review`). A register on
``clk`` now drives the enable, and the reset ports' constraints reach only
their synchronizers (case S2). The top is laid out again from the patched
RTL by the release flow. The tile is release 1.0's, rebuilt with the same
views.

The top's first layout missed the ASAP7 clock slew limit of 60 ps at TT on
one pin (62.5 ps at ``u_coef_store/fraction_2[6]``, at the far end of a
104 um clock leaf). The leaf repair after global routing now splits leaves
over 55 ps at SS in place of 80 ps, and the second layout's worst register
clock pin reads 42.1 ps at TT. Its timing ECO also gives the output ports
20 ps of margin, because the hand-off check read one output of the slow
Liberty view 0.1 ps short of its budget (``runs/release_1_2_top.rst``).

The request
  The enable of the table SRAMs changes only at a ``clk`` edge, so that a
  core reset at any instant leaves the table as it was, and no exception
  of a reset port covers a path other than its synchronizer's.

The change
  ``eco/release_1.2/`` holds the RTL patch (the enable register in
  ``lin_coef_store``) and two bench patches: the SRAM model reports any
  change of its enable away from a rising edge of its clock, in every run
  on the RTL and the netlists, and ``clip_reset`` takes three clears that
  a core reset overtakes (case S3). ``make source`` applies them after
  release 1.1's patches, and the top's flow, the design description and
  the reset check read the result. Both modes of the top's constraints,
  and the grade's, bound each reset port to the two flops of its
  synchronizer only. The build no longer includes release 1.1's ECO
  stages or release 1.0's top from the unpatched RTL. Both rebuild at
  commit 7b9cddf.

Figures (``runs/release_1_2_top.rst``)
  ================================  ==================  ==================
  Figure                            Release 1.1         Release 1.2
  ================================  ==================  ==================
  Sign-off                          SIGNOFF PASS        SIGNOFF PASS
  Setup at SS, hold at FF           +15.15, +6.16 ps    +10.09, +4.04 ps
  Worst clock slew at TT            not kept            42.1 ps
  Flat timing, setup and hold       +11.2, +6.2 ps      +10.1, +7.9 ps
  Core skew, SS and FF              71.7, 47.5 ps       59.2, 37.4 ps
  Power at TT                       140.339 mW          140.117 mW
  Static IR drop, VDD               1.245%              1.061%
  Wire                              539,377 um          517,805 um
  Mutants, whole and control        29 of 30, 19 of 20  29 of 30, 19 of 20
  ================================  ==================  ==================

What was run and what was not
  Run on the build of commit c72ca57: the top to GDS (its stages to
  detailed routing at commit 1b0463e), the top's sign-off with
  ``--record`` (bench, gate-level runs, coverage and mutants with the new
  checks) and with ``--release``, ``make reset-check-gate``,
  ``flat-timing``, ``clock-skew``, ``scan-shift`` and their self-tests,
  ``check-targets``, ``power-corners``, the hand-off views, ``make
  handoff`` and ``make handoff-check`` with its self-test. The tile to GDS
  and its sign-off ran on the build of commit 722cb3e, and its views are
  those of ``release/lin_tile`` byte for byte. The SRAM model's enable
  check was seen to fail ``core_reset`` and ``clip_reset`` on the RTL
  without the mend. Not run: ``make signoff`` in one go.

Errata of releases 1.0 and 1.1
  In both, the three SRAMs' ``ce_in`` falls as soon as ``rst_n`` does.
  About one core reset in nine falls within 50 ps of a ``clk`` edge at the
  macros, and a real macro can then corrupt the addressed word or the
  array. With ``fakeram_256x128`` nothing reports it, and their
  constraints remove the hold check at ``ce_in``. Reload the table after
  every core reset of a block of those releases, or use release 1.2.

Open and known limits
  - The setup margin on the paths into the tiles is 29.2 ps on the tile's
    views, short of the 45 ps that the ECO aims at, because every cell on
    those paths is already LVT. Flat timing meets them (+13.7 ps at tile
    3's ``advance``).
  - Sign-off's mutant of ``clear_failed`` stuck at 0 survives, as in release
    1.1, and the new ``clip_reset`` case does not catch it (case S3 of
    :doc:`design_review`).

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of Kasolite-LIN for a 20 GS/s version of
the digitizer: 16 samples a cycle at 800 ps at SS, with release 1.1's
function, ports, outline, pins, abstracts and latency. It is not signed off.
Both levels are routed, flat timing at 800 ps is met at every tile, and the
abstracts of both levels equal release 1.1's byte for byte.

The request
  A speed grade of the released block that drops into the same place on
  the chip, at 800 ps, with the same port budgets in ps.

The changes
  A window register copy for each tile branch, the filters' saturation
  moved from edge 8 into edge 9, a fraction register copy for each
  coefficient, and the clip compares on their own copies of the output
  words, all as patches in ``eco/grade_1250/``. Synthesis to LVT only, the
  tile's minimum input budgets of 30, 60 and 5 ps, the port registers
  beside their pins, and each core chain ending on its flop nearest its
  ``scan_out`` pin. The grade's sources also carry release 1.2's
  patches and reset constraints, and its top, laid out again with them,
  and the views in ``release/2.0`` are built from them. Releases 1.0 and 1.1 build from unchanged files, except
  shared targets that now take another level's constraints and limits
  with the releases' files as defaults, and ``top_clock_leaves.tcl``, which
  finds a leaf net from its sink pin.

Figures, release 1.1 timed at 800 ps against the grade
  (``runs/grade_1250_retime.rst``, ``runs/grade_1250_tile.rst``,
  ``runs/grade_1250_top.rst``)

  ================================  =================  ==================
  Figure                            Release 1.1        Grade
  ================================  =================  ==================
  Tile setup, extracted             -77.8 ps           +6.4 ps
  Flat setup, tile inputs           -68.0 ps           +24.9 ps
  Flat setup, ports                 -70.1 ps           +7.9 ps
  Flat hold at FF                   +6.2 ps            +7.0 ps
  Core skew, SS and FF              71.7, 47.5 ps      73.1, 44.2 ps
  Tile power at TT                  6.130 mW           7.741 mW
  ================================  =================  ==================

What was run and what was not
  Both levels to GDS, sign-off of both with ``--record`` (the top's on
  the layout with release 1.2's patches, ``runs/grade_1250_top.rst``),
  flat timing, clock skew, scan shift, the reset check on the netlist,
  check-targets and power corners at 800 ps. Not run yet: ``--release``,
  the hand-off manifest, and ``make signoff`` in one go with the grade.

Open
  The fixed bench fails ``core_reset`` and ``clip_reset`` at exactly
  800 ps on a race between its two clocks (design review G6), which also
  holds back coverage, mutants, gate-level runs and the top's ``levels``
  check. The top's clocks now pass the slew limit (48.8 ps at TT); its
  record run failed only on the stale pending row for them, which is
  removed. The second pass of the tile input budgets (40 and 45 ps) is
  computed but not built.

Release 1.1
-----------

Release 1.1 of Kasolite-LIN is commit 50c26c9. It adds the sticky clip flag
``CLIP`` at ring address 0x0C, which firmware reads to mark an overrange
sweep (:doc:`interface`). Release 1.0 is with the chip team, so the change
is a functional ECO on its routed top, with the tile and every existing cell
of the top kept as released. ``signoff run signoff/lin_top_eco.toml
--release`` gave SIGNOFF PASS on the ECO's database (run
``lin_top_eco.release``), and so did the run with ``--record`` whose
figures ``runs/signoff.csv`` holds (run ``lin_top_eco.full``). The tile's
sign-off and release 1.0's stand as they were; release 1.0's RTL, scripts
and constraints are unchanged, and make rebuilds it as before.

``release/1.1`` holds the top's views of release 1.1 with their manifest,
which ``signoff/lin_top_eco.toml`` compares under ``[[rebuilt]]``: the LEF,
which equals release 1.0's byte for byte (``cmp``), the Liberty views at SS,
TT and FF, and the stand-alone constraints of both modes, whose timing
tables and clock arrival figures differ from release 1.0's. The tile's views
in ``release/lin_tile`` came out unchanged (``make eco-release`` checks it
with ``git diff``). The manifest names commit 42c8100 with changes: the
build ran on that commit's scripts, with the new views not yet committed,
and commit 50c26c9 adds them, the record and the documents.

The request
  A sticky flag that a valid output block with a sample at either rail of
  the 14-bit output sets, read and cleared through the ring, as
  :doc:`interface` and :doc:`integration` give it.

The change
  The RTL, model and testbench changes are patches in ``eco/``, and make
  rebuilds release 1.0 unchanged. Each word's rail compare is registered
  beside the output registers and the flag is set at the second ``clk`` edge
  after a clipped block (case E6 of :doc:`design_review`). ``mk/eco.mk``
  synthesizes the patched RTL, copies the changed cones into the release's
  routed database, places 646 new cells (326 of the netlist, 227 port-tap
  buffers, 93 buffers on long connections) with every existing cell locked,
  joins the 26 new flops to existing register clock leaves and scan chains
  with 57 hold buffers and 4 scan link buffers, routes (the guided route of
  case E8), swaps Vt on 31 cells, fills and writes the GDS. The ECO took
  eight tries; ``runs/eco_clip_flag.rst`` records each, and cases E6 to E12
  of :doc:`design_review` give what each found and its fix.

Figures before and after (``runs/eco_clip_flag.rst``, try 8)
  ============================  ======================  ======================
  Figure                        Release 1.0             Release 1.1
  ============================  ======================  ======================
  Sign-off                      SIGNOFF PASS            SIGNOFF PASS
  Setup at SS, hold at FF       +12.74 ps, +3.54 ps     +15.15 ps, +6.16 ps
  Flat timing, setup and hold   +11.2 ps, +3.5 ps       +11.2 ps, +6.2 ps
  Core skew, SS and FF          74.5 ps, 49.2 ps        71.7 ps, 47.5 ps
  Power at TT                   140.146 mW              140.339 mW
  Static IR drop, VDD           1.243%                  1.245%
  Wire                          518,215 um              539,377 um
  Cells added, removed, moved   none                    707, 34, 0
  Nets rerouted                 none                    14,123
  ============================  ======================  ======================

What was run and what was not
  Run on the ECO database of try 8: sign-off with ``--record`` and with
  ``--release``, each with the patched bench, coverage and mutants and the
  gate-level runs of the bench on the ECO netlist; ``make eco-checks``
  (four-state reset check on the netlist, flat timing, core skew, scan
  flush, targets, power corners), all passed; the hand-off views, manifest
  and hand-off check. ``make signoff`` in one go from a clean clone of commit
  7b9cddf with an empty ``build/`` (``runs/make_signoff_7b9cddf.rst``)
  rebuilt release 1.0 and the ECO with the same figures and route checksum
  and passed every step, the ECO's sign-off included (SIGNOFF PASS, 32
  passed, ``rebuilt`` and ``record`` among them), in 5 h 4 min. An earlier
  one-go run from commit 42c8100 (``runs/make_signoff_42c8100.rst``) failed
  only that sign-off's ``rebuilt`` check, against the try 6 views that commit
  still held. Not run again: the tile's flow and sign-off,
  whose database and views are release 1.0's, and the top's flow before the
  ECO, which is release 1.0's.

Final report with the scopes
  Commit b05f2cf gives the ECO's final report and stage report the scopes
  of the new cells' and nets' names (case E12 of :doc:`design_review`), and
  ``make eco-final`` ran again on the swapped database of try 8, in 6 min
  24 s. ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
  ``6_final.sdc`` came out byte-identical. ``6_final.spef`` differs in its
  ``*DATE`` line only and the GDS in its time stamps only, so release 1.1
  and its sign-off runs stand. The report now finds wire on every new net
  and agrees with sign-off and flat timing.

  ============================  =====================  ========================
  Final report of the ECO       Before                 With the scopes
  ============================  =====================  ========================
  Drivers without parasitics    527, and 312 partly    214, as in release 1.0
  Setup WNS at SS               +13.5 ps               +13.5 ps
  Hold WNS at SS and FF         +15.0 ps, +2.1 ps      +25.5 ps, +6.2 ps
  Least slew slack              9.8 ps (150 ps limit)  7.1 ps (320 ps limit)
  Least capacitance slack       16.6 fF (23.0 fF)      10.7 fF (23.0 fF)
  ============================  =====================  ========================

  ``make power-corners`` needed no change. It reads sign-off's layout and
  SPEF, whose divider ``|`` leaves every new name whole, and it found the
  same 214 drivers without parasitics as on release 1.0 (dummy clock loads
  and clock taps). Run again on the ECO, it gave the figures of release 1.1
  unchanged (mW at the sustained workload):

  ======================  =========  =========  =========
  Level, run              SS         TT         FF
  ======================  =========  =========  =========
  ``lin_tile``, before    5.046      6.130      8.116
  ``lin_tile``, again     5.046      6.130      8.116
  ``lin_top``, before     119.704    140.338    177.447
  ``lin_top``, again      119.704    140.338    177.447
  ======================  =========  =========  =========

Open and known limits
  - Nothing in ``signoff/pending``, and no check of the project fails on
    the release database.
  - ``make signoff`` from a clean checkout takes 5 h 4 min with the ECO
    (run on 7b9cddf), most of it in the top's routing, the ECO's guided
    route and the two top sign-off runs.
  - The Vt-swap choice session adds the scopes of the new cells' names but
    not the net scope ``eco_u_ring``, so it reads 94 new ring nets without
    wire (case E12). Sign-off and flat timing read flat netlists.
  - The sessions that wrote the Liberty views and stand-alone constraints
    of ``release/1.1`` read the SPEF without the scopes. A session at SS
    with the scopes gave hold constraints on the ring inputs up to 144 ps
    lower than the committed view, which is therefore the more demanding,
    and moved every other arc by at most 12 ps. The stand-alone
    constraints were not compared.
  - The worst slew at SS is 0.3129 ns against 0.32 ns, on a new net of the
    output column.
  - Mutants of the patched bench: 29 of 30 caught (2 more proved
    equivalent), and 19 of 20 control mutants. The survivors are the
    interpolator's bit 0 of release 1.0, which the rounding shift drops, and
    ``u_ring.clear_failed`` stuck at 0, which only a ring master that drops
    its request during a clear could show (see :doc:`integration`).
  - The layout still has no spare cells, so a later change again costs a
    placement ECO.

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
