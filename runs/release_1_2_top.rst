Release 1.2: the top laid out again
===================================

Release 1.2 changes only the top's RTL: a register on ``clk`` drives the
table SRAMs' enable (case S1 of the design review), and the reset ports'
exceptions reach only their synchronizers (case S2). The top was built by
``make top-final`` from ``build/src`` (the frozen RTL with the patches of
releases 1.1 and 1.2) on the routed tile's views, with the release flow at
8 threads. The tile was rebuilt by ``make tile-views`` from the frozen RTL,
and its six hand-off views came out byte-identical to ``release/lin_tile``.
Its sign-off (``lin_tile.full``) passed with release 1.0's figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - Synthesis, placement
     - +1.1 ps (ideal clocks)
     - not timed
     - 17,325 top cells at synthesis (17,073 in release 1.0), 21,113 placed
   * - Clock tree
     - +1.2 ps
     - +10.0 ps
     - 24,207 cells, 32.7% LVT
   * - Global route with repair
     - +7.6 ps
     - +10.7 ps
     - no overflow
   * - Detailed route
     - not timed
     - not timed
     - 0 violations, 517,871 um of wire
   * - Timing ECO, first try
     - +6.2 ps (flow)
     - +8.5 ps (flow)
     - 12 cells to LVT for setup, 114 for the tile inputs, 1 for slew
   * - Timing ECO, second try
     - +10.3 ps (flow)
     - +8.5 ps (flow)
     - 28 cells to LVT for setup, 114 for the tile inputs, 1 for slew

The first timing ECO stopped before any swap was made::

   [ERROR FLW-0979] ECO swap 'u_interp/gen_stage5\[2\].value\[17\]$_DFF_P_ SDFHx4_ASAP7_75t_L' names no cell or master

The choice session wrote each swap as plain text, and the apply session's
``lassign`` unescaped the brackets that this flop's name holds. Release
1.0's swaps named no such cell. The list is now written as Tcl lists, and
the stage made all 127 swaps.

Sign-off on that database failed one item of ``slack``. It read the output
port path of ``sample_out[164]`` at -0.6 ps, where the ECO's own session
read +6.2 ps::

   u_output/gen_group[2].value[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.5929
   place11977/Y (BUFx2_ASAP7_75t_R)                                  0.8258
   output446/Y (BUFx2_ASAP7_75t_R)                                   0.9160
   sample_out[164] (out)                                             0.9166
                                        -0.0006   slack (VIOLATED)

The last two buffers were RVT, because the ECO's setup rounds took only
paths under 0 ps. They now take every path under 10 ps, which swapped 28
cells instead of 12 and left the flow's worst setup at +10.3 ps. The first
sign-off run was also stopped by the kernel's out-of-memory killer, with
the grade's detailed route beside it. Its other items passed.

Sign-off
--------

``signoff run signoff/lin_top.toml --record`` on the second database
(``lin_top.full``, 55 min with ``-j 6``) ended::

   FAIL  clocks       14 of 16 items passed, 1194 s
   PASS  slack        42 of 42 items passed, 763 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 2245 s
   PASS  drc          3 of 3 items passed, 3242 s
   SIGNOFF FAIL lin_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

The two failed items are one pin in both modes::

   slew/func/TT  62.451 ps (at most 60), u_coef_store/fraction_2[6]$_DFF_P_/CLK; 1 of 2998 pins over

The pin is the far sink of ``clknet_1_1__leaf_u_coef_store/stage2_clk``, an
LVT ``BUFx16f`` leaf that drives 4 registers and a clock load cell over a
box of 19.5 x 104.5 um.
The flow's own extraction reads that pin at 66.7 ps at SS after routing,
against 34.0 to 38.1 ps at the leaf's other three registers. The leaf repair
after global routing splits only leaves whose sinks exceed 80 ps at SS, and
the flow times no TT corner, so nothing saw it. No repair was tried in this
run, and ``signoff/pending`` holds the item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, hold at FF, sign-off
     - +15.15 ps, +6.16 ps
     - +8.98 ps, +4.25 ps
   * - Flat timing, setup and hold
     - +11.2 ps, +6.2 ps
     - +5.6 ps, +7.9 ps
   * - Core skew, SS and FF
     - 71.7 ps, 47.5 ps
     - 60.6 ps, 38.4 ps
   * - Power at TT
     - 140.339 mW
     - 140.128 mW
   * - Static IR drop, VDD and VSS
     - 1.245%, 1.055%
     - 1.060%, 1.053%
   * - Wire
     - 539,377 um
     - 517,871 um
   * - Mutants, whole and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20


Checks of the project
---------------------

``make flat-timing`` passed at SS and FF: worst setup +5.6 ps (``advance``
into tile 3's clock gate enables), tile inputs from +5.6 ps (tile 3
``advance``) and +18.7 ps (tile 13 broadcast), and hold +7.9 ps at FF inside
the tiles. ``make clock-skew`` gave 60.6 ps at SS and 38.4 ps at FF over
20,427 registers, against 100 ps.

``make reset-check-gate`` passed its 3 checks on the final netlist, ``make
scan-shift`` flushed 21 of 21 chains (its self-test caught both planted
faults), ``make flat-timing-self-test`` passed, and ``make check-targets``
passed its 4 items (SLVT 0.25% of the tile and 0% of the top, channels 9.758
to 9.985 um, latency 6 cycles). ``make power-corners`` gave the top 119.5,
140.1 and 177.2 mW at SS, TT and FF. The hand-off views were written by
``make top-handoff-views``, and the abstract equals release 1.1's byte for
byte.


.. image:: pictures/lin_top_1_2_routed.png
   :width: 40%
