Run r38: periodic data holds a level on the carry boundary
==========================================================

The settled release of r35 left one way for a pending run to grow: a level whose interval straddles the carry
boundary (``low`` < 512 < ``low + range``), so that every byte it completes is 0xFF and a later carry could still
turn the run into 0x00 bytes. The ACE encoder interface said that only bytes chosen against the coder's state keep a
level there for long. Plain periodic data does it too. The level's bits repeat with a short period, its
probabilities adapt to that period, and its interval then cycles through a few states that all straddle the
boundary until the block ends. At the flush the run leaves as one record, at up to eight bytes per cycle through the
output that all substreams share, while the next block's records on that level fill the queue of six and stall the
lane.

Run r38 adds four such head blocks to the rate bench and to the cycle model and measures them on the RTL of commit
8fcaea3, which r35 and r36 laid out. No RTL was changed.

Cases
-----

``tests/cases/gen_cases.c`` writes four new cases, each a 65,536-byte head block on each lane and then four blocks of
2,048 random bytes, all order-0. The head bytes come from new formulas that the rate bench and the cycle model
compute in the same way: float32 1.0 (0x00, 0x00, 0x80, 0x3F), one RGB colour (0x33, 0x99, 0xCC), 0x00 and 0xFF
alternating, and UTF-16LE lowercase letters (a random letter, then 0x00). The generator prints the longest pending
run of each from the C model:

.. code-block:: text

   float32_then_random: longest pending run 6108 bytes
   rgb_then_random: longest pending run 678 bytes
   alternating_then_random: longest pending run 509 bytes
   utf16_then_random: longest pending run 508 bytes

``tests/coded_rate/run.sh`` runs them on both levels, one kept byte per beat on ``ace`` and two on ``ace2``. The
bench checks every coded byte against the C model, and all were right.

Results
-------

Cycles lost at the coders, from each lane's first to last coded byte:

.. code-block:: text

   ace float32_then_random lane 0: 73728 bytes in 74463 cycles at the coders, 735 lost, 891.2 MB/s
   ace rgb_then_random lane 0: 73728 bytes in 74152 cycles at the coders, 424 lost, 894.9 MB/s
   ace alternating_then_random lane 0: 73728 bytes in 74133 cycles at the coders, 405 lost, 895.2 MB/s
   ace utf16_then_random lane 0: 73728 bytes in 73762 cycles at the coders, 34 lost, 899.7 MB/s
   ace2 float32_then_random lane 0: 73728 bytes in 75232 cycles at the coders, 1504 lost, 882.1 MB/s
   ace2 rgb_then_random lane 0: 73728 bytes in 74611 cycles at the coders, 883 lost, 889.4 MB/s
   ace2 alternating_then_random lane 0: 73728 bytes in 74581 cycles at the coders, 853 lost, 889.8 MB/s
   ace2 utf16_then_random lane 0: 73728 bytes in 73830 cycles at the coders, 102 lost, 898.8 MB/s

Lane 1 of ``ace2`` loses the same cycles as lane 0 in every case. ``straddle_then_random`` loses 32 cycles on ``ace``
and 99 on each lane of ``ace2``, as in r37. The script ends with ``21 passed, 0 failed, 10 listed misses`` once
``tb/pending`` lists the eight new runs, and with ``21 passed, 8 failed, 2 listed misses`` before.

The cycle model (``tests/queue_model``) gives the same stall cycles as the RTL on all four heads, 735, 424, 405 and
34 on one lane and twice 1,504, 883, 853 and 102 on both lanes.

Queue that would be needed
--------------------------

The model was run with queues of up to 510 records, where no lane stalls on these streams, and reports the peak
count of waiting records on each level (``NEED`` lines, lane 0):

.. code-block:: text

   NEED stream=straddle lanes=1 records_per_level=10,2,2,2,2,4,3,2 largest=10
   NEED stream=straddle lanes=2 records_per_level=22,2,2,2,2,6,6,2 largest=22
   NEED stream=float32 lanes=1 records_per_level=2,2,110,2,2,1,2,2 largest=110
   NEED stream=float32 lanes=2 records_per_level=2,2,251,2,2,1,2,2 largest=251
   NEED stream=rgb lanes=1 records_per_level=2,2,64,53,53,63,63,53 largest=64
   NEED stream=rgb lanes=2 records_per_level=2,2,136,108,109,137,136,107 largest=137
   NEED stream=alternating lanes=1 records_per_level=2,57,57,57,57,57,57,57 largest=57
   NEED stream=alternating lanes=2 records_per_level=2,116,116,115,115,115,116,114 largest=116
   NEED stream=utf16 lanes=1 records_per_level=2,2,10,2,2,1,2,2 largest=10
   NEED stream=utf16 lanes=2 records_per_level=2,2,22,2,2,1,2,2 largest=22

The section fails when a stream still stalls at the deepest queue. With the depth set to 64 in a copy of the script
it printed ``FAIL  float32 on 1 lanes: stalls at DEPTH 64, or no figures`` for five of the ten runs and ended with
``36 passed, 5 failed``.

Diagnosis
---------

The stalls follow from three things that are fixed: the coded bytes (C model), the one 64-bit output that all
substreams of both lanes share, and the block order of each substream, which the port keeps because ``tuser``
carries only the level and the end of a substream. A run held to the flush can leave no earlier, since a carry could
still change all of its bytes, and it then takes at least one cycle per eight bytes of the output. The coder behind
it keeps coding one decision per cycle, and every record it makes on that level in the meantime must wait. A stall-free
queue therefore grows with the run: 251 records on one coder for float32 1.0 on two lanes, 733 records as the sum
of the peaks of the six waiting levels of one lane for one RGB colour, and more for longer runs, which reach 40,962 bytes at the
substream bound. A record holds 26 bits, so 251 records on each of the sixteen coders would take about 104,000
flops, more than all the cells of ``ace2`` (88,333 placed, r35).

Three changes have been made for this target: the release queue of six records (r21), the drain at eight bytes per
cycle (r32) and the settled release (r35). The losses above stand after all three, and no further change was built.

Outcome
-------

- The eight new runs stay in ``tests/coded_rate`` and fail there, listed in ``tb/pending`` under ``coded_rate`` with
  their figures and cause. The README states that the design is not signed off while that miss stands.
- The ACE encoder interface (section Throughput), the specification (section Release queues, its stall table and
  text, and section Throughput), the review table's row on release stalls and the integration notes under Feeding
  both lanes now give these cases.
- Not run: blocks of 65,536 bytes chosen against the coder's state in the RTL; only the 16,384-byte block of that
  kind is in the rate bench. No layout was run, since the RTL did not change.
