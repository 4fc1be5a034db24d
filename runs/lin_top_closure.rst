lin_top closure
===============

The top was built again on the flow of commit 158b452 at 8 threads, and its
ECO and finishing were made again on the flow of commit 79ba449, on the
views of the balanced tile of ``runs/lin_tile_clock_balance.rst``. That tile
was built from the same inputs as on commit fcc07a6 and signed off with
``--record`` (SIGNOFF PASS, setup +11.2 ps at SS, hold +7.9 ps at FF). Since
the previous build (flow of commit 9d7fbf2, recorded in this file at commit
df23769) the top's flow gives the slow clock leaves a copy of their buffer,
names the clock tree's nets apart from their buffers, and repairs the routed
database by Vt swaps alone.

The finished top now meets setup and hold in sign-off's own timing, its port
skew, its scan port buffers, its routing rules, the GDS against the database
and its IR drop. One of sign-off's checks stays open: five tile inputs have
slower edges than the tile's views allow. Flat timing misses broadcast setup
at tiles 13 and 0 behind the same slow edges. Core skew across the hierarchy
is 72.5 ps at SS, within its 100 ps.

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
     - +20.0 ps
     - +18.8 ps
     - 27,523
     - 45 min
   * - detailed route, extracted by the ECO
     - -18.9 ps
     - +3.7 ps
     - 27,523
     - 107 min
   * - Vt-swap ECO, then fill and GDS, extracted by the flow
     - +0.6 ps
     - +3.7 ps
     - 27,523
     - 1 and 9 min

The figures after global routing were read with ``estimate_parasitics
-global_routing`` on ``5_1_grt.odb``. The router ended with no violation after
seven passes (7,302, 1,048, 664, 5, 1, 1, 0), with 519.2 mm of wire, 3.2 mm of
it on M7. The global routes had no overflow and used M7 for 1.0% of its
capacity.

Sign-off
--------

The first whole run (``lin_top.full``) judged the database that the first
version of the ECO wrote, whose patches the extraction had dropped (below).
Besides the slow edges it failed on routing rules (19,103 minimum-area misses
on M2 and corner spacing on M2 to M6) and on three M2 wire ends that the GDS
lacked, and it was stopped in DRC. A run without DRC (``lin_top.timing``)
had judged timing on it, with the same result as below.

The whole run on the finished database of commit 79ba449 (``lin_top.full``,
``-j 10``, ``--record``) gave::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 5 pins over; worst gen_tile[13].u_tile/coef[138] 0.2047 ns (at most 0.15), gen_tile[13].u_tile/coef[136] 0.2024 ns (at most 0.15)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   FAIL  lvs          7 of 8 items passed
         fail pending/gds/wires: nothing fails under the pending row lin_top:lvs:gds/wires: remove the row
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL lin_top (not signed off): 27 passed; failed: lvs; open: electrical

Sign-off's figures: setup +0.6 ps at SS, hold +3.7 ps at FF, 140.1 mW,
518.5 mm of wire, written to ``runs/signoff.csv``. The DRC took 51 minutes at
``-j 10`` beside a CI run.

In this run and the one before, slack, hold, port skew, the scan port buffers
and the GDS wires failed only because their open rows in ``signoff/pending``
had nothing left to excuse, and those rows are removed. With them gone the
only item left is the open slew row, so the top would read as open, not
signed off.

.. list-table::
   :header-rows: 1

   * - Class
     - First routed database (977c682)
     - This build (79ba449)
   * - Setup at SS, sign-off
     - -16.4 ps
     - met
   * - Hold at FF, sign-off
     - -11.0 ps
     - met
   * - Pins over a slew limit at SS
     - 90
     - 5, all tile inputs
   * - Scan ports without a buffer
     - 8
     - 0
   * - Port skew, against 44.5 ps
     - 80.0 ps
     - met
   * - IR drop from the bumps, VDD and VSS
     - 1.99%, 1.55%
     - 1.24%, 1.05%
   * - Core skew, SS and FF
     - 118.2 ps, 93.3 ps
     - 72.5 ps, 48.3 ps
   * - Flat broadcast setup at SS, worst tile
     - -130.6 ps (tile 13)
     - -30.8 ps (tile 13)
   * - Flat hold at FF, worst
     - -11.0 ps
     - +3.7 ps

Slow edges at tile inputs
-------------------------

