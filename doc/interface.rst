Interface
=========

Kasolite-LIN takes one block of 16 samples and one tuning word in every cycle of
``clk`` and returns one block of 16 corrected samples. You control it through a
register node on its own 100 MHz clock, ``ring_clk``. This page states what you
see at the ports and registers, cycle by cycle, so that you can verify the block
from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 889 ps (1.125 GHz). Reaches the top and all 16 tiles.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``clk``. It may stop
       between ring transfers. The core and the clip flag keep running
       without it.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous assertion.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The first rising edge of a clock that acts on a
transfer after its reset is released is the third one. For example, when
``rst_n`` rises between two edges of ``clk``, the block presented at the third
rising edge of ``clk`` after it is the first block accepted. Blocks presented at
the first two edges are ignored.

Samples in and out
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Description
   * - ``sample_in``
     - 192
     - west
     - 16 samples, 12-bit two's complement (Q0.11). Phase ``p`` at bits
       ``12p+11:12p``. Phase 0 is the oldest sample.
   * - ``sample_in_valid``
     - 1
     - west
     - The block on ``sample_in`` and the word on ``tune_in`` are valid.
   * - ``tune_in``
     - 16
     - south
     - Tuning word of the block. ``[15:14]`` range, ``[13:8]`` band segment,
       ``[7:0]`` fraction ``u`` (u/256).
   * - ``sample_out``
     - 224
     - east
     - 16 corrected samples, 14-bit two's complement (Q2.11). Phase ``p`` at
       bits ``14p+13:14p``.
   * - ``sample_out_valid``
     - 1
     - east
     - ``sample_out`` holds a new block.

There is no backpressure. Every block presented with ``sample_in_valid`` high at
a rising edge of ``clk`` is accepted, except in reset and in the two edges after
it. ``tune_in`` is taken together with the block and applies to that block only,
so it can change in every cycle.

The block is pipelined in advancing edges. An edge of ``clk`` is advancing when
a valid block was accepted at the edge before it. Every pipeline stage moves
only at advancing edges, so a gap in the input stream stalls the whole pipeline
for its length. The outcome is as follows.

* The valid pattern of ``sample_out_valid`` is the pattern of
  ``sample_in_valid`` delayed by two cycles.
* The result of the ``j``-th accepted block leaves together with the output
  valid of block ``j + 12``. In an unbroken stream the result appears at the
  13th edge after the edge that accepts the block, 14 cycles after the block is
  presented.
* ``sample_out`` changes only at advancing edges. Between valid outputs it holds
  its last value.
* After a core reset, ``sample_out_valid`` stays low until the pipeline has
  advanced 13 times. The first valid output is the result of the first block
  accepted after the reset. ``sample_out`` carries no meaning before it.
* The tuning word of a block reaches the coefficient registers of all 16 tiles
  at the fifth advancing edge after the edge that accepts it. In an unbroken
  stream that is 6 cycles after it is presented.

Each output block is bit-exact to the reference model (see the specification).
For phases 0 to 2 the filters read samples of the previous accepted block. Until
the first advancing edge after a core reset, the previous block reads as zero.

Register ring port
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_req``
     - 1
     - in
     - A transfer is requested. Held high until the node answers.
   * - ``ring_write``
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - ``ring_addr``
     - 8
     - in
     - Register address.
   * - ``ring_wdata``
     - 32
     - in
     - Write data.
   * - ``ring_ack``
     - 1
     - out
     - The transfer completed. High for one ``ring_clk`` cycle.
   * - ``ring_err``
     - 1
     - out
     - The transfer was refused. High for one ``ring_clk`` cycle.
   * - ``ring_rdata``
     - 32
     - out
     - Read data, valid while ``ring_ack`` is high after a read. Zero
       otherwise.

All ring ports are sampled and driven at the rising edge of ``ring_clk``. You
raise ``ring_req`` with ``ring_write``, ``ring_addr`` and ``ring_wdata`` and
keep all four stable until the node raises either ``ring_ack`` or ``ring_err``
for exactly one cycle. The transfer ends at the edge that ends that cycle. At
that edge you either lower ``ring_req`` or present the next transfer. The node
never takes a request at the edge that ends an answer cycle, so a transfer takes
at least two cycles.

