ACE arithmetic encoder specification
====================================

Overview
--------

``ace`` is an adaptive binary arithmetic encoder for the compression offload chip. A lane takes one byte per cycle of
a block from a 64-bit AXI4-Stream input and codes it as eight binary decisions, one for each level of the byte tree.
Each level has its own coder and its own output substream, so a block leaves as eight substreams on a 64-bit
AXI4-Stream output. The context order of each lane is set over AXI4-Lite.

The parameter ``LANES`` selects one or two lanes. The block is built with one lane, because two lanes synthesized to
far more cells than the block may hold (section Size). Two lanes remain a legal build, and the rules below that
concern a second lane apply to it.

The block is implemented flat, as one level named ``ace``, on ASAP7.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C
   * - Configuration clock ``cfg_clk``
     - 450 MHz (2.222 ns), same source, synchronous
   * - Lanes
     - parameter ``LANES``, 1 or 2, built with 1
   * - Input rate
     - one byte per cycle per lane, 900.1 MB/s with one lane
   * - Substreams
     - 8 per lane, one per tree level
   * - Model storage
     - levels 0 to 3 in flops, levels 4 to 7 in four register-file macros per lane

Arithmetic
----------

The C reference model defines the arithmetic, and the RTL matches it bit for bit. Every level of every lane runs the
same coder on its own state.

Coder state and decision
~~~~~~~~~~~~~~~~~~~~~~~~

A coder holds a 9-bit ``range`` and a 9-bit ``low``. Every node of the tree holds ``p``, a 12-bit probability that
the node's bit is 0. A decision codes bit ``x`` at a node with probability ``p``:

.. code-block:: text

   p5    = max(p[11:7], 1)
   bound = range[8:5] * p5

   x = 0:  range = bound
           p     = p + ((4096 - p) >> 5)
   x = 1:  low   = low + bound
           range = range - bound
           p     = p - (p >> 5)

The clamp on ``p5`` matters because ``p`` can fall to 31, whose top five bits are zero. Since ``range[8]`` is 1
between decisions, ``bound`` lies between 8 and 465 and is always below ``range``. The addition can carry out of bit
8 of ``low``. That carry is a single bit and is added to the bits already emitted.

After the decision the coder renormalizes in the same cycle. It shifts ``range`` left until ``range[8]`` is 1 and
shifts ``low`` left by the same count. The new range is at least 8, so the shift is 0 to 5 places. The bits shifted
out of ``low[8]`` are appended to the substream, first bit first. Note that the carry of a decision applies before
the bits that the same decision shifts out.

The following bounds hold and are asserted in the C model:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - ``bound``
     - 8 to 465, below ``range``
   * - renormalization shift
     - 0 to 5 places, so at most 5 bits per decision
   * - ``p`` after any update
     - 31 to 4065
   * - carry
     - 1 bit

Block start and flush
~~~~~~~~~~~~~~~~~~~~~

At the first byte of a block every node of every level is 2048, and every coder starts with ``range`` = 511, ``low``
= 0, an empty partial byte, an empty cache and a pending count of 0.

After the block's last decision the coder flushes. It appends the nine bits of ``low`` (``low[8]`` first), then zero
bits up to the next byte boundary, and finally releases its cache and its pending bytes. An empty block therefore
gives two 0x00 bytes on each of its eight substreams.

Byte output and carry resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The substream is the emitted bit sequence with every carry applied, where a carry adds one to the binary number formed
by all bits emitted so far. It is cut into bytes, the first bit in the MSB of the first byte. The C model may compute
this in any way. The hardware uses the usual range coder scheme with a partial byte, a one-byte cache and a 16-bit
count of pending 0xFF bytes:

.. list-table::
   :header-rows: 1

   * - Event
     - Cache empty
     - Cache full
   * - byte B other than 0xFF completed
     - B becomes the cache
     - release the cache and the pending 0xFF bytes, B becomes the cache
   * - 0xFF completed
     - 0xFF becomes the cache
     - pending count + 1
   * - carry out of the partial byte
     - cannot occur
     - release cache + 1 and the pending bytes as 0x00, the cache becomes empty
   * - settled decision, after the byte it completes
     - nothing
     - release the cache and the pending 0xFF bytes, the cache becomes empty
   * - end of flush
     - cannot occur
     - release the cache and the pending 0xFF bytes

A carry into a partial byte that holds a 0 bit is absorbed there. A partial byte that is all ones, or holds no bits
yet, passes the carry out and its bits become 0. A decision never increases ``low + range``, so
the coded interval stays inside the one the block started with. A carry therefore never ripples past the start of a
block's substream, and a carry out of the partial byte always finds a full cache below 0xFF. The pending count is
nonzero only while the cache is full.

A decision is settled when it leaves ``low + range`` at 512 or less. Every later interval lies inside the current
one, so no later carry can pass into the partial byte, and the cache and its pending bytes are final. The packer
releases them at once, unless the same decision already releases a record or is the block's last, whose flush
releases them anyway. The release changes when bytes leave, never their values. A level whose bit stays 1 (every
level of a block of 0xFF bytes, levels 1 and 2 of lowercase letters) keeps the top of its interval on the carry
boundary, ``low + range`` = 512, so its 0xFF bytes leave as they are completed. A pending run grows only while the
interval straddles the boundary (``low`` < 512 < ``low + range``) and every completed byte is 0xFF.

A release is one byte followed by a run of N equal bytes (0xFF or 0x00). Each coder queues its releases as records
{first byte, run byte, run length} and drains them into staging while coding continues, the first byte in one cycle
and the run at up to eight bytes per cycle (section Release queues).

The pending count needs 16 bits. A block holds at most 65,536 bytes, so a coder makes at most 65,536 decisions and
emits at most 5 x 65,536 = 327,680 bits, which is 40,960 bytes. With the 9 flush bits and the padding a substream has
at most 40,962 bytes. At least one of them sits in the cache while the others are pending, so the count stays below
40,962, which is under 65,535.

