1.25 GHz grade: release 1.1 timed at 800 ps
============================================

Before any change for the 1.25 GHz grade, the routed netlists of release 1.1
(the tile of release 1.0 and the ECO top of release 1.1, from the one-go
build of commit 7b9cddf) were timed at 800 ps with no other change: the
tile alone on its own constraints, the top alone on the tile's Liberty
views, and both flat, with the committed SDC of each level and only the
core clock's period set to 800 ps. ``make grade-retime`` runs
``scripts/retime_table.py``, which writes every endpoint's worst slack and
groups the endpoints by the pipeline edge that loads them and by interface.
Setup is at SS with the tile's and the top's extracted parasitics, and hold
at FF. Hold does not depend on the period and is given for the tile input
budgets below.

Setup at SS, flat
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Failing
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - Tile edge 7, partial rows
     - 5,488
     - 2,224
     - -77.8
     - -83,657
     - ``window_q[39]`` to ``u_fir`` branch 1, every tile
   * - Tile edge 8, filter
     - 1,136
     - 640
     - -58.2
     - -20,788
     - partial row to ``u_fir/filter[54]``
   * - Tile edge 9, squares' carry-save rows
     - 2,736
     - 0
     - +48.8
     -
     - ``u_fir/filter[7]`` to ``g_square[0].sum_row[11]``
   * - Tile edges 10, 11, 12 and 13
     - 4,640
     - 0
     - +145.8, +77.5, +91.3, +47.3
     -
     -
   * - Broadcast into the tiles
     - 3,120
     - 88
     - -68.0
     - -2,127
     - ``u_interp`` edge 5 to tile 0
   * - Window into the tiles
     - 768
     - 6
     - -45.6
     - -138
     - ``u_window`` to tile 7
   * - ``advance`` at the tiles' clock gates
     - 421
     - 72
     - -65.9
     - -2,016
     - ``advance_south`` to tile 3
   * - Result into ``lin_output``
     - 224
     - 0
     - +197.4
     -
     -
   * - Top edge 4, ``u_interp``
     - 1,435
     - 288
     - -73.9
     - -8,118
     - fraction bit of edge 3 to ``gen_stage4[2]``
   * - Top, ``u_coef_store`` (SRAM address)
     - 1,689
     - 7
     - -42.6
     - -184
     - ``u_input/tune[10]`` to ``gen_sram[1]`` ``addr_in[2]``
   * - Top, ``u_window``, ``u_clip``, ``u_output``
     - 1,900
     - 4
     - -21.8, -7.7, +11.4
     -
     -
   * - Port ``tune_in``
     - 16
     - 16
     - -70.1
     - -1,033
     - ``tune_in[13]``
   * - Port ``sample_out``
     - 225
     - 24
     - -46.5
     - -384
     - ``sample_out[163]``
   * - Port ``scan_out``
     - 17
     - 1
     - -34.8
     -
     - ``scan_out[11]`` from ``u_interp``
   * - Port ``sample_in``, ring ports, scan chains
     -
     - 0
     - +30.4 and more
     -
     -

In all 3,370 of 43,215 endpoints fail, with a TNS of -118,519 ps. The
top alone gives the same figures for its own paths. At its ports it
reads ``tune_in[13]`` -43.9 ps, ``sample_out[163]`` -72.7 ps and
``scan_out[11]`` -61.1 ps, because it counts the budgets from the mean
arrival at its own registers and not at the tiles'. The tile alone
reads -77.8 ps and -58.2 ps at edges 7 and 8, -46.4 ps at the clock-gate
enables on its 450 ps ``advance`` budget, and -72.9 ps on ``scan_en`` at
its 500 ps budget.

Worst setup slack (ps) per tile, flat:

