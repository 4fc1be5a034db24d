lin_tile clock balancing
========================

The tile with its gated subtrees balanced (tile flow of commit fcc07a6) was
built from a clean folder with ``make tile-views`` at 8 threads and judged by a whole
``signoff run signoff/lin_tile.toml -j 4``. The placed database is identical to
that of the unbalanced build on commit 99fa3a1, so the figures below differ by
the balancing and what follows from it. Arrivals are taken midway between early
and late, as sign-off takes them, and count from the clock pin with its
BUFx4 driver.

Cause
-----

The tree builder puts the 24 clock gates on one tree as plain sinks and builds
each gate's subtree on its own. On placement parasitics the gates' clock pins
were reached at 100 to 134 ps at SS (late arrival) and their subtrees took
about 65 to 94 ps more, so whole subtrees stood up to 23 ps apart while the
registers inside each subtree were within 0.4 to 6.3 ps::

   Clock subtrees before balancing: 24, SS 179.6 to 202.4 ps (spread 22.8), FF 103.5 to 123.4 ps (spread 19.9)

Fix
---

``flow/scripts/tile_clock_balance.tcl`` runs at the start of the repair hook
after the tree is built. It gives every gate's clock pin a delay buffer, then
changes the cells in two more rounds, each legalized and timed again. The cell
is taken from a table of the shift that each cell gave a subtree at SS and FF,
read on the placed tile, from BUFx6f SLVT (6 ps at SS) to BUFx2 RVT (29 ps). It
is the one that brings the subtree's latest register closest to a common target
at both corners, without passing it by more than 0.5 ps at SS.

Delaying only the early gates was tried first. A buffer has a third to a half
of the clock pin capacitance of the gate, so each one unloaded the tree above
it, and the unbuffered gates beside them came up to 12 ps earlier. The latest
subtree became one of the earliest, and a target that followed the latest
register rose by up to 8 ps a round. Every gate now gets a buffer, and the
target never rises above the latest subtree with the fastest cell::

   Round 1: 24 delay buffers added or changed, SS 193.9 to 207.9 ps (spread 14.0), FF 113.9 to 121.0 ps (spread 7.1)
   Round 2: 18 delay buffers added or changed, SS 196.9 to 207.5 ps (spread 10.6), FF 113.8 to 121.4 ps (spread 7.5)
   Round 3: 8 delay buffers added or changed, SS 200.6 to 207.6 ps (spread 7.0), FF 113.5 to 122.1 ps (spread 8.5)

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Spread SS, before and after
     - Latest SS, before and after
     - Spread FF, before and after
     - Latest FF, before and after
   * - clock tree
     - 22.8, 7.0 ps
     - 202.4, 207.6 ps
     - 19.9, 8.5 ps
     - 123.4, 122.1 ps
   * - global route
     - 27.0, 18.5 ps
     - 212.1, 225.2 ps
     - 22.7, 19.9 ps
     - 130.0, 137.6 ps
   * - final
     - 26.0, 17.1 ps
     - 188.7, 197.7 ps
     - 23.4, 17.3 ps
     - 117.4, 121.1 ps

The slow view's clock tree path went from 136.0 to 176.2 ps to 154.3 to
183.7 ps (rise), and the fast view's from 83.1 to 114.3 ps to 92.8 to 117.3 ps.
The repair after the tree added 1,027 hold buffers against 1,205, and the
repair on the global routes 42 against 54.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unbalanced
     - Balanced
   * - Setup WNS at SS, clock tree, global route, final
     - +0.8, +0.1, +11.5 ps
     - +10.4, +0.9, +11.2 ps
   * - Hold WNS at FF, clock tree, global route, final
     - +10.1, +10.1, +6.7 ps
     - +10.0, +10.1, +7.9 ps
   * - Cells, buffers and inverters
     - 25,055, 6,466
     - 24,887, 6,298
   * - SLVT
     - 1.0%
     - 0.2%

Routing undoes part of the balance. From the clock tree to the final
extraction the subtrees' mean arrivals at SS fell by 13.6 to 19.7 ps, least on
the four coefficient gates, the input gate and the first partial product
subtree of branch 0. Inside that last subtree (63 registers over 21 by 34 um)
the eight leaves stood within 2.2 ps at the clock tree, and once routed the
four of one half arrived about 7 ps after the other four (186.1 to 197.7 ps).
Without that subtree the routed spread at SS is 11.5 ps. A trim after detailed
routing that changes only the threshold voltage of the delay buffers keeps
every route, because the LVT, RVT and SLVT cells share their outline and pins.
It is the next step if the spread must come down further.

Sign-off
--------

The whole run took 30 minutes at ``-j 4`` and passed, without ``--record``::

   SIGNOFF PASS lin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The same database was then signed off with ``--record`` (run ``lin_tile.full``,
``-j 5``), which wrote its figures to ``runs/signoff.csv`` in place of the
unbalanced tile's::

   SIGNOFF PASS lin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.011164 hold_slack_ns=0.007928 power_mw=6.1302 cell_area_um2=2741.5 wire_length_um=70778

.. list-table::
   :header-rows: 1

   * - Figure
     - Unbalanced (``lin_tile.full``)
     - Balanced
   * - Setup slack, SS
     - +11.5 ps
     - +11.2 ps
   * - Hold slack, FF
     - +6.7 ps
     - +7.9 ps
   * - Clock skew
     - 26.0 ps
     - 17.3 ps
   * - Mean clock arrival, SS, TT, FF
     - 173.8, 128.5, 104.1 ps
     - 187.1, 137.3, 110.4 ps
   * - Port skew
     - 14.8 ps
     - 10.7 ps
   * - Clock slew at TT
     - 25.2 ps
     - 26.9 ps
   * - Power on the workload, TT (clock)
     - 6.12 mW (0.97 mW)
     - 6.13 mW (1.04 mW)

The top was not built again on these views, so the core skew across the
hierarchy (``make clock-skew``) was not measured. The stage times at 8 threads,
beside the top's global routing, were: synthesis 141 s, floorplan 124 s, global
placement 373 s, placement 188 s, clock tree 212 s, global route 337 s,
detailed route 1,534 s, finishing 265 s and views 102 s.
