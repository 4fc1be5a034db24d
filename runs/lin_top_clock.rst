lin_top clock tree
==================

The top's clock tree was built at 8 threads on the placed top of commit
38f0c34 (``make top-cts``), on the routed tile's views. The figures are clock
arrivals at SS from placement parasitics, with the tile's registers taken at its
pin arrival plus its inside delay from the view (136 to 176 ps).

Stock tree
----------

The tree builder put the 16 tiles and the top's 37 clock gates on one macro
tree, clustered in groups of up to four over up to 179 um, and the free
registers on another. It then added 78 delay buffers at the root of the
register tree to match the two. Inside each gated branch the registers were
within a few picoseconds, but the branches themselves were far apart, because
the clock gates' own arrivals ranged from 345 to 513 ps::

   top registers: 2517 pins, min 477.3, mean 547.8, max 631.5 ps
   tile registers from the view: min 477.1, max 577.3 ps

Smaller leaf clusters (size 10 to 20, diameter 20 to 40 um), macro clusters of
four over 60 um and ``-balance_levels`` were each tried in the same session on
the same placement. None narrowed the spread of 141 ps, and the macro
clustering widened it to 390 ps. With the tiles taken off the tree the top's own
registers still spread over 141 ps, so the tiles were not the cause.

Branch balancing
----------------

``top_clock_balance.tcl`` now runs after the tree. It groups the registers by
branch (their clock gate, their free leaf buffer, or the tile), and delays each
early branch at its root with one BUFx4 a round until its mean arrival is within
10 ps of the latest branch. Five rounds added 232 buffers::

   Clock branches before balancing: 83 branches, mean arrival 477.4 to 609.3 ps
   Added 232 delay buffers towards 609.3 ps, 83 branches, mean arrival 599.3 to 624.5 ps

After the timing repair that follows, the stage report gave::

   slow: setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 14.5 ps, TNS 0.0 ps
   fast: setup WNS 161.8 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
   top registers: 2517 pins, min 583.5, mean 611.1, max 641.3 ps
   tile registers from the view: min 582.9, max 644.4 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers at SS
     - Tile registers at SS
     - Spread over both
   * - Stock
     - 477 to 632 ps
     - 477 to 577 ps
     - 155 ps
   * - Balanced branches
     - 584 to 641 ps
     - 583 to 644 ps
     - 61 ps

The SRAMs hang on the held-address leaf and arrive at 660 to 714 ps, later than
the registers, which the SRAM read paths absorb.

Global routes
-------------

Placement parasitics take a wire straight across a tile, where the route must
go round it in a channel, since the tile blocks M1 to M6. At global routing the
clock reached some registers with edges of up to 400 ps at SS. One leaf buffer
stood in the channel east of tile 6 and drove eight ``lin_output`` registers in
the channel west of it, 58 um away across the tile::

   SLEW registers 2990 over 60 ps at slow: 160

The stock repair after global routing then found 560 hold misses (-107 ps) and
added 1,437 hold buffers, and left setup at -33.7 ps on two ``sample_out``
ports. A second balancing pass on the global routes was tried: it did not
converge, because each round's incremental routing moved other branches, and
the spread grew from 106 to 116 ps with 877 hold misses. It was dropped.

The global-route repair now mends the slow leaves and then repairs slew, setup
and hold, each change routed before the next step times it. On the routed run
(``runs/lin_top_route.rst``) it gave each of 18 leaves a buffer for 120 slow
pins, and left 1,116 hold buffers, against 1,437 from the stock repair. Flat
timing of the routed top then read a core skew of 118.2 ps at SS over the
registers of both levels, against the 100 ps target. The spread is in the top's
own registers (485 to 604 ps), while the tiles' registers stay within 528 to
578 ps, so the leaves mended on the global routes and the channel routes of the
clock are the next place to look.

Planned tree
------------