Decoder
~~~~~~~

The C model also contains a reference decoder. It mirrors the encoder with a 9-bit code window and needs the block
length n. The model's self-test decodes everything it encodes. The hardware has no decoder.

Byte tree and contexts
----------------------

We keep the byte-tree split and the per-level coders of Mahapatra and Singh, "An FPGA-Based Implementation of
Multi-Alphabet Arithmetic Coding", IEEE Transactions on Circuits and Systems I, 2007, sections III and IV. The counts
and divides of that scheme are replaced by the shift-adapted probabilities above.

Byte ``b`` = b7..b0 is coded MSB first. Level L (0 to 7) codes bit ``b[7-L]`` at the node

.. code-block:: text

   node = {ctx[1:0], b[7:8-L]}        (level 0: node = ctx)

so level L has 4 << L nodes. In order-0 mode ``ctx`` is 0. In order-1 mode ``ctx`` is bits 7:6 of the previous byte of
the same block, and 0 for the first byte of a block. The context does not cross a block boundary.

.. list-table::
   :header-rows: 1

   * - Level
     - Bit coded
     - Nodes
     - Storage
   * - 0
     - b7
     - 4
     - flops
   * - 1
     - b6
     - 8
     - flops
   * - 2
     - b5
     - 16
     - flops
   * - 3
     - b4
     - 32
     - flops
   * - 4
     - b3
     - 64
     - ``fakeregfile_32x46``, 32 words x 2 slots
   * - 5
     - b2
     - 128
     - ``fakeregfile_64x64``, 64 words x 2 slots
   * - 6
     - b1
     - 256
     - ``fakeregfile_64x64``, 64 words x 4 slots
   * - 7
     - b0
     - 512
     - ``fakeregfile_128x64``, 128 words x 4 slots

Levels 0 to 3 hold 60 nodes x 12 bits in flops. For the macro levels, ``word = node >> log2(slots)`` and ``slot = node
& (slots - 1)``, and slot s occupies bits [12s+11:12s] of the word. Whole words are written with the mask all ones,
and unused bits are written as 0.

Lane
----

A lane contains these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - feed
     - four-beat FIFO, byte picker, block length and split, context, first and last flags
   * - levels 0-3
     - node flops, coder
   * - levels 4-7
     - macro through the ``ace_ram`` wrapper, a fresh bit per word, read data register, forwarding registers W1 to
       W3, coder
   * - packer x8
     - partial byte, cache, pending count, release queue, flush
   * - staging x8
     - eight-byte assembly register and one-beat buffer per substream
   * - lane merge
     - round-robin pick among the eight substreams' full or final beats

Pipeline
~~~~~~~~

All eight levels of a lane move in lockstep through one pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F
     - token from the feed (a byte, or a byteless end-of-block token)
   * - A
     - node address per level. The macro samples the read address at the end of A, and the word's fresh bit is
       sampled with it.
   * - R
     - macro read data, registered at the end of R with the pipelined fresh bit
   * - C
     - pick the word, code the bit, update ``p``, put the slot into the word
   * - W1
     - word written to its macro at the end of W1, fresh bit set
   * - W2, W3
     - word held for forwarding only

In C a level 4-7 unit picks the newest of W1, W2 and W3 whose block tag equals the tag of the byte in C and whose word
address matches. If none matches it takes the R word when its fresh bit is set, and otherwise 2048 in every slot.
The forwarding selects are compared one stage early, at R against C, W1 and W2, and registered as one-hot selects
for C.

Three forwarding registers cover every case. A byte's write lands at the end of its W1. The byte one cycle behind
reads the word before the write and meets the producer in W1, the byte two cycles behind meets it in W2, and the
byte three cycles behind reads at the same edge as the write and meets it in W3. A read at the same edge as a write
of the same word returns undefined data, so that case must be forwarded. Later bytes read the written word.

Levels 0 to 3 read their node flops in C and update them at the end of C, so they need no forwarding.

Every stage carries a valid bit and a 3-bit block tag. At most six blocks are in flight between A and W3, so the
eight tag values never alias.

The decision loop of each level must close in one period, with no multicycle or false path. It runs from the W1 word
register (or a level 0-3 node flop) through the forwarding mux, ``p5``, ``bound``, the subtract and select, and the
renormalizing shift back to ``range`` and ``low``, and through the ``p`` update back to the word. The decision bit is
known from registers at the start of C, and the carry and the shifted-out bits reach the packer in the next cycle,
outside the loop.

Block change without a gap
~~~~~~~~~~~~~~~~~~~~~~~~~~

Blocks follow each other with no idle cycle. The rules below keep the old block's state away from the new one.

- Every fresh bit is cleared when a block's first byte enters A. A clear wins over a set at the same edge.
- A fresh bit is set at the end of W1 only when W1's tag equals the tag of the newest byte that entered A. The old
  block's bytes in W1 therefore never mark a word fresh after the clear.
- A word is forwarded only from a producer whose tag equals the consumer's own tag.
- At the first byte of a block in C every node reads 2048, and the level 0-3 flops are reloaded (2048 in every node
  except the one the byte updates).
- Each coder hands its final state to its flush logic and starts the new block at once. The flush bytes enter
  staging ahead of the new block's bytes.

Bubbles and stalls
~~~~~~~~~~~~~~~~~~

When the feed is empty an invalid slot advances through the stages, so the tail of a block always reaches C and its
flush. An invalid stage neither codes, writes, forwards nor sets a fresh bit.

The lane stalls only for output backpressure and for a release queue that could overflow. The stall is decided from
registers one cycle ahead. During a stall every stage holds, the read port repeats the address of the byte in R, and
no write happens. The read data registered at the release edge therefore still belongs to the byte in R. Writes
happen only on an advancing edge.

Release queues
~~~~~~~~~~~~~~

