ACE encoder interface
=====================

``ace`` takes blocks of bytes on a 64-bit AXI4-Stream input and returns eight coded substreams for every block of
each lane on a 64-bit AXI4-Stream output. An AXI4-Lite slave on ``cfg_clk`` sets the context order of each lane and
reports status and block counts. The coded bytes are defined by the C reference model and the ACE arithmetic encoder
specification, section Arithmetic.

The parameter ``LANES`` (1 or 2) sets the number of lanes. Its default is the define ``ACE_LANES``, itself 1 when
not given. The block is built and released at both lane counts from the same RTL, and both builds name their cell
``ace``:

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANES``
     - Built by
     - Releases
   * - ``ace``
     - 1
     - ``make signoff``
     - 1.0, 1.1, 1.1.1 and 2.0
   * - ``ace2``
     - 2 (``ACE_LANES`` = 2)
     - ``make ace2-signoff``
     - 2.0

The rules for lane 1 below apply to ``ace2``. Both levels have the same ports. In ``ace`` a beat for lane 1 is
handled as the section Missing lane describes.

Ports
-----

Budgets are input and output delays counted from the mean clock arrival at the registers, in the ``func`` mode. In
the ``shift`` mode every port has 3.0 ns in and out against the 10 ns test clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - core, 1.111 ns, 50% duty cycle
     - west
     -
   * - ``cfg_clk``
     - in
     - 1
     - config, 2.222 ns, 50% duty cycle, rising edges on every other ``clk`` rising edge
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous assertion, synchronized to ``clk``
     - west
     - 1.1 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous assertion, synchronized to ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - north
     - 500 ps
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - north
     - 500 ps
   * - ``s_axis_tdest``
     - in
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1 each
     - ``clk``
     - north
     - 500 ps
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - south
     - 450 ps
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
     - south
     - 450 ps
   * - ``m_axis_tid``
     - out
     - 1
     - ``clk``
     - south
     - 450 ps
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk``
     - south
     - 450 ps
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 1 each
     - ``clk``
     - south
     - 450 ps
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - south
     - 450 ps
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8 each
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1 each
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1 each
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2 each
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - 1.1 ns
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - west
     - 3.0 ns, shift mode
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - west
     - 3.0 ns, shift mode
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - west
     - 3.0 ns, shift mode

There are no ``s_axil_awprot`` and ``s_axil_arprot`` ports. ``scan_en`` is 0 in functional operation, and
``scan_out`` is 0 whenever ``scan_en`` is low: in the RTL it is tied to 0, and in the stitched netlist each chain
end passes through an AND gate with ``scan_en``, so it is known from the first cycle after reset. Both clocks come from one source. Their ports differ by at
most 20 ps in every mode.

Input stream
------------

Each beat carries up to eight bytes, byte i in ``tdata[8i+7:8i]``. TDEST picks the lane, and TLAST closes the
lane's block.

- Every byte whose TKEEP bit is set is coded, in byte order. Any TKEEP pattern is legal, sparse ones included.
- A block is the sequence of kept bytes sent to a lane from the end of its previous block up to and including the
  beat with TLAST. A block holds 0 to 65,536 bytes.
- TLAST closes the block also on a beat with TKEEP = 0. If no byte was kept since the previous block end, the block
  is empty. An empty block is coded as the flush of the initial state and is counted.
