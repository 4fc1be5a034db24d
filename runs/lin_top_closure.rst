lin_top closure
===============

The top was built again from its global-route step on the flow of commit
1d66031 at 8 threads, on the views of the balanced tile of
``runs/lin_tile_clock_balance.rst``, and its ECO and finishing were made again
on the flow of commit 623c079. Placement and the clock tree are those of the
previous build (flow of commit 158b452), and the clean run of ``make signoff``
on commit c4df5be rebuilt them bit for bit. Since the previous build the
global-route step repairs slew, setup and hold once more after the hold
repair, and the ECO gives the paths into the tiles 45 ps of setup margin on
the tiles' views.

Both levels are now signed off. On commit 623c079, with ``signoff/pending``
empty and the release views committed, ``signoff run --release`` gave
SIGNOFF PASS on the tile and on the top. Flat timing meets setup at SS and
hold at FF at every tile, and the core skew across the hierarchy is 74.5 ps at
SS and 49.2 ps at FF.

.. image:: pictures/lin_top_closure_routed.png

The picture shows the cells of the finished database (``6_final.odb``), drawn
by ``flow/scripts/top_picture.tcl``: the tiles in blue, the SRAMs in green and
the top's standard cells in grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Run time
   * - placement and repair
     - +0.3 ps
     - not timed
     - 20,745
     - 11 min
   * - clock tree, balancing and repair
     - +0.4 ps
     - +9.8 ps
     - 23,963
     - 4 min
   * - global route and repair, on the global routes
     - +20.3 ps
     - +20.0 ps
     - 27,607
     - 50 min
   * - detailed route, extracted by the ECO
     - -18.6 ps
     - +3.5 ps
     - 27,607
     - 120 min
   * - Vt-swap ECO, then fill and GDS, extracted by the flow
     - +12.7 ps
     - +3.5 ps
     - 27,607
     - 1.5 and 12 min

The figures after global routing were read with ``estimate_parasitics
-global_routing`` on ``5_1_grt.odb``. There no pin was over its slew limit,
and the slowest edge at a tile input was 123.9 ps (``gen_tile[7].u_tile/coef[33]``)
against the views' 150 ps, where the previous build had six over it (worst
230.2 ps). The global routes had no overflow and used M7 for 1.0% of its
capacity. The router ended with no violation after seven passes (7,357,
1,021, 603, 21, 1, 1, 0), with 518.2 mm of wire. The route took 120 minutes
beside the clean run of ``make signoff``, against 107 minutes alone for the
previous build.

Sign-off
--------

Both levels were run with ``--release`` on commit 623c079, whose
``release/`` holds the views of this build and whose ``signoff/pending`` is
empty. The tile's run (``lin_tile.full``, ``-j 4``) gave SIGNOFF PASS with 29
checks passed, its figures within 2% of its record (setup +11.2 ps at SS,
hold +7.9 ps at FF, 6.130 mW).

The first run of the top (``lin_top.full``, ``-j 8``) was started beside the
tile's. Its power check read the tile's run folder while that run had emptied
it, so it counted the tiles at nothing (42.1 mW in all, of which 24.6 mW in
the macros), and its levels check found no run of the tile that had judged
the tile's GDS::

   FAIL  levels       0 of 1 items passed, 0 s
         fail lin_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
         fail power_mw: 42.063, recorded as 140.1 (within 2.8)
   SIGNOFF FAIL lin_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults

Every other check passed in that run, DRC among them (3 of 3 in 76 minutes),
with setup +12.7 ps at SS, hold +3.5 ps at FF and all 13 electrical items.
Its IR figure (1.18%) rests on the same missing tile power and is not used.
The top was then run alone again (``lin_top.release``, ``-j 14``):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lin_top: 31 passed; not applicable: frozen, antenna, faults

Its DRC took 46 minutes at ``-j 14`` with the machine to itself. Setup is
+12.7 ps at SS and hold +3.5 ps at FF, the same as in the first run, and the
figures lie within 2% of the previous build's record.

.. list-table::
   :header-rows: 1

   * - Class
     - First routed database (977c682)
     - Previous build (79ba449)
     - This build (623c079)
   * - Setup at SS, sign-off
     - -16.4 ps
     - +0.6 ps
     - +12.7 ps
   * - Hold at FF, sign-off
     - -11.0 ps
     - +3.7 ps
     - +3.5 ps
   * - Pins over a slew limit at SS
     - 90
     - 5, all tile inputs
     - 0
   * - Scan ports without a buffer
     - 8
     - 0
     - 0
   * - Port skew, against 44.5 ps
     - 80.0 ps
     - met
     - met
   * - IR drop from the bumps, VDD and VSS
     - 1.99%, 1.55%
     - 1.24%, 1.05%
     - 1.24%, 1.05%
   * - Core skew, SS and FF
     - 118.2 ps, 93.3 ps
     - 72.5 ps, 48.3 ps
     - 74.5 ps, 49.2 ps
   * - Flat broadcast setup at SS, worst tile
     - -130.6 ps (tile 13)
     - -30.8 ps (tile 13)
     - +14.7 ps (tile 13)
   * - Flat hold at FF, worst
     - -11.0 ps
     - +3.7 ps
     - +3.5 ps

