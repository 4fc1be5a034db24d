Release 1.1: the clip flag as an ECO on the routed top
=====================================================

The clip flag was brought into the routed top of release 1.0 by the ECO
stages of ``mk/eco.mk``: synthesis of the patched RTL, the changed cones
copied into ``6_final.odb`` with their register names, placement of the new
cells with every existing cell locked, the new flops on existing clock leaves
and scan chains, a route of the changed nets with every other wire held, Vt
swaps, fill and GDS. Each stage writes its own database into the ``eco``
variant's results.

The release top was first rebuilt from a clean clone of commit b2e4539 by
``make signoff`` at the fixed thread counts: every step passed in 1 h 57 min
on this machine, and the top's figures came out equal to release 1.0's
(setup +12.74 ps, hold +3.54 ps, 140.146 mW, 518,215 um of wire, flat timing
PASS, skew 74.5 and 49.2 ps). The ECO ran on that build.

The ECO has taken eight tries, each a run of the stages from placement
onwards (try 8 from the Vt swaps on). Each was stopped by the checks below,
and the fixes went into the stage scripts. Try 6 passed sign-off and missed
the core skew target; try 7 met it and missed one slew limit in sign-off;
try 8 passed sign-off and every check of the project, and is release 1.1
(`Try 8: the swaps chosen on every net`_).

Try 1: a scan link missed hold
------------------------------

The netlist stage copied 304 gates and 9 flops of the changed cones and
removed 34 cells of the old ones. The placement stage added 16 buffers on
new connections over 100 um, with a largest move of 28 um during
legalization. The clock and scan stage joined the 9 new flops to existing
leaves and spliced them into one core chain and one ring chain.

The held-net route ended its first round with 26 violations against held
wires, and its second round, with the 19 held nets named in them freed,
routed all 678 nets with none. Two faults of the round logic were found and
fixed on the way: the supply net named in a violation was offered as a net to
free, and the escaped bus names were written as a Tcl list. The held wires,
vias and placements outside the routed nets compared equal to the release's
(82,984 DEF statements).

The Vt-swap session then reported hold at FF of -13.5 ps on a new ring-domain
scan link, from ``clear_request`` on one clock leaf to the clip
synchronizer's first stage on another leaf 51 ps later, and two new core
links kept only +0.2 and +2.0 ps::

    Startpoint: u_ring/clear_request$_SDFFE_PN0P_
    Endpoint: u_ring/u_clip_sync/first_stage$_DFF_P_
                       99.6   99.6   clock network delay (propagated)
                      150.8  150.8   clock network delay (propagated)
                             -13.5   slack (VIOLATED)

A QN to SI link has no logic to cover the skew between two leaves. The clock
and scan stage now adds BUFx2 cells on each new link until its hold slack on
the placement estimates is 30 ps, because those estimates read the links 10
to 25 ps away from the routed result.

Try 2: the clip path missed setup in flat timing
------------------------------------------------

With 22 hold buffers the route again needed two rounds (703 nets, 0
violations, 23 min) and the frozen check passed. The flow's report gave
setup +14.2 ps and hold +2.3 ps, but flat timing at SS failed::

    -78.5  u_output/gen_group[2].value[61]$_DFF_P_/QN -> u_clip/clip_flag$_SDFF_PN0_/D
    flat_timing SS: FAIL (design setup slack -78.5 ps at u_clip/clip_flag$_SDFF_PN0_/D)

The compares read the ``sample_out`` port nets, which run through up to four
buffers to the east edge, so the path reached the compare 377 ps after the
register's clock. The new gates were of the smallest size and drove runs of
50 um or more (an INVx1 drove 11.5 fF with a 190 ps edge), and the flag's
flop sits on a leaf 63 ps earlier than the output registers'.

