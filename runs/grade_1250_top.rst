1.25 GHz grade: the top at 800 ps
=================================

The grade's top was built by ``make grade-top-final`` on the routed grade
tile's views, with release 1.0's top flow and the settings of
``flow/lin_top_1250/config.mk``: synthesis to LVT only, SLVT left to the
repair steps, the tuning-word and output port registers placed beside their
pins after global placement, each core chain ending on its flop nearest its
``scan_out`` pin, and the advance nets on LVT before the repair after the
clock tree. The RTL carries the grade's four patches, among them a fraction
register copy for each coefficient and the clip compares' own copies of the
output words. Every stage ran at 8 threads. Before the tile was routed, the
same top was placed and given its clock tree on views of the placed tile
(setup +2.8 ps at placement with ideal clocks, +1.4 ps after the tree), to
judge the port placement.

Placement
---------

The top's placement report gives every tuning-word port register in its
strip (16 of 16, against 9 in release 1.0), 180 of the 192 sample port
cells, and 703 of the 944 ``lin_output`` cells, which now include the 224
copies of the output words. The placement hook put 880 port cells beside
their pins. The chains' last flops moved from 1,918 um in all from their
``scan_out`` pins to 1,665 um::

   Chain 8 ends on u_input/tune\[15\]$_DFF_P_, 50.0 um from scan_out[8] instead of 192.9 um
   Chain 9 ends on u_interp/gen_stage4\[4\].value\[48\]$_DFF_P_, 201.9 um from scan_out[9] instead of 240.9 um
   Chain 11 ends on u_coef_store/gen_stage3\[4\].value\[22\]$_DFF_P_, 224.0 um from scan_out[11] instead of 232.4 um

Chains 9 to 11 climb bands that hold only the centre region's flops, so no
flop of theirs lies nearer their pins, and reordering alone cannot bring
their ends closer. Their ports still meet their budgets in flat timing.

Global route
------------

The first global route stopped in the clock leaf repair::

   Error: global_route.tcl, 121 invalid command name "NULL"

``top_clock_leaves.tcl`` looked up each slow leaf's net by name, and a
leaf net whose name holds escaped brackets was not found. The script now
takes the net from a sink pin, which finds the same nets where the name
served, so release 1.0's leaves are mended as before. The second run read
-98.3 ps of setup on the global routes before its repair, mended 10 slow
clock pins on 2 leaves, and ended with setup +2.4 ps at SS (``tune[14]`` to
the SRAM address, the longer path that the specification budgets) and hold
-0.2 ps at FF, with no overflow. Detailed routing started from there.

Routing and sign-off figures
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells (LVT, RVT, SLVT)
   * - Clock tree
     - +1.3 ps
     - +8.7 ps
     - 87.6%, 11.9%, 0.5%
   * - Global route, after repair
     - +2.4 ps
     - -0.2 ps
     - 77.9%, 21.5%, 0.6%
   * - Routed and extracted (timing ECO, 2 swaps)
     - +20.9 ps
     - +10.5 ps
     - 77.9%, 21.5%, 0.6%

Detailed routing took 61 min and left 528,968 um of wire. The extraction
gained 18.5 ps of setup over the global routes, and the timing ECO swapped
two cells on tile inputs to LVT.

Flat timing at 800 ps (``make flat-timing`` with ``FLAT_SDC`` set to the
grade's constraints) passed at SS and FF:

.. code-block:: text

   tile   broadcast         window            advance
          setup   hold      setup   hold      setup   hold
   0       61.5   84.4      157.8    7.0       45.7  277.1
   3       95.9  107.8      249.9   77.8       14.1  305.3
   6      290.9   19.7      145.9   81.2      120.8  224.3
   8       91.1   69.4      307.5   35.2      172.9  171.9
   10      90.8   69.5      408.7   29.5      245.0  141.8
   12     258.8   19.7      263.5   81.0      220.6  147.4
   13      35.2  134.4      377.7   17.1      102.3  228.5

   Worst setup paths of the design at SS
        3.7  tune_in[14] -> u_input/tune[14]$_DFF_P_/D

Core clock skew across the hierarchy is 75.8 ps at SS and 45.2 ps at FF
over 23,202 registers (``make clock-skew``), and every chain flushes
(``make scan-shift``). The top's abstract written by
``make grade-top-handoff-views`` equals release 1.1's byte for byte, and
so does the tile's.

.. list-table::
   :header-rows: 1

   * - Flat, at 800 ps
     - Release 1.1
     - Grade
   * - Worst setup, broadcast into the tiles
     - -68.0 ps (tile 0)
     - +35.2 ps (tile 13)
   * - Worst setup, window
     - -45.6 ps (tile 7)
     - +129.3 ps (tile 2)
   * - Worst setup, ``advance``
     - -65.9 ps (tile 3)
     - +14.1 ps (tile 3)
   * - Worst setup, ports
     - -70.1 ps (``tune_in[13]``)
     - +3.7 ps (``tune_in[14]``)
   * - Failing endpoints
     - 3,370
     - 0
   * - Worst hold at FF
     - +6.2 ps
     - +7.0 ps

``advance`` needed no more copies: its worst tile (3) keeps 14.1 ps with
the two release registers, LVT on the five cells of their nets and the
repair's sizing.

Hold buffers at the top
-----------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Hold cells in all
     - Driving a tile pin
   * - Release 1.0 top, clock tree
     - 2,066
     - 0
   * - Release 1.0 top, global route
     - 4,143
     - 0
   * - Grade top, clock tree
     - 2,012
     - 0
   * - Grade top, global route
     - 4,366
     - 1 (a scan link)

The top's repair, which times the tiles by their views, placed no hold
buffer on the broadcast or window nets, because each tile view already asks
for an arrival of at least its minimum budget. Flat timing, which reads the
tiles' netlists, shows that the nearest tiles keep 19.7 ps (broadcast,
tiles 6 and 12) and 7.0 ps (window, tile 0) at FF.