Tile inputs
-----------

In the previous build five ``coef`` inputs of tiles 13 and 14, at the west end
of row 4 and the farthest from ``u_interp``, reached the tiles with edges of
up to 205 ps. They were over the views' 150 ps on the global routes already,
because the hold repair, which comes after the slew repair, loaded their nets
again with its buffers. ``flow/scripts/top_grt_repair.tcl`` now runs
``repair_design`` once more after the hold repair, with a wire-length bound of
100 um, and then repairs setup and hold once more with 20 ps margins. On this
build that added 75 buffers in 65 nets, resized 13 cells and added 10 hold
buffers, and no tile input was left over 150 ps.

With the edges repaired, flat timing still missed broadcast setup at tile 13
by 23.5 ps on the database that the ECO of commit 1d66031 finished, while the
top's own timing on the tiles' views gave the same pin +14.1 ps::

   -23.5  u_interp/gen_stage5[1].value[30]$_DFF_P_/QN -> gen_tile[13].u_tile/g_coef[1].branch_coef_q[46]$_DFF_P_/D

The views leave out two things that flat timing sees. Inside the tile the pin
reaches its register through four buffers (about 150 ps, hold buffers for the
most part), which flat timing derates by 5% late while it derates the tile's
own clock branch (about 160 ps) by 5% early. The view's setup table is also
read at the view's own input edge and load, not at the 115 ps edge that the
last channel buffer gives. On this pin that came to 37.6 ps. The top's own
buffers on the path were RVT. ``flow/scripts/top_eco.tcl`` therefore asks,
after its setup rounds, for 45 ps of setup slack on every path into a tile on
the views, and swaps the data cells of the paths short of it to LVT. On this
build that took 141 cells and left the worst path into a tile at +43.6 ps on
the views::

   [INFO FLW-0972] ECO start: setup -18.6 ps, hold 3.5 ps, 0 slew violations
   [INFO FLW-0975] ECO setup round 1: 24 cells to LVT, setup 6.9 ps
   [INFO FLW-0979] ECO tile input round 1: 141 cells to LVT, worst tile input setup 43.6 ps
   [INFO FLW-0977] ECO: 24 cells to LVT for setup, 141 for the tile inputs, 0 to RVT for hold, 0 to LVT for slew
   [INFO FLW-0972] ECO end: setup 12.7 ps, hold 3.5 ps, 0 slew violations

The top's LVT share rose from 28.7% to 29.3% of its cells. The margin covers
tile 13 with 14.7 ps left. It rests on one build's gap, so a later
build that moves the channel buffers must be timed flat again.

Flat timing on the finished database
------------------------------------

``make flat-timing`` on ``6_final.v`` and ``6_final.spef`` of both levels
passes. Of the 425,802 cells, the 1,542 drivers that the SPEF leaves
unannotated have no load, and no driver is partly annotated. Worst slack per
tile in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Tile
     - Broadcast setup, hold
     - Window setup, hold
     - Advance setup, hold
     - Result setup, hold
   * - 0
     - 19.9, 142.7
     - 243.4, 52.2
     - 37.8, 332.8
     - 424.1, 115.3
   * - 1
     - 66.0, 109.5
     - 302.4, 64.4
     - 126.2, 287.9
     - 482.6, 85.3
   * - 2
     - 117.7, 95.2
     - 220.8, 91.1
     - 111.3, 299.9
     - 548.6, 65.1
   * - 3
     - 62.6, 150.3
     - 269.8, 128.4
     - 24.3, 354.7
     - 544.4, 38.2
   * - 4
     - 231.8, 93.9
     - 305.7, 67.4
     - 155.6, 249.5
     - 279.1, 183.7
   * - 5
     - 244.3, 62.1
     - 335.5, 80.6
     - 252.6, 202.3
     - 594.7, 40.5
   * - 6
     - 344.8, 43.1
     - 54.8, 108.8
     - 120.2, 256.2
     - 520.9, 51.0
   * - 7
     - 300.5, 50.5
     - 65.4, 147.6
     - 71.1, 283.5
     - 533.7, 39.1
   * - 8
     - 77.9, 91.6
     - 335.1, 38.9
     - 196.3, 208.6
     - 346.0, 116.9
   * - 9
     - 153.4, 80.0
     - 146.5, 149.5
     - 73.5, 276.8
     - 536.4, 50.6
   * - 10
     - 77.4, 91.7
     - 336.1, 32.8
     - 199.9, 195.2
     - 400.4, 122.0
   * - 11
     - 192.3, 50.4
     - 253.6, 67.5
     - 265.5, 165.4
     - 473.4, 40.4
   * - 12
     - 230.1, 48.4
     - 185.1, 113.2
     - 114.8, 229.8
     - 539.5, 47.1
   * - 13
     - 14.7, 193.7
     - 295.7, 51.4
     - 45.1, 296.2
     - 312.3, 87.2
   * - 14
     - 64.9, 146.1
     - 377.1, 73.4
     - 137.5, 247.9
     - 518.9, 34.8
   * - 15
     - 128.1, 149.7
     - 367.7, 107.7
     - 79.2, 272.3
     - 469.0, 91.6

