lin_top closure
===============

The top was built again from an empty build folder on the flow of commit
9d7fbf2, at 8 threads, on the views of the tile routed and signed off in the
same build. Every stage up to detailed routing reads the same files as on
commit 8f05b4c. The tile's flow in this build is that of commit 9d7fbf2,
without the subtree balancing of ``runs/lin_tile_clock_balance.rst``. The
tile's whole sign-off run (``signoff run signoff/lin_tile.toml -j 6
--record``) gave SIGNOFF PASS with the same figures as before (setup +11.5 ps
at SS, hold +6.7 ps at FF, 6.1204 mW), so ``runs/signoff.csv`` did not change.

The routed top has not been judged by sign-off yet. The classes of the first
routed database (flow of commit 977c682, ``runs/lin_top_route.rst``) are
listed against the figures of this build.

.. image:: pictures/lin_top_closure_routed.png

The picture shows the cells of the routed database (``5_2_route.odb``), drawn
by ``flow/scripts/top_picture.tcl``: the tiles in blue, the SRAMs in green and
the top's standard cells in grey, most of them round the SRAMs and in the
channels.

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
     - +1.4 ps
     - not timed
     - 20,736
     - 12 min
   * - clock tree, balancing and repair
     - +1.3 ps
     - +9.9 ps
     - 23,765
     - 4 min
   * - global route and repair, on the global routes
     - +17.7 ps
     - +19.4 ps
     - 27,354
     - 55 min
   * - detailed route, extracted by the flow
     - -26.1 ps
     - -0.7 ps
     - 27,354
     - 142 min

The setup and hold figures after global routing were read with
``estimate_parasitics -global_routing`` on ``5_1_grt.odb``. The stage report of
that stage times placement parasitics, and reads +12.9 ps and +11.8 ps.
Placement, the tree and the global routes gave the same figures as the
previous build of this flow, so the flow repeats at 8 threads.

Clock
-----

Cause: the stock tree put the top's clock gates and the tiles on one macro
tree, and whole gated branches spread over 118 ps after extraction (core skew
118.2 ps at SS against 100). Fix: the planned trunk, H-tree and region taps of
``runs/lin_top_clock.rst``, with the branch balancing below the taps.

An OpenSTA session on ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing`` reads the top's 2,517 registers at 546.4 to 627.7 ps at SS
and the tile clock pins at 390.7 to 427.8 ps. With the tile's inside delay
from its view (136.0 to 176.2 ps) the registers of both levels span about 527
to 628 ps, about 101 ps. Nine registers set the top's end of that range
(arrivals in 10 ps bins, then two of the nine)::

   HIST 540 37 550 768 560 905 570 657 580 139 590 7 620 4
   LATE 598.7 u_window/filled[0]$_SDFFE_PN0P_/CLK drv clock_leaf_2_017835/Y slew 17.0
   LATE 627.7 u_coef_store/held_address[0]$_SDFF_PN0_/CLK drv clock_leaf_1_017834/Y slew 20.0

They hang on the two buffers that the leaf repair on the global routes
(``flow/scripts/top_clock_leaves.tcl``) put in series with the slow sinks of
a leaf, and arrive 9 to 38 ps after the latest other register. Without them
the top's registers span 546.4 to 590.2 ps.

The leaf repair now gives the slow sinks a copy of the leaf buffer, fed from
the leaf buffer's own input, so that they stay at the depth of the rest. It
was tried on the clock tree database of this build, up to the end of the leaf
repair. Each of the two rounds copied one leaf buffer, and the nine
registers then arrived at 560.7 to 561.3 ps, with the top's registers at 546.4
to 590.2 ps. Hold before the rest of the repair read -3.5 ps, against -18.4 ps
with the buffers in series. The first try made the new nets before the
incremental routing was opened, and the global router crashed (signal 11 in
``GlobalRouter::addDirtyNet``) when the placer moved the copy. The whole flow
has not yet been run with this change, so the routed top and the flat skew
across the hierarchy are open. With the balanced tile (154.3 to 183.7 ps
inside) the registers of both levels would span about 545 to 612 ps on these
global routes.

Inter-tile nets
---------------

Cause, from ``runs/lin_top_nets.rst``: the tile's views set no limit on the
edge at their data inputs, so no repair saw broadcast edges of up to 1.23 ns,
and flat timing read broadcast setup of -130.6 ps at SS. Fix: the views put
``max_transition : 150`` on every data input, and the repair on the global
routes bounds wires to 100 um and repairs slew with a 20% margin. It added
1,336 buffers in 1,208 nets. Read on the global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed database, extracted
     - This build, global routes
   * - Tile input pins over 320 ps at SS, clock pins aside
     - 1,427 of 3,904 driven by top nets
     - 0 of 3,984
   * - Worst edge at a tile data pin
     - 1,230 ps
     - 196 ps (``gen_tile[13].u_tile/coef[138]``)
   * - Tile data pins over 150 ps
     - not counted
     - 2
   * - Flat broadcast setup at SS
     - -130.6 ps
     - -62.1 ps, routed, before the ECO, with part of the clock's parasitics
       dropped (below)

