Kasolite-LIN specification
==========================

Kasolite-LIN is the linearizer of one input channel of an 18 GS/s instrument
digitizer. In every cycle of its 1.125 GHz core clock it takes a block of 16
samples from the interleave-correction block, together with one tuning word from
the sweep controller, and returns 16 corrected samples. Each sample phase has its
own tile, which removes the channel's second- and third-order distortion with a
frequency-dependent Volterra correction. The filter coefficients follow the
tuning word. They are read from a piecewise-linear table and interpolated in
every cycle, with uniform segments as in "Hardware-Efficient Activation
Approximation based on Error-Sensitivity Analysis for Deep Neural Networks",
section 2.1.

The block is implemented in ASAP7 as two hardened levels. ``lin_tile`` is placed
16 times. ``lin_top`` holds the tiles, three SRAMs and the shared logic. Both
are closed at 889 ps at the SS corner (0.63 V, 100 C). The ports, registers and
reset behaviour are given in :doc:`interface`.

Correction
----------

Each tile runs four branches on the window ``x[n], x[n-1], ..., x[n-TAPS+1]``
of its own phase. Branches 0 and 1 are second-order: a filter followed by a
square, added with a programmable sign. Branches 2 and 3 are third-order: a
filter followed by a cube. The branch outputs are added to the sample itself.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - Sample ``x``
     - 12 bit, Q0.11
     - phase 0 is the oldest sample of a block
   * - Tuning word
     - 16 bit
     - ``[15:14]`` range, ``[13:8]`` segment, ``[7:0]`` fraction ``u``
       (u/256). The table word address is ``[15:8]``.
   * - Table word
     - 384 bit
     - ``{sram2, sram1, sram0}``. Coefficient ``k`` at bits ``24k+23:24k``,
       intercept in the low 12 bits, slope in the high 12 bits, both Q1.10.
   * - Coefficient ``c_k``
     - 12 bit, Q1.10
     - ``sat12((intercept*256 + slope*u + 128) >>> 8)``, ``k = 4*b + j``
   * - Filter output ``f_b``
     - 14 bit, Q2.11
     - ``sat14((sum over j of c_(4b+j) * x[n-j] + 2^9) >>> 10)``,
       ``j = 0 .. TAPS-1``
   * - Square ``q_b``
     - 14 bit, Q2.11
     - ``sat14((f_b * f_b + 2^10) >>> 11)``, every branch
   * - Cube ``r_b``
     - 14 bit, Q2.11
     - ``sat14((q_b * f_b + 2^10) >>> 11)``, branches 2 and 3
   * - Branch output ``o_b``
     - 14 bit
     - branches 0 and 1: ``sign_b ? -q_b : q_b``. Branches 2 and 3:
       ``r_b``.
   * - Output ``y``
     - 14 bit, Q2.11
     - ``sat14(x[n] + o_0 + o_1 + o_2 + o_3)``. In bypass ``y = x[n]``.

All formats are two's complement. ``>>>`` is an arithmetic shift, so every
rounding is round-half-up to its stated width, and ``satN`` saturates to the
N-bit signed range. A square is never negative and at most 8191, so its
negation needs no saturation. For a
negative index ``n-j`` the sample is taken from the previous accepted block.
Until the first advancing edge after a core reset, the previous block reads as
zero.

``TAPS`` is the sizing parameter, ``lin_pkg::TAPS``. It is 4, and 3 is allowed.
The table keeps 16 coefficients in both cases, and with 3 taps the coefficients
``c_(4b+3)`` are ignored. The throughput does not depend on it.

The reference model, ``model/lin_model.py``, computes each output block from
these rules, and the testbench compares every valid output with it bit for bit.

Pipeline
--------