The worst setup path of the design at SS is now inside the tiles (+11.2 ps,
``window_q[39]`` to ``u_fir``, the same in every tile), and the worst hold at
FF is +3.5 ps, inside ``u_window`` on a scan path.

Clock
-----

``make clock-skew`` on the finished database reads the registers of the top
and of all 16 tiles at 446.9 to 521.4 ps at SS (74.5 ps) and 49.2 ps apart at
FF, against 100 ps::

   Core skew over 20405 registers: 74.5 ps (limit 100.0 ps)
   Spread of the tile means: 36.2 ps
   Top mean less the average tile mean: -23.4 ps

The clock tree is the previous build's, whose spread was 72.5 ps at SS and
48.3 ps at FF on its own routes. The ECO swaps no cell of the clock network.

Timing ECO
----------

The ECO of the build on the flow of commit 9d7fbf2 legalized new and resized
cells and routed again the 103 nets they touched. Its router read 270,253
guides, every net's, and reported 199,477 violations at 20% of its first pass
and 435,152 at 30%, so it was stopped. Run alone on that routed database with
nothing changed (``detailed_route -droute_end_iter 1``, 4 threads), the router
assigned tracks to every guide again (119,265 vertical and 86,509 horizontal
wires, the first route's own counts) and had 440 violations at 20% of its
first pass after 19 minutes. Any change of a wire therefore costs about a
whole route, and with changed guides the kept wires of other nets stand in
the way.

``flow/scripts/top_eco.tcl`` keeps every wire since commit 158b452. It
chooses swaps between RVT and LVT, which share footprint and pins: to LVT on
the data cells of paths that miss setup, then on the paths into the tiles
short of their margin (above), back to RVT on hold paths where setup keeps
15 ps, and to LVT at the drivers of slew misses. The session that extracts
the routes only writes the swaps to ``5_3_eco_swaps.txt``, and
``flow/scripts/top_eco_apply.tcl`` makes them on ``5_2_route.odb`` in a
session of its own, because the extraction drops the router's patches. On the
previous build a database written by the extracting session failed sign-off
with 19,103 minimum-area misses on M2 and corner spacing misses on M2 to M6.
On this build the ECO took 83 seconds, and the flow's extraction of the
finished database reads the ECO's own +12.7 ps and +3.5 ps.

GDS wires
---------

On the previous build's database without patches sign-off found three M2 wire ends missing
from the GDS, each a 3 nm stub with an end extension of 0 inside the M2 pin of
the cell it joins, as in the DEF of net ``table_word[29]``::

   NEW M2 ( 104985 226215 ) VIA23 ( * 225909 ) VIA23 ( 104880 * ) ( 104877 * 0 ) ;

With the patches kept the check passed, so the stubs were not followed
further.

Power
-----

``make power-corners`` repeats the power of the sign-off runs at SS and FF,
on their databases, parasitics and activity, with each tile at its own figure
at the same corner and each SRAM at its Liberty power and the 5 mW of the
sign-off configuration. At TT it gives the tile's sign-off figure (6.130 mW)
and, for the top, the same internal, switching and leakage power of its own
cells as the first run's power check, with the tiles added::

   level            SS        TT        FF
   lin_tile      5.046     6.130     8.116
   lin_top     119.545   140.146   177.203

The top's TT power is 140.146 mW, against 140.105 mW on the previous build. The release run's IR analysis, with every
tile at 6.13 mW, gives 1.24% (8.7 mV) on VDD and 1.05% (7.4 mV) on VSS from the
bumps, against 2%.

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran afterwards from a clean checkout of commit 80a7b98,
whose flow is this build's, and reproduced every figure above; its record is
:doc:`make_signoff_80a7b98`. ``runs/signoff.csv`` was written again with
``--record`` on that run's databases.
