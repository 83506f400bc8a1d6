Release queue of six records
============================

Run r20 measured 1,799.8 MB/s at the coders of ``ace2`` on the bench's workload (42,512 bytes in 21,260 cycles),
short of 1,800 MB/s. Two lanes at 900 MHz have 0.01% to spare, so the three stall cycles of lane 0 at cycles 3,464
to 3,466 lost the target. This record gives the cause and the RTL change that followed. It is the second RTL change
since the freeze, and both levels go back to synthesis with it.

The stall
---------

A probe bound into the lane of a two-lane build of the bench read the level 1 packer cycle by cycle. It was the
only stall of the run, and only that packer asked for one. Records are written as run length, ones bit and last bit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Queue
     - Pushed
     - Drain
     - ``byte_ready``
   * - 3,444
     - 0
     - flush: tail record 18/1/0 and closing record
     - idle
     - 1
   * - 3,445 to 3,451
     - 2
     -
     - first byte, then 0xFF bytes, 18 to 13 left
     - 1
   * - 3,452
     - 2
     - carry record 0/0/0 of the next block
     - 12 left
     - 1
   * - 3,459 to 3,461
     - 3
     -
     - held at 5 left
     - 0 (beat buffer full, lane merge serving other levels)
   * - 3,463
     - 3
     - carry record 0/0/0, stall requested
     - 4 left
     - 1
   * - 3,464 to 3,466
     - 4
     - lane stalled
     - 3, 2, 1 left
     - 1

Three things met. The flush put its 18-byte tail record and its closing record into two of the four entries, the
tail drained one byte per cycle for 19 cycles, and the staging held the drain back for three cycles while the lane
merge served the other levels' last beats of the block. Without any one of them the queue would have held. The
stall lasted exactly the three cycles the staging took.

Pending runs per level
----------------------

The C model was given hooks that count the run length of every release record as the RTL splits them (a flush
gives a tail record, counted, and a closing record of two bytes). On the workload, 97,600 release records of all
levels had no run and 136 a run of one byte. Only the flush tail records of levels 1 and 2 carried long runs
(19 bytes at most). On 48 MB of uniformly random bytes in 2,048-byte blocks no record carried more than 3 bytes.
On a text-like stream of the same size (the workload's formulas, blocks of 256 to 4,096 bytes) the tail records of
levels 1 and 2 reached 22 bytes, because the bits at those levels are always 1 and 0xFF bytes pile up over the
whole block.

Choice of fix
-------------

A cycle model of all sixteen packers with their queues, drains, staging, lane merge and output (``tests/queue_model``)
reproduced the RTL's ``advance`` and every queue count on each of the 42,612 lane cycles of the workload, apart from
the reset edge, including the three stall cycles. It then compared the two fixes that the data pointed at, a deeper
queue and a drain that writes up to N bytes of a run per cycle into the assembly register.

.. list-table::
   :header-rows: 1

   * - Queue and drain
     - Workload
     - Random, 48 MB
     - Text-like, 48 MB
     - Shortest run that can stall
   * - 4 records, 1 byte a cycle (r20)
     - 3 cycles
     - 0
     - 1,228 cycles
     - 4
   * - 5 records, 1 byte a cycle
     -
     -
     - 18 cycles
     - 6 (release), 5 (tail)
   * - 6 records, 1 byte a cycle
     - 0
     - 0
     - 0
     - 8 (release), 7 (tail)
   * - 8 records, 1 byte a cycle
     - 0
     - 0
     - 0
     - 11 (release), 10 (tail)
   * - 4 records, up to 8 bytes a cycle
     - 0
     - 0
     - 4 cycles
     - 25 with staging free, 10 when it holds back

A wider drain does not reach zero on the text-like stream, because the one-beat buffer lets a single substream
write about 8 bytes every two cycles whatever the drain can offer. Six records remove every stall the model found
for two entries a packer, which is 52 flops a packer and 832 for ``ace2``, and the change stays inside the queue.

Change
------

``rtl/ace_packer.sv``: ``DEPTH`` goes from 4 to 6. The head and tail pointers and the second push's slot become
three bits wide and wrap at six. The stall rule, the record format and the drain are unchanged, so every
substream's bytes stay those of the C model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (4 records)
     - After (6 records)
   * - ``tests/coded_rate/run.sh`` (``ace2``, workload)
     - 1,799.8 MB/s, 42,512 bytes in 21,260 cycles
     - 1,800.1 MB/s, 42,512 bytes in 21,257 cycles
   * - lane windows, bytes and cycles
     - lane 0 stalls 3 cycles
     - 21,256 bytes in 21,256 cycles on each lane
   * - sign-off bench, ``ace2`` (lock, design, bench)
     - pass
     - pass, 16 of 16 items, 1,803 MB/s
   * - sign-off bench with mutants and coverage, ``ace``
     - pass
     - pass: bench 16 of 16 items, mutants 100% (all and control), coverage 100% lines and branches, 901 MB/s

Both lanes now code a byte in every cycle of their windows. The coded rate counts the window from the first byte on
either lane to the last, and lane 0 starts one cycle after lane 1, so the window holds one cycle more than either
lane needs. The rate is computed at the constraints' period of 1.111 ns. At a period of exactly 1/900 MHz the same
window would give 1,799.93 MB/s, and no two-lane design that starts its lanes a cycle apart can reach 1,800 there.

Surviving control mutant of run r20
-----------------------------------

The mutant run of ``ace2`` in run r20 caught 19 of 20 control mutants. The survivor is row 107 of its
``mutants.csv``::

    rtl/ace_packer.sv:199: 'push_first & (tail_q == 2'(entry))' stuck at 1 as the condition of
    'if (push_first & (tail_q == 2'(entry))) begin', in the logic of
    g_lane1.u_lane1.g_substream[2].u_packer.entry_ones_q

``tests/queue_records`` answers it outside the locked bench. A case found with the C model gives every substream
of both lanes at least three carry releases over a pending run (ones bit 0 while a record of 0x00 bytes waits in the
queue) and a flush with a pending run. The locked bench is built with Verilator on that case and compares every
substream with the C model, and a probe in each packer counts the record kinds, which must match the model's counts
and must not be zero in any substream. The self-test makes one packer's entries take ``push_first_ones`` on every
cycle, selected by instance (``g_lane1.u_lane1.g_substream[2].u_packer``), and the test must then fail::

    cycle 10109: lane 1 level 2 block 25: byte 0 of the beat is ff, model 00

With that reading of the mutant the locked bench already fails 9 of its 12 runs, so the sign-off's mutant is
probably a narrower one. Of the variants we built by hand, one survived the 12 bench runs and the new case alike:
the stuck condition reaching only the data select of the second write, so that a closing record takes
``push_first_ones`` in place of 0. The drain reads the ones bit only for records that are not closing records
(a closing record's second byte comes from its length field), so that variant cannot change any output. This is
an inference from the RTL and these runs. The sign-off's mutated netlist was not opened, and no equivalence proof
was run, so the survivor stays listed as unexplained by a test.