A release of a pending run does not stall the lane by itself. Each packer puts its release records into a queue of six
records. A record is a first byte and a run of 0xFF or 0x00 bytes. A decision pushes at most one record, for a carry,
for a completed byte other than 0xFF, or for a settled interval (section Byte output and carry resolution). A flush
pushes two records at once, the tail record (the cached byte and its pending run) and the closing record with the two
flush bytes.

The drain takes the head record off the queue when its first byte enters the substream's assembly register. Its run
then waits in the drain registers and fills the rest of the assembly beat in one cycle, as a mask of byte lanes, so a
run leaves at up to eight bytes per cycle. A run also closes its beat in the cycle in which the lane merge takes the
buffered one, so one substream can send a beat in every cycle. Single bytes wait for an empty beat buffer, which
keeps the merge's handshake off the queue pop and the stall request. A coder completes at most one byte per cycle (at
most 5 bits per decision), so the queue fills only while a long run drains and more records arrive behind it.

The lane stalls when the queue could overflow on the next edge, with room kept for two records while a flush is on its
way. Stalls were counted with the cycle model of the release queues, drains, staging and lane merge in
``tests/queue_model``, which releases settled runs as the packer does and reproduces the RTL's stall on the straddle
stream of one lane cycle for cycle (32 cycles at level 0, run r37).

.. list-table::
   :header-rows: 1

   * - Stream
     - Stall cycles
     - Longest run in a record, in a flush tail
   * - bench workload, 42,512 bytes, both lanes
     - 0
     - 1, 0 bytes
   * - uniformly random bytes in 2,048-byte blocks, 48 MB, both lanes
     - 0
     - 3, 2 bytes
   * - text-like blocks of 256 to 4,096 bytes, 48 MB, both lanes
     - 0
     - 2, 2 bytes
   * - a head block of 65,536 lowercase letters, 65,536 DNA bases, or 16,384 or 65,536 bytes of 0xFF, then four
       blocks of 2,048 random bytes, one lane or both lanes
     - 0
     - 2, 1 bytes
   * - 16,384 bytes chosen to keep every level across a carry boundary, then four blocks of 2,048 random bytes, one
       lane
     - 32
     - 87, 368 bytes
   * - the same on both lanes at once
     - 198 (both lanes)
     - 87, 368 bytes
   * - a head block of 65,536 bytes of float32 1.0, then four blocks of 2,048 random bytes, one lane, both lanes
     - 735, 3,008 (both lanes)
     - 8, 6,108 bytes
   * - the same with one RGB colour (0x33, 0x99, 0xCC)
     - 424, 1,766
     - 2, 678 bytes
   * - the same with 0x00 and 0xFF alternating
     - 405, 1,706
     - 2, 509 bytes
   * - the same with UTF-16LE lowercase letters
     - 34, 204
     - 2, 508 bytes

A run grows only while the level's interval straddles the carry boundary and every byte it completes is 0xFF. Random
bytes, text-like blocks, DNA bases and blocks of 0xFF bytes leave the boundary within a few bytes. Periodic data can
hold a level on it for the whole block, because the level's bits repeat with a short period, its probabilities adapt
to that period, and its interval then cycles through a few states that all straddle the boundary. Bytes chosen
against the coder's state do the same (level 0 straddles on 16,338 of the 16,384 head bytes above). The run then
leaves at the flush while the next block's records on that level arrive behind it. With one run of n bytes on one
level and random data behind it, one lane does not stall up to n = 256 and stalls about (n - 280) / 8 cycles beyond
(990 cycles for 8,185 bytes). With such runs on both lanes at once each gets half of the output, and the lanes stall
from n = 128 (11 cycles, and 4,039 for 8,185 bytes, both lanes together). These stalls miss the rate of one byte per
cycle (ACE encoder interface, section Throughput). The RTL loses the same cycles as the model on every head block of
the table (run r38).

A deeper queue does not remove them at any size that the staging can hold. A run leaves at eight bytes per cycle at
best, through the output that all substreams of both lanes share, and the coder behind it keeps coding, so the
records that must wait grow with the run. With queues as deep as the model allows no lane stalls, and the records
that wait on one level then peak at:

.. list-table::
   :header-rows: 1

   * - Head block, then four blocks of 2,048 random bytes
     - One lane
     - Both lanes, each lane
   * - 65,536 bytes of float32 1.0 (level 2)
     - 110
     - 251
   * - 65,536 bytes of one RGB colour (levels 2 to 7)
     - 64
     - 137
   * - 65,536 bytes of 0x00 and 0xFF alternating (levels 1 to 7)
     - 57
     - 116
   * - 65,536 UTF-16LE lowercase letters (level 2)
     - 10
     - 22
   * - 16,384 bytes chosen against the coder's state (level 0)
     - 10
     - 22

A record holds 26 bits, so a queue of 251 records on each of the sixteen coders would take about 104,000 flops, more
than all the cells of ``ace2``, and a block can build runs up to the 40,962 bytes of a substream (section Byte output
and carry resolution). The coded bytes, the 64-bit output that all substreams share and the block order of each
substream are fixed, so these stalls stay as a listed miss. The peaks come from ``tests/queue_model`` (run r38).


Staging and lane merge
~~~~~~~~~~~~~~~~~~~~~~

Each substream has an eight-byte assembly register and a one-beat buffer. A beat is offered when it is full or when
it is the last beat of the substream for the block. The staging keeps block order per substream and marks the last
beat. The lane merge picks round robin among the eight substreams' offered beats, one beat per cycle.

Input stage and feed
--------------------

The input stage sits below the middle of the north edge. A two-entry skid buffer takes s_axis, and
``s_axis_tready`` comes from a register, because a combinational path from TDEST to TREADY would have only 111 ps
(1,111 - 500 - 500). The skid buffer routes each beat by TDEST to its lane's four-beat FIFO. A beat whose lane FIFO
is full holds the port.