The node takes a request at an edge at which ``ring_req`` is high and it is
idle. A register read or write is answered at that same edge, so ``ring_ack``
is high in the cycle after it. A register write takes effect at the edge that
raises ``ring_ack``. A refused transfer changes no register. A request that is
still high when a ring reset ends is taken as a new transfer.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0x1
     - ``[0]`` bypass, ``[1]`` sign of branch 0, ``[2]`` sign of branch 1
   * - 0x01
     - ``STATUS``
     - read
     - none
     - ``[0]`` bypass active in the core, ``[1]`` core in reset. The two
       bits cross on separate synchronizers, so bit 0 can still read 1 for
       one cycle after bit 1 rises. It reads 0 from then on until the reset
       ends. A read shows the core as it was two ``ring_clk`` edges before
       the edge that takes it, or three when a synchronizer stage resolves
       late. This holds right after a ring reset too, because the
       synchronizers keep running through it.
   * - 0x02
     - ``TABLE_ADDR``
     - read, write
     - 0x0
     - ``[7:0]`` table word address, ``[9:8]`` SRAM select (0 to 2)
   * - 0x03
     - ``TABLE_CMD``
     - write
     - --
     - write 1 to write a table word, 2 to read one. Any other 32-bit
       value, including 1 or 2 with a higher bit set, ends with
       ``ring_err``.
   * - 0x04 to 0x07
     - ``TABLE_WDATA0`` to ``TABLE_WDATA3``
     - read, write
     - 0x0
     - write data, register ``i`` holds word bits ``32i+31:32i``
   * - 0x08 to 0x0B
     - ``TABLE_RDATA0`` to ``TABLE_RDATA3``
     - read
     - 0x0
     - data of the last table read, register ``i`` holds bits
       ``32i+31:32i``
   * - 0x0C
     - ``CLIP``
     - read, write
     - 0x0 (core reset)
     - ``[0]`` clip flag, set by a clipped output block. Write 1 to ``[0]``
       to clear it.

Unused bits read as zero and are ignored on write. A read of ``TABLE_CMD``, a
write to ``STATUS`` or ``TABLE_RDATA*``, and any access to an address not listed
end with ``ring_err``.

Bypass and branch signs
~~~~~~~~~~~~~~~~~~~~~~~

While bypass is set, ``sample_out`` carries each input sample unchanged,
sign-extended to 14 bits. When bypass is clear, each block is corrected with the
signs of branches 0 and 1 from ``CONTROL``. A branch sign of 1 subtracts that
branch's square instead of adding it.

A sign can only change while bypass is set, so that the core never sees a sign
change on a block that it corrects. A ``CONTROL`` write works as follows.

.. list-table::
   :header-rows: 1

   * - Bypass before
     - Write
     - Outcome
   * - 1
     - bypass 1, any signs
     - Signs written, answered at the edge that takes the request.
   * - 1
     - bypass 0, signs unchanged
     - Bypass cleared, answered at the edge that takes the request.
   * - 1
     - bypass 0, signs changed
     - Signs written at the edge that takes the request. Bypass is cleared
       and ``ring_ack`` raised one edge later.
   * - 0
     - any bypass, signs unchanged
     - Bypass written, answered at the edge that takes the request.
   * - 0
     - signs changed
     - ``ring_err``. Nothing changes.

A ring reset sets bypass at the first ``ring_clk`` edge after ``ring_rst_n``
falls. It clears both signs at the first edge before which bypass was already
set, so one edge later when bypass was clear, while the internal reset is still
asserted. The core therefore sees bypass set before it sees a sign change.

The core takes bypass and the signs through one two-stage synchronizer for each
bit, and tags each block with them when it enters the SRAM stage. The tags
travel with the block to the tiles' final adders. A change of ``CONTROL`` takes
effect at exactly one block boundary in the output stream. Let ``T`` be the
``ring_clk`` edge that raises ``ring_ack`` for the write, or for a ring reset the
edge that sets bypass. Every block accepted before ``T`` uses the old setting,
and every block accepted at or after the third rising edge of ``clk`` after
``T`` uses the new one. The switch falls at one of the blocks in between. A
``clk`` edge at the same instant as ``T`` counts as after it. The one exception
is a block that is in the SRAM stage during a granted table access, which
leaves bypassed (see below).

