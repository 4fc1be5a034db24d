Integration notes
=================

``lin_top`` is the hardened linearizer of one digitizer channel. It is a
notched block of 262.496 x 507.303 um in ASAP7 that holds 16 instances of the
hardened tile ``lin_tile``, three ``fakeram_256x128`` SRAMs and the shared
logic. It runs on two clocks, the 889 ps core clock ``clk`` and the 10 ns
register ring clock ``ring_clk``, and it is supplied through bumps on M9. This
page tells you how to place, connect, time, supply, start and test the block.
The function at the ports and registers is specified in :doc:`interface`.

Release 1.2, whose views are in ``release/1.2`` and ``release/lin_tile``,
replaces release 1.1 and is signed off (SIGNOFF PASS at both levels).
It has release 1.1's ports, outline, pins, abstract and function, and its
table SRAMs keep their contents through a core reset that starts at any
instant (:doc:`release_notes`). Release 1.0 (commit 623c079) is
signed off at both levels: ``signoff run --release`` gave SIGNOFF PASS on
``lin_tile`` and on ``lin_top`` in both modes. The figures of the top on this page come from release 1.0's routed
database, unless they name release 1.2, recorded in ``runs/lin_top_closure.rst``, and from its release
run (``signoff run signoff/lin_top.toml --release``, report
``build/signoff/lin_top.release/report.json``). Figures of the tile come from
its release run (``build/signoff/lin_tile.full/report.json``). Figures that
rest on the SRAM's typical-only timing view or on its Liberty power are
estimates. :doc:`release_notes` lists what the release closes and leaves
open.

Views
-----

``make handoff`` writes every view of both levels into ``build/handoff``, from
the databases that the sign-off runs judged, and refuses a database that
differs from the judged one. ``make release`` copies the text views into
``release/``. ``MANIFEST.toml`` lists every file with its level, corner, the
commit of the checkout, the run that wrote it and its SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL``
     - Committed in ``release/``
   * - Layout
     - ``LEVEL.gds``
     - no
   * - Abstract
     - ``LEVEL.lef``
     - yes
   * - Timing model at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - yes
   * - Netlist
     - ``LEVEL.v``
     - no
   * - Parasitics at SS, TT and FF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - no
   * - Constraints of the functional and scan shift modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - yes
   * - M9 bump map (top only)
     - ``lin_top.bumps.toml``
     - no

The GDS of the top has the tiles' layout merged in. The SRAM is an abstract
without layout in the kit, so the three ``fakeram_256x128`` cells in the top's
GDS are empty. You must replace them with the layout of the real macro before
any DRC or LVS at the chip level.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. They are the extraction that the sign-off run timed.

Each SDC stands alone. It needs no file of the sign-off tool and no variable
of a session. Its header names the register whose clock pin each budget
refers to, and gives the mean clock arrival at the registers at every corner.
OpenSTA reads them with the Verilog netlist and SPEF as well as with the
routed database.

Pins
----

Signal pins sit on the edges that the specification gives. Pins on the west
and east edges are on M4 and those on the north and south edges on M5. Every
pin is 0.192 um deep from the edge. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - west
     - ``sample_in[191:0]``, ``sample_in_valid`` between phases 7 and 8
     - M4
     - y 21.2 to 486.1
   * - east, below the notch
     - ``sample_out[223:0]``, ``sample_out_valid`` between phases 7 and 8
     - M4
     - y 20.6 to 317.5
   * - north
     - ``ring_rdata[31:0]``, ``ring_ack``, ``ring_err``, ``ring_rst_n``,
       ``ring_clk``, ``ring_req``, ``ring_write``, ``ring_addr[7:0]``,
       ``ring_wdata[31:0]``, in this order from west to east
     - M5
     - x 72.9 to 185.6
   * - south, centre
     - ``clk`` at x 130.2, ``rst_n`` at x 132.2, ``scan_en`` at x 139.2
     - M5
     -
   * - south, west of centre
     - ``tune_in[15:0]``
     - M5
     - x 83.4 to 122.0
   * - south, both sides
     - ``scan_in[16:0]`` and ``scan_out[16:0]`` in pairs, each chain's
       input beside its output
     - M5
     - x 22.4 to 240.3