The flow's own report missed it because its SPEF reader did not find the new
cells (1,001 STA-1648 warnings such as ``instance u_clip/eco__303_:C not
found`` in ``6_final_report.log`` and ``5_3_eco.log``, none in the release's),
so it timed their nets without parasitics. Flat timing reads the netlist and
the SPEF with the names escaped, and sign-off extracts its own. The same
blindness means that the Vt-swap session cannot repair paths through new
cells.

The placement stage now moves each new input on a buffer chain of the
release to the chain's first buffered net (to its head where that net is the
port's), puts the first buffer of each long new net beside its driver, and
sizes new gates up to x2 or x4 by the span of their nets. On the placement
estimates the clip path went from -215.3 ps to -71.8 ps, and those estimates
had read the routed path of try 2 about 120 ps pessimistically.

Try 3: the clip path still misses setup
---------------------------------------

The placement stage moved 479 new inputs onto earlier nets of their chains,
sized up 98 new gates, and added 38 buffers on long new connections. With 23
hold buffers from the clock and scan stage the ECO added 352 cells. The route
took two rounds again (701 nets, then 730 with 29 held nets freed, 0
violations, 31 min), and every other wire, via and placement compared equal
to the release's (83,022 DEF statements).

The Vt-swap session started at setup -80.6 ps on the release's output paths,
since the new taps load the nets that run to the ports, and ended at +0.8 ps
with 31 swaps (27 of them on the paths into the tiles, whose worst setup on
the views fell from 43.6 to 37.3 ps). It left 6 slew violations, the worst on
ring-domain nets that an existing gate now drives to new cells::

    u_ring/eco__4196_/A1                  320.00  498.58 -178.58 (VIOLATED)
    u_ring/_3742_/Y                       320.00  471.18 -151.18 (VIOLATED)

Flat timing still failed at SS, now by 89.5 ps, and passed at FF (worst hold
+3.1 ps, on the clear acknowledge's synchronizer, whose two stages sit on
leaves 29 ps apart)::

    -89.5  u_output/gen_group[2].value[25]$_DFF_P_/QN -> u_clip/clip_flag$_SDFF_PN0_/D
    flat_timing SS: FAIL (design setup slack -89.5 ps at u_clip/clip_flag$_SDFF_PN0_/D)

The inverter after this output register is an INVx1 of the release, which now
drives 20.2 fF with a 315 ps edge, and the compare and the OR over the words
still span the die. The output registers of the three groups lie between
y = 89 and 405 um, so one core cycle has to carry a word from any of them to
a single flag. This is case E6 of the design review.

A variant of this placement, not routed, put a BUFx2 of its own on each of the 292
release nets that the new inputs read and let ``repair_design`` and
``repair_timing`` work on the new cells with every release cell and net marked
dont_touch. On the placement estimates the clip path came out at -107.3 ps
against try 3's -71.8 ps, and the repair found nothing to do on the flow's
constraints, so that change was not kept.

Figures of try 3
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - ECO, try 3
   * - Cells added, removed, moved
     - none
     - 352, 34, 0
   * - Nets rerouted
     - none
     - 764 (730 routed, 34 removed)
   * - Detailed-route violations of the routed nets
     - 0
     - 0, in two rounds
   * - Setup at SS, flow report
     - +12.7 ps
     - +0.8 ps (without the new cells' parasitics)
   * - Hold at FF, flow report
     - +3.5 ps
     - +2.2 ps
   * - Flat timing at SS
     - PASS, +11.2 ps
     - FAIL, -89.5 ps at ``clip_flag``
   * - Flat timing at FF
     - PASS, +3.5 ps
     - PASS, +3.1 ps
   * - Setup at SS, hold at FF, sign-off
     - +12.74 ps, +3.54 ps
     - -89.5 ps, +2.9 ps
   * - Core skew across the hierarchy, SS and FF
     - 74.5 ps, 49.2 ps
     - 75.2 ps, 50.1 ps
   * - Power at TT, sustained workload
     - 140.146 mW
     - 140.250 mW
   * - Static IR drop, VDD
     - 1.243%
     - 1.243%
   * - Wire
     - 518,215 um
     - 534,167 um

A whole sign-off run on try 3's database (``signoff run
signoff/lin_top_eco.toml``, run ``lin_top_eco.try3``, before the views of
release 1.1 existed) passed lock, size, structure, crossings, equiv, frozen,
design, placement, grid, rtl, bench, parasitics, corners, macros, exceptions,
constrained, sdc, coverage, power, gatesim, ir and mutants, and failed these::

    FAIL  lvs          6 of 7 items passed, 392 s
            fail shorts: 8 shorts: coef[135] to coef[137] to net13150 to the inside of u_clip/clip_flag$_SDFF_PN0_, ...
    FAIL  electrical   11 of 13 items passed, 649 s
            fail slew/func/SS: 14 pins over; worst u_ring/eco__4196_/A1 0.415 ns (at most 0.32), ...
    FAIL  slack        40 of 42 items passed, 649 s
            fail setup/func/SS: -0.089495 ns (at least 0), u_output/gen_group[2].value[25]$_DFF_P_/QN to u_clip/clip_flag$_SDFF_PN0_/D
            fail output_setup/func/SS: -0.003201 ns (at least 0), u_output/gen_group[1].value[12]$_DFF_P_/QN to sample_out[82]
    FAIL  clocks       14 of 16 items passed, 822 s
            fail slew/func/TT: 93.194 ps (at most 60), u_clip/u_request_sync/data_out$_DFF_P_/CLK; 3 of 2980 pins over
    FAIL  routing      4 of 12 items passed, 1155 s
            fail rules/Corner_Spacing/M3: 58 in .../routing/violations.txt: clknet_leaf_4_ring_clk and u_ring/_0056_ at 117.999 305.083 um, ...
            fail rules/Short/M2: 24 in .../routing/violations.txt: coef[135] and inst:u_clip/clip_flag$_SDFF_PN0_ at 168.183 202.851 um, ...

Its DRC deck, on 276 of the die's 1,377 windows, found the same corner
spacing on the kit's layers (7 of M2.S.6 and 52 of M3.S.6, and none in the
stock blocks), and ``rebuilt`` and ``record`` failed because no views or
figures of release 1.1 are committed. The goals on the frozen figures passed
(352 cells added, 34 removed, 0 moved, 31 resized by the Vt swaps, 764 nets
rerouted).