Second pass of the tile input budgets
-------------------------------------

The grade's own flat timing gives the arrivals at the bounding tiles on the
grade's top. The grade's tile alone, with minimum budgets of 0 ps, holds
its inputs at -19.7 ps (``coef``) and -11.6 ps (``window``) at FF:

.. list-table::
   :header-rows: 1

   * - Input
     - Bounding tile
     - Flat hold
     - Arrival
     - Budget from it, less 45 ps
     - Budget built
   * - Broadcast
     - tiles 8 and 10
     - +69.4, +69.5 ps
     - 89.1 ps
     - 40 ps
     - 30 ps
   * - Window
     - tile 6
     - +81.2 ps
     - 92.8 ps
     - 45 ps
     - 60 ps

The broadcast arrives about 12 ps later than on release 1.1's top and the
window 14 ps earlier. The built database meets hold and setup flat at both
corners with the first pass's budgets, so the second pass has not been
built yet. It would give the tile 10 ps less hold delay on the broadcast
and 15 ps more on the window, and needs a rebuild of the tile and the top.

Not run: ``signoff run --release`` on either level, which the bench's open
items would fail (design review G6), and the second pass of the budgets.

Release 1.2's patches: the top laid out again
---------------------------------------------

The grade's sources carry release 1.2's patches (the SRAM enable register)
and its narrowed reset exceptions, and the top was built again by ``make
grade-top-final`` on the same grade tile, at 8 threads, with the leaf repair
of release 1.2 (leaves over 55 ps at SS) and its timing ECO (an output round
of 20 ps, output ports skipped among the swapped cells).

Its global-route stage first stopped twice, identically, after the first
repair on the global routes (1,413 buffers)::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route left one track of overflow in a few gcells at the
mouths of the channels between tiles (x = 184.7 um, y = 100 to 108 um).
The grade's repair hook now routes every net again when an incremental
route ends so (``grade_top_grt_repair.tcl``). The grade's flow settings had
no ``# Synthesis`` heading, so that setting reran the top from synthesis;
that run's synthesis gave 18,433 cells, its repair on the global routes
met without the overflow, and the new hook did not act. Its ECO then
stopped on a port in a path (``scan_out[10]``), which the ECO now skips.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - Clock tree
     - +4.9 ps
     - +8.7 ps
     - 25,393 cells, 0.6% SLVT
   * - Global route with repair
     - +26.6 ps
     - -0.4 ps
     - 73 slow clock pins on 10 leaves moved to leaf buffer copies in two
       rounds; no overflow
   * - Detailed route
     - not timed
     - not timed
     - 0 violations, 522,272 um of wire
   * - Timing ECO and final
     - +10.8 ps
     - +8.0 ps
     - 10 swaps (3 for the outputs, 7 for the tile inputs); 29,382 cells,
       0.6% SLVT

``signoff run signoff/lin_top_1250.toml --record`` (``lin_top_1250.full``,
``-j 4``, beside release 1.2's sign-off runs) passed every layout, timing,
power and IR check. The clocks check read the worst register clock pin at
48.8 ps at TT against 60 ps, and failed only on the pending row of the
earlier layout's ring clock slew, under which nothing failed any more; the
row is removed. The run ended::

   SIGNOFF FAIL lin_top_1250 (not signed off): 24 passed; failed: clocks; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, faults, record

The bench race of design review G6 stays open, with coverage, mutants and
the gate-level runs of ``core_reset`` and ``clip_reset`` behind it, and the
``levels`` check is open because the tile's own run is open on the same
race. Sign-off read setup +10.77 ps at SS and hold +8.04 ps at FF, 171.4 mW
at TT and 1.32% of static IR drop, on 522,272 um of wire.

``make grade-checks``: the four-state reset check passed 3 of 3, scan
shift 21 of 21, flat timing met at every tile (worst setup +7.9 ps at
``tune_in[9]``, tile inputs from +24.9 ps at tile 3's ``advance``, hold
+7.0 ps at tile 0's window), and core skew read 73.1 ps at SS and 44.2 ps
at FF over 23,203 registers. The targets and power corners failed in that
run because they ran before the sign-off report existed, and the targets'
SLVT item because the target called the check's inner entry outside
openroad (the target now runs them through the check's own processes). Run
again after the sign-off, ``make grade-check-targets`` passed its 3 items
(SLVT 0.56% of the tile and 0.60% of the top, channels 9.758 to 9.985 um,
latency 6 cycles), and ``make power-corners`` with the grade's settings
gave the top 148.5, 171.4 and 217.9 mW at SS, TT and FF. ``make
grade-lef-check`` found both abstracts equal to release 1.1's. The grade's
hand-off views in ``release/2.0`` are this layout's; ``--release`` and the
manifest were not run, as the bench race would fail them.