The input stage tracks an open block per lane. It samples the lane's CTRL order bit when it accepts the beat that
carries a block's first kept byte, or the block's byteless TLAST beat, and the bit travels with the beat through the
skid buffer and the FIFO.

The feed picks one kept byte per cycle across beats and blocks, in byte order within a beat. It counts the bytes of
the block, computes the context, and marks the first and last token of each block. When the beat behind the head in
the FIFO has TKEEP = 0 and TLAST, the head's last byte closes the block and both beats leave the FIFO together, so
that beat costs no cycle. This also absorbs such a beat behind a block closed at its 65,536th byte. A TKEEP = 0 TLAST
beat that reaches the head alone (an empty block, or a beat that arrived after the block's last byte was picked)
gives a byteless end-of-block token, which reaches the coders and makes them flush. A TKEEP = 0 beat without TLAST
is dropped.

The feed closes a block at its 65,536th byte. The rules for a following empty TLAST beat and for a 65,537th byte are
given in the ACE encoder interface, section Long blocks. A block that the split starts keeps the order of the block
it came from.

With ``LANES`` = 1 a beat with TDEST = 1 is accepted and dropped, and sets the sticky TDEST bit.

Output path
-----------

Each lane's merge offers one beat per cycle to the output merge at the middle of the south edge. With two lanes the
output merge picks round robin between them, and with one lane it passes lane 0's beats. It drives m_axis through a
skid buffer. ``m_axis_tready`` only enables the skid buffer, so no combinational path runs from it to an output.

The output port carries eight bytes per cycle. Incompressible data codes to about one byte per input byte, so long
blocks use an eighth of the port with one lane and a quarter with two. Short blocks are limited by the beat rate,
because every block ends eight substreams with one last beat each.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns
     - lanes, input stage, output merge, STATUS and counters
   * - ``cfg_clk``
     - 2.222 ns
     - AXI4-Lite and CTRL
   * - shift clock
     - 10.0 ns on both clock ports
     - scan shift

``cfg_clk`` is made from the same source as ``clk`` by the chip's clock generator, and its rising edges fall on every
other rising edge of ``clk``. The two clocks are timed together as synchronous clocks, and paths between them get one
core period. No synchronizer sits on these paths. The two trees are balanced against each other, and their mean
register arrivals should lie within 10 ps at SS, TT and FF on the extracted layout.

``ace2`` meets this (2.9, 1.5 and 0.9 ps at SS, TT and FF, run r35). ``ace`` does not: its ``cfg_clk``
arrives 16.1, 12.5 and 10.4 ps before ``clk`` (run r36). The clock tree stage balances the trees on estimated wires, and estimates
long clock wires with about 40% more capacitance than they extract with. ``cfg_clk``'s delay chain carries more long
wire than ``ace``'s narrow ``clk`` tree, so it gains more once routed. On ``ace2`` the wider ``clk`` tree gains about
as much, and the error cancels. Paths from ``cfg_clk`` to ``clk`` keep +5.6 ps of hold at FF on ``ace`` (run r36). Solving the
balance on one extracted clock wire model cut ``ace``'s routed gap to 11.9 ps at SS and 7.2 ps at FF, not below
10 ps, and was not adopted (run r31).

The skew between the ``clk`` and ``cfg_clk`` ports is at most 20 ps in every mode. The constraints apply it as
inter-clock uncertainty on top of the 30 ps setup and 8 ps hold uncertainty, so a path between the two clocks sees
50 ps for setup and 28 ps for hold.

Each reset port is asserted asynchronously and passes through a two-flop synchronizer in its own domain. The
synchronizer output is a synchronous, active-high internal reset (``core_rst`` from ``rst_n``, ``cfg_rst`` from
``cfg_rst_n``). The core reset is registered once more (``core_rst_q``) before it reaches any logic. The config reset
therefore takes effect at the second ``cfg_clk`` edge that samples ``cfg_rst_n`` low, and the core reset at the third
``clk`` edge that samples ``rst_n`` low. Each ends after the same number of edges that sample its port high. The
synchronizer stands at the west edge beside ``rst_n``, and this stage is placed among its loads, so the gating of
``s_axis_tready`` and ``m_axis_tvalid`` in the middle of the long edges does not carry the wire across half the
block. ASAP7's scan flops have no asynchronous reset, so no flop uses one. Every ready and valid output port
is its register ANDed with the inverse of its domain's synchronized reset, so no port handshakes in the first cycle of
a reset.

There are two modes:

- ``func``: ``scan_en`` = 0, both clocks at their functional periods.
- ``shift``: ``scan_en`` = 1, and both clock ports carry the 100 MHz test clock in phase.

Scan is full scan in eight chains of near-equal length, stitched after placement. Every flop is a mux-D SDFH flop,
which has only QN, so chains invert. The flops are taken in clock branch order, first the branches of the level gates
(level 0 to 7), then the branch of the lane gate, then the flops on the ungated ``clk``, so each chain passes between
as few branches as the equal chain lengths allow. A lock-up latch is placed wherever a chain passes from one clock
branch to another, and it is clocked from the branch that launches the data.
No chain ends on the first stage of a reset synchronizer, because that stage must drive only the second stage. The
RTL has only the scan ports, and ``scan_out`` is tied to 0 until stitching. Stitching drives each ``scan_out`` bit
from an AND of the chain's last output with ``scan_en``: the chains end on data flops without a reset, so an ungated
end would be unknown after reset and would toggle in functional operation.

Clock gating
------------

Clock gates are ICGs behind the wrapper ``ace_clock_gate``, with the test enable on ``scan_en``. Each lane has one
lane gate and one gate per level, nine gates with one lane.

- A level gate clocks only that level's pipeline registers (node flops, ``range``, ``low``, forwarding words and the
  read data register). It is on when the lane advances.