The mutant figures equal those of ``make eco-verify`` (survivors 1 and 107),
and the gate-level runs of the patched bench pass on the ECO's netlist.
``make reset-check-gate`` on try 3's netlist with the patched reset bench
passed its three cases (power-up, core reset, ring reset).

Each failure has its cause in the layout:

- ``lvs`` and the shorts of ``routing``: the held-net route checks new wires
  against held ones, but nothing checks held wires against the new cells. The
  kit's flops carry M2 inside, and each new pin is reached by a via to M2
  (case E7).
- The spacing rules of ``routing`` (104 items with the shorts, most of them
  corner spacing on M3 next to new wires): the router keeps the held wires as
  special wires in its scratch session and reported no violation, so it does
  not apply every spacing rule between its new wires and special ones.
- ``clocks``: three new flops hang on leaves whose wires grew, with a 93 ps
  clock edge at TT against the 60 ps limit.
- ``electrical``: new loads on release gates that the ECO cannot resize, such
  as ``u_ring/_3742_``, and a scan input behind the hold buffers.
- ``slack``: case E6, and the release's output paths, which the taps of try
  3 load (-3.2 ps at ``sample_out[82]``).

Try 4: held nets across new cells routed again
----------------------------------------------

For case E7 the route preparation now adds every signal net of the release
with an M1 or M2 shape, or a via to M2 or M3, across a new cell to the routed
set: 175 nets on try 3's placement, among them all 10 nets of the shorts.
The first round then ended with 5 violations and the second (878 nets) with
none, in 18 min. The Vt-swap session started at -105.1 ps and ended at -4.8
ps with 42 swaps, since the rerouted broadcast nets reach the tiles later
(35 swaps on the paths into the tiles, whose worst setup on the views is
37.2 ps).

A sign-off run of the layout checks and timing (``--only
lvs,routing,frozen,electrical,slack``, run ``lin_top_eco.try4``) gave::

    PASS  frozen       7 of 7 items passed, 107 s
    FAIL  electrical   9 of 13 items passed, 158 s
            fail slew/func/SS: 16 pins over; worst u_ring/eco__4196_/A1 0.4764 ns (at most 0.32), u_ring/_3742_/Y 0.4283 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 159 s
            fail setup/func/SS: -0.083024 ns (at least 0), u_output/gen_group[2].value[64]$_DFF_P_/QN to u_clip/clip_flag$_SDFF_PN0_/D
            fail output_setup/func/SS: -0.004126 ns (at least 0), u_output/sample_out_valid$_SDFF_PN0_/QN to sample_out_valid
    PASS  lvs          7 of 7 items passed, 253 s
    FAIL  routing      5 of 7 items passed, 388 s
            fail rules/Corner_Spacing/M2: 19 in .../routing/violations.txt: control_sign[1] and u_ring/_2197_ at 117.065 304.155 um, ...
            fail rules/Corner_Spacing/M3: 63 in .../routing/violations.txt: clknet_0_u_coef_store/stage2_clk and u_ring/net14757 at 113.355 254.189 um, ...

The shorts are gone and LVS passes. The corner spacing beside the new wires
stays (case E8), and so do the flag path (E6), the slew at release gates that
drive new cells, and a few ps on the output ports. The frozen figures were
352 cells added, 34 removed, 0 moved, 42 resized and 911 nets rerouted.
Flat timing, the DRC deck and the other checks were not run on try 4.

``make eco-handoff-views`` on try 3 wrote the views of release 1.1 into
``build/handoff_eco``. Compared with ``cmp``, the top's LEF and all six views
of the tile are the same files as those of release 1.0 (``release/1.0`` and
``release/lin_tile``). The top's Liberty views differ in their timing tables,
and its stand-alone SDCs in the mean clock arrival that their header gives
(clk 473.7 ps at SS against 471.8) and in the register that the budgets
refer to.

``make scan-shift`` on try 3's netlist flushed all 21 chains (core chain 10
is 4 flops and ring chain 16 is 5 flops longer), and ``make clock-skew`` gave
75.2 ps at SS and 50.1 ps at FF over 20,409 registers, against 74.5 and
49.2 ps for release 1.0.

The picture shows the routed ECO of try 3 (``make eco-pictures``): the 329
cells of the placement stage in red and the routed nets in blue. The 23 hold
buffers sit on their flops and are not marked.

.. image:: pictures/lin_top_eco_region.png

Try 5: the compare stage
------------------------

The patched RTL now registers each word's rail compare, and a copy of
``sample_out_valid``, beside the output registers, and forms the flag a cycle
later (case E6). The netlist stage copied 300 gates and 26 flops and removed
the same 34 cells. The stages were first judged on placement estimates, with
the clock propagated, 5% derates and ``estimate_parasitics -placement``, and
each finding went into the scripts before the route:

- The flag's flops placed by the pull of their pins put the compare and the
  long wire in the same cycle. The sampling flops are now fixed beside the
  drivers that their compare reads, so the wire to the flag falls in the
  next cycle.
