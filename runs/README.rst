Runs
====

Each row is one run that decided something. Setup is the worst slack at SS
with 5% OCV and 27 ps of uncertainty; hold is the worst slack at FF. Figures
before the clock tree are from ideal clocks and estimated wires. Records with
the reports' own lines, the diagnosis and the fix are linked from the first
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `lin_tile, wide outline <lin_tile_place.rst>`_
     - 116fe10
     - placement
     - +39.2 ps
     - 0
     - -0.4 ps
     - not run
     - not run
     - 2,600 um2 of cells, 80.9 x 57.5 um
   * - `lin_tile, upright outline <lin_tile_place.rst>`_
     - d12600d
     - placement
     - +40.4 ps
     - 0
     - -0.3 ps
     - not run
     - not run
     - 2,608 um2 of cells, 52.1 x 89.6 um
   * - `lin_top on the upright tile <lin_top_place.rst>`_
     - d12600d
     - placement
     - -1.9 ps
     - -2.9 ps
     - not run
     - not run
     - not run
     - die 262.5 x 507.3 um with notch
   * - `lin_tile sign-off, wide outline <lin_tile_signoff_wide.rst>`_
     - 116fe10 and tile flow to GDS
     - GDS, whole sign-off run
     - +11.1 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 2,725 um2 of cells, 63.0% after routing
   * - `lin_tile, upright, routed and signed off <lin_tile_route.rst>`_
     - 74ef553
     - GDS, whole sign-off run, SIGNOFF PASS
     - +11.5 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 2,753 um2 of cells, 63.7% after routing
   * - `lin_tile, rebuilt and signed off again <lin_tile_route.rst>`_
     - b11a058
     - GDS, whole sign-off run, SIGNOFF PASS
     - +11.5 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 2,753 um2 of cells, 63.7% after routing
   * - `lin_top, third advance copy, on the routed tile's views <lin_top_place.rst>`_
     - 38f0c34
     - placement
     - +8.7 ps
     - 0
     - not run
     - not run
     - not run
     - 18,614 cells besides taps
   * - `lin_top clock tree with branch balancing <lin_top_clock.rst>`_
     - b11a058
     - clock tree
     - +4.3 ps
     - 0
     - +8.8 ps
     - not run
     - not run
     - registers 583 to 641 ps at SS
   * - `lin_top routed, whole sign-off run <lin_top_route.rst>`_
     - b11a058 and 977c682
     - GDS, whole sign-off run, SIGNOFF FAIL
     - -16.4 ps
     - -34.9 ps
     - -11.0 ps
     - 0
     - 0
     - 24,414 cells
   * - `lin_top timing ECO <lin_top_route.rst>`_
     - 589804d
     - ECO stopped in detailed routing
     - not reached
     - not reached
     - not reached
     - congestion allowed
     - 165,928 at 20% of the first pass
     - 24,855 cells
   * - `lin_tile views with the 150 ps input edge limit, whole sign-off run <lin_top_nets.rst>`_
     - cfa475c
     - views, whole sign-off run, SIGNOFF PASS
     - +11.5 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 2,753 um2 of cells
   * - `lin_top planned clock tree, global routes <lin_top_clock.rst>`_
     - 52ba277
     - global route, slack on the global routes over both corners
     - +21.0 ps
     - 0
     - +19.4 ps
     - 0
     - not run
     - 27,120 cells, registers 480 to 517 ps at SS
   * - lin_top rebuilt on the planned tree with double spacing (record at commit df23769)
     - 9d7fbf2
     - detailed route, extracted by the flow
     - -26.1 ps
     - not read
     - -0.7 ps
     - 0
     - 0 after five passes
     - 27,354 cells, top registers 546 to 628 ps at SS on the global routes
   * - `lin_tile, gated subtrees balanced, signed off <lin_tile_clock_balance.rst>`_
     - fcc07a6
     - GDS, two whole sign-off runs, the second with ``--record``, SIGNOFF PASS
     - +11.2 ps
     - 0
     - +7.9 ps
     - 0
     - 0
     - 2,742 um2 of cells, 63.5% after routing
   * - `lin_top on the balanced tile, Vt-swap ECO, sign-off runs <lin_top_closure.rst>`_
     - 158b452, ECO 79ba449
     - GDS, whole sign-off run, SIGNOFF FAIL (electrical open, lvs on a stale open row)
     - met in sign-off, +0.6 ps in the flow's extraction
     - 0
     - +3.7 ps
     - 0
     - 0 after seven passes
     - 27,523 cells, core skew 72.5 ps at SS
   * - `lin_top on the second global-route repair and the tile-input ECO margin, release runs <lin_top_closure.rst>`_
     - 1d66031, ECO 623c079
     - GDS, whole sign-off runs with ``--release`` at both levels, SIGNOFF PASS at both
     - +12.7 ps
     - 0
     - +3.5 ps
     - 0
     - 0 after seven passes
     - 27,607 cells, core skew 74.5 ps at SS, flat timing met at every tile
   * - `make signoff from a clean checkout <make_signoff_80a7b98.rst>`_
     - 80a7b98 (flow of 623c079)
     - GDS of both levels, sign-off of both, every project check and the hand-off, in one go; then ``--record`` at both levels
     - +12.7 ps
     - 0
     - +3.5 ps
     - 0
     - 0 after seven passes
     - every figure equal to the release build's; 2 h 40 min at 8 threads
   * - `make signoff, release 1.0 steps, on another machine <eco_clip_flag.rst>`_
     - b2e4539 (flow of 623c079)
     - GDS of both levels, sign-off of both, every project check and the hand-off, in one go
     - +12.7 ps
     - 0
     - +3.5 ps
     - 0
     - 0 after seven passes
     - every figure equal to the release build's; 1 h 57 min at 8 threads
   * - `Release 1.1 ECO, try 3 <eco_clip_flag.rst>`_
     - aecca66
     - GDS of the ECO, whole sign-off run, SIGNOFF FAIL (lvs, routing, electrical, slack, clocks)
     - -89.5 ps in sign-off and flat timing (clip flag)
     - -92.7 ps
     - +2.2 ps in the flow
     - 0
     - 0 in the held-net route, 104 in sign-off
     - 352 cells added, 34 removed, none moved; 730 nets routed
   * - `Release 1.1 ECO, try 4 <eco_clip_flag.rst>`_
     - 31949fd
     - GDS of the ECO, sign-off of lvs, routing, frozen, electrical and slack: lvs passes, the rest of those fail but frozen
     - -83.0 ps in sign-off (clip flag)
     - -87.2 ps
     - +3.5 ps in sign-off
     - 0
     - 0 in the held-net route, 82 corner spacing in sign-off
     - 352 cells added, 34 removed, none moved; 878 nets routed
   * - `Release 1.1 timed at 800 ps, flat <grade_1250_retime.rst>`_
     - be291d9
     - timing of the routed netlists of release 1.1 only
     - -77.8 ps (tile edge 7)
     - -118,519 ps over 3,370 endpoints
     - +6.2 ps
     - not run
     - not run
     - release 1.1 as built
   * - `Grade tile at 800 ps <grade_1250_tile.rst>`_
     - c96e9ce
     - GDS, sign-off (every layout, timing, power and IR check passes)
     - +6.4 ps in sign-off
     - 0
     - +7.6 ps in sign-off
     - 0
     - 0
     - 3,270 um2 of cells, 75.1% of the core
   * - `Grade top at 800 ps <grade_1250_top.rst>`_
     - a31ab1d
     - GDS, flat timing, skew and scan shift
     - +20.9 ps (flow), +3.7 ps flat (``tune_in[14]``)
     - 0
     - +10.5 ps (flow), +7.0 ps flat
     - 0
     - 0 in the router
     - 29,532 cells of the top, 528,968 um of wire
   * - `Release 1.2 top, first layout <release_1_2_top.rst>`_
     - 722cb3e
     - GDS, sign-off (FAIL on one clock pin's slew at TT), flat timing, skew, scan shift
     - +8.98 ps in sign-off, +5.6 ps flat
     - 0
     - +4.25 ps in sign-off, +7.9 ps flat
     - 0
     - 0
     - 17,325 cells at synthesis, 517,871 um of wire
   * - `Release 1.2 top <release_1_2_top.rst>`_
     - c72ca57 (to detailed route 1b0463e)
     - GDS, sign-off (PASS), flat timing, skew, scan shift, hand-off
     - +10.09 ps in sign-off, +10.1 ps flat
     - 0
     - +4.04 ps in sign-off, +7.9 ps flat
     - 0
     - 0
     - 17,325 cells at synthesis, 517,805 um of wire
