1.25 GHz grade: the tile at 800 ps
==================================

The grade's tile was built by ``make grade-tile-views`` with the flow of
release 1.0's tile and the settings of ``flow/lin_tile_1250/config.mk``:
synthesis to LVT only at 800 ps, the grade's constraints, and the first
pass of the minimum input budgets (30 ps on the broadcast, 60 ps on the
window, 5 ps on the scan inputs). Two builds decided the RTL: one of the
frozen RTL with release 1.1's patch alone, and one with the grade's tile
patches, a window register copy for each branch and the filters'
saturation moved into edge 9. Both ran at 8 threads.

Before and after the patches
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Without the grade's patches
     - With them
   * - Synthesis, cell area
     - 2,523 um2
     - 3,088 um2
   * - Placement, setup and hold (ideal clocks)
     - +8.1 ps, +6.1 ps
     - +29.6 ps, +9.1 ps
   * - Clock tree, setup and hold
     - +0.1 ps, +10.1 ps
     - +1.7 ps, +10.0 ps
   * - Global route, setup and hold
     - +0.0 ps, +10.0 ps
     - +0.1 ps, +10.0 ps
   * - Global route, overflow
     - 0
     - 0
   * - Global route, utilization and SLVT share
     - 62.7%, 2.4%
     - 75.1%, 0.6%
   * - Routed, setup and hold in the flow's final report
     - not run
     - +6.0 ps, +7.9 ps

Without the patches the worst path at the clock tree was still a window
bit's fan-out: ``window_q[37]`` reached its four branches through an
inverter, a BUFx6f and a BUFx3 in 100 ps. With the copies, the worst path
starts at a coefficient register, and the window registers sit two gates
from their partial products.

The copies cost more area than their 144 flops. With the window copies
alone, synthesis gave ``lin_fir`` 2,234 um2 against 1,753 um2 with the
saturation patch alone, because ABC maps the partial products of four
separately driven windows with more AND and XOR cells than those of one
shared window. The tile's cells fill 70.9% of the core at synthesis and
75.1% at global routing, against 58% and 62.7%. The outline is release
1.0's and is fixed, so the starting utilization of 58% is not a target of
the grade. The route had no overflow, and M4 to M6 stayed below 11% used.

Hold buffers on the inputs
--------------------------

The minimum input budgets take most of the tile's hold delay off its
inputs. Hold buffers (cells named ``hold*``) counted in the databases, in
all and between an input port and its first register:

.. list-table::
   :header-rows: 1

   * - Database
     - All
     - Broadcast
     - Window
     - Scan inputs
   * - Release 1.0 tile, clock tree
     - 1,009
     - 585
     - 144
     - 10
   * - Release 1.0 tile, global route
     - 1,049
     - 585
     - 144
     - 10
   * - Grade tile, clock tree
     - 359
     - 96
     - 0
     - 7
   * - Grade tile, global route
     - 391
     - 99
     - 0
     - 8

That is 489 fewer buffers on the broadcast and 144 fewer on the window in
each tile at the clock tree, or about 10,100 over the 16 tiles. None are
placed before the clock tree. The buffers that the top adds for the nearer
tiles are counted in the top's record.

Sign-off
--------

The first sign-off run (``lin_tile_1250.full``) missed hold in the shift
mode::

   fail hold/shift/SS: -0.022402 ns (at least 0), coef[74] to g_coef[1].branch_coef_q[26]$_DFF_P_/D; 136 of 2564 endpoints miss

The release's shift constraints give every input a minimum of 0 ps, and
the grade's tile no longer carries the hold delay for that. The top drives
these inputs from the same registers in both modes, so the grade has its
own shift constraints with the functional minimum budgets on the broadcast,
window and scan inputs. The second run passed every check of the layout,
timing, power and IR drop::

   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL lin_tile_1250 (not signed off): 23 passed; failed: rebuilt, record; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 889 ps
     - Grade at 800 ps
   * - Setup at SS, hold at FF
     - +11.2 ps, +7.9 ps
     - +6.4 ps, +7.6 ps
   * - Power at TT, sustained workload
     - 6.130 mW
     - 7.741 mW
   * - Cells at synthesis
     - 23,507
     - 28,398
   * - Wire
     - not compared
     - 82,156 um

``rebuilt`` and ``record`` wait for the grade's committed views and its
``--record`` run. ``bench``, ``gatesim``, ``coverage`` and ``mutants`` stand
open on the testbench's race at exactly 800 ps (design review G6,
``signoff/pending``). The abstract written by ``make grade-tile-handoff-views``
equals release 1.0's ``release/lin_tile/lin_tile.lef`` byte for byte.

Not run or not checked: the second pass of the input budgets, which waits
for the grade's top and its flat timing, and a split of the partial-product
reduction at more than four rows, which the routed tile did not need.