Table loading
~~~~~~~~~~~~~

The coefficient table lives in three 256-word SRAMs of 128 bits. You load and
read it one SRAM word at a time while the core is in bypass. Set ``TABLE_ADDR``
and, for a write, ``TABLE_WDATA0`` to ``TABLE_WDATA3``, then write
``TABLE_CMD``. The node answers the ``TABLE_CMD`` write only when the core has
done the access, at the third ``ring_clk`` edge after the edge that takes the
write. A write taken at the first edge after an earlier access of the same kind
has ended waits one edge more for the core's acknowledge of that access to
fall. These counts do not depend on the phase of the two clocks, because the
core's acknowledge reaches the node within one ``ring_clk`` cycle of its
request. After a read, the word is in ``TABLE_RDATA0`` to ``TABLE_RDATA3``. A
table write replaces the whole word.

The core grants a table access only while bypass is active in the core.
Bypass becomes active once the synchronized bypass bit is set, and it ends one
``clk`` cycle after the last granted access once that bit is clear. A
``TABLE_CMD`` write ends with ``ring_err``, and the SRAM is not accessed, when
any of the following holds. In the first two cases the node answers at the edge
that takes the request, as for a register write.

* The select field is 3, or the command is not 1 or 2.
* ``STATUS`` shows the core in reset or bypass not active.
* The core enters reset, or finds bypass not active, before it grants the
  access. If the core enters reset after the grant and before the node
  answers, the access ends with ``ring_ack`` if the node sees the acknowledge
  first, and with ``ring_err`` if it sees the reset first or at the same edge.
  After ``ring_err`` the word may or may not have been written.

Clip flag
~~~~~~~~~

The clip flag tells you that the linearizer has clipped since the flag was last
cleared. A sample is at a rail when it is 8191 or -8192, the two limits of the
14-bit output. Let ``E`` be a ``clk`` edge that raises ``sample_out_valid``
with a block in which any of the 16 samples is at a rail. The flag is set at the
second edge of ``clk`` after ``E`` and stays set until it is cleared or the core
is reset. The first of the two edges registers each sample's compare with the
rails beside the output registers.
Note that a result that lands exactly on a rail without saturating sets the flag
as well, because it can't be told apart at the output. Samples at 8190 or -8191
never set it, and neither does a bypassed block, which carries a 12-bit sample
sign-extended to 14 bits.

The node reads the flag through a two-stage synchronizer. A ``CLIP`` read taken
at the fifth ``ring_clk`` edge after ``E``, or at any later edge, returns 1
unless a clear was answered in between. A read taken earlier may return 0 or 1.
The flag is set 2 ``clk`` cycles (1.8 ns) after ``E``, well inside one 10 ns
``ring_clk`` cycle, so the first synchronizer stage takes it at the first or
second ``ring_clk`` edge after ``E``. The third and fourth edges are the second
stage and the read, and the fifth leaves one edge for a stage that resolves
late.

A ``CLIP`` write with bit 0 set clears the flag. It is carried to the core as a
four-phase request, like a table command, and is answered as follows.

#. The node takes the write and raises its clear request. If the
   acknowledge of the previous clear is still high in the node, the node
   waits, without an answer, until it has fallen.
#. The core sees the request through a two-stage synchronizer. At the third
   rising edge of ``clk`` after the node raises the request, or the fourth
   when the first stage resolves late, the core clears the flag and raises
   its acknowledge.
#. The node sees the acknowledge through a two-stage synchronizer, raises
   ``ring_ack`` at the next edge and lowers the request at that edge.
#. The core lowers its acknowledge once it sees the request low.