The global routes used M7 for 1.3% of its capacity and M2 to M6 for 11 to 19%,
so the long channel nets do not yet rise to M7 over the tiles.

Hold
----

The first routed database missed hold by -11.0 ps at FF on the ``ring_rdata``
scan path and by -9.0 ps at SS from ``u_input`` to ``u_window``. Hold is now
repaired after the tree and on the global routes with a 20 ps margin, which
added 1,959 and 2,255 buffers. On the global routes hold stands at +19.4 ps
at FF and +37.4 ps at SS. The flow's extraction of the routed database read
-0.7 ps, and the ECO's repair, with its 10 ps margin, added 22 hold buffers
before its routing failed.
Sign-off's figure is open.

Electrical
----------

The first routed database had 90 pins over the 0.32 ns slew limit at SS and 8
scan ports joined straight to a flop. The scan stitching, after global
placement, now buffers all 34 scan ports, and on the global routes two pins
break a slew limit, against 232 that the first ECO found on the extraction. Sign-off has
not judged either item on the new flow.

Timing ECO
----------

The first ECO moved cells onto kept wires and its router reported 165,928
violations in its first pass. A second version legalized only new and resized
cells and routed again only the nets whose pins changed or moved. On this
build it resized 27 cells, added 10 slew and 22 hold buffers and unrouted 103
nets, and its router then read 270,253 guides, every net's, and reported
199,477 violations at 20% of its first pass and 435,152 at 30%, so it was
stopped::

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -26.120 | -127.8 | -127.8 | 10 | gen_tile\[13\].u_tile/coef[88]
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO FLW-0970] ECO: 103 nets to route again

