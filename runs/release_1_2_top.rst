Release 1.2: the top laid out again
===================================

The top was laid out twice. The first layout (build of commit 722cb3e)
missed sign-off's clock slew limit on one pin. The second (build of commit
1b0463e), whose leaf repair after global routing splits leaves over 55 ps
at SS in place of 80 ps, passed sign-off and is the release.

Release 1.2 changes only the top's RTL: a register on ``clk`` drives the
table SRAMs' enable (case S1 of the design review), and the reset ports'
exceptions reach only their synchronizers (case S2). The top was built by
``make top-final`` from ``build/src`` (the frozen RTL with the patches of
releases 1.1 and 1.2) on the routed tile's views, with the release flow at
8 threads. The tile was rebuilt by ``make tile-views`` from the frozen RTL,
and its six hand-off views came out byte-identical to ``release/lin_tile``.
Its sign-off (``lin_tile.full``) passed with release 1.0's figures.

Stages of the first layout
--------------------------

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

First sign-off
--------------

``signoff run signoff/lin_top.toml --record`` on the first layout's second
database (``lin_top.full``, 55 min with ``-j 6``) ended::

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
after global routing split only leaves whose sinks exceeded 80 ps at SS, and
the flow times no TT corner, so nothing saw it.

Second layout
-------------

A session on the placed tree (``4_cts.odb``) routed it globally and read
every top register's clock pin at SS on the global routes. It read
``fraction_2[6]`` at 64.8 ps, close to the extraction's 66.7 ps, and found
no pin between 55 and 64.8 ps::

   limit at SS    pins over    leaves
   80 ps          18           2
   60 ps          28           3
   55 ps          28           3
   50 ps          39           4

Sign-off's 60 ps at TT is about 6% under the same pin's slew at SS (62.5
against 66.7 ps). The leaf repair now splits leaves over 55 ps at SS, which
keeps about 9 ps at TT for the difference between the estimate and the
extraction. The top was built again by ``make top-final`` from global
routing on, at 8 threads; synthesis, placement and the tree were kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - Global route with repair
     - +7.6 ps
     - +10.7 ps
     - 28 clock pins on 3 leaves moved to copies of their leaf buffer in one
       round (18 on 2 before); no overflow; 29 min
   * - Detailed route
     - not timed
     - not timed
     - 0 violations, 517,804 um of wire; 41 min
   * - Timing ECO, first try
     - +10.1 ps (flow)
     - +8.2 ps (flow)
     - 119 cells to LVT (from +2.9 ps); 39 s
   * - Timing ECO, second try
     - +10.1 ps (flow)
     - +8.2 ps (flow)
     - 134 cells to LVT: 22 for setup, 15 for the outputs, 96 for the tile
       inputs, 1 for slew; worst output +23.5 ps, worst tile input +29.2 ps
   * - Final
     - +10.1 ps
     - +8.2 ps
     - 27,615 cells, no SLVT

Sign-off
--------