- The release queues, flush and staging logic have their own enables on the lane clock. They run while they have
  work, so a stall never stops the logic that it waits for.
- The synchronized core reset turns every gate on, so a reset during a stall clears the gated flops.

Size
----

The figures below come from the trial synthesis (SS Liberty, LVT, flops mapped to DFFHQNx1, hierarchical). The unit
rows describe one lane. This table is the one place that holds the size figures, and the first placement adds the
repair and clock tree cells to them.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Flops
     - Area (um2)
   * - levels 0-3, node flops and coders
     - 8,458
     - 1,000
     - 1,003
   * - levels 4-7, coders, fresh bits, read and forwarding registers
     - 8,144
     - 920
     - 981
   * - packers with their release queues, 8
     - 12,487
     - 1,648
     - 1,494
   * - staging, 8
     - 5,696
     - 1,024
     - 768
   * - lane merge and lane control
     - 1,935
     - 165
     - 210
   * - clock gates
     - 9
     -
     - 2
   * - register-file macros, Liberty area
     - 4
     -
     - 816
   * - lane
     - 36,733
     - 4,757
     - 5,275
   * - lane, plan estimate (14,000 logic cells and 4,200 flops)
     - 18,200
     - 4,200
     -
   * - feed, input stage, output merge, registers and resets
     - 4,363
     - 785
     - 551
   * - block, ``LANES`` = 1, as built
     - 41,096
     - 5,542
     - 5,826
   * - block, ``LANES`` = 2
     - 80,034
     - 10,651
     - 11,378
   * - cell area of the block at synthesis, macros excluded
     -
     -
     - 5,010
   * - scan flops, 5,542 x (0.3645 - 0.2916) um2 for SDFHx1 in place of DFFHQNx1
     -
     -
     - 404
   * - cell area with scan flops
     -
     -
     - 5,414
   * - macro area, LEF outlines
     -
     -
     - 851
   * - core area, (5,414 + 851) / 0.53
     -
     -
     - 11,821

The lane has twice the cells of the plan's estimate, while its flop count is only 13% over. Three units came out
larger than planned. The packers with their release queues are the largest, and their flops alone are more than three
times the 460 that the plan counted for all coder and packer state. The staging buffers and the coders (767 cells
each) follow. Two lanes therefore exceed the block's size of about 50,000 placed cells even before placement, and
the block is built with ``LANES`` = 1.

The macro area by LEF outline is one 32x46 (6.08 x 16.8 um, 102.1 um2), two 64x64 (8.36 x 28.0 um, 234.1 um2 each)
and one 128x64 (8.36 x 33.6 um, 280.9 um2). The synthesis counts the macros at their smaller Liberty area.

Floorplan
---------

Outline
~~~~~~~

The core is a 4:1 rectangle at 53% starting utilization, counted as cell area with scan flops plus macro area over
core area. For the core area in the size table an exact 4:1 outline would be 217.4 x 54.4 um.

We round the height to a multiple of eight rows (2.16 um). That is the shortest height on both the 0.27 um row grid
and the 0.048 um M4 track grid, so the macros flush with the north core edge keep their pins on tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 218.484 x 54.000 um (11,798 um2), 200 rows, 4.05:1
   * - margin from core to die
     - 2.16 um on every side
   * - die
     - 222.804 x 58.320 um (12,994 um2)

The outline was fixed at RTL freeze from the netlist of that time (53.06% at the floorplan; 53.14% in release
1.1.1, run r18), and the floorplan script sets it as a constant, so later netlists do not move it.

The 53% is the starting utilization that sized the outline, not a figure that holds today. The release queue of six
records (run r21) is a recorded RTL change made after the freeze for a failing throughput target, and its cells go
inside the fixed outline. With it, its mask drain and the settled release, ``ace`` fills 57.42% of its core at the floorplan (run r36). The floorplan check
holds the outline to its frozen die and core sizes, 200 rows and 4:1, and prints the utilization as a figure.

Placement
~~~~~~~~~

The input stage sits under the middle of the north edge, the two macro pairs stand on either side of it, and the rest
of the lane fills the band along the south edge.

- The input pins lie in the middle 40 um of the north edge, with the input stage and the feed below them.
- The output pins, the lane merge and the output merge lie at the middle of the south edge.
- AXI4-Lite, the clocks, the resets and scan lie on the west edge. The registers and the reset synchronizers sit
  beside them.
- The four macros stand flush with the north core edge in two pairs. The macro pins are on M4, on the left edge in
  R0, and each pair's pin edges face one channel of about 28 um between them. Level 4 (MY) and level 5 (R0) stand
  west of the input zone, level 6 (MY) and level 7 (R0) east of it.
- Levels 0 to 3, the packers and the staging fill the band under the macros and the two outer gaps.
- A placement region holds each level 4-7 unit (coder, read data register, forwarding registers). It covers its
  macro's half of the channel and the band below the macro, so that the read data and the write word stay short.
- Every macro has a 1.08 um halo (four rows). No channel between a macro and a core edge or another macro is narrower
  than 14 um unless it carries a hard placement blockage, because short rows get no taps.

.. list-table::
   :header-rows: 1

   * - Object
     - x from the west core edge (um)
     - Width (um)
   * - west gap
     - 0 to 45.0
     - 45.0
   * - level 4 macro, MY
     - 45.0 to 51.1
     - 6.1
   * - channel 4-5
     - 51.1 to 79.1
     - 28.0
   * - level 5 macro, R0
     - 79.1 to 87.5
     - 8.4
   * - middle gap, input stage and feed
     - 87.5 to 131.5
     - 44.0
   * - level 6 macro, MY
     - 131.5 to 139.8
     - 8.4
   * - channel 6-7
     - 139.8 to 167.8
     - 28.0
   * - level 7 macro, R0
     - 167.8 to 176.2
     - 8.4
   * - east gap
     - 176.2 to 218.9
     - 42.7