The five pins are ``coef`` inputs of tiles 13 and 14 (bits 134, 136 and 138),
at the west end of row 4, the farthest from ``u_interp``. Each net's last
buffer stands at the east end of the row and drives three tiles over about
155 um. They read over the views' 150 ps on the global routes already (six
tile inputs, worst 230 ps at ``gen_tile[13].u_tile/coef[136]``), so the
estimate did not hide them. The slew repair on the global routes runs before
the hold repair, whose 2,239 buffers and the incremental routes after them
load these nets again.

Two trials of the global-route step on this build's clock tree database
(``do-5_1_grt`` at 4 threads in a scratch folder, not routed) ran the slew
repair once more after the hold repair. It added 75 buffers in 65 nets and
left no tile input over 150 ps. Alone it took setup on the global routes from
+20.0 ps to -7.3 ps; with setup and hold repaired once more after it (6 setup
endpoints resized, 10 hold buffers) the step ended as follows:

.. list-table::
   :header-rows: 1

   * - Figure, on the global routes
     - This build
     - With the second repair
   * - Setup at SS
     - +20.0 ps
     - +20.3 ps
   * - Hold at FF
     - +18.8 ps
     - +20.0 ps
   * - Tile inputs over 150 ps
     - 6, worst 230.2 ps
     - 0, worst 123.9 ps
   * - Slew violations
     - 6
     - 0

Commit 1d66031 puts that second repair into ``flow/scripts/top_grt_repair.tcl``.
It has not been routed, so the figures of this record come from the flow
before it.

Flat timing on the finished database
------------------------------------

``make flat-timing`` on ``6_final.v`` and ``6_final.spef`` of both levels read
every driver annotated. Setup at SS fails at tile 13 and by 0.3 ps at tile 0
on broadcast, and everything else passes:

.. list-table::
   :header-rows: 1

   * - Tile
     - Broadcast setup, hold
     - Window setup, hold
     - Advance setup, hold
     - Result setup, hold
   * - 0
     - -0.3, 142.6
     - 239.9, 52.3
     - 25.9, 335.2
     - 426.1, 116.0
   * - 1
     - 66.0, 109.5
     - 301.4, 64.3
     - 127.8, 286.5
     - 498.1, 84.9
   * - 2
     - 117.5, 95.9
     - 220.3, 91.7
     - 113.6, 297.8
     - 548.1, 65.4
   * - 3
     - 60.8, 149.8
     - 268.6, 127.7
     - 27.2, 349.4
     - 543.9, 38.5
   * - 4
     - 232.5, 93.4
     - 307.2, 67.7
     - 156.3, 249.0
     - 303.5, 187.0
   * - 5
     - 244.9, 62.7
     - 336.8, 80.7
     - 253.6, 201.5
     - 595.5, 40.2
   * - 6
     - 345.5, 46.4
     - 83.2, 110.4
     - 118.6, 256.0
     - 520.8, 51.4
   * - 7
     - 296.4, 50.5
     - 75.8, 147.4
     - 70.8, 282.9
     - 533.7, 39.2
   * - 8
     - 53.2, 89.7
     - 340.5, 39.3
     - 200.8, 205.4
     - 350.0, 119.6
   * - 9
     - 150.1, 79.2
     - 143.1, 151.8
     - 46.7, 288.1
     - 545.2, 51.6
   * - 10
     - 52.7, 89.8
     - 338.2, 33.8
     - 203.2, 193.1
     - 420.9, 119.6
   * - 11
     - 150.5, 49.8
     - 254.6, 69.2
     - 267.3, 164.7
     - 472.6, 39.4
   * - 12
     - 230.2, 48.4
     - 190.6, 114.9
     - 112.5, 231.4
     - 536.7, 46.9
   * - 13
     - -30.8, 196.7
     - 312.4, 50.7
     - 45.8, 295.9
     - 322.1, 88.4
   * - 14
     - 8.3, 147.7
     - 368.3, 70.8
     - 136.6, 248.5
     - 518.1, 38.6
   * - 15
     - 79.5, 146.5
     - 371.7, 107.3
     - 78.0, 273.1
     - 463.0, 90.9

The worst paths end at tile 13's coefficient registers behind the slow
``coef`` edges::

   -30.8  u_interp/gen_stage5[1].value[30]$_DFF_P_/QN -> gen_tile[13].u_tile/g_coef[1].branch_coef_q[46]$_DFF_P_/D
   -28.2  u_interp/gen_stage5[1].value[13]$_DFF_P_/QN -> gen_tile[13].u_tile/g_coef[1].branch_coef_q[29]$_DFF_P_/D