``signoff run signoff/lin_top.toml --record`` on the second layout's first
ECO (56 min with ``-j 6``, beside the grade's global route) gave SIGNOFF
PASS with 30 checks passed (setup +9.20 ps, hold +4.04 ps), and the
project's checks passed but one: the hand-off check read the slow Liberty
view's output arc of ``sample_out[162]`` against its budget at -0.1 ps::

   check_handoff: FAIL  liberty_timing/slow: output setup of sample_out[162] misses its budget by 0.1 ps

The check times the arc from the mean clock arrival at the registers
(465.2 ps at SS), where sign-off's reference pin for the output budgets
arrives at 500.3 ps and its path at the port 26 ps later than the view's
arc; sign-off read the same port at +9.2 ps. The ECO now has a round for
the output ports with a margin of 20 ps, which swapped 15 more cells to
LVT and left the slow view's worst output at +13.0 ps
(``sample_out[198]``). Routing was kept; only the ECO and the final stage
ran again. On the grade's top that round stopped at a path to a port
(``scan_out[10]``), whose net has another name there, so the ECO now skips
ports; run again on the release's routed top, it made the same 134 swaps,
and the final database, netlist and DEF came out byte for byte the same
(the GDS and SPEF differ in their time stamps).

``signoff run signoff/lin_top.toml --record`` on the second ECO
(``lin_top.full``, 58 min with ``-j 6``) ended::

   PASS  slack        42 of 42 items passed, 834 s
   PASS  bench        16 of 16 items passed, 988 s
   PASS  clocks       16 of 16 items passed, 1195 s
   PASS  gatesim      24 of 24 items passed, 1653 s
   PASS  mutants      2 of 2 items passed, 2415 s
   PASS  drc          3 of 3 items passed, 3474 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lin_top: 30 passed; not applicable: frozen, antenna, faults, record

The clock slew items read::

   slew/func/TT  42.057 ps (at most 60), u_ring/write_words[125]$_SDFFE_PN0P_/CLK; 0 of 2998 pins over

and ``fraction_2[6]`` reads 6.6 ps at TT beside its own copy of the leaf
buffer. The surviving mutants are those of the first layout: sign-off's
mutant 1 (``lin_interp.sv:45``, bit 0 of an interpolator sum) and mutant
107 (``u_ring.clear_failed`` stuck at 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, first layout
     - Release 1.2
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, 1 pin
     - SIGNOFF PASS
   * - Setup at SS, hold at FF, sign-off
     - +15.15 ps, +6.16 ps
     - +8.98 ps, +4.25 ps
     - +10.09 ps, +4.04 ps
   * - Worst clock slew at TT
     - not kept
     - 62.5 ps
     - 42.1 ps
   * - Flat timing, setup and hold
     - +11.2 ps, +6.2 ps
     - +5.6 ps, +7.9 ps
     - +10.1 ps, +7.9 ps
   * - Core skew, SS and FF
     - 71.7 ps, 47.5 ps
     - 60.6 ps, 38.4 ps
     - 59.2 ps, 37.4 ps
   * - Power at TT
     - 140.339 mW
     - 140.128 mW
     - 140.117 mW
   * - Static IR drop, VDD and VSS
     - 1.245%, 1.055%
     - 1.060%, 1.053%
     - 1.061%, 1.053%
   * - Wire
     - 539,377 um
     - 517,871 um
     - 517,805 um
   * - Mutants, whole and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20


Checks of the project
---------------------

On the second layout, ``make flat-timing`` passed at SS and FF: worst
setup +10.1 ps (``u_window/filled[3]`` to ``history[3]``, inside the top),
tile inputs from +13.7 ps (tile 3 ``advance``) and +14.3 ps (tile 13
broadcast), and hold +7.9 ps at FF inside tiles 14 and 15. ``make
clock-skew`` gave 59.2 ps at SS and 37.4 ps at FF over 20,427 registers,
against 100 ps.

``make reset-check-gate`` passed its 3 checks on the final netlist, ``make
scan-shift`` flushed 21 of 21 chains (its self-test caught both planted
faults), ``make flat-timing-self-test`` passed, and ``make check-targets``
passed its 4 items (SLVT 0.25% of the tile and 0% of the top, channels 9.758
to 9.985 um, latency 6 cycles). ``make power-corners`` gave the top 119.5,
140.1 and 177.2 mW at SS, TT and FF. The abstract equals release 1.1's
byte for byte.

``signoff run signoff/lin_top.toml --release`` on the same database
(``lin_top.release``, 78 min with ``-j 6`` beside the grade's sign-off)
ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lin_top: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` with ``TOP_SIGNOFF_RUN`` set to that run wrote the views
and the manifest, and ``make handoff-check`` passed 17 of 17 (worst
output setup on the slow view +13.0 ps at ``sample_out[198]``, input hold
+44.7 ps at FF) and its self-test caught 23 of 23 faults. The manifest
names commit ae9eb4c with changes: the build ran on that commit's scripts,
with the new views, records and documents not yet committed.

On the first layout the same checks passed with the figures of the middle
column above, except that its sign-off failed on the clock slew.


.. image:: pictures/lin_top_1_2_routed.png
   :width: 40%