Cause: the router takes up every net again. Run alone on the routed database
with nothing changed (``detailed_route -droute_end_iter 1``, 4 threads), it
assigned tracks to every guide (119,265 vertical and 86,509 horizontal wires,
the first route's own counts) and had 440 violations at 20% of its first pass
after 19 minutes. Any change of a wire therefore costs about as much as the
first route, 142 minutes, and with changed guides the kept wires of other nets
stand in the way.

Fix: ``flow/scripts/top_eco.tcl`` keeps every wire. It swaps cells between RVT
and LVT, which share footprint and pins: to LVT on the data cells of paths
that miss setup, back to RVT on hold paths where setup keeps 15 ps, and to LVT
at the drivers of slew misses. Run on this routed database with the
extraction above (``5_3_eco_start.spef``, read instead of extracted again), it
took a few minutes::

   [INFO FLW-0972] ECO start: setup -26.1 ps, hold -0.7 ps, 2 slew violations
   [INFO FLW-0975] ECO setup round 1: 51 cells to LVT, setup 3.7 ps
   [INFO FLW-0976] ECO hold round 1: 1 cells to RVT, hold 0.2 ps
   [INFO FLW-0977] ECO: 51 cells to LVT for setup, 1 to RVT for hold, 1 to LVT for slew
   [INFO FLW-0972] ECO end: setup 3.7 ps, hold 0.2 ps, 1 slew violations

The slew miss left is ``gen_tile[13].u_tile/coef[138]``, 196.9 ps against the
view's 150 ps, which no swap can mend. It read 196.5 ps on the global routes
already, so the estimate did not miss it, and the repair there left it. Its
driver, a BUFx5 at the east end of the row, feeds tiles 13, 14 and 15 over
159.6 um of wire, 106.6 um of it on M4.

Flat timing on the routed database
----------------------------------

With no finished database, ``scripts/flat_timing.py --checks timing,skew`` was
run on a netlist written from ``5_2_route.odb`` (taps left out) and on the
ECO's extraction of it, ``5_3_eco_start.spef``, before any ECO change. The
check failed, rightly, because the parasitics did not read cleanly::

   SS: 1535 unannotated drivers (1535 without loads), 56 partly annotated
   FAIL 56 drivers in the top lack parasitics, first clock_half_north/Y (partly annotated)

The first of them, ``clock_half_north``, is one of 59 trunk, H-tree, tap and
tile leaf nets that had the names of their buffers, so the SPEF's name map
held those names twice and inner nodes of the nets were read as pins of the
buffers and dropped. The clock arrivals came out about 200 ps
earlier than the stage reports give (tile registers from 304.4 ps at SS), so
the core skew that the run printed (75.4 ps at SS, 50.6 ps at FF) is not a
measurement. Commit 9aa8285 names those nets apart from their buffers. The
slack figures per tile below carry the same error in their clock paths, so
they are only a rough guide:

.. list-table::
   :header-rows: 1

   * - Tile
     - Broadcast setup, hold
     - Window setup, hold
     - Advance setup, hold
     - Result setup, hold
   * - 0
     - -22.0, 183.4
     - 191.3, 56.2
     - 21.2, 367.8
     - 453.7, 109.1
   * - 1
     - 20.5, 159.1
     - 207.5, 73.0
     - 108.7, 321.4
     - 518.4, 77.2
   * - 2
     - 52.3, 128.4
     - 265.8, 107.5
     - 96.5, 328.1
     - 570.0, 62.7
   * - 3
     - -13.4, 176.0
     - 236.6, 152.7
     - 26.7, 378.1
     - 675.5, 22.4
   * - 4
     - 200.9, 115.8
     - 300.3, 67.8
     - 73.0, 319.1
     - 327.3, 165.4
   * - 5
     - 216.6, 80.4
     - 282.8, 82.8
     - 192.4, 260.8
     - 632.7, 30.7
   * - 6
     - 291.5, 69.5
     - 27.7, 137.4
     - 0.0, 341.5
     - 633.1, 17.1
   * - 7
     - 250.9, 71.2
     - 44.9, 165.4
     - 30.1, 336.4
     - 670.7, 24.3
   * - 8
     - 65.1, 117.4
     - 291.1, 59.1
     - 100.9, 290.9
     - 384.2, 106.7
   * - 9
     - 91.3, 76.8
     - 134.3, 150.5
     - 97.1, 274.3
     - 527.7, 70.8
   * - 10
     - 64.9, 117.7
     - 291.1, 51.0
     - 171.7, 238.0
     - 479.3, 92.6
   * - 11
     - 100.8, 74.2
     - 241.0, 94.9
     - 162.1, 232.9
     - 550.9, 5.7
   * - 12
     - 201.0, 51.9
     - 168.3, 100.1
     - 114.5, 243.3
     - 603.4, 36.4
   * - 13
     - -62.1, 217.4
     - 294.5, 54.9
     - -2.0, 328.7
     - 359.0, 92.1
   * - 14
     - -10.4, 154.8
     - 366.1, 74.3
     - 105.9, 275.0
     - 620.5, 27.1
   * - 15
     - 69.7, 143.9
     - 325.6, 89.9
     - 91.1, 287.9
     - 490.2, 84.1

Setup at SS was negative at tiles 0, 3, 13 and 14 on broadcast and at tile
13 on advance, and every hold figure at FF was positive. The worst setup paths ran from ``u_interp`` into tile 13's
coefficient registers::

   -62.1  u_interp/gen_stage5[1].value[30]$_DFF_P_/QN -> gen_tile[13].u_tile/g_coef[1].branch_coef_q[46]$_DFF_P_/D

On the first routed database the broadcast setup reached -130.6 ps (tile 13)
and the window setup -28.8 ps (tile 6).

Power
-----

The first routed database dropped 1.99% on VDD from the bumps, against 2%.
The M8 straps now run at 10.8 um, half the pitch of M9. The drop and the power
of each tile in the top's analysis come from the top's sign-off run, which has
not been made on this build.

Detailed routing
----------------

The router ended with no violation after five passes and 142 minutes at 8
threads, and its antenna check found none. The first pass left 7,316
violations, the same count as on the previous build of this flow, 3,295 of
them on M2 and 1,493 on M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        9    149      0    457      0    340      0    135      0     54      0      0
   Recheck              5    967      0    623      0    279      0    103      0     29      0      3
   Short                0    583     20    151      2    280     31     72     10    121      2      2
   eolKeepOut           0   1366      0    210      0    362      0     57      0     24      0      0

The passes then left 846, 436, 2 and 0. The first two took 46 and 62 minutes,
the second beside a CI run on the same machine. The routed wire is 517.5 mm,
of which 2.7 mm on M7.

The ECO's extraction of the routed database read setup at -26.1 ps, hold at
-0.7 ps and two slew misses::

   [INFO FLW-0972] ECO: setup -26.1 ps, hold -0.7 ps, 2 slew violations on the extraction

Reading that SPEF back, OpenSTA warned 1,001 times that a pin such as
``clock_row_1:79`` was not found (STA-1652), every time on a trunk, H-tree or
tap net. For ``clock_row_2_east`` the SPEF's name map holds the name twice,
so a coupling entry to an inner node of the net was read as a pin of the
buffer of the same name. The entries looked at hold 0.001 to 0.04 fF each. Sign-off extracts on its own.