The stock tree put the top's 37 clock gates on one macro tree with the tiles,
and the balancing above then delayed whole branches by up to 130 ps to meet
the latest, so that every register sat at two thirds of the period. The tree
is now planned by ``flow/scripts/top_clock_tree.tcl`` before the tree builder
runs:

* The clock port on the south edge drives a trunk of three BUFx16f up the
  channel between columns 2 and 3 to a hub at the centre of the tile grid.
  The hub stands in the channel between the first two SRAMs, since the centre
  itself lies on the first SRAM.
* From the hub an H-tree of BUFx16f runs along the channels: one branch to
  each half of the die, one to each of the four row channels, and one west
  and one east along each row channel. Each tile gets a BUFx12 leaf in the
  channel beside its clock pin, so every tile pin sits at the same depth.
* The same depth of the H-tree drives 24 taps: four in the west strip, three
  in the east strip, four round the SRAMs, one in the south strip and one at
  each crossing of the channels. Every register and clock gate hangs on the
  nearest tap, which it reaches along its own channel.
* Each clock gate is split by the taps of its registers, and each part is
  placed in the middle of its own registers. The 37 gates became 90, so that
  a gated branch stays within one region.
* The trunk and the H-tree nets have double spacing at the layers' own width,
  and clock nets route on M4 to M7. The first build gave them double width as
  well, and 114 of the 126 violations that five passes of detailed routing
  left on it were the rule that allows only rectangles, all where those wide
  wires met their vias.
* The tree builder works below the taps and gates only. The balancing then
  delays whole taps by a chain at their input before single branches.

Figures at SS from the stage reports, on placement parasitics up to the clock
tree and on the global routes after it. The planned tree with double width
was built on the flow of commit 52ba277, and with double spacing only on the
build of commit 9d7fbf2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree, balanced
     - Planned tree, double width
     - Planned tree, double spacing
   * - Branch means after balancing
     - 599.8 to 624.3 ps (83 branches)
     - 485.2 to 515.9 ps (147 branches)
     - 535.7 to 566.7 ps (147 branches)
   * - Top registers after repair
     - 583.5 to 641.3 ps, mean 611.1
     - 480.3 to 516.6 ps, mean 496.9
     - 530.8 to 569.1 ps, mean 549.0
   * - Tile clock pins
     - not recorded
     - 330.6 to 359.8 ps
     - 380.4 to 410.6 ps
   * - Tile registers from the view
     - 582.9 to 644.4 ps
     - 466.6 to 536.0 ps
     - 516.3 to 586.8 ps
   * - Delay buffers of the balancing
     - 231
     - 259
     - 263
   * - Slow clock pins mended on the global routes
     - 120 on 18 leaves
     - 4 on 1 leaf
     - 9 on 1 leaf, in two rounds
   * - Setup and hold on the global routes before repair
     - -173.9 ps, -95.7 ps
     - -153.3 ps, -18.4 ps
     - -131.7 ps, -18.4 ps
   * - Top registers after the repair on the global routes
     - not recorded
     - not recorded
     - 530.7 to 601.1 ps, mean 549.1
   * - Hold buffers at the clock tree and on the global routes
     - not recorded, 1,116
     - 1,734, 2,238
     - 1,959, 2,255

Single-width wires on the trunk and the H-tree added about 50 ps to every
insertion delay, since the tile pins moved from 331 to 360 ps to 380 to 411
ps. The spread did not change. The balancing's last rounds also moved the
latest branch from 545.5 to 566.7 ps, so that its target was not held. The
cause has not been traced.

The hold repair on the global routes keeps a margin of 20 ps, which accounts
for most of its buffers: on the double-spacing build its worst slack before
repair was -18.4 ps.

On that build the clock tree stage took 4 minutes and the global routes with
their repair 55 minutes at 8 threads, most of it in the hold repair. Its
detailed routing and extraction are recorded in ``runs/lin_top_closure.rst``.
