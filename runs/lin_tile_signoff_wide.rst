lin_tile sign-off, wide outline
===============================

The wide tile (80.946 x 57.51 um, commit 116fe10 with the clock tree, routing
and finishing stages added to the tile's flow) was taken to GDS at 8 threads
and judged by a whole ``signoff run signoff/lin_tile.toml``. The outline has
since been replaced by the upright one (see `lin_tile placement
<lin_tile_place.rst>`_), so this run is not the sign-off of the tile. It
decided two things: the tile's flow and constraints pass every sign-off check
that a tile can, and the gate-level runs found a power-up fault in the ring
node.

Result
------

Every check passed except ``gatesim`` and ``record``. From ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +11.1 ps
   * - Hold slack, func, FF
     - +6.6 ps
   * - Clock latency at SS, skew
     - 168 ps, 33 ps
   * - Clock slew at TT
     - 27.5 ps
   * - Router violations, DRC markers
     - 0, 0
   * - Power at TT on the workload
     - 6.01 mW
   * - Static IR drop, VDD and VSS
     - 0.23% and 0.24% (limit 1%)
   * - Utilization after routing
     - 63.0%
   * - Wire length
     - 66,371 um, almost all on M2 to M4

``record`` failed because ``runs/signoff.csv`` had no row yet, which a run with
``--record`` writes.

Gate-level fault
----------------

All 18 gate-level items failed in the same way, from seeds 1 and 3 and from all
ones::

   [8000] %Error: lin_ring.sv:276: Assertion failed in lin_top_tb.dut.u_ring: 'assert' failed.

The gate-level runs start every register of the RTL around the tile at random.
The ring node cleared its signs at the first reset edge after a flop
``reset_seen`` was set, and that flop could start at 1. The signs were then
cleared at the same edge that set bypass, which is the order that the second
review's case R11 forbids. The assertion also read ``$past`` at the first edges,
where it has no history. The sign register now clears under reset only when
bypass was already set before the edge, which holds from any power-up state,
and the assertion is off during reset (commit d3f3454). The gate-level check
then passed on the same netlists::

   PASS  gatesim      18 of 18 items passed, 266 s