``make handoff-check`` holds the abstract and every Liberty view to the RTL's
ports (names, directions and widths), the abstract to the frozen outline and
the pins to their edges and layers. It runs on ``build/handoff`` as it stands.

Clocks and port budgets
-----------------------

``clk`` reaches the top's registers and all 16 tiles through one tree.
``ring_clk`` reaches the ring node only. The two clocks are asynchronous. Every
crossing between them is synchronized or held under a synchronized handshake,
and is bounded in the constraints to one core period with no hold check.

Every port budget counts from the mean clock arrival at the registers, not from
the clock pin. An input budget of ``B`` means that the data may change up to
``B`` ps after the clock edge has reached the registers on average, which is
the mean arrival after the edge at the clock pin. The table gives the mean
arrival from each level's sign-off run (``lin_top.release``, ``lin_tile.full``),
which the stand-alone SDCs repeat in their headers, and the insertion delay
range from each Liberty view (``min_clock_tree_path`` to
``max_clock_tree_path``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean arrival SS, TT, FF (ps)
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
   * - ``clk``, top
     - 889 ps functional, 10 ns in scan shift
     - 471.8, 365.8, 305.9
     - 436.9 to 573.5
     - 340.1 to 450.6
     - 285.1 to 382.2
   * - ``ring_clk``, top
     - 10 ns
     - 185.5, 148.3, 129.3
     - 151.6 to 243.8
     - 117.7 to 207.7
     - 100.5 to 188.9
   * - ``clk``, tile
     - 889 ps functional, 10 ns in scan shift
     - 187.1, 137.3, 110.4
     - 154.3 to 196.1
     - 116.1 to 147.5
     - 92.8 to 121.7

At the block's ``clk`` pin the budgets therefore come to the windows below,
in ps after the clock edge at the pin. An input must be stable from the edge
of the window until the mean arrival of the next edge, and an output changes
no earlier than the mean arrival and is valid by the time given. Take the
windows of the corner that you time.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Input valid by, SS / TT / FF
     - Input held until, SS / TT / FF
     - Output valid by, SS / TT / FF
   * - Samples in (``sample_in``, ``sample_in_valid``)
     - 356 ps, hold 0
     - 827.8 / 721.8 / 661.9
     - 471.8 / 365.8 / 305.9
     -
   * - Tuning word (``tune_in``)
     - 489 ps, hold 0
     - 960.8 / 854.8 / 794.9
     - 471.8 / 365.8 / 305.9
     -
   * - Samples out (``sample_out``, ``sample_out_valid``)
     - 444 ps, hold 0
     -
     -
     - 916.8 / 810.8 / 750.9
   * - Core scan chains 0 to 15, functional mode
     - as samples in and out
     - as samples in
     - as samples in
     - as samples out
   * - Ring ports and ring scan chain 16
     - 4 ns in and out on ``ring_clk``, hold 0
     - 4185.5 / 4148.3 / 4129.3
     - 185.5 / 148.3 / 129.3
     - 6185.5 / 6148.3 / 6129.3
   * - Every port in scan shift
     - 4 ns in and out on the port's clock, hold 0
     - mean arrival + 4000
     - mean arrival
     - mean arrival + 6000

At SS the tuning word may arrive after the next edge at the pin, because the
insertion delay of the block is longer than the rest of the cycle.
``scan_en`` has no functional budget. Hold it low in the functional mode, where
the sign-off constraints fix it at 0. ``rst_n`` and ``ring_rst_n`` are
asynchronous at assertion. Each is bounded to one cycle of its own clock
(889 ps and 10 ns) up to the two flops of its synchronizer, with no hold check
there. Any other path from a reset port is timed as an input of its clock, and
in release 1.2 there is none. The constraints of releases 1.0 and 1.1 gave the
bound and dropped the hold check on every path from the port.

The Liberty views carry the block's port timing at each corner.
``make handoff-check`` holds each view's setup, hold and clock-to-output arcs to
the budgets above. Its Liberty checks passed at every corner on the top's views
of commit 623c079, with the worst margins below.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Input setup, ``clk``
     - +112.7 ps (``tune_in[13]``)
     - +204.3 ps (``tune_in[13]``)
     - +250.3 ps (``tune_in[12]``)
   * - Input hold, ``clk``
     - +128.8 ps (``scan_in[5]``)
     - +85.1 ps (``scan_in[5]``)
     - +62.2 ps (``scan_in[5]``)
   * - Output, ``clk``
     - +29.1 ps (``scan_out[11]``)
     - +121.8 ps (``scan_out[11]``)
     - +177.7 ps (``scan_out[11]``)

The check adds the mean arrival to each arc without on-chip variation. Timed
flat with the stand-alone SDC, as sign-off times them, the same ports can show
less margin. At SS, OpenSTA with the netlist, the sign-off SPEF and
``lin_top.func.sdc`` gives ``tune_in[13]`` +42.4 ps of setup slack where the
view gives +112.7 ps, and ``sample_out[79]`` +43.0 ps where the view gives a
margin of +34.1 ps. The worst output of the views, ``scan_out[11]``, has a
slack of +32.8 ps flat. Time the interface ports flat if you need the last few
picoseconds. Each output arc of the views has a single table, so the views give
no separate early clock-to-output for an output hold check.

Notch and keep-outs
-------------------

The northeast corner is notched out for the channel's trigger block. The notch
is 65.624 um wide and 169.101 um high and starts at x = 196.872 um and
y = 338.202 um. The abstract is the bounding box, and its obstructions cover
the block's body on every layer from M1 to M9 and leave the notch free on all
of them. You can place the trigger block in the notch and route to it there.
ASAP7's technology LEF has no overlap layer, so tell your placer that the
notch may hold another block.

Keep your own wiring off the block's body on every layer. The top routes its
signals on M2 to M7, and M8 and M9 over the body carry its own grid. Inside,
the tiles sit on a grid of 4 columns and 5 rows with 10 um channels, and the
SRAMs stand in the centre row with 2 um halos. No cell of the top is placed in
the notch.

Supplies and power
------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from M1 and
M2 rails through M5, M6 and M7 straps to M8 and M9 straps that carry power
only. M8 and M9 straps are 1.6 um wide at a pitch of 21.6 um, and the M9 straps
are the supply pins of the abstract (12 a net, the 3 easternmost of each net
stopping at the notch). The bumps are 16 um square on a 43.2 um grid for each
net, with the VSS grid offset by half a pitch each way. There are 64 VDD and 51
VSS bumps, and each is centred on an M9 strap of its net. The bump map is
``build/handoff/lin_top/lin_top.bumps.toml``, written by ``make bumps`` from the
floorplan.

Power at the sustained workload, one block a cycle, is computed on the
databases, parasitics and activity of the sign-off runs ``lin_tile.full`` and
``lin_top.release``. The TT figures are those of sign-off's power check, and the
SS and FF figures come from ``make power-corners``, which repeats that check at
the other two corners. Each tile counts in the top with its own figure at the
same corner, and each SRAM with its Liberty power and the 5 mW that the
sign-off configuration adds. The SRAM's power model is typical only, so the
top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - Run
   * - ``lin_tile``, one instance
     - 5.05 mW
     - 6.13 mW
     - 8.12 mW
     - ``lin_tile.full``
   * - ``lin_top``, whole block
     - 119.5 mW, of which 95.7 mW in the tiles and SRAMs
     - 140.1 mW, of which 113.1 mW in the tiles and SRAMs
     - 177.2 mW, of which 144.9 mW in the tiles and SRAMs
     - ``lin_top.release``

The 3% static IR-drop limit is shared out as 1% inside the tile and 2% in the
top, from the bumps to the tiles' pins, because the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Static drop
     - Limit
     - Run
   * - ``lin_tile``
     - worse of VDD and VSS
     - 0.318% (2.2 mV)
     - 1%
     - ``lin_tile.full``
   * - ``lin_top``
     - VDD
     - 1.24% (8.7 mV)
     - 2%
     - ``lin_top.release``
   * - ``lin_top``
     - VSS
     - 1.05% (7.4 mV)
     - 2%
     - ``lin_top.release``

Resets and start-up
-------------------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released through a two-stage synchronizer in their own
domain, so each clock must run for the release to take effect. The first edge
that acts on a transfer after a release is the third one. A reset of one domain
alone leaves the other running, as :doc:`interface` states.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What it does
   * - ``rst_n``
     - ``clk``
     - Stops accepting blocks, drops ``sample_out_valid``, refuses table
       accesses. ``CONTROL`` keeps its value, and the table SRAMs keep
       their contents, whenever ``rst_n`` falls.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Sets bypass, then clears both signs, and resets every ring register.
       Blocks keep flowing and switch to bypass.

Start the block as follows.

1. Run both clocks, and assert ``rst_n`` and ``ring_rst_n`` together.
2. Release both. From the third edge of each clock the block accepts blocks
   and ring transfers. It starts in bypass, so ``sample_out`` carries the input
   samples.
3. Load the coefficient table as below, then write the branch signs while
   bypass is still set.
4. Clear bypass. Correction starts within the switch window below.

Register ring and table load
----------------------------

The ring node is a request and acknowledge register port on ``ring_clk``. Its
transfers and field behaviour are specified in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Use
   * - 0x00
     - ``CONTROL``
     - read, write
     - bypass (bit 0, set at reset), signs of branches 0 and 1 (bits 1 and 2)
   * - 0x01
     - ``STATUS``
     - read
     - bypass active in the core (bit 0), core in reset (bit 1)
   * - 0x02
     - ``TABLE_ADDR``
     - read, write
     - table word address (bits 7 to 0), SRAM select 0 to 2 (bits 9 and 8)
   * - 0x03
     - ``TABLE_CMD``
     - write
     - 1 writes a table word, 2 reads one
   * - 0x04 to 0x07
     - ``TABLE_WDATA0`` to ``TABLE_WDATA3``
     - read, write
     - 128-bit write data, 32 bits each
   * - 0x08 to 0x0B
     - ``TABLE_RDATA0`` to ``TABLE_RDATA3``
     - read
     - 128-bit data of the last table read
   * - 0x0C
     - ``CLIP``
     - read, write
     - clip flag (bit 0), write 1 to clear it (release 1.1)

The table has 256 words of 384 bits, one for each range and band segment,
split over the three SRAMs (SRAM 0 holds bits 127 to 0). Load it in bypass.

1. Bypass. Write ``CONTROL`` with bit 0 set, or rely on the ring reset. Read
   ``STATUS`` until bit 0 is 1 and bit 1 is 0.
2. Load. For each SRAM and word, write ``TABLE_ADDR``, then ``TABLE_WDATA0`` to
   ``TABLE_WDATA3``, then ``TABLE_CMD`` = 1. The node answers the
   ``TABLE_CMD`` write once the core has written the word, at the edge given
   in :doc:`interface` (Table loading). A read (``TABLE_CMD`` = 2, then
   ``TABLE_RDATA0`` to ``TABLE_RDATA3``) checks a word. After ``ring_err``,
   write the word again, because it may or may not have been written.
3. Release. Write the signs with bypass still set, then write ``CONTROL`` with
   bit 0 clear. A write that changes the signs and clears bypass together
   writes the signs first and clears bypass one ``ring_clk`` edge later.

A change of bypass takes effect at exactly one block boundary. Let ``T`` be
the ``ring_clk`` edge that raises ``ring_ack`` for the ``CONTROL`` write. Every
block accepted before ``T`` uses the old setting, every block accepted at or
after the third rising edge of ``clk`` after ``T`` uses the new one, and the
switch falls at one of the blocks in between.

Clip flag
~~~~~~~~~

``CLIP``, added in release 1.1, lets your firmware flag an overrange sweep.
Use the views of ``release/1.2``, which has it too (see :doc:`release_notes`).
The block of release 1.0 answers an access to 0x0C with ``ring_err``.
The flag is set by any valid output block with a sample at 8191 or -8192, and
stays set until you clear it or the core is reset. A result that lands
exactly on a rail without saturating sets it too.

* Poll ``CLIP`` at the end of a sweep. A read taken at the fifth ``ring_clk``
  edge after the last block of the sweep left ``sample_out``, or later, sees
  every clip of the sweep.
* Clear it by writing ``CLIP`` = 1 before the next sweep. The node answers
  once the core has cleared the flag, with the timing of a table access given
  in :doc:`interface` (Table loading), and a read after the answer returns 0
  unless a block has clipped since. Since the compare is registered a cycle
  ahead of the flag, a clipped block that left ``sample_out`` up to two ``clk``
  edges before the core took the clear counts as one since.
* A ``CLIP`` access while ``STATUS`` shows the core in reset ends with
  ``ring_err``. Read ``STATUS`` and try again once the reset has ended.

The flag and the clear's request and acknowledge cross between ``clk`` and
``ring_clk`` on two-stage synchronizers. They are timed as the release's other
crossings, with a maximum delay of one core period in each direction and no
hold check, so the constraints need no change for them.

Latency and stalls
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Throughput
     - one block a cycle (1.0 measured)
     - bench run ``workload``
   * - Sample latency, unbroken stream
     - 14 cycles from presenting a block to its result
     - specification, bench scoreboard
   * - Tuning word to the coefficients of every tile
     - 6 cycles in an unbroken stream (limit 8)
     - bench run ``sweep``
   * - Output valid pattern
     - ``sample_in_valid`` delayed by 2 cycles
     - bench runs ``gaps``

The stream has no backpressure. A cycle without ``sample_in_valid`` stalls the
whole pipeline of the top and all 16 tiles for one cycle, so the latency is
constant in blocks. The result of the ``j``-th accepted block leaves with the
output valid of block ``j + 12``, and ``sample_out`` holds its last value
between valid outputs. A gap also delays the tuning word by its length.

Scan
----

Scan is full at both levels. The tiles' 4 chains are stitched into the top's
16 core chains. Chain 16 holds the ring node's flops and shifts on
``ring_clk``. The reset synchronizers are the only flops left out. ASAP7's
scan flop has only an inverted output, so a chain with an odd number of flops
inverts the data shifted through it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inverting
   * - 0 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 1275
     - yes
   * - 5, 10, 15
     - ``clk``
     - 1276
     - no
   * - 16
     - ``ring_clk``
     - 452
     - no
   * - tile chains 0 and 2 (inside the top's chains)
     - ``clk``
     - 279
     - yes
   * - tile chains 1 and 3
     - ``clk``
     - 280
     - no

To shift, hold ``rst_n`` and ``ring_rst_n`` high and ``scan_en`` high, and run
both clocks at 10 ns. ``scan_en`` also opens every clock gate. The test ports
have 4 ns budgets in the shift mode. ``make scan-shift`` flushed every chain of
both routed netlists this way, with inputs driven at the falling edge, and
measured the lengths above.

Surviving mutants
-----------------

Two mutants survive the testbench of release 1.0, because no input can make
them change an output. The patched testbench of releases 1.1 and 1.2 leaves
the first of them and one in the clip clear, which no input that keeps to the
ring protocol can show.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no output changes
   * - ``lin_top``
     - bit 0 of one interpolator sum inverted without a carry
     - the rounding shift drops that bit
   * - ``lin_tile``
     - a low filter saturation returns -8128 instead of -8192
     - every filter output at or below -8128 already saturates its square to
       8191 and its cube to -8192
   * - ``lin_top``, releases 1.1 and 1.2
     - ``clear_failed`` in the ring node stuck at 0, as sign-off draws it.
       Synthesis folds the ``ring_ack`` term's ``!clear_failed`` into the
       synchronized core reset, so the mutant drops only the clear's own
       ``ring_err`` term, when a core reset overtakes the clear
     - the master holds its ``CLIP`` write until the answer, so the node takes
       it again at the edge that ends the clear and refuses it with
       ``ring_err``. Only a master that drops ``ring_req`` during a clear,
       which the protocol forbids, would see a difference. The ``clip_reset``
       run checks that sequence, and it fails the same signal stuck at 0 in
       the source, which would also raise ``ring_ack``

The reset of the registered valid flag in ``lin_clip`` was not drawn as a
mutant. Removed, it would change no output either: a core reset lasts at
least two ``clk`` edges behind its synchronizer, ``sample_out_valid`` is low
from the first of them, and the flag is held clear throughout.

Open items
----------

For release 1.2, sign-off leaves nothing open at either level. Flat timing
meets setup at SS and hold at FF at every tile (+10.1 ps setup inside the
top, +13.7 ps at tile 3's ``advance``, +7.9 ps hold), and the core skew is
59.2 ps at SS and 37.4 ps at FF. For release 1.0, sign-off leaves nothing open at either
level. Flat timing meets setup at SS and hold at FF at every tile (worst
+11.2 ps setup inside the tiles, +14.7 ps on a tile input, +3.5 ps hold), and
the core skew across the hierarchy is 74.5 ps at SS and 49.2 ps at FF, within
its 100 ps (``make flat-timing``, ``make clock-skew``). On the ECO database
of release 1.1, flat timing meets them too (+11.2 ps setup, +6.2 ps hold),
and the core skew is 71.7 ps at SS and 47.5 ps at FF (``make eco-checks``).
The items below are limits of the hand-off rather than misses.

.. list-table::
   :header-rows: 1

   * - Item
     - What stands
   * - SRAM views
     - ``fakeram_256x128`` has no layout and a typical timing view only. The
       GDS holds its abstract, its delays carry 10% each way, and its power is
       the Liberty figure at every corner.
   * - Tile inputs timed on the views
     - Flat timing read one tile input 37.6 ps worse than the top's timing on
       the tiles' views. The top's timing ECO aims at 45 ps of setup margin
       on the paths into the tiles for it, and reached 29.2 ps on release
       1.2, where every cell of those paths is already LVT. Flat timing meets
       them there with +13.7 ps. Time a changed top flat.
   * - Late changes
     - The layout holds no spare cells, so no release can take a
       metal-only change. A late functional change costs a placement ECO, in
       which new cells are placed in free sites beside the logic they serve
       and their nets are routed again.
   * - Rebuild in one go
     - ``make signoff`` builds release 1.2 and the grade, and has not yet
       run in one go. From a clean checkout of commit 7b9cddf it rebuilt
       releases 1.0 and 1.1 with their figures and route checksum, and every
       step passed, in 5 h 4 min. See :doc:`release_notes`.

1.25 GHz grade
--------------

Release 2.0 runs ``clk`` at 800 ps and keeps the outline, pins, abstracts,
ports and port budgets in ps of release 1.1, so the chip's floorplan,
routing and port constraints do not change. At 800 ps the budgets leave
417 ps from a sample input port to its register, 284 ps from a
tuning-word port and 329 ps from an output register to its port. Flat
timing of the grade's top with release 1.2's patches meets them with
+7.9 ps at ``tune_in[9]`` as the least. The tile draws 7.741 mW at TT at the sustained workload, against
6.130 mW in release 1.0, and the SRAMs are taken at 5.6 mW each for IR
drop. Release 2.0 is not signed off; its open items are listed in
:doc:`release_notes`. Its Liberty views and stand-alone SDCs are in
``release/2.0`` and carry the grade's timing.