The middle gap is the 40 um pin window (89.5 to 129.5 um) plus 2 um on each side, centred on the core. The outer
gaps take the rest of the width. Every gap is wider than 14 um, so no hard blockage is needed.

The band under the macros is 20.4 um high under level 7 (19.3 um of rows below its halo), 26.0 um under levels 5
and 6, and 37.2 um under level 4. Across the full width the rows below level 7's halo give 4,229 um2. Levels 0 to 3,
the packers, the staging and the lane merge need about 3,750 um2 with scan flops, so they cannot fit in that strip at
a placeable density and also take the outer gaps.

Channel fill
~~~~~~~~~~~~

Each pair's channel serves the logic of two levels. With the flops counted as SDFHx1, levels 4 and 5 hold 422 um2 and
levels 6 and 7 hold 626 um2. The macro pins need about 50 ps of hold repair at every corner, so we keep room for about
five HB1xp67 buffers (0.058 um2) on each macro input that is not tied off. These are 36, 38, 62 and 64 inputs for
levels 4 to 7, because ``wmask_in`` and the unused ``wdata_in`` bits are constants. Between the halos a channel is
25.8 um wide and as deep as the shorter macro of its pair. The region of a pair is its full width over the core
height, less the macros and their halos.

.. list-table::
   :header-rows: 1

   * - Pair
     - Logic with hold buffers
     - Channel rows
     - Fill of the channel alone
     - Region
     - Fill of the region
   * - levels 4-5
     - 443 um2
     - 16.8 um deep, 434 um2
     - 102%
     - 1,889 um2
     - 23%
   * - levels 6-7
     - 663 um2
     - 28.0 um deep, 724 um2
     - 92%
     - 1,813 um2
     - 37%

Neither channel can hold its pair's logic alone. The regions therefore extend through the band below the macros, and
the band's own logic shares them. Over the whole core the standard cells with scan flops fill about 51% of the free
area, which is 10,697 um2 after the macros and 273 um2 of halos. The first placement run shows the regions' density
and the loop paths' wire length.

Power
-----

The supply nets are ``VDD`` and ``VSS``. M1 and M2 follow the rows, and straps run on M5, M6 and M7. The block's
supply pins are its M7 straps, which run north to south over the full core height. M8 and M9 belong to the chip grid
and carry nothing of the block. The macro grids reach the macros' own supply pins.

The chip's M8 straps run east to west, ``VDD`` at y = 10 + 20k um and ``VSS`` at y = 20k um from the die's lower edge,
a 20 um pitch per net. They feed the block where they cross its M7 straps of the same net. The die is 58.3 um high
and the core spans y = 2.16 to 56.16 um, so the VSS straps at y = 0 and 60 um miss the M7 straps and feed nothing.

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points on every M7 strap
     - Longest distance along a strap to a feed point
   * - ``VDD``
     - y = 10, 30 and 50 um
     - 10 um between feed points, 7.8 um at the south end, 6.2 um at the north end
   * - ``VSS``
     - y = 20 and 40 um
     - 10 um between feed points, 17.8 um at the south end, 16.2 um at the north end

The VSS straps therefore see their largest drop along the two long core edges.

The static drop is at most 3% per rail, 18.9 mV at 0.63 V. This is the block's share of the chip's IR budget,
measured from the M8 feed points. The chip grid's own drop down to those points adds to it, so the chip's budget
must hold both.

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Power (mW)
     - Current at 0.63 V (mA)
   * - ``fakeregfile_128x64`` at 2.5 mW
     - 1
     - 2.5
     - 4.0
   * - ``fakeregfile_64x64`` at 1.8 mW
     - 2
     - 3.6
     - 5.7
   * - ``fakeregfile_32x46`` at 1.2 mW
     - 1
     - 1.2
     - 1.9
   * - macros
     - 4
     - 7.3
     - 11.6
   * - logic and clock tree, estimate
     -
     - 9
     - 14
   * - block, estimate
     -
     - 16
     - 26

The logic figure is a hand estimate from the synthesized counts. Each of the 5,542 flops takes about 1 fJ a cycle for
its clock pin and its share of the tree, and the other 35,541 cells switch at 0.2 activity at about 0.6 fJ a toggle.
The power check on the workload replaces it.

A 128x64 macro draws 4.0 mA from 281 um2, about 6.5 times the block's average current density (26 mA over
11,821 um2), so the macros are the places to watch. Their grids must spread that current over several M7 straps of
each net.

Timing budget
-------------

The targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period
     - 1,111 ps
   * - ``cfg_clk`` period
     - 2,222 ps, paths between the clocks get 1,111 ps
   * - uncertainty
     - 30 ps setup, 8 ps hold, plus 20 ps between ``clk`` and ``cfg_clk``
   * - on-chip variation
     - 5% early and late on cells and nets
   * - register-file macros
     - 10% early and late, because their Liberty is typical-only
   * - Vt
     - LVT first, SLVT at most 25% of cells

Decision loop
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - period
     - 1,111
   * - setup uncertainty
     - -30
   * - SDFHx1 clock to QN and setup, SS, LVT
     - about -85
   * - budget for logic and wire
     - about 1,000
   * - loop logic, LVT estimate
     - 775
   * - loop logic with the 5% late derate
     - 814
   * - left for wire, skew and clock derate
     - about 180

No multicycle or false path is allowed in any decision loop. A script reports the worst setup slack of each of the
eight loops at SS (sixteen with two lanes).

Macro read
~~~~~~~~~~