- A new flop on the leaf of the nearest free register could lie 100 um from
  it: a 270 ps clock edge at ``at_rail_seen[0]``, and the
  ``sample_out_valid`` register 48 ps later once a new flop joined its leaf.
  Each new flop now stands beside the scan flop or clock gate whose leaf it
  joins (case E10).
- The compares loaded the paths to the ports: ``sample_out[83]`` came out at
  -14.5 ps against +33.5 ps in the release's estimate. 227 BUFx2 cells beside
  the drivers of those nets now carry the new loads (case E9).
- One scan chain through all new flops left links of over 100 um on their
  functional outputs, with 800 ps edges. Each new flop is now spliced into
  its nearest link.

On the final placement the flag's setup at SS read +121.6 ps and every new
path at least +77.7 ps, the release's worst paths and ports came out within
3 ps of its own estimate (``sample_out[83]`` +30.6 ps, ``sample_out_valid``
+60.5 ps against +70.9 ps), and no new net broke the slew or capacitance
limit. The placement stage added 634 cells (the 326 of the netlist, 227
port-tap buffers and 81 buffers on long connections) and sized up 107 new
gates, and the clock and scan stage added 92 hold buffers.

The held-net route had not ended clean when this try was stopped. Each round routes the
changed nets in the scratch session and splices them in, and after a round
that the router ends clean, the router's own checker (``drt::check_drc``)
judges the spliced wires with every net regular (case E8). On try 4's route
this check named the 82 corner-spacing violations that sign-off had found, so
it fails on a known bad input. The rounds of this try:

.. list-table::
   :header-rows: 1

   * - Round
     - Routed from scratch, kept from their wires
     - Router
     - Check of the spliced wires
   * - 1
     - 1,675, none
     - 6 violations, 2 held nets freed
     - not run
   * - 2
     - 1,677, none
     - clean
     - 179 between a changed net and a held one
   * - 3
     - 1,677, 162
     - 53 violations
     - not run
   * - 4
     - 1,688, 162
     - 12 violations
     - not run
   * - 5
     - 1,690, 162
     - 8 violations, all among kept nets in the ring node
     - not run
   * - 6
     - 1,697, 155
     - 2 violations among kept nets
     - not run
   * - 7
     - 1,700, 152
     - clean
     - 124 between a changed net and a held one
   * - 8
     - 1,700, 258
     - 77 violations, 10 held nets freed, kept nets in the ring node routed
       from scratch
     - not run
   * - 9
     - 1,731, 237
     - 3 violations among kept nets
     - not run
   * - 10
     - 1,736, 233
     - 1 violation, a held clock net against a kept one
     - not run
   * - 11
     - 1,738, 232
     - 4 violations
     - not run
   * - 12
     - 1,740, 231
     - clean, and every other wire, via and placement equal to the
       release's (82,529 DEF statements)
     - 96 between a changed net and a held one

Freeing the named held nets from their wires (as in try 4's rounds, tried
first on this placement: 179, then 136 after one round) or keeping them
regular from their wires both leave the router to route the 1,700 changed
nets anew in each round, and the new wires meet other held wires. The route
stage now starts the round after a failed check from the spliced database,
with every routed net kept regular from its wires, so that the router
repairs only where the check found violations. Rounds 8 to 12 still ran from
the prepared database, since round 7 ran under the earlier script, which kept
no spliced database.
Round 12 was the last that the stage allows, so try 5 ended without a
routed database. Its spliced database of round 12 is where the next round
would start.

Each round takes 9 to 13 minutes on 8 threads, most of it in the scratch
session's detailed route.

Try 6: the guided route
-----------------------

The stages from placement on ran again with the shared procedures: the
placement and clock records came out byte for byte equal to try 5's, and
the held-net route's first two rounds equalled try 5's too (6 violations and
2 held nets freed, then a clean router and 179 violations in the check,
82,823 DEF statements outside the changed nets unchanged).

Three ways on from there were tried, each judged before the next:

#. Held-net rounds from the spliced database, first with every routed net
   kept regular from its wires: round 3 stopped in the router, since the
   scratch session's global router had no net to route and the detailed
   router no guide to load (``DRT-0626``). With only the changed nets of
   the check's violations routed again (133 nets, then 157), the router
   ended round 4 clean, and the check found 106 violations, 80 of them new
   corner spacing between the 157 rerouted nets and held wires. The
   scratch session's router applies no corner spacing against special
   wires, so each round makes about as many as it mends, and the rounds
   were stopped.