- A beat with TKEEP = 0 and without TLAST is accepted and ignored.
- The context order of a block is the lane's CTRL bit at the edge that accepts the beat carrying the block's first
  kept byte (or the block's byteless TLAST beat). Later CTRL writes do not change it.
- ``s_axis_tready`` comes from a register. A beat for a lane whose FIFO is full holds the port, so it also holds back
  beats for the other lane.

Long blocks
~~~~~~~~~~~

The lane always closes a block at its 65,536th byte. If that byte carried TLAST (it was the last kept byte of a TLAST
beat), nothing more happens. Otherwise the lane waits for one of these:

- A beat with TKEEP = 0 and TLAST is absorbed. It makes no new block, no count and no overrun.
- A kept byte starts a new block with the same order, and the lane's sticky overrun bit is set.

Beats with TKEEP = 0 and without TLAST in between are ignored. A 65,536-byte block followed by an empty TLAST beat is
therefore one block with one count, and a 65,537-byte block is two blocks (65,536 and 1 bytes) with two counts and
the overrun bit set.

Missing lane
~~~~~~~~~~~~

With ``LANES`` = 1, a beat with TDEST = 1 is accepted and dropped, and sets the sticky TDEST bit. It does not affect
lane 0.

Output stream
-------------

A beat carries up to eight bytes of one substream.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``tdata``
     - substream bytes, the first in ``tdata[7:0]``, and 0 in every byte whose ``tkeep`` bit is clear
   * - ``tkeep``
     - the first n bytes (``(1 << n) - 1``, n = 1 to 8), 0xFF on every beat but the last of a substream
   * - ``tid``
     - lane, always 0 with one lane
   * - ``tuser[2:0]``
     - level 0 to 7
   * - ``tuser[3]``
     - last beat of the substream for this block
   * - ``tlast``
     - equal to ``tuser[3]``

Every block gives one substream on each of the eight levels of its lane, and each substream ends with exactly one beat
with ``tuser[3]`` = 1. A substream holds 2 to 40,962 bytes, so a last beat is never empty. An empty block gives
0x00 0x00 on each level, one beat with ``tkeep`` = 0x03 and ``tuser[3]`` = 1.

- Beats of one substream leave in order.
- For each lane and level, every beat of block k leaves before any beat of block k+1.
- Each lane serves its waiting substreams round robin in level order, starting after the level it sent last. After
  a core reset it starts at level 0, so if the first block a lane takes after a core reset is empty, its eight beats
  leave in level order 0 to 7. The lane merge picks the beats, and up to three beats of a lane that it has picked
  wait between it and m_axis.
- Beyond that, the order between substreams (different levels or lanes) is free.
- ``m_axis_tvalid`` and the data stay stable until ``m_axis_tready`` takes the beat. ``m_axis_tready`` only enables
  the output skid buffer, so the outputs do not depend on it combinationally. Backpressure stalls the lanes and then
  the input, and no data is lost.

Throughput
----------

Each lane codes one byte per cycle. The block as built takes 900.1 MB/s when all of these hold:

- The beats carry at least one kept byte on average, because the port takes one beat per cycle.
- Blocks are at least 8 bytes long. Each block ends eight substreams and the output takes one beat per cycle, so a
  block of n < 8 bytes takes 8 cycles (112.5 x n MB/s).
- ``m_axis_tready`` stays high.

A beat with TKEEP = 0 and TLAST counts like any other beat.

With ``LANES`` = 2 the block takes 1,800.2 MB/s when all of these hold:

- The beats carry at least two kept bytes on average, because the port takes one beat per cycle.
- With beats of equal fill, the numbers of beats sent to the two lanes differ by at most four at every point of the
  stream (for example TDEST alternating every one to four beats in equal runs). With independent random runs of
  TDEST the difference grows without bound, and no finite buffer keeps both lanes busy.
- Blocks are at least 16 bytes long, because two blocks of n < 16 bytes take 16 cycles at the output
  (112.5 x n MB/s).
- ``m_axis_tready`` stays high.

A block-serial source, which sends whole blocks to one lane at a time, gets about half the two-lane rate.

The rate also depends on the data. Each substream's 0xFF bytes that wait for a possible carry leave as soon as the
carry is ruled out. While a level's coding interval straddles the carry boundary they cannot leave, and a run held
there to the end of the block leaves at the flush, sharing the output with the next block, whose bytes on that level
queue behind it. Random bytes, lowercase letters, DNA bases and blocks of 0xFF bytes leave the boundary within a few
bytes and lose no cycle. Periodic data can hold a level on the boundary for the whole block, and the lane then loses
cycles in the next block. These cases miss the rate of one byte per cycle. The table gives the loss at the coders for
a 65,536-byte head block followed by four blocks of 2,048 random bytes, all order-0, with one kept byte per beat on
one lane and two per beat on two lanes (TDEST alternating on every beat), run r38.

.. list-table::
   :header-rows: 1

   * - Head block
     - Longest pending run
     - One lane
     - Two lanes, each lane
   * - float32 1.0 repeated (0x00, 0x00, 0x80, 0x3F)
     - 6,108 bytes
     - 735 cycles lost, 891.2 MB/s
     - 1,504 cycles lost, 882.1 MB/s
   * - one RGB colour repeated (0x33, 0x99, 0xCC)
     - 678 bytes
     - 424, 894.9 MB/s
     - 883, 889.4 MB/s
   * - 0x00 and 0xFF alternating
     - 509 bytes
     - 405, 895.2 MB/s
     - 853, 889.8 MB/s
   * - UTF-16LE lowercase letters (a random letter, then 0x00)
     - 508 bytes
     - 34, 899.7 MB/s
     - 102, 898.8 MB/s
   * - 16,384 bytes chosen against the coder's state
     - 368 bytes
     - 32, 898.9 MB/s
     - 99, 896.5 MB/s

A longer run loses more. Behind one run of n bytes with random data after it, one lane loses about (n - 280) / 8
cycles.

Registers
---------

The AXI4-Lite slave has an 8-bit address and 32-bit data on ``cfg_clk``. The whole address is decoded.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x41434501
     - [31:8] 0x414345 ("ACE"), [7:0] ``LANES`` (0x41434502 with two lanes)
   * - 0x04
     - CTRL
     - RW
     - 0x00000000
     - [l] order of lane l (0 = order-0, 1 = order-1). Bits of absent lanes read 0. Other bits read 0 and ignore
       writes.
   * - 0x08
     - STATUS
     - RO, W1C
     - 0x00000000
     - see below
   * - 0x10
     - BLOCKS0
     - RO
     - 0x00000000
     - lane 0 completed-block counter, 32 bits, wraps
   * - 0x14
     - BLOCKS1
     - RO
     - 0x00000000
     - lane 1 completed-block counter, reads 0 with ``LANES`` = 1

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Meaning
   * - [1:0]
     - busy
     - RO
     - lane l holds accepted input that has not yet left on m_axis. Registered, so it rises one core edge after
       s_axis accepts a beat with a kept byte or TLAST and falls one core edge after the lane's last outstanding
       beat leaves. It stays 1 while a block is open. Ignored and dropped beats do not set it, and an absorbed
       TLAST beat sets it until the lane takes that beat.
   * - [5:4]
     - overrun
     - W1C
     - lane l started a block at a 65,537th byte
   * - [8]
     - tdest
     - W1C
     - a beat with TDEST = 1 was dropped (``LANES`` = 1 only)

Every other bit reads 0. Bits of absent lanes read 0.

- Every response is OKAY. Unmapped addresses read 0 and ignore writes.
- A byte lane whose WSTRB bit is 0 is not written.
- The read and write channels are independent. AWVALID and WVALID may come in either order or together. A read
  returns the value at the edge that accepts AR. A write takes effect at the edge that raises BVALID, so a read
  accepted at that edge or earlier returns the old value, and one accepted later the new value.
- A CTRL write takes effect no later than the edge at which BVALID is asserted.
- Busy, the sticky bits and the counters are ``clk`` registers read over the synchronous path, so a read returns a
  value from one core edge. A counter is never torn.
- BLOCKS increments when a block's end reaches the coders (its flush starts). This falls after s_axis accepts the
  block's last byte or its TLAST beat, and before the block's first last beat leaves on m_axis. Empty blocks and both
  parts of a split block count, and an absorbed TLAST beat does not.

Write 1 to clear
~~~~~~~~~~~~~~~~

Writing 1 to a W1C bit clears it during exactly one core cycle, the first one after the write takes effect. An event
in that same cycle wins, so the bit stays set. An event in any later cycle sets the bit again. A read accepted after
the write's response returns the cleared bit unless such an event occurred. Writing 0 changes nothing.

The TDEST event falls in the core cycle after the edge that accepts the beat. The overrun event falls in the core
cycle after the lane's feed takes the 65,537th byte, which can be many cycles after s_axis accepts it.

Resets
------

Each reset port is active low and asserted asynchronously. Inside, it passes a two-flop synchronizer of its own
clock. The config reset takes effect at the second ``cfg_clk`` edge that samples ``cfg_rst_n`` low and ends at the
second edge that samples it high. The core reset has one more register stage after its synchronizer, so it takes
effect at the third ``clk`` edge that samples ``rst_n`` low and ends at the third edge that samples it high. A pulse
that k edges of its clock sample low gives a reset of k cycles, and a pulse that no edge samples is missed. Up to
that point the logic behind the port works normally, and a transfer that completes then is lost with the rest of the
domain's state. While the synchronized reset is high, every ready and
valid output of its domain is 0, so no port takes a transfer in reset. From the first cycle after it ends, the ready
outputs are 1 and a transfer offered then is accepted.

.. list-table::
   :header-rows: 1

   * - Item
     - Core reset alone (``rst_n``)
     - Config reset alone (``cfg_rst_n``)
   * - ``s_axis_tready``, ``m_axis_tvalid``
     - 0 during the reset
     - unaffected
   * - lanes, input stage, output merge
     - cleared, and accepted data that has not left is lost
     - keep coding their blocks with the order they sampled
   * - STATUS busy and sticky bits, BLOCKS0, BLOCKS1
     - cleared
     - kept, and never cleared by the config reset
   * - CTRL
     - kept
     - 0, so blocks accepted during and after it use order-0 until CTRL is written
   * - AXI4-Lite
     - served normally
     - AWREADY, WREADY, ARREADY, BVALID and RVALID 0, and a transaction in progress is dropped. ``cfg_rst_n`` is the
       reset of the AXI4-Lite interface, so the master resets with it and starts again after it.

After a core reset the first block is coded from the initial state and matches the model. No beat of a block cut by
the reset leaves after the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bytes of one block on the same node, at any spacing, with stalls or bubbles between them
     - each byte codes with the probability left by the previous byte of the block on that node
   * - bytes of one block on different nodes of the same macro word
     - as above, for each node
   * - a block following the previous one on the same lane with no gap
     - the new block starts from the initial state, nothing of the old block carries over
   * - CTRL write against a block start
     - the order is the one at acceptance of the beat with the block's first kept byte (or its byteless TLAST). A
       block accepted at or before the edge of the write's W handshake uses the old order, one accepted after the
       edge that raises BVALID the new order, and one in between either.
   * - status event against W1C of the same bit
     - the clear is applied in exactly one core cycle, and an event in that cycle or later leaves the bit set
   * - AXI4-Lite read and write together
     - both complete, and the read returns the old value
   * - block end against a BLOCKS read
     - the read returns the count before or after the increment, never a mix
   * - core reset alone, or config reset alone
     - as in the reset table
   * - beats for both lanes at the input port (``LANES`` = 2)
     - accepted in arrival order, and a beat for a full FIFO holds the port
   * - beats of both lanes at the output (``LANES`` = 2)
     - round robin, order between substreams free
   * - 65,536-byte block and a following empty TLAST beat
     - one block, one count, no overrun
   * - 65,537 kept bytes without TLAST in between
     - two blocks with the same order, two counts, overrun set
   * - empty block after a block, between blocks, or alone
     - 0x00 0x00 on each of the eight levels, counted
   * - TDEST = 1 with ``LANES`` = 1
     - accepted, dropped, TDEST bit set