The write is answered with the timing of a ``TABLE_CMD`` write (see Table
loading). A read taken after the answer returns the cleared flag, unless a
clipped block has set it again since the core cleared it. A ``CLIP`` write with
bit 0 clear changes nothing and is answered at the edge that takes it. Any
``CLIP`` access taken while ``STATUS`` shows the core in reset ends with
``ring_err`` at that edge. A clear in flight ends with ``ring_err`` when the
node sees the core in reset before it sees the acknowledge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring table access and the pipeline's SRAM read in one cycle
     - The ring access takes the SRAM for that cycle. Every block that is in the
       SRAM stage during a granted access leaves bypassed, whatever its tag.
       Because accesses are granted only while bypass is active, no corrected
       block is affected.
   * - Ring table read and ring table write
     - The node serves one transfer at a time, in the order of the requests. A
       read after a write to the same word returns the new word.
   * - ``CONTROL`` write and a table access
     - One transfer at a time. A table access in flight ends before the node
       takes the ``CONTROL`` write.
   * - Sample block and ``CONTROL`` change
     - One switch point in the window stated above.
   * - A clipped block and a clear in the same ``clk`` cycle
     - Let ``C`` be the edge at which the core takes the clear. A clipped
       block raised at the second edge before ``C`` sets the flag at ``C``,
       and the flag stays set. One raised at the edge before ``C`` sets it at
       the edge after ``C``. Either way the block is never lost, and reads
       after the answer return 1.
   * - A clear while clipped blocks keep arriving
     - The flag is cleared for at most the cycles up to the next clipped
       block, so reads after the answer can return 1 again.
   * - A clear and a core reset
     - The write ends with ``ring_ack`` if the node sees the acknowledge
       first, and with ``ring_err`` if it sees the core in reset first. The
       flag is clear after either answer, unless a clipped block has left
       since the reset ended.
   * - A ``CLIP`` write and a table access
     - One transfer at a time. A table access in flight ends before the node
       takes the ``CLIP`` write, and a clear in flight ends before the node
       takes any other transfer.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What happens
   * - ``rst_n`` alone
     - The core stops accepting blocks and ``sample_out_valid`` falls at the
       next edge. The ring keeps running, and a ``TABLE_CMD`` write during the
       reset ends with ``ring_err``. ``CONTROL`` keeps its value. The
       synchronizers of bypass and signs carry no reset, so the first block
       after the reset is tagged with the ring's current setting. The first
       valid output after the reset is the result of the first block accepted
       after it, with the previous block read as zero. The clip flag and its
       acknowledge are cleared at the first ``clk`` edge of the reset. A
       ``CLIP`` access during the reset ends with ``ring_err``, and so does a
       clear in flight once the node sees the core in reset. Any pulse on
       ``rst_n`` resets the core. The node may miss a pulse shorter than two
       ``ring_clk`` cycles, and ``STATUS`` then never shows it.
   * - ``ring_rst_n`` alone
     - Bypass is set and the signs are cleared as stated above, and all ring
       registers take their reset values. A ring transfer in flight is
       abandoned without an answer. A table write in flight may or may not
       reach the SRAM. The core keeps running. Blocks keep flowing
       and switch to bypass within the window stated above. No ring transfer is
       accepted until the ring reset has ended. The clip flag is kept, and a
       ``CLIP`` read after the reset returns it. A clear in flight is abandoned,
       and the flag may or may not have been cleared. A clear taken in the first
       cycle after the reset waits until the core's acknowledge of the abandoned
       clear has fallen.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``
     - 17
     - Chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``.
   * - ``scan_out``
     - 17
     - Chain outputs, in the same order.

In functional mode hold ``scan_en`` low. Shift runs at 10 ns on both clocks.
ASAP7's scan flop has only an inverted output, so a chain inverts the data
shifted through it when it holds an odd number of flops. The reset
synchronizers are the only flops left out of the chains.

1.25 GHz grade
--------------

Release 2.0 runs ``clk`` at 800 ps (1.25 GHz). Its ports, pins, registers,
latency and behaviour equal release 1.1's as given on this page, and so do
the port budgets in ps (see the specification, 1.25 GHz grade). You can
therefore verify both releases with the same testbench. The scan ports are
the same, but the chains hold the grade's own flops, so a pattern set is
generated from the grade's netlist.