#. The fallback of the review, a full route from the kept placement with
   the flow's global and detailed routing steps and the release's settings
   (``ECO_ROUTE_METHOD=full``): no overflow, and 0 violations after four
   iterations in 32 min at 7 threads. But the global router resolved the
   congestion of the output region by detours, and timing read::

       ECO start: setup -148.6 ps, hold -47.5 ps, 18 slew violations   (Vt-swap session)
       GRT setup -245.9 hold -70.4                                    (global-route estimates)

   The net from ``wire18591`` to ``place11785`` on the path to
   ``sample_out[72]`` grew from 75 to 246 um (its guides ran 75 um north),
   ten unchanged nets grew by over 50 um, the new ``valid_seen`` path read
   -245.9 ps, and the release's estimate on the same stage is +20.3 ps and
   +20.0 ps. The global router's critical-nets setting at 0, 10 (the
   default, the same routes) and 30% only moved the detours (-204.7,
   -245.9 and -252.4 ps). After the Vt swaps the session still read -55.7
   ps of setup and -41.0 ps of hold, so this route was not taken on.
#. The held-net route's splice of round 2, all 1,677 changed nets routed
   with every other wire as released, met timing in flat timing before any
   Vt swap (netlist and SPEF written from the spliced database)::

       SS  worst setup +2.7 ps  u_interp/gen_stage5[2].value[17] -> gen_tile[13] coef input
       FF  worst hold  +3.0 ps  u_window/gen_stage[2]...value[26] -> ...value[52]/SI
       flat_timing: PASS

   So the held route's topology is right and only its detail breaks rules.
   The guided route (``ECO_ROUTE_METHOD=guided``, now the default) keeps
   it: ``scripts/eco_route_guides.tcl`` keeps the release's global routes
   of the 27,353 unchanged nets, which the database holds as guides, draws
   85,528 guides over the spliced wires of the 1,677 changed nets, removes
   every wire, and the flow's detailed router draws the whole top again
   along them with every rule between every pair of nets. On a trial copy
   it started at 7,460 violations (the release's route: 7,357) and ended
   with 0 after seven iterations, in 37 min at 7 threads beside another
   run.

``make eco-route`` then ran the guided route in full from commit aca4ab8
(with its recipe fix df1b097; the stage scripts of try 6 are those of commit aae4b0f): the held-net rounds 1 and 2 in 22 min, and
the detailed route along the guides in 34 min at 7 threads, 0 violations
after seven iterations, with the same database as the trial (its checksum
``8b594f4979d5d289db2e`` in both logs). The Vt-swap session read setup
-28.4 ps and hold +1.1 ps, and ended at +13.1 ps with 41 swaps to LVT (3 for
setup, 38 on the paths into the tiles); fill, GDS and the views of release
1.1 followed (``make eco-handoff-views``, ``make eco-release``).

Sign-off of try 6
~~~~~~~~~~~~~~~~~

``signoff run signoff/lin_top_eco.toml -j 6 --out
build/signoff/lin_top_eco.full --record`` on this database gave SIGNOFF PASS
in 25 min: 31 checks passed, antenna not applicable (the kit has no antenna
rules), no ``[[fault]]`` listed, and ``record`` wrote its 17 figures to
``runs/signoff.csv``. Excerpts::

    PASS  frozen       7 of 7 items passed, 80 s
            note: placement: frozen.except allows 34 changes
            note: clock_tree: frozen.except allows 26 changes
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  routing      6 of 6 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 1077 s
            note: survivor 107 (control): .../eco/src/rtl/lin_ring.sv:204: u_ring.clear_failed stuck at 0
    SIGNOFF PASS lin_top_eco: 31 passed; not applicable: antenna, faults, record

The project's checks on the ECO database (``make eco-checks``, run as its
first four and its last two steps, since the last two read the sign-off
run): ``reset-check-gate`` passed its three cases with the patched bench,
``flat-timing`` passed, ``scan-shift`` flushed every chain, ``check-targets``
passed its four items, ``power-corners`` wrote its table, and
``clock-skew`` failed at SS::

    Core skew over 20426 registers: 140.5 ps (limit 100.0 ps)     SS
    Core skew over 20426 registers: 87.6 ps (limit 100.0 ps)      FF
    top           2538    381.6    472.7    489.5                 (registers, min, mean, max at SS)

``make eco-handoff`` and ``make eco-handoff-check`` passed (17 items). The
LEF of release 1.1 is byte for byte that of release 1.0, and ``make
eco-release`` found the six views of the tile unchanged (``git diff`` of
``release/lin_tile`` empty). The top's Liberty views differ in their timing
tables and its stand-alone SDCs in eight lines each (the mean clock arrival
and the register that the budgets refer to).

The skew miss (case E11 of the design review): the clock and scan stage had
joined 17 of the 26 new flops to the net at a clock gate's clock input, the
nearest free-running clock of the output and interpolation registers. That
net is balanced for the gate, a gate and a leaf buffer earlier than the
registers behind it, so the earliest new flop sees the clock 65 ps before
the release's earliest top register (381.6 against 446.9 ps at SS). Setup
and hold still pass everywhere, but the core skew is a target of the
specification. Since the swaps are the only change after the route, the fix
goes into the placement and clock stages, and try 6 is not released.

