lin_tile placement
==================

The first full-size tile, at ``TAPS = 4``, taken through synthesis, floorplan,
scan flop swap, chain stitching and placement with ``make tile-place`` at 8
threads. The synthesis figures are from the RTL of commit a4cb5ea and the flow
of commit 116fe10.

Synthesis
---------

The first synthesis gave 23,507 cells (1,118 flops, 24 clock gates, 4,926
buffers and inverters, 17,439 other cells), nearest the planned 26,000 at four
taps. Three taps would give about 18,000, so ``TAPS`` stays at 4. The filters
take 17,141 cells and the squares and cubes 5,538.

ABC maps every threshold at the same area, so with SLVT allowed it put SLVT on
52% of the cells, most of them far from any critical path. Synthesis therefore
maps to LVT and RVT only, and the repair steps after it may still pick SLVT.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Placed WNS at SS
     - SLVT share
   * - ``SYNTH_ARGS = -noabc``
     - +18 ps
     - 0%
   * - ``ABC_AREA = 1`` (kept)
     - +41 ps
     - 0%
   * - ``ABC_AREA = 1``, all three thresholds
     - +79 ps
     - 52%
   * - ``ABC_AREA = 1``, flat
     - +51 ps
     - 0%, 3.6% more area

Hierarchical synthesis was kept for its smaller area and for the unit names in
the instance names.

Floorplan
---------

The plan's first tile was 62 x 88 um with its pins on the north edge. On an
earlier netlist that tall shape placed at -71 ps (TNS -683 ps), against -16 ps
(TNS -208 ps) for the same core turned on its side, because 268 pins on the
short edge pull the input registers into a strip. The first placed tile was
therefore wide: die 80.946 x 57.51 um at 58.1% starting utilization, which
placed at +39.2 ps.

The top then showed that the wide tile can't serve. The centre row of the top
is one tile high and holds the three 84 um SRAMs upright with 2 um halos, so a
tile must be at least 88 um high. The tile is now upright, die 52.127 x
89.602 um and core 49.95 x 87.21 um at the same 58.1%. On the final RTL it
placed at +40.4 ps, as well as the wide one. The difference seen on the
earlier netlist did not appear on the final RTL.

.. image:: pictures/lin_tile_place.png

Result
------

From ``reports/asap7/lin_tile/base/lin_tile_3_place.rpt`` of the upright tile,
commit d12600d::

   Cells 23574: flops 1118, clock gates 24, buffers and inverters 4994, other logic 17438; taps 808
   Vt: LVT 11100 (47.1%) RVT 12474 (52.9%) SLVT 0 (0.0%)
   Cell area 2607.8 um2, core 4356.1 um2, utilization 59.9%
   Setup WNS 40.4 ps, TNS 0.0 ps (slow)
   Hold WNS -0.3 ps, TNS -1.4 ps (fast)

The worst setup paths end in the first stage of the filters or in their final
sum. On the wide tile about 165 ps of the worst path's 794 ps arrival was the
fan-out of one window bit to the partial products of all four branches, behind
the inverter that follows the QN-only scan flop. Per-branch copies of the
window registers would remove it if the slack tightens after the clock tree.

Hold is from an ideal clock with no hold repair yet. The gpl check
(``make tile-gpl-check``) passes in both modes, and failed as it should on an
SDC that names a port the tile lacks (``STA-0366 port 'sample_stray' not
found``). ``check_floorplan.py`` passes its 10 items on the placed tile and
fails each of seven faults of the small bad layout in ``tests/cases``. The
early sign-off of the placed tile passes lock, placement, sdc, exceptions and
constrained.

Not run here: clock tree, routing and sign-off.
