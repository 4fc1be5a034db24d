Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete failing
case. The table gives the case, its severity, the fix in the specification (or
the reason for none) and the test or run that covers it. Bench runs are named
by their ``+test`` argument in ``tb/lin_top_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset never reaches registers behind the ``advance`` clock gates,
       because no block is accepted during reset. With the fill counter at 13,
       a 5-cycle reset lets 12 stale blocks leave as valid, and phases 0 to 2
       of the next block use old samples.
     - serious
     - Gated registers have no reset. Every register with a reset runs on the
       free clock. The previous block reads as zero until the first advance.
     - ``core_reset`` run, four-state reset simulation
   * - R2
     - The kit's SRAM model wipes the array on an unknown address and ORs each
       write into the old word. A table loaded before the first block is all
       unknown, and a slope reloaded from 0x800 to 0x001 reads 0x801.
     - serious
     - The held address is reset. The bench and gate-level runs use the
       project's own model of the macro, in which a write replaces the word.
     - ``bypass`` run (load before the first block, reload with fewer ones)
   * - R3
     - A reset of one domain alone leaves bypass and signs inconsistent. A core
       reset clears the core's signs, which are never reloaded while bypass is
       clear. A ring reset reads back signs 00 while the core still applies 11.
     - serious
     - Each sign bit has its own synchronizer without reset. Sign writes are
       accepted only while bypass is set. A ring reset sets bypass and clears
       the signs.
     - ``core_reset`` and ``ring_reset`` runs with signs 11
   * - R4
     - The ``advance`` fan-out was budgeted short. From the west edge the
       farthest clock-gate enable is about 490 um away, and the budget left out
       gate setup, the gate's early clock, clock OCV and clock to output.
     - serious
     - Two ``advance`` copies near the centre line, each serving half the die,
       and the budget written with every term.
     - flat timing of the stall paths, worst slack per tile
   * - R5
     - The limits' cell ceilings are twice the estimates, so a tile of 40,000
       cells would pass the size check yet fill 88% of a 58% core.
     - serious
     - No change. The ceiling catches only a broken netlist. The cell count is
       recorded at the first synthesis and the taps parameter set from it, and
       the floorplan check holds the starting utilization.
     - cell-count record, floorplan check in CI
   * - R6
     - The tuning-word latency grows with gaps, because edges 3 to 6 wait for
       valid blocks. With valid 1,1,0,0,1,0,1,1 it takes 9 cycles.
     - minor
     - The latency is stated as 6 advancing edges, 6 cycles in an unbroken
       stream, where the 8-cycle target is measured.
     - ``sweep`` run
   * - R7
     - The latency was stated one block too long.
     - minor
     - Block j's result leaves with the valid of block j + 12.
     - scoreboard of the ``workload`` and ``gaps`` runs
   * - R8
     - The ring's port budget, written as ``ring_*``, also matched
       ``ring_clk`` and ``ring_rst_n``.
     - minor
     - The ring budget names its data ports one by one.
     - sign-off ``sdc`` check of ``lin_top``
   * - R9
     - The first bypassed block depends on the synchronizer, so a netlist bench
       can't expect one fixed block.
     - minor
     - The specification states a window and a single switch point.
     - ``bypass`` run on RTL and netlists
   * - R10
     - The strip between column 3 and the notch was 7.5 um.
     - minor
     - Die 302 um wide for the first tile estimate, with a 14 um east strip.
     - floorplan check of channel widths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A ring reset changes bypass and a sign on one ``ring_clk`` edge. With
       separate synchronizers the core can see the sign change one cycle before
       bypass, and correct one block with the wrong sign. A single write that
       changes a sign and clears bypass has the same race.
     - serious
     - The two changes are a ``ring_clk`` cycle apart. A ring reset sets bypass
       first and clears the signs one edge later. A write that changes the
       signs and clears bypass writes the signs first and clears bypass one
       edge later.
     - ``ring_reset`` and ``sign_write`` runs, and an assertion in
       ``lin_ring``
   * - R12
     - The top's IR-drop analysis has no stated current for the 16 tiles. A
       tile's Liberty model carries no power, so the top's grid would be loaded
       with the SRAMs and the top's own cells only, and pass with any strap
       pitch.
     - serious
     - Each tile draws the power of its own sign-off run with the sustained
       workload's activity, at its M6 supply pins, in the top's analysis. The
       check fails if a tile's power is zero.
     - top sign-off ``ir`` check, not built yet

Release 1.1: clip flag
----------------------