Figures of try 6
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - ECO, try 6
   * - Cells added, removed, moved, resized (sign-off ``frozen``)
     - none
     - 726, 34, 0, 41
   * - Nets rerouted (sign-off ``frozen``)
     - none
     - 14,269
   * - Detailed-route violations, DRC violations
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF, sign-off
     - +12.74 ps, +3.54 ps
     - +13.08 ps, +4.63 ps
   * - Flat timing, setup at SS and hold at FF
     - PASS, +11.2 ps, +3.5 ps
     - PASS, +11.2 ps, +4.6 ps
   * - Core skew across the hierarchy, SS and FF
     - 74.5 ps, 49.2 ps
     - 140.5 ps (over the 100 ps limit), 87.6 ps
   * - Power at TT, sustained workload
     - 140.146 mW
     - 140.324 mW
   * - Static IR drop, VDD
     - 1.243%
     - 1.247%
   * - Wire
     - 518,215 um
     - 536,150 um

The power of the new cells' nets in the flow's own sessions (the Vt-swap
session, the final report and ``power-corners``) lacks their parasitics:
those sessions read the SPEF into a hierarchical netlist, where the new
cells, which sit in the top module under names such as
``u_clip/at_rail_seen[5]$_DFF_P_``, are not found (STA-1648). Sign-off and
flat timing read flat netlists and find them.

Try 6's picture of its new cells and nets was committed with its record
(commit 7d253a7); ``runs/pictures`` now holds try 8's, below.

Try 7: new flops on register leaves
-----------------------------------

The stages from placement on ran with the fix of case E11 (commit 3b5a40e),
by ``make eco-handoff-views`` in 54 min at the pinned thread counts:

- Placement added the 646 cells of the estimate (93 of them crossing
  buffers). The clock and scan stage joined each of the 26 new flops to the
  leaf of a free-running scan flop (the ``..._regs`` leaves of the clock
  taps, and ``clknet_leaf_*_ring_clk`` in the ring), put 57 hold buffers on
  new data and scan inputs, and 2 buffers on each of two scan links longer
  than 100 um.
- The held-net rounds ran as in try 6: round 1 ended with 6 violations and
  freed 2 held nets, round 2 ended clean in the router, and its check found
  418 markers, 183 of them between a changed net and another, so round 2's
  splice of the 1,614 changed nets went on to the guided route (18 min).
- ``scripts/eco_route_guides.tcl`` drew 88,900 guides over the changed nets'
  wires and kept the release's guides of 27,397 nets. The detailed router
  went from 7,213 violations to 0 in seven iterations, in 27 min 45 s at 7
  threads (database checksum ``4382a56b14b6e80749d7``, equal in a second
  build from a clean clone of the same commit).
- The Vt-swap session read setup -24.7 ps, hold +2.1 ps and no slew miss,
  and made 31 swaps to LVT (3 for setup, 28 on paths into the tiles), which
  ended at +13.5 ps.

``signoff run signoff/lin_top_eco.toml --record`` gave SIGNOFF FAIL on one
pin; the other 30 checks passed::

    FAIL  electrical   11 of 13 items passed, 152 s
            fail slew/func/SS: 1 pins over; worst u_clip/eco__371_/A2 0.3296 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_clip/eco__371_/A2 0.3296 ns (at most 0.32)

``make clock-skew`` on this database passed: 71.7 ps at SS and 47.5 ps at
FF, with the earliest top register at 450.3 ps (try 6: 381.6 ps). Flat
timing, the four-state reset check on the netlist and the scan flush passed
too.

The slew miss is on ``u_clip/_179_``, from ``u_clip/eco__366_`` (NOR2x2,
RVT) in the output column to ``u_clip/eco__371_`` 74 um away, under the 100
um at which the placement stage buffers a new net. The swap session had not
seen it: its database holds the release's module hierarchy, and read_spef
walks that hierarchy to find an instance from its SPEF name. The ECO's cells
sit in the top module under names such as ``u_clip/eco__371_`` and
``u_ring/u_clip_sync/first_stage$_DFF_P_``, and the scopes ``u_clip``,
``u_clip/u_request_sync``, ``u_ring/u_clip_sync`` and
``u_ring/u_clear_acknowledge_sync`` are no module instances there, so the
session found none of those cells (1,001 STA-1648 warnings) and timed their
nets without wire. New cells under the release's scopes, such as
``u_ring/eco__4314_``, were found. This is the weakness that the try 6 record
gives for the flow's sessions; it cost a sign-off item once the route left
a slew within 10 ps of its limit.

Try 8: the swaps chosen on every net
------------------------------------

The choice session of the Vt swaps is now ``flow/scripts/eco_swap_choose.tcl``
(commit 42c8100): it loads the routed database, adds the four missing
scopes as empty module instances (``flow/scripts/eco_scopes.tcl``), and then
runs ``top_eco.tcl`` unchanged, which writes only the swap list. The apply
session, which writes the database, adds no scope. Only the stages from
``eco-swap`` on ran again, on try 7's route::

    [INFO FLW-1013] ECO: 4 scopes added for the new cells' names
    [INFO FLW-0972] ECO start: setup -24.7 ps, hold 6.2 ps, 1 slew violations
    [INFO FLW-0977] ECO: 3 cells to LVT for setup, 28 for the tile inputs, 0 to RVT for hold, 1 to LVT for slew
    [INFO FLW-0972] ECO end: setup 13.5 ps, hold 6.2 ps, 0 slew violations