Every pipeline register after the port registers moves only at an advancing
edge, an edge of ``clk`` at which a valid block was accepted one edge before.
``advance`` is ``sample_in_valid`` registered once, in two copies near the
die's centre line. Each copy drives the enables of the clock gates in its half of
the top and of the tiles there. A third copy beside the SRAMs drives only the
SRAM address select, which has no clock gate to reach. The stream can't be held back, so nothing else
stalls the pipeline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registered result
   * - 1
     - ``lin_input``
     - ``sample_in``, ``tune_in``, the three ``advance`` copies (free-running)
   * - 2
     - ``lin_coef_store``
     - SRAM address (the SRAM's input latch), fraction, bypass and sign tags
   * - 3
     - ``lin_coef_store``
     - 384-bit table word
   * - 4
     - ``lin_interp``
     - 16 sums of intercept and slope times fraction, in carry-save form
   * - 5
     - ``lin_interp``
     - 16 coefficients, the 192-bit broadcast source
   * - 2 to 5
     - ``lin_window``
     - block delay and the window of each phase
   * - 6
     - ``lin_tile``
     - coefficient, window and tag registers of all 16 tiles
   * - 7 to 8
     - ``lin_fir``
     - four filters, rounded and saturated
   * - 9 to 10
     - ``lin_power``
     - four squares
   * - 11 to 12
     - ``lin_power``
     - two cubes
   * - 13
     - ``lin_sum``
     - tile result
   * - 14
     - ``lin_output``
     - ``sample_out``, next to the east edge

The sample latency is 14 cycles in an unbroken stream, the same in every tile.
With gaps the latency is constant in blocks. The tuning word of a block reaches
every tile's coefficient registers at edge 6, which is 6 cycles in an unbroken
stream, within the 8-cycle target. Each gap adds its length, because the global
stall holds edges 3 to 6 as well.

Registers behind an ``advance`` clock gate have no reset. A gate that is closed
during reset would never let the reset in. Every register with a reset runs on
the free clock, with a logic enable where it needs one. These are the three
``advance`` copies, which are the valid port registers, ``sample_out_valid``
and the fill counter, the held SRAM address, the bypass and grant logic, and the
control side of the crossings. The sample and tuning-word port registers and the
table read data that the ring takes under the acknowledge are datapath and have
no reset.

The SRAMs are a pipeline stage that a clock gate can't hold, since they read at
every edge. The address input is ``advance ? next_address : held_address``, so
that a stalled cycle reads the same word again. The SRAMs are enabled in every
cycle outside core reset, and the held address is reset, because the macro's
model returns an unknown word after a cycle without enable and wipes its array
on an enabled cycle with an unknown address. The enable comes from a register
on ``clk`` that takes the synchronized reset. The synchronizer's output falls
as soon as ``rst_n`` does, and the macros have a setup and a hold time on the
enable, so a core reset at any instant then leaves the table as it was.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 0.889 ns functional, 10 ns in scan shift
     - top and all tiles
   * - ``ring_clk``
     - 10 ns
     - ``lin_ring`` only

The two clocks are asynchronous. Each domain has an active-low reset that is
asserted asynchronously and released through a two-stage synchronizer. The rest
of the logic uses the synchronized reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. The reset synchronizers are the only flops left
out of scan.

Crossings between the domains are listed below. A crossing is bounded in the
constraints by a maximum delay of one core period, with no hold check.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - bypass bit
     - ring to core
     - two-stage synchronizer
   * - signs
     - ring to core
     - a two-stage synchronizer for each bit, stable for at least one
       ``ring_clk`` cycle before bypass clears and after it sets
   * - table request
     - ring to core
     - four-phase request and acknowledge, address and data held stable
   * - acknowledge, refusal, read data, bypass active, core in reset
     - core to ring
     - synchronizer, read data qualified by the acknowledge
   * - clip flag
     - core to ring
     - two-stage synchronizer
   * - clip clear request
     - ring to core
     - four-phase request and acknowledge, each on a two-stage synchronizer

The modes are ``func`` and ``shift``. Scan is full at both levels. The top has 16
core chains and one ring chain, and each tile has 4 chains that are stitched into
the top's core chains. Clock gates are integrated clock-gate cells, one for each
group of about 64 registers of one stage, with ``scan_en`` on the test enable.
SRAMs, clock gates and synchronizers each sit behind a wrapper (``lin_sram``,
``lin_clock_gate``, ``lin_sync`` and ``lin_reset_sync``).

Clock trees
-----------

Each level's tree is built by the flow from large LVT buffers, with the
clock wires estimated on M5. In the tile every clock gate heads a subtree of its
own. The tree builder balances the 24 gates as plain sinks, and leaves whole
subtrees up to 23 ps apart at SS. The flow therefore gives every gate's clock
pin a delay buffer once the tree is built, and chooses its cell (LVT, RVT or
SLVT, 6 to 29 ps at SS) so that the latest register of each subtree meets one
target at SS and at FF. The tree inside the tile then takes 154 to 184 ps at
SS. The top's tree builder sees each tile as a sink with that insertion delay,
and puts the tiles and the top's clock gates on one tree and the free
registers on another. Left at that, whole gated branches of the top arrived up
to 130 ps apart. The flow therefore measures, after the tree is built, the
mean arrival at the registers of each branch (a clock gate, a free leaf buffer
or a tile, counting the tile's mean inside delay) and delays every early branch
at its root by small buffers until it is within 10 ps of the latest branch.

The SRAMs are taken off the clock before the tree is built and joined afterwards
to the leaf that clocks the held address register beside them. Otherwise the
tree builder clocks them with the tiles, well before the registers that feed
their address. The core skew across the hierarchy is held to 100 ps, measured
from flat clock arrivals at every register of the top and of all 16 tiles.

Clip flag
---------

Release 1.1 adds a sticky flag that tells the firmware when the linearizer has
clipped, so that the instrument can mark an overrange sweep. The tiles are
unchanged, so the flag is formed in the top from the registered ``sample_out``
words. ``lin_clip`` sits beside the output registers and compares each of the
16 words with the two rails of the 14-bit output, 8191 and -8192. Each word's
compare is registered beside that word's output registers, with a copy of
``sample_out_valid``, and the flag is formed from the 16 registered compares at
the next edge. The words' registers lie spread over about 316 um, and a flag
formed from all 16 words in the cycle of the compare missed setup at SS by
83 ps after routing. A valid block with any word at a rail therefore sets the
flag at the second edge of ``clk`` after the edge that presents it. A result
that lands exactly on a rail without saturating sets it too, because the output
carries no saturation bit. A bypassed block is a 12-bit sample sign-extended to
14 bits and never reaches a rail.

The ring reads the flag through a two-stage synchronizer and clears it by a
four-phase request, in the same way as a table access. The core clears the
flag and raises its acknowledge at the first edge of ``clk`` at which it sees
the synchronized request. A clipped block presented two edges before that
edge keeps the flag set, and one presented at the edge before sets it again
one edge after the clear. The register and its timing are given in :doc:`interface`.

The flag was added as a functional ECO on the routed top of release 1.0.
The new cells are placed beside the output registers and the ring node, the
existing cells keep their places, and only the changed nets are routed again.
The RTL of release 1.0 is kept, and the change is a patch in ``eco/`` that
the build applies to a copy.

Timing budgets
--------------

All budgets are at SS with 5% on-chip variation on cells and nets, and with the
clock uncertainty of 27 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Sample input port to its register
     - 889 - 356 - 27 = 506 ps, less OCV
   * - Tuning word input port to its register
     - 889 - 489 - 27 = 373 ps, less OCV
   * - Output register to port
     - 889 - 444 - 27 = 418 ps, less OCV
   * - Ring ports
     - 4 ns in and out on the 10 ns ring clock
   * - Coefficient register to the farthest tile's coefficient register
     - one cycle, about 270 um
   * - ``advance`` register to the farthest clock-gate enable
     - about 600 ps over about 280 um (below)

The ``advance`` budget is the period less every term that the enable of an
integrated clock gate pays. It is 889 ps, less 27 ps of uncertainty, 60 ps of
gate setup, 80 ps for the gate's early clock, 45 ps of OCV on the clock and
80 ps of clock to output, which leaves about 600 ps before the 5% data derate.
This is why ``advance`` is registered in two copies near the centre line.
From a single register on the west edge the farthest enable would be about
490 um away.

Floorplan
---------

The die is a rectangle with its northeast corner notched out, a quarter of the
width by a third of the height, for the channel's trigger block. The tiles sit
on a grid of 4 columns and 5 rows, counted from the southwest, with plain
channels of 10 um. The top's shared logic takes the place of two tiles in the
centre of the grid (row 3, columns 2 and 3), so that the coefficient broadcast
reaches every tile over the shortest distance. The tiles fill the other 16
places.

.. list-table::
   :header-rows: 1

   * - Row
     - Column 1
     - Column 2
     - Column 3
     - Column 4
   * - 5
     - phase 13
     - phase 14
     - phase 15
     - notch
   * - 4
     - phase 10
     - phase 11
     - phase 12
     - notch
   * - 3
     - phase 8
     - shared logic and SRAMs
     - shared logic and SRAMs
     - phase 9
   * - 2
     - phase 4
     - phase 5
     - phase 6
     - phase 7
   * - 1
     - phase 0
     - phase 1
     - phase 2
     - phase 3

The outline follows from the tile. With a tile of width ``W`` and height ``H``,
10 um channels, 10 um strips on the west, south and north edges and a 14 um
strip on the east edge, the die is ``4W + 54`` um wide and ``5H + 60`` um high.
The east strip is wider so that column 3 keeps 10 um from the notch. The
centre row is one tile high and holds the 84 um SRAMs upright with 2 um halos,
so a tile must be at least 88 um high. The tile that 58% starting utilization
gives is 52.127 x 89.602 um, which makes a die of 262.496 x 507.303 um with a
notch of 65.624 x 169.101 um. The outline is fixed at RTL freeze.

The west strip holds the sample port registers and ``lin_window``. The south
strip holds the tuning word port registers below the centre. The east strip,
below the notch, holds ``lin_output``. The two ``advance`` registers that drive
clock gates sit near the centre line at about 30% and 70% of the die's height. The SRAMs stand upright
in the centre region with their pins facing the interpolator. Tiles below the
centre row face north, and those above it are mirrored to face south, so that
their pins face the centre.

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. Top
signals cross tiles only on M7, which is vertical, so east-west buses run in the
horizontal channels.

1.25 GHz grade
--------------

Release 2.0 is a 1.25 GHz grade of the same linearizer, for a 20 GS/s
version of the digitizer. It takes 16 samples in every cycle of an 800 ps
clock at SS (0.63 V, 100 C) and drops into the place of release 1.1 on the
chip. It is built afresh from the frozen RTL, release 1.1's patch and the
grade's own patches in ``eco/grade_1250/``, with its own constraints, flow
settings and sign-off configurations (``lin_tile_1250`` and
``lin_top_1250``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - 1.25 GHz grade
   * - ``clk``, functional
     - 889 ps
     - 800 ps
   * - ``ring_clk``, scan shift, uncertainty
     - 10 ns, 10 ns, 27 ps setup and 8 ps hold
     - the same
   * - Port budgets
     - 356, 489 and 444 ps, 4 ns on the ring
     - the same, because they are the neighbours' own delays
   * - Function, ports, registers, latency
     - as above, 14 cycles for samples and 6 for the tuning word
     - the same
   * - Outline, pins and abstracts of both levels
     - release 1.0's
     - the same
   * - SRAM power for IR drop
     - 5 mW each
     - 5.6 mW each, scaled with the clock

The testbench checks every block against the valid of the block 12 later,
so the grade keeps every pipeline edge and moves logic only between edges.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - One copy of the window registers for each branch
     - ``lin_tile``, edge 6
     - One window bit fanned out to the partial products of all four
       branches, 165 ps of the worst tile path
   * - Filters registered before saturation, and saturated at edge 9
     - ``lin_fir``, ``lin_power``
     - Edge 8 was 58 ps short and edge 9 had 49 ps. The square's partial
       products read only the low 13 bits, so the saturation lies beside
       edge 9's worst path
   * - One copy of the edge-3 fraction register for each group of
       coefficients
     - ``lin_coef_store``, ``lin_interp``
     - One fraction bit selected a partial-product row of all 16 slope
       products, about 370 ps of buffering
   * - The clip compares read their own copies of the output words
     - ``lin_output``, ``lin_clip``
     - The compares loaded the output nets
   * - Synthesis to LVT only, SLVT from the repair steps within 25%
     - both levels
     - Every stage of the tile and the top's edge 4 missed at 800 ps
   * - Tuning-word and output port registers beside their pins, chains
       ending beside their ``scan_out`` pins
     - top placement
     - The port paths lose the full 89 ps, because the budgets stay in ps

The copies carry the same values in every cycle as the registers they copy,
so no output changes. Synthesis keeps them apart with the keep attribute.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Sample input port to its register
     - 800 - 356 - 27 = 417 ps, less OCV
   * - Tuning word input port to its register
     - 800 - 489 - 27 = 284 ps, less OCV
   * - Output register to port
     - 800 - 444 - 27 = 329 ps, less OCV
   * - Tuning-word register to the SRAM address
     - one cycle less the SRAM's 50 ps setup, about 200 um from the south
       strip
   * - ``advance`` register to the farthest clock-gate enable
     - about 510 ps before the data derate
   * - Top to a tile's coefficient, window and tag inputs
     - 600 ps from the mean clock arrival, so the tile has about 150 ps

The ``advance`` budget is the release's with 89 ps less: 800 ps, less 27 ps
of uncertainty, 60 ps of gate setup, 80 ps for the gate's early clock,
45 ps of OCV on the clock and 80 ps of clock to output. The tuning-word
registers stand beside their pins, so their input path is short, and the
register-to-SRAM path crosses about 200 um to the SRAMs in the centre
region. That path has 800 - 27 - 50 = 723 ps less the clock to output and
the address multiplexer, and it also carries the 50 ps of hold delay that
the SRAM's address pins need at every corner.

Tile input budgets
~~~~~~~~~~~~~~~~~~

With a minimum input budget of 0 ps every tile carries the hold delay
that only the tiles nearest the centre need, and the far tiles pay for it
in setup. The grade's tile therefore takes minimum input budgets from the
earliest arrivals at its pins at FF in flat timing, counted from the mean
clock arrival at the tile's registers. The bound is set by the nearest
tiles that are short of setup at 800 ps: tiles 8 and 10 on the broadcast
(arrivals of 77.4 ps) and tile 6 on the window (106.8 ps), on release
1.1's top. A margin of about 45 ps covers the faster arrivals of the
rebuilt top's LVT drivers at FF (about 14% of a top path of about 200 ps)
and the 20 ps that release 1.0 lost between global routing and extraction.
The scan links between tiles take the same treatment from the earliest
link (tile 11, 51.0 ps).

.. list-table::
   :header-rows: 1

   * - Tile inputs
     - Minimum
     - Maximum
   * - ``coef``, ``tag_bypass``, ``tag_sign``
     - 30 ps
     - 600 ps
   * - ``window``
     - 60 ps
     - 600 ps
   * - ``scan_in``
     - 5 ps
     - 500 ps
   * - ``advance``, ``scan_en``
     - 0 ps
     - 400 ps

The top's own hold repair then delays the branches to the tiles that see
an earlier arrival, which have setup to spare, in the channels beside their
pins. The budgets are set a second time from the grade's own top once its
flat timing has run.

Power
-----

Tiles have M1 and M2 rails, M5 and M6 straps, and supply pins on M6. The top adds
M7, M8 and M9 straps, with bumps on M9 as the supply sources. The static IR-drop
target of 3% per rail is shared out: 1% inside the tile, from its M6 pins, and
2% in the top, from the bumps to the tiles' pins. The SRAMs are taken at 5 mW
each. In the top's analysis each tile draws the power of its own sign-off run
with the sustained workload's activity, applied at its M6 supply pins, and the
check fails if a tile's power is zero.

The bumps are 16 um square. Each rail has its own square grid at a pitch of
43.2 um, twice the M9 strap pitch, and the VSS grid is offset from the VDD grid
by half a pitch in each direction, so the nearest bumps of the two rails are
30.5 um apart. Every bump is centred on an M9 strap of its rail and feeds it at
three points 6 um apart. This gives 64 VDD and 51 VSS bumps on the notched die.
``scripts/gen_bumps.py`` writes them from the floorplan into the sign-off
configuration (``make bumps``).

Verification
------------

The testbench ``tb/lin_top_tb.sv`` checks every valid output against its own
scoreboard and, for fixed stimulus, against the reference model's vectors. The
tile is tested where it stands in the top.

.. list-table::
   :header-rows: 1

   * - Run or check
     - What it shows
   * - ``workload``
     - one block a cycle, sustained, and the activity for power
   * - ``sweep``
     - a tuning word that changes every cycle, and its latency
   * - ``gaps``, two seeds
     - 30% of blocks dropped, bit-exact, constant latency in blocks
   * - ``bypass``
     - table loading and read-back, a load before the first block, a reload
       with fewer ones, refusals, and the single switch point in its window
   * - ``saturation``
     - both signs and saturation at every rounding
   * - ``core_reset``, ``ring_reset``
     - each reset alone in mid-traffic with signs 11, ``rst_n`` falling
       between ``clk`` edges, and an access at the first edge after each
       reset ends
   * - ``sign_switch``
     - a write that changes the signs and clears bypass
   * - ``clip``
     - a rail sample at every phase and at both rails, 8190 and -8191 without
       a clip, no clip in bypass, and the longest time to a read of 1
   * - ``clip_clear``
     - a clear while clips go on, a clear and a clip in the same core cycle,
       a clear followed by a read, and a write of 0
   * - ``clip_reset``
     - a clear that meets a core reset, three clears that a core reset
       overtakes before the core sees them, each answered by a single
       ``ring_err`` with the flag clear after the reset, each reset alone in
       mid-traffic with the flag set, and an access to ``CLIP`` at the first
       ring edge after each reset ends
   * - SRAM model, every run
     - the enable of each table SRAM changes only at a rising edge of
       ``clk``, on the RTL and on the netlists
   * - ``make reset-check``
     - no unknown control output after each reset, in a four-state simulator
   * - top ``ir`` check (not built yet)
     - each tile loads the top's grid with the power of its own sign-off run,
       and a tile of zero power fails the check