The worst hold at FF is +3.7 ps, inside ``u_window`` on a scan path. The
previous build's routed database read -62.1 ps at tile 13 with part of its
clock parasitics dropped, and the first routed database -130.6 ps.

Clock
-----

``make clock-skew`` reads the registers of the top and of all 16 tiles at
449.1 to 521.6 ps at SS (72.5 ps) and 48.3 ps apart at FF::

   Core skew over 20405 registers: 72.5 ps (limit 100.0 ps)
   Spread of the tile means: 36.5 ps
   Top mean less the average tile mean: -23.4 ps

On the global routes the leaf repair found 10 slow clock pins on one leaf and
gave them a copy of its buffer, and the top's registers arrived at 551.5 to
600.4 ps. The copies are made with odb calls, which the estimator keeps on its
list of stale nets, and the first build of this flow stopped in the next
repair with EST-0104; a placement estimate before the routes' estimate clears
that list (commit e4371b7). With the nets of the clock tree named apart from
their buffers, the flat run read every driver of the SPEF, where the previous
build's SPEF had dropped 56 of them.

Timing ECO
----------

The ECO of the previous build legalized new and resized cells and routed
again the 103 nets they touched. Its router read 270,253 guides, every
net's, and reported 199,477 violations at 20% of its first pass and 435,152 at
30%, so it was stopped. Run alone on that routed database with nothing
changed (``detailed_route -droute_end_iter 1``, 4 threads), the router
assigned tracks to every guide again (119,265 vertical and 86,509 horizontal
wires, the first route's own counts) and had 440 violations at 20% of its
first pass after 19 minutes. Any change of a wire therefore costs about a
whole route, and with changed guides the kept wires of other nets stand in
the way.

``flow/scripts/top_eco.tcl`` now keeps every wire. It chooses swaps between
RVT and LVT, which share footprint and pins: to LVT on the data cells of paths
that miss setup, back to RVT on hold paths where setup keeps 15 ps, and to LVT
at the drivers of slew misses. On this build it took 53 seconds::

   [INFO FLW-0972] ECO start: setup -18.9 ps, hold 3.7 ps, 7 slew violations
   [INFO FLW-0975] ECO setup round 1: 32 cells to LVT, setup 0.6 ps
   [INFO FLW-0977] ECO: 32 cells to LVT for setup, 0 to RVT for hold, 4 to LVT for slew
   [INFO FLW-0972] ECO end: setup 0.6 ps, hold 3.7 ps, 5 slew violations

On the previous build's routed database it took setup from -26.1 to +3.7 ps
and hold from -0.7 to +0.2 ps with 53 swaps.

The first sign-off run on this build found 19,103 minimum-area misses on M2
and corner spacing misses on M2 to M6, with the note that no wire had a
patch. The ECO had written the database of the session in which it extracted
the routes, and the extraction drops the router's patches. Since commit
79ba449 that session only writes the swaps to ``5_3_eco_swaps.txt``, and
``flow/scripts/top_eco_apply.tcl`` makes them on ``5_2_route.odb`` in a
session of its own. It made the same 36 swaps, and the flow's extraction of
the finished database reads the same +0.6 ps and +3.7 ps. A swap can't mend an edge that
a buffer is missing from, so the five slow tile inputs stay.

GDS wires
---------

On the database without patches sign-off found three M2 wire ends missing
from the GDS, each a 3 nm stub with an end extension of 0 inside the M2 pin of
the cell it joins, as in the DEF of net ``table_word[29]``::

   NEW M2 ( 104985 226215 ) VIA23 ( * 225909 ) VIA23 ( 104880 * ) ( 104877 * 0 ) ;

With the patches kept the check passed, so the stubs were not followed
further.

Power
-----

The top's power check gives each of the 16 tiles 6.130 mW, the tile's own
sign-off figure at TT, and each SRAM 3.18 to 3.21 mW. The IR analysis spreads
140.1 mW in all, 98.1 mW of it in the tiles. The VDD drop from the bumps is 1.24% and the VSS drop
1.05%, against 2%, so the ECO and fill left margin. The grid was not changed.

Not done
--------

``make signoff`` in one go was not run on this build. ``make check-targets``
passed (SLVT 0.25% in the tile and 0% in the top, channels 9.758 to 9.985 um,
tuning-word latency 6 cycles).
``make handoff`` collected 23 files of both levels into ``build/handoff``
with their manifest, from the databases that the two whole runs judged, and
``make handoff-check`` passed 17 of 17 on the top's views. No release was
made, because the top is not signed off.