No STA-1648 warning is left in the session, and its hold figure now equals
flat timing's (+6.2 ps at FF). The slew swap is ``u_clip/eco__366_`` to
NOR2x2 LVT, which shares the RVT cell's footprint and pins, so every wire
stays.

Sign-off of try 8
~~~~~~~~~~~~~~~~~

``signoff run signoff/lin_top_eco.toml -j 6 --out
build/signoff/lin_top_eco.full --record`` gave SIGNOFF PASS in 34 min 38 s:
31 checks passed, antenna not applicable (the kit has no antenna rules), no
``[[fault]]`` listed, and ``record`` wrote its 17 figures to
``runs/signoff.csv``. Excerpts::

    PASS  frozen       7 of 7 items passed, 94 s
            note: placement: frozen.except allows 34 changes
            note: clock_tree: frozen.except allows 26 changes
    PASS  electrical   13 of 13 items passed, 314 s
            (slew/func/SS: 0 pins over; worst u_clip/eco__303_/A2 0.3129 ns (at most 0.32))
    PASS  slack        42 of 42 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 339 s
    PASS  clocks       16 of 16 items passed, 606 s
    PASS  routing      6 of 6 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 1345 s
            note: survivor 1 (all): .../eco/src/rtl/lin_interp.sv:45: bit 0 of a constant inverted in 'a ^ b', in the logic of u_interp.gen_coef[14].first
            note: survivor 107 (control): .../eco/src/rtl/lin_ring.sv:204: u_ring.clear_failed stuck at 0
    PASS  drc          3 of 3 items passed, 2067 s
    PASS  goals        11 of 11 items passed, 0 s
            (cells_added 707 (at most 726), cells_removed 34, cells_moved 0, nets_rerouted 14123 (at most 29068))
    SIGNOFF PASS lin_top_eco: 31 passed; not applicable: antenna, faults, record

``signoff run signoff/lin_top_eco.toml -j 6 --release --out
build/signoff/lin_top_eco.release``, with the release bars, on the same
database and the committed ``release/1.1``, then gave SIGNOFF PASS in 49 min
29 s beside another build: 32 checks passed, antenna and faults not
applicable, and ``record`` compared its figures with ``runs/signoff.csv``
and passed::

    SIGNOFF PASS lin_top_eco: 32 passed; not applicable: antenna, faults

The lines in brackets are item texts from the run's ``report.json``. The
worst slew at SS is 7 ps inside its limit, on another new net of the output
column. Mutants: 29 of 30 caught with 2 more proved equivalent, and 19 of 20
control mutants. Mutant 1, the interpolator's bit 0 that the rounding shift
drops, survives; try 6's run counted it among the equivalent ones (30 of 30
and 3 equivalent), and the README gives why no input can show it.

The project's checks on this database, run as ``make eco-checks`` does
(its first four steps, then ``check-targets`` and ``power-corners``, which
read the sign-off run), all passed::

    reset-check-gate  power_up, core_reset, ring_reset: every sample known
    flat-timing       SS PASS, worst setup +11.2 ps (tile 6 FIR input); FF PASS, worst hold +6.2 ps
    clock-skew        Core skew over 20426 registers: 71.7 ps (limit 100.0 ps) at SS, 47.5 ps at FF
    scan-shift        21 passed, 0 failed
    check-targets     slvt, utilization, channels, latency: PASS (top 0 SLVT of 28,280 cells)
    power-corners     lin_top 119.704 / 140.338 / 177.447 mW at SS / TT / FF

``make eco-handoff`` and ``make eco-handoff-check`` passed (HANDOFF CHECK
PASS), and ``make eco-release`` wrote ``release/1.1`` with its manifest and
found the tile's six views unchanged. ``cmp`` finds the LEF of release 1.1
equal to release 1.0's.

The ``power-corners`` table reads sign-off's layout and SPEF, in which every
new net has its wire (see the last section), and its TT figure is within
0.001 mW of sign-off's own 140.339 mW.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - ECO, try 6
     - ECO, try 8 (release 1.1)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Cells added, removed, moved, resized (sign-off ``frozen``)
     - none
     - 726, 34, 0, 41
     - 707, 34, 0, 31
   * - Nets rerouted (sign-off ``frozen``)
     - none
     - 14,269
     - 14,123
   * - Detailed-route violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF, sign-off
     - +12.74 ps, +3.54 ps
     - +13.08 ps, +4.63 ps
     - +15.15 ps, +6.16 ps
   * - Flat timing, setup at SS and hold at FF
     - PASS, +11.2 ps, +3.5 ps
     - PASS, +11.2 ps, +4.6 ps
     - PASS, +11.2 ps, +6.2 ps
   * - Core skew across the hierarchy, SS and FF
     - 74.5 ps, 49.2 ps
     - 140.5 ps (over the 100 ps limit), 87.6 ps
     - 71.7 ps, 47.5 ps
   * - Power at TT, sustained workload
     - 140.146 mW
     - 140.324 mW
     - 140.339 mW
   * - Static IR drop, VDD
     - 1.243%
     - 1.247%
     - 1.245%
   * - Wire
     - 518,215 um
     - 536,150 um
     - 539,377 um