The macro's read data appears 218 ps after ``rclk``, 240 ps with the 10% derate. The read data register at the end
of R then has about 1,111 - 30 - 240 - 30 = 800 ps of slack. This figure rests on the typical-only macro model and is
an estimate.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. The time left is the period less the port delay
and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Delay in and out
     - Clock
     - Left inside the block
   * - ``s_axis_*``
     - north
     - 500 ps
     - ``clk``
     - 581 ps
   * - ``m_axis_*``
     - south
     - 450 ps
     - ``clk``
     - 631 ps
   * - ``s_axil_*``
     - west
     - 1,100 ps
     - ``cfg_clk``
     - 1,092 ps
   * - ``rst_n``, ``cfg_rst_n``
     - west
     - 1,100 ps
     - asynchronous
     - a bounded delay into the first synchronizer stage, no clocked check
   * - every port in ``shift``
     - all
     - 3,000 ps
     - 10 ns test clock
     - 6,970 ps

Throughput
----------

One lane codes one byte per cycle, 1 byte / 1.111 ns = 900.1 MB/s. The throughput goal is one byte per cycle on
the lane that is built, at least 900 MB/s with ``LANES`` = 1. The 1,800 MB/s of the full chip plan needs two lanes.

.. list-table::
   :header-rows: 1

   * - Case
     - Rate
   * - one lane at one byte per cycle
     - 900.1 MB/s
   * - one lane, workload, measured (runs r5 and r9)
     - 901 MB/s
   * - two lanes at one byte per cycle
     - 2 x 1 byte / 1.111 ns = 1,800.2 MB/s, 0.01% over the chip plan's 1,800 MB/s, one lost cycle in 10,000 per lane
   * - two lanes, workload with TDEST alternating on every beat, measured
     - 1,803 MB/s
   * - two lanes, TDEST in runs of four beats, measured
     - 1,803 MB/s
   * - two lanes, block-serial source, measured
     - 914 MB/s, one lane busy at a time
   * - one or two lanes, a head block of 65,536 lowercase letters, 65,536 DNA bases, or 16,384 or 65,536 bytes of
       0xFF, then four blocks of 2,048 random bytes, measured at the coders (run r37)
     - 900.1 MB/s on each lane, no cycle lost
   * - one lane, a head block of 65,536 bytes of float32 1.0, one RGB colour, 0x00 and 0xFF alternating or UTF-16LE
       lowercase letters, then four blocks of 2,048 random bytes, measured at the coders (run r38)
     - 891.2 to 899.7 MB/s, 34 to 735 cycles lost behind the waiting runs, a miss
   * - two lanes, the same stream on each lane (run r38)
     - 882.1 to 898.8 MB/s on each lane, 102 to 1,504 cycles lost on each, a miss
   * - one lane, a head block of 16,384 bytes chosen to keep every level across a carry boundary, then four blocks of
       2,048 random bytes, measured at the coders (run r38)
     - 898.9 MB/s, 32 cycles lost behind the waiting runs (368 bytes on level 0), a miss
   * - two lanes, the same stream on each lane (run r38)
     - 896.5 MB/s on each lane, 99 cycles lost on each, a miss
   * - one lane, blocks of n < 8 bytes
     - n bytes per 8 output beats, 112.5 x n MB/s
   * - two lanes, blocks of n < 16 bytes on both lanes
     - 2n bytes per 16 output beats, 112.5 x n MB/s
   * - block change without a gap, measured (runs r5 and r9)
     - 0.00 cycles lost per block

The bench measures the kept bytes that s_axis accepts between the first and the last accepted beat, so the input
FIFOs let a measured rate read slightly above the coding rate. The two-lane figures come from ``tests/lanes2/run.sh``,
which runs the sign-off bench on a two-lane instance.

Two lanes leave no room for stalls in the normal case, which is why pending runs are released through queues rather
than by stalling. Short blocks are limited by the output beat rate, because each block ends eight substreams with
one last beat each and the port takes one beat per cycle.

With two lanes the full rate also needs a source that keeps both lanes fed:

- The beats carry at least two kept bytes on average, because the port takes one beat per cycle.
- With beats of equal fill, the numbers of beats sent to the two lanes stay within four of each other at every point
  of the stream, for example with TDEST alternating every one to four beats in equal runs. A lane's FIFO holds four
  beats, so a larger lead fills it, and its next beat holds the port while the other lane runs dry.
- Independent random runs of TDEST do not meet this rule. The imbalance between the lanes then grows without bound,
  and no finite buffer keeps both lanes busy.
- A block-serial source fills one lane's FIFO at a time and gets about half the rate.

Two-lane level ``ace2``
-----------------------

The chip places eight engines for 14.4 GB/s, so each must carry 1.8 GB/s, which needs two lanes. ``ace2`` builds
the same RTL with the define ``ACE_LANES`` = 2, which sets the default of ``LANES``: sixteen coders and eight
register-file macros. Its function, clocks, modes, ports and registers are those of ``ace``, and ``m_axis_tid``
carries the lane. The top module is ``ace`` in both levels. ``designs/ace2.json`` names the define for the RTL and the
bench, ``flow/ace2.mk`` passes it to synthesis, and ``ace2`` builds in ``build/ace2``.

Size
~~~~

Run r20 synthesized ``ace2`` in the configuration of ``ace``.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic
     - 64,125
     - 6,191.5
   * - flops
     - 10,653
     - 3,106.4
   * - buffers
     - 4,851
     - 443.4
   * - clock gates
     - 18
     - 4.7
   * - standard cells
     - 79,647
     - 9,746.0
   * - standard cells with scan flops
     -
     - 10,522.6
   * - register-file macros, LEF outlines
     - 8
     - 1,702.4

The planned size is 84,000 placed cells. Detailed placement counted 76,888 cells without taps, fewer than synthesis
as in ``ace`` (39,551 against 40,843 in run r18), and the clock tree and hold repair add to that count later.

Outline
~~~~~~~