The clip flag was reviewed as a functional ECO on the routed top of release
1.0 before the change was made. Each case below was shown on that layout or
on the first form of the change: E1 to E5 by that review, and E6 to E12 by
the ECO's own tries, as the ECO record gives them (``runs/eco_clip_flag.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Rerouting the changed nets on the routed top with the release's ECO
       method floods the detailed router. An earlier attempt rerouted 103
       nets and reached 435,152 violations before it was stopped.
     - serious
     - Every unchanged net is held and only the changed nets are routed,
       tried on a copy of the release database first. A full detailed route
       from the kept placement is the fallback, with the top timed again in
       full and the run record saying so.
     - ``make eco-route``, run record ``runs/eco_clip_flag.rst``
   * - E2
     - Sizing after the route moves pins off kept wires and overlaps
       neighbours, and a database written by the extracting session loses
       the router's patches.
     - serious
     - After the route only footprint-equal Vt swaps are made, chosen in the
       extracting session and applied to the routed database in another.
       Any sizing is done before the route, with its nets in the routed set.
     - ``make eco-swap``, sign-off ``frozen`` and ``routing``
   * - E3
     - The flag and clear nets run 225 to 400 um, about 500 ps of wire and over
       50 fF, past the 320 ps slew limit and a scan flop's 46 fF.
     - serious
     - Every new connection longer than 100 um is buffered, with the buffers
       in the free rows of the channels.
     - ``make eco-place`` log, sign-off ``electrical``
   * - E4
     - A synchronized clear without a handshake is acknowledged while the core
       is in reset, and a read two ring edges after a clear returns a stale 1.
     - serious
     - The clear is a four-phase request, answered on the core's
       synchronized acknowledge, and ends with ``ring_err`` when the node sees
       the core in reset.
     - ``clip_clear`` and ``clip_reset`` runs
   * - E5
     - Rail compares on the tiles' result nets would take most of the 279 ps
       that tile 4's output path has left.
     - serious
     - The flag is formed from the registered ``sample_out`` words, a cycle
       later.
     - ``clip`` run, sign-off ``slack``, flat timing in ``make eco-checks``
   * - E6
     - The fix of E5 forms the flag in one core cycle from all 16 output
       words, whose registers lie spread over 316 um of the east half (y 89
       to 405 um), and the flag's flop is clocked 63 ps before them. The
       routed ECO missed setup at SS in flat timing by 78.5 ps, and by
       89.5 ps once the compares read the words beside their registers and
       the new gates were sized.
     - serious
     - Each word's rail compare and a copy of ``sample_out_valid`` are
       registered beside the word's output registers, and the flag is formed
       from the 16 registered compares at the next edge. The flag is set at
       the second ``clk`` edge after the block, as the specification and the
       interface state.
     - ``clip`` and ``clip_clear`` runs, flat timing in ``make eco-checks``,
       sign-off ``slack``
   * - E7
     - The held-net route checks the new wires against the held ones, but no
       step checks the held wires against the new cells. Flops of the kit
       carry M2 inside, and every new pin is reached by a via to M2, so a
       new cell placed under a held M2 wire shorts to it. Sign-off's LVS
       found 8 shorts on the third try, such as ``coef[135]`` to
       ``coef[137]`` through ``u_clip/clip_flag``.
     - serious
     - Every held net whose M1 or M2 shapes, or vias to M2 or M3, cross a new
       cell is routed again with the changed nets.
     - sign-off ``lvs`` and ``routing``
   * - E8
     - The held-net route holds the other nets as special wires, and the
       router then applies fewer spacing rules between its new wires and
       them. It reported no violation on the third try, and sign-off's
       routing check found 80 spacing violations beside the new wires, 58 of
       them corner spacing on M3.
     - serious
     - Closed by the guided route. After each round the spliced wires are
       checked by the router's own checker with every net regular; on the
       fourth try's route it found the 82 corner-spacing violations that
       sign-off had found. Rounds that route the named nets again do not
       converge, since each rerouted net meets other held wires (try 6: 157
       nets rerouted, 80 new violations). A full route from the kept
       placement detoured port and clip nets (-245.9 ps on global-route
       estimates). The guided route keeps the held-net route's first clean
       splice as topology: the release's global routes of the unchanged
       nets and guides over the spliced wires of the changed ones, along
       which the flow's detailed router draws the whole top again with
       every net regular. On try 6: 0 violations, and sign-off ``routing``
       and ``lvs`` passed.
     - sign-off ``routing``
   * - E9
     - The compares hang on the nets that run from the output registers to
       the ``sample_out`` ports, and their wires and pins load those paths.
       With the compare stage placed beside the words, placement estimates
       put three output ports 33 to 48 ps later than in the release.
     - serious
     - Each release net that runs to an output port through buffers and
       inverters alone gets a BUFx2 beside its driver, which carries the
       new loads.
     - sign-off ``slack`` (output setup)
   * - E10
     - A new flop on the leaf of the nearest free-running register can lie
       100 um or more from that leaf, and the leaf's wire then grows for
       every register on it. Placement estimates gave a clock edge of 270 ps
       at a new flop, the output register of ``sample_out_valid`` 48 ps
       later, and new flops 120 ps later at FF than the output registers
       that feed them.
     - serious
     - Each new flop is placed beside the nearest free-running scan flop
       (on try 6 also a clock gate, see E11) whose leaf it then joins, a leaf driven by an x4 cell or
       stronger takes one new flop for every four sinks, up to three, and
       data and scan inputs of new flops get hold buffers to 30 ps on the
       estimates.
     - sign-off ``clocks`` and ``slack``, ``make clock-skew``
   * - E11
     - The new flops joined the net at a clock gate's clock input where
       that gate was the nearest free-running sink. That net is balanced
       for the gate and arrives a gate and a leaf buffer before the
       registers behind it: on try 6, 17 of the 26 new flops sat on such
       nets, the earliest 65 ps before the release's earliest top register,
       and the core skew at SS came out at 140.5 ps against the 100 ps
       target, with setup and hold met.
     - serious
     - Closed. Each new flop joins the leaf of a free-running scan flop
       only (commit 3b5a40e). On try 7 and try 8 the earliest top register
       is at 450.3 ps at SS, and the core skew is 71.7 ps at SS and 47.5 ps
       at FF.
     - ``make clock-skew`` on the ECO database
   * - E12
     - The Vt-swap choice session reads the release's database, which holds
       the synthesized module hierarchy, and read_spef finds an instance by
       walking it. The ECO's cells whose name scopes are no module instance
       there (``u_clip``, the ring's new synchronizers) were not found
       (STA-1648), so their nets were timed without wire. On try 7 the
       session saw no slew miss, and sign-off found ``u_clip/eco__371_/A2``
       at 0.3296 ns against 0.32 ns.
     - serious
     - Closed. The choice session adds the missing scopes as empty module
       instances before extraction and then chooses as before; the apply
       session, which writes the database, adds none (commit 42c8100). On
       try 8 the session found every cell, swapped the slew miss's driver
       to LVT and read hold as flat timing does (+6.2 ps). The final report
       and the stage report of ``eco-final`` add the same scopes, and the
       scope ``eco_u_ring`` of 94 renamed ring nets, when they first read
       the SPEF, which the final report does after writing its views
       (commit b05f2cf). ``make power-corners`` needs no scope, because
       sign-off's SPEF divides names with ``|`` and so each new name is
       found whole. The choice session still reads the 94 ``eco_u_ring``
       nets without wire.
     - sign-off ``electrical`` on try 8, and ``make eco-final`` run again
       on try 8 (no STA-1648 or STA-1650 warning, views unchanged)

Release 1.2: table SRAM enable
------------------------------

Release 1.1 was reviewed against its asynchronous core reset and its ring
protocol. Each case below was shown cycle by cycle on release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The table SRAMs' enable came straight from the core reset
       synchronizer's output, which falls as soon as ``rst_n`` does. With
       ``rst_n`` falling about 30 ps before or after a rising edge of
       ``clk`` at the macros, ``ce_in`` of all three changes inside their
       50 ps setup and hold window, and a real macro can then corrupt the
       addressed word or the array. About one core reset in nine lands in
       that window, and the block then corrects with damaged coefficients
       until firmware reloads the table.
     - serious
     - A register on ``clk``, reset to 0, drives the enable, so that it
       changes only at a ``clk`` edge and a core reset at any instant leaves
       the table as it was. Release 1.2 lays the top out again with it.
     - the SRAM model's enable check in every bench run on the RTL and the
       netlists (``core_reset`` and ``clip_reset`` lower ``rst_n`` between
       ``clk`` edges), sign-off ``timing`` at ``ce_in``
   * - S2
     - The constraints hid S1. Both modes gave every path from ``rst_n`` a
       maximum delay of one cycle and no hold check, and every path from
       ``ring_rst_n`` likewise, with a reason that holds only for the
       synchronizers' own flops. The hold check at the three ``ce_in`` pins
       was gone.
     - serious
     - Each reset port's exceptions reach only the two flops of its
       synchronizer, in both modes of the release and the grade and in the
       stand-alone constraints. Any other path from a reset port is timed as
       an input of its clock. The constraints stop if either synchronizer's
       two flops are not found.
     - sign-off ``sdc``, ``exceptions`` and ``timing``
   * - S3
     - The survivor list gave ``clear_failed`` stuck at 0 a reason that
       fits only the mutant as sign-off draws it. Stuck at 0 in the source,
       the signal also raises ``ring_ack`` at the end of a ``CLIP`` clear
       that a core reset overtakes (ring edge R3), together with the
       ``ring_err`` of the held write that the node takes again there, and
       no bench case set out to check that sequence.
     - moderate
     - The ``clip_reset`` run takes three clears, each overtaken by a core
       reset at a different point before the next ``clk`` edge, and checks a
       single one-cycle ``ring_err``, no answer in the next cycle and the
       flag clear after the reset. Sign-off's mutant acts only on the
       clear's own ``ring_err`` term, because synthesis folds
       ``!clear_failed`` in the ``ring_ack`` term into the synchronized core
       reset, and the refusal of the retaken write raises ``ring_err`` at
       the same edge. That mutant still survives and is listed.
     - ``clip_reset`` run, sign-off ``mutants``

Release 2.0: 1.25 GHz grade
---------------------------

The plan of the 1.25 GHz grade was reviewed before any of its work, on
release 1.0's and 1.1's records: G1 to G4 by that review. G5 and G6 were
found by the grade's first step, which timed release 1.1 at 800 ps
(``runs/grade_1250_retime.rst``), and by its first bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tile's first filter stage (edge 6 to 7) is -77.8 ps at 800 ps.
       SLVT on half the cells gained only 38 ps at 889 ps, moving the
       rounding helps the wrong stage, and an added stage fails the bench,
       which checks block j at the valid of block j + 12.
     - critical
     - A window register copy for each branch, synthesis to LVT only, and
       the filters' saturation moved from edge 8 into edge 9, with no added
       stage. Partial-product reduction stays in edge 7, because edge 8 had
       no room (-58.2 ps) until the saturation left it.
     - ``make grade-retime``, grade tile sign-off ``timing``, flat timing
   * - G2
     - The port paths lose the full 89 ps: ``tune_in[13]``,
       ``sample_out[79]`` and ``scan_out[11]`` go to -46.6, -46.0 and
       -56.2 ps. Only 9 of 16 tuning-word port registers and 303 of 501
       output cells sat in their strips.
     - serious
     - Port registers placed beside their pins after global placement, the
       clip compares on their own copies of the output words, each core
       chain ending on its flop nearest its ``scan_out`` pin, and SLVT
       allowed at the top within 25%.
     - grade top sign-off ``timing``, flat timing
   * - G3
     - Hold buffers appear only from the clock tree on, the top's LVT
       drivers arrive about 14% earlier at FF, and tiles 8 and 10 (91.6 and
       91.7 ps FF hold) bound the budget.
     - serious
     - Minimum input budgets of 30, 60 and 5 ps on the broadcast, window and
       scan inputs, from release 1.1's flat FF arrivals less 45 ps, set a
       second time from the grade's own top. The hold buffers are counted at
       the clock tree and the global route.
     - flat timing (hold at FF at every tile, setup at SS at every tile)
   * - G4
     - The grade would have been outside the one-go build, and the releases
       one after another take about 7 h 45 min.
     - moderate
     - ``make signoff`` builds every level, the grade beside the releases,
       planned near 5 h 30 min and measured.
     - ``make signoff`` run record
   * - G5
     - The top's edge 4 misses by 73.9 ps at 800 ps. One fraction bit of the
       edge-3 register selects a partial-product row of all 16 slope
       products, and four buffer levels of fan-out 20, 9, 35 and 36 take
       about 370 ps of the path.
     - critical
     - A copy of the edge-3 fraction register for each group of
       coefficients, in ``eco/grade_1250/``.
     - ``make grade-retime``, grade top sign-off ``timing``
   * - G6
     - At exactly 800 ps every second rising edge of ``ring_clk`` in the
       testbench (18 + 20m ns) falls on a rising edge of ``clk``
       (0.4 + 0.8k ns), so the bench's own count of the edges around a core
       reset can differ by one from the design's. The runs ``core_reset``
       and ``clip_reset`` fail with "sample_out_valid is 1 in core reset",
       with and without the grade's patches, and pass at 799 and 801 ps.
     - serious
     - None in the design. The bench is fixed for this release and is not
       edited, so the two runs stand in ``signoff/pending``, with coverage
       and mutants, which sign-off runs only when every run passes.
     - grade sign-off ``bench``