``make signoff`` from a clean clone of commit 42c8100 then rebuilt release
1.0 and this ECO in one go, with the same route checksum, swaps and
figures; its only failure was the ``rebuilt`` check against the try 6 views
that commit still held (run record ``runs/make_signoff_42c8100.rst``).
From a clean clone of commit 7b9cddf, which holds try 8's views, ``make
signoff`` passed every step in one go, this ECO's sign-off included (run
record ``runs/make_signoff_7b9cddf.rst``).

The picture shows the new cells of the placement stage (red) and the 1,000
nets that reach them (blue) on the routed ECO of try 8 (``make
eco-pictures``). The 57 hold buffers and the 4 scan link buffers of the
clock stage sit beside their flops and are not marked.

.. image:: pictures/lin_top_eco_region.png

Scopes in the report sessions
-----------------------------

After try 8 the flow's final report of the ECO (``do-6_report``) and the
stage report of ``eco-final`` still read ``6_final.spef`` without the
scopes, and warned for the new cells and for 94 new ring nets whose names
the netlist copy had prefixed ``eco_`` (scope ``eco_u_ring``)::

    [WARNING STA-1648] .../eco/6_final.spef line 1007988, instance u_clip/eco__380_:B not found.
    [WARNING STA-1650] .../eco/6_final.spef line 1007784, net eco_u_ring/_2256_ not found.

The final report writes ``6_final.odb``, ``.def``, ``.v`` and ``.spef``
before it reads the SPEF, so the scopes could not go into its setup hook.
Commit b05f2cf wraps ``read_spef`` in both sessions
(``flow/scripts/eco_report_scopes.tcl``). Its first call adds the cell
scopes with ``eco_add_scopes`` and then the net scopes, and gives the stock
command back. The final report gets it through ``eco_final_setup.tcl``,
which the ECO passes as ``PRE_FINAL_REPORT_TCL``, so release 1.0's final
report is untouched. Only ``eco-final`` ran again, on try 8's swapped
database, in 384 s at 4 threads::

    [INFO FLW-1014] ECO: 4 scopes added for the new cells' names and 1 for the new nets' names
    eco-final: done in 384 s

Neither session gave an STA-1648 or STA-1650 warning. The written views
were compared by SHA-256 with those of the build before the change.

.. list-table::
   :header-rows: 1

   * - File of the ECO
     - Result
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.sdc``
     - byte-identical
   * - ``6_final.spef``
     - identical but for its ``*DATE`` line
   * - ``6_final.gds``
     - identical once the 206 dates of its library and cell headers are
       cleared

``make power-corners`` needed no scope. Its session reads sign-off's
layout and SPEF, and that SPEF divides names with ``|``, so a name such as
``u_clip/eco__371_`` is found whole. ``report_parasitic_annotation`` in a
copy of the session found the same 214 drivers without parasitics on the
ECO at SS, TT and FF as on release 1.0 (210 dummy clock loads and 4 clock
taps). Run again into a new folder, it gave the release 1.1 table byte for
byte, and release 1.0's table came out unchanged too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the scopes
   * - Final report, drivers without parasitics
     - 527, and 312 partly
     - 214 (release 1.0: 214)
   * - Final report, setup WNS at SS
     - +13.5 ps
     - +13.5 ps
   * - Final report, hold WNS at SS and FF
     - +15.0 ps, +2.1 ps
     - +25.5 ps, +6.2 ps
   * - Final report, least slew slack
     - 9.8 ps (150 ps limit)
     - 7.1 ps (320 ps limit), the new net that sign-off gives at 0.3129 ns
   * - Final report, least capacitance slack
     - 16.6 fF
     - 10.7 fF
   * - Stage report, earliest top register at SS
     - 480.7 ps
     - 482.3 ps
   * - Power corners, ``lin_top`` at SS, TT and FF
     - 119.704, 140.338, 177.447 mW
     - unchanged
   * - Power corners, ``lin_top`` split at TT (internal, switching, leakage, macros)
     - 18.667, 8.181, 0.407, 113.083 mW
     - unchanged
   * - Power corners, ``lin_tile`` at SS, TT and FF
     - 5.046, 6.130, 8.116 mW
     - unchanged

Not changed, because each writes part of release 1.1: the Vt-swap choice
session, which adds the cell scopes but not ``eco_u_ring`` and so still
reads those 94 nets without wire, and the sessions of the Liberty views
and stand-alone constraints, which add no scope. A copy of the SS view
session with the scopes gave hold constraints on the ring inputs up to
144 ps lower than the committed view, and every other arc within 12 ps.
The stand-alone constraints were not compared, and sign-off was not run
again, since its inputs did not change.