The outline follows the rule of ``ace``: core 4:1 at 53% starting utilization of cells with scan flops and macros,
with the same 2.16 um margins from core to die. Rounded to eight rows, the core would be 305.154 x 75.600 um and the
die 79.92 um high. The chip's ``VSS`` straps at y = 0 and 80 um would then miss the die, and the macro row at the
north edge would be fed by ``VSS`` only from y = 60 um, 18 um below its top. We therefore round the core height up to
281 rows (75.870 um), so that the die is 80.19 um high and both ``VSS`` straps cross it. The macros then sit 0.014
to 0.030 um below the north core edge, because their origins snap down to the M4 track grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell and macro area at the first floorplan
     - 10,522.6 + 1,702.4 = 12,225.0 um2
   * - core
     - 304.074 x 75.870 um (23,070 um2), 281 rows, 4.008:1, 52.99% at the floorplan
   * - margin from core to die
     - 2.16 um on every side
   * - die
     - 308.394 x 80.190 um (24,730 um2)

The outline was fixed at the first floorplan of ``ace2`` (run r20), and the floorplan script sets it as a constant.
The release queue of six records (run r21), its mask drain (run r32) and the settled release (run r35) added cell
area inside it, so ``ace2`` now fills 57.48% of its core at the floorplan (run r35), against the 52.99% that sized it. The floorplan check holds the outline to its
frozen die and core sizes and 281 rows, and prints the utilization as a figure.

Floorplan
~~~~~~~~~

Lane 0 takes the west half and lane 1 the east half, mirrored about the middle of the die. Each lane's four macros
stand flush with the north core edge in its own half, level 4 (MY) and level 5 (R0) facing across a 28 um channel at
the outer end, level 6 (MY) and level 7 (R0) across another at the inner end. The two lanes' level 7 macros face each
other across the 40 um middle gap, so no level 5 or level 6 macro of one lane stands back to back with one of the
other lane. The gaps between the outer macros and the west and east core edges are 44.88 um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
   * - input stage and feeds
     - under the stream input pins in the middle of the north edge, between the two lanes' level 7 macros
   * - level 4-7 coders
     - placement regions over each macro's pin channel and the band below it (lane 0 from x = 47.04 to 134.20 um,
       lane 1 its mirror image)
   * - levels 0-3, packers, staging
     - the band under each lane's macros
   * - lane merge
     - each lane's inner end
   * - output merge
     - over the stream output pins in the middle of the south edge
   * - configuration registers, reset synchronizers
     - the west edge, beside their pins

The pins follow the slot rule of ``ace``. The 80 stream slots of each long edge run in bit order at a pitch of
0.480 um from x = 135.228 to 173.148 um, inside the middle 40 um. The west edge carries scan, the AXI4-Lite channels
and the clock pair with its resets in the order of ``ace``, centred on the edge at a pitch of 0.432 um (y = 13.740 to
66.444 um).

Power grid
~~~~~~~~~~

The grid of ``ace2`` is that of ``ace`` with two changes. The M7 straps have half the pitch (5.4 um, a strap of each
net every 5.4 um), because the block draws about twice the current of ``ace`` on straps of the same length. The M7
straps run out to the die edges, where the chip's straps at y = 0 and 80 um cross them.

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points on every M7 strap
     - Longest distance along a strap to a feed point
   * - ``VDD``
     - y = 10, 30, 50 and 70 um
     - 10 um between feed points and at both ends
   * - ``VSS``
     - y = 0, 20, 40, 60 and 80 um
     - 10 um between feed points, 0.19 um at the north end

There are 56 M7 straps of each net, 224 ``VDD`` and 280 ``VSS`` feed points.

Before sign-off has a workload, ``make ace2-drop-map`` estimates the static drop on the clock tree database, with the
register files at the specification's power and the standard cells at the timer's power for an activity of 0.05 on
every net. The same estimate on the clock tree database of ``ace`` (run r18) read 18.3 mV on ``VDD`` and 19.2 mV on
``VSS``, where sign-off read 16.7 and 18.5 mV on its final layout, so the estimate is 4 to 10% high.

.. list-table::
   :header-rows: 1

   * - Level
     - Power in the estimate
     - ``VDD``
     - ``VSS``
   * - ``ace``, grid of ``ace``
     - 19.3 mW
     - 18.3 mV (2.91%)
     - 19.2 mV (3.05%)
   * - ``ace2``, grid of ``ace2``
     - 37.7 mW
     - 13.5 mV (2.14%)
     - 15.3 mV (2.43%)

The worst point of both rails in ``ace2`` is lane 1's level 4 macro (x = 258 um, y = 69 um). Sign-off on the
routed layout of run r20, at the workload's power, read 12.2 mV (1.74%) on ``VDD`` and 13.8 mV (1.96%) on ``VSS``
at the same macro. The drop map of the
estimate is ``doc/ace2_drop.png`` (run r20), with the worse rail of each 1 um bin from white (no drop) to red
(18.9 mV).

Throughput
~~~~~~~~~~

Two lanes at one byte per cycle carry 2 x 1 byte / 1.111 ns = 1,800.2 MB/s. The goals of ``ace2`` are at least
1,800 MB/s on the bench workload and no cycle lost at a block change. The bench counts bytes at acceptance, so the
80 bytes that the skid buffer and the two lane FIFOs hold count as coded. ``tests/coded_rate/run.sh`` therefore also
counts the bytes at the coders, over the window from the first byte coded on either lane to the last.

.. list-table::
   :header-rows: 1

   * - Figure, workload with TDEST alternating on every beat
     - Value
   * - bench throughput, bytes at acceptance
     - 1,803 MB/s
   * - coded rate, bytes at the coders
     - 1,800.1 MB/s (42,512 bytes in 21,257 cycles)
   * - block change loss, bench
     - 0 cycles

Both lanes code a byte in every cycle of their own windows (21,256 bytes in 21,256 cycles each), with the release
queue of six records (run r21). Lane 0 starts one cycle after lane 1, so the common window holds one cycle more than
either lane needs. With the queue of four records of run r20, lane 0 stalled for three cycles (cycles 3,464 to
3,466) and the rate was 1,799.8 MB/s. The rate is computed at the constraints' period of 1.111 ns.