.. code-block:: text

   tile   broadcast  window  advance
   0          -68.0   151.3    -48.5
   1          -28.4   213.2     38.3
   3          -22.6   169.0    -65.9
   6          259.2   -36.0     27.6
   7          205.8   -45.6    -21.9
   8           -8.1   249.6    111.4
   9           60.4    49.2    -13.8
   10          -8.6   249.0    127.6
   13         -62.6   201.5    -50.6
   14         -20.8   282.0     36.3
   15          42.8   272.1    -21.4

The stage-7 path spends 165 ps of its arrival in the fan-out of one window
bit to the partial products of all four branches. The top's edge-4 path
spends about 370 ps of its 757 ps in four buffer levels of fan-out 20, 9,
35 and 36 from one fraction bit, which selects a partial-product row of
all 16 coefficients' slope products. The ``tune_in[13]`` path carries
eight hold buffers and the input buffer (255 ps at SS) between the pin and
its register.

Hold at FF, flat
----------------

Every endpoint meets hold (worst +6.2 ps, a scan link in ``u_window``).
At the tile inputs, with the tile's own hold delay in, the worst hold slack
per tile is 46.6 to 197.2 ps on the broadcast, 33.5 to 150.9 ps on the
window and 61.3 to 246.5 ps on the scan links into the tiles. The tile
alone holds its inputs at +12.6 ps (``coef``), +11.2 ps (``window``) and
+10.3 ps (``scan_in``) on minimum budgets of 0 ps. The difference is the
arrival at the tile pin after the mean clock arrival at the tile's
registers:

.. list-table::
   :header-rows: 1

   * - Input
     - Bounding tile
     - Flat hold
     - Arrival
     - Minimum budget of the grade
   * - Broadcast (``coef``, tags)
     - tiles 8 and 10, short of setup at 800 ps
     - +90.0, +90.1 ps
     - 77.4 ps
     - 30 ps
   * - Window
     - tile 6, short of setup at 800 ps
     - +118.0 ps
     - 106.8 ps
     - 60 ps
   * - Scan links
     - tile 11, the earliest
     - +61.3 ps
     - 51.0 ps
     - 5 ps

The margin of about 45 ps covers the rebuilt top's faster LVT drivers at
FF (about 14% of a top path of about 200 ps at FF) and the 20 ps that
release 1.0 lost between global routing and extraction. On release 1.1's top
the window arrives before 60 ps at tiles 0, 1, 4, 8, 10, 11 and 13, and the
broadcast comes within the margin of 30 ps at tiles 6, 7, 11 and 12. The
top's own hold repair delays those branches, which have setup to spare. The second pass sets the budgets again
from the grade's own top after its flat timing.

Fixes chosen
------------

The table decides which fixes of the grade's plan are used.

* Per-branch copies of the window registers. The worst tile path is the
  window bit's fan-out to four branches.
* Synthesis to LVT only, with SLVT left to the repair steps. Edges 7 and 8
  both fail, and the release's tile was synthesized to LVT and RVT.
* Rounding and saturation of the filters moved from edge 8 into edge 9.
  Edge 8 misses by 58.2 ps and edge 9 has 48.8 ps, and the square's partial
  products need only the low 13 bits of the unsaturated sum, so the
  saturation leaves edge 8 without lengthening edge 9's worst path.
* Partial-product reduction is not moved from edge 7 into edge 8, because
  edge 8 has no room until the saturation leaves it. It is judged again
  after the first placement at 800 ps.
* The tile's minimum input budgets as in the table above, and the tile's
  budgets at 800 ps: 600 ps on the broadcast and the window, 400 ps on
  ``advance`` and ``scan_en``.
* At the top, per-group copies of the edge-3 fraction register, which the
  grade's plan does not name. The top's edge 4 misses by 73.9 ps, and the
  cause is the same as the tile's edge 7.
* At the top, the port registers beside their pins, the clip compares on
  their own copies of the output words, the core chains ending beside their
  ``scan_out`` pins, SLVT within the 25%, and LVT along ``advance``. Four
  ``advance`` copies are decided at the top's placement.
