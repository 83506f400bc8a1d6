Runs r35 to r37: settled release of pending runs
================================================

One byte per cycle still failed behind long runs of pending 0xFF bytes after the mask drain of r32. A level whose bit
stays 1 keeps the top of its coding interval on the carry boundary (``low + range`` = 512), so every byte it
completes is 0xFF and the packer kept them all as one pending run until the flush. That is every level of a block of
0xFF bytes, and levels 1 and 2 of lowercase letters or DNA bases (bits 6 and 5 are 1 in 0x61 to 0x7A). At the block
end the runs of all levels and both lanes left together through the one 64-bit output, while the next block's
records filled the six-record queues, and the lane stalled. The bound that the ACE encoder interface, section
Throughput, gave for the run length counted one substream at a time and did not hold: after 16,384 bytes of 0xFF,
whose runs are 90 bytes at most, both levels lost cycles.

Run r37 is the tests of the mend, on the RTL before it and after it. r35 (``ace2``) and r36 (``ace``) are the new
layouts of both levels, from clean clones of commit 8fcaea3.

Reason for the RTL change
-------------------------

The new rate cases fail on the RTL of commit c5077b4 and pass on the mended RTL. Cycles lost are counted at the
coders by the coded-rate probe (``tests/coded_rate/run.sh``), from each lane's first to last coded byte, with the
cases of commit 2ca5c8e. "After" is the RTL of commit 5001d9f; 8fcaea3 only moves a declaration (below).

.. list-table::
   :header-rows: 1

   * - Case (head block, then four random blocks of 2,048 bytes)
     - ``ace`` before
     - ``ace`` after
     - ``ace2`` before, each lane
     - ``ace2`` after, each lane
   * - ``ones_16k_then_random``, 16,384 bytes of 0xFF (longest run 90 bytes)
     - 42 lost, 898.6 MB/s
     - 0 lost, 900.1 MB/s
     - 123 lost, 895.6 MB/s
     - 0 lost, 900.1 MB/s
   * - ``ones_64k_then_random``, 65,536 bytes of 0xFF (359 bytes)
     - 314, 896.3 MB/s
     - 0
     - 667, 892.0 MB/s
     - 0
   * - ``dna_then_random``, 65,536 bytes of a, c, g, t (359 bytes)
     - 56, 899.4 MB/s
     - 0
     - 147, 898.3 MB/s
     - 0
   * - ``letters_then_random``, 65,536 lowercase letters (359 bytes)
     - 57, 899.4 MB/s
     - 0
     - 149, 898.3 MB/s
     - 0
   * - ``straddle_then_random``, 16,384 bytes against the coder's state (368 bytes)
     - 28, 899.1 MB/s
     - 32, 898.9 MB/s
     - 100, 896.4 MB/s
     - 99, 896.5 MB/s
   * - ``tests/coded_rate/run.sh`` in all
     - 13 passed, 8 failed, 2 listed misses
     - 21 passed, 0 failed, 2 listed misses
     -
     -

The longest runs are from the C model with the old release rule. Every other case of the script loses no cycle
before or after, and the workload runs at 1,800.1 MB/s at the coders on both.

The rate bench's whole-case count (``+max_span_lost=0``, first to last accepted beat less the busiest lane's bytes)
on ``ones_16k_then_random``, as the sign-off configurations now run it:

.. code-block:: text

   before, ace:   SPAN 40 cycles lost from cycle 43 to 24658, 24576 bytes on the busiest lane     BENCH FAIL
   before, ace2:  SPAN 118 cycles lost from cycle 43 to 24736, 24576 bytes on the busiest lane    BENCH FAIL
   after, ace:    SPAN 0 cycles lost from cycle 43 to 24618, 24576 bytes on the busiest lane      BENCH PASS
   after, ace2:   SPAN 0 cycles lost from cycle 43 to 24618, 24576 bytes on the busiest lane      BENCH PASS

The change
----------

- Each level drives ``settled`` = (``low_q + range_q`` <= 512) from its state registers, which hold the result of
  the decision in W1. Every later interval lies inside the current one, so no later carry can pass into the partial
  byte once a decision is settled.
- ``ace_packer`` pushes the cache with its pending run as a record in the cycle of a settled decision, after the byte
  that the decision completes, and empties the cache. It does so only when the decision pushes no other record and
  does not close the block, so a packer still pushes at most one record per decision and the stall request is
  unchanged. The coded bytes are unchanged; only the cycle in which they leave moves earlier.
- An assertion now also requires the cache to be below 0xFF when a carry leaves the partial byte. A cache that a
  settled release emptied can be refilled with 0xFF, and a carry into it would ripple into bytes already sent.

The C model needs no change. The cycle model of the release queues (``tests/queue_model``) releases settled runs in
the same way and checks that no decision pushes two records.

Commit 5001d9f named ``flush`` in the settled release before its declaration. The flow and the sign-off command read
the RTL in VCS compatibility, which accepts that, but ``read_slang`` in the packer's formal proof does not
("identifier 'flush' used before its declaration"). Commit 8fcaea3 moves the declaration up. The first start of r35
and r36, from 5001d9f, was stopped after 29 minutes, in placement and the clock tree, and none of its results are
used.

Queue model
-----------

Stall cycles at a queue depth of six, from ``tests/queue_model/run.sh`` with the old release (the model of r34) and
with the settled release:

.. list-table::
   :header-rows: 1

   * - Stream, then four random blocks of 2,048 bytes
     - Before, one lane / both lanes
     - After
   * - 65,536 lowercase letters
     - 51 / 288
     - 0 / 0
   * - 16,384 bytes of 0xFF
     - 42 / 246
     - 0 / 0
   * - 65,536 bytes of 0xFF
     - 314 / 1,334
     - 0 / 0
   * - 65,536 DNA bases
     - 56 / 294
     - 0 / 0
   * - 16,384 straddling bytes
     - 28 / 200
     - 32 / 198

The workload and the random stream stall at no depth of four or six, before or after, and the text-like stream no
longer stalls at depth four (15 cycles before). The longest run left in any release record is 2 bytes on the letter,
DNA and 0xFF heads (359 in their flush tails before). On the straddling head, level 0 keeps a run of 368 bytes until
the flush and levels 1 to 7 release runs of up to 87 bytes. The model's stall on that stream (level 0, 32 cycles on
one lane, 99 on each of two) equals the RTL's cycle for cycle, taken with a stall probe in an uncommitted copy of the
rate bench, and the
model's self-test now requires exactly those stalls. With the model of the old release the self-test fails.

Two lanes with a single run of n bytes on one level stall 6 to 8 cycles more than before (11 cycles at n = 128,
4,039 at 8,185, both lanes together), because random data behind the run now pushes a few more records.

The remaining miss
------------------

A run still waits while its level's interval straddles the carry boundary (``low`` < 512 < ``low + range``). The
bytes of ``straddle_then_random`` choose each level's bit so that it stays there, and level 0 straddles on 16,338 of
the 16,384 head bytes. Its run of 368 bytes leaves at the flush, and the lanes lose 32 cycles on ``ace`` and 99 on
each lane of ``ace2``. The case is listed in ``tb/pending`` under ``coded_rate``, and the ACE encoder interface,
section Throughput, states it as a miss. Ordinary data leaves the boundary within a few bytes: no record on the
48 MB random and text-like streams carries a run over 3 bytes.

Layout runs r35 and r36
-----------------------

Both levels were built from clean clones of commit 8fcaea3 with empty build folders and an empty HOME, side by side
on one machine (15 cores, 47 GB, Intel Xeon at 2.0 GHz):

- r35, ``ace2``: ``make ace2-gds ace2-views THREADS=10 CPUS=0-9``, then ``make ace2-signoff SIGNOFF_FLAGS=--record
  THREADS=10 CPUS=0-9`` (sign-off command on 7 threads, own checks on 3).
- r36, ``ace``: the same with ``THREADS=5 CPUS=10-14`` (4 and 1).

Both started at 17:09 UTC. When the views stage had ended (21:13 and 21:17), each clone was checked out at commit
f667c15, which adds the tests above, their sign-off runs and documents. No flow stage's input changed, and neither
sign-off log shows a changed stamp. A ``.ci/run`` of commit 2ca5c8e ran beside the first hour (it passed in 37 min
21 s). A watcher paused ``ace``'s run while the machine had under 3 GB free: from 20:16:14 to 20:57:58 (41.7 min,
in ``ace``'s ECO while ``ace2``'s ECO router peaked at 31.2 GB), and briefly twice at 17:13 while the CI compiled. A
20 GB swap file was added on the machine at 20:55 so that the paused process could be paged out; the ECO of ``ace2``
finished without it being used. A pause changes no result.

Verdicts
~~~~~~~~

Both ``make LEVEL-signoff`` runs exited 0: SIGNOFF PASS with 28 checks passed (not applicable: lock, because no lock
lies beside the clone; frozen, antenna, levels, faults, record) and every own check passing. ``--record`` wrote new
figures to ``runs/signoff.csv`` (copied into the repository from the clones). Each clone then started ``signoff run
signoff/LEVEL.toml --release`` with its own ``--out``. On ``ace`` it gave SIGNOFF PASS (29 passed, record 21 of 21;
not applicable: lock, frozen, antenna, levels, faults) in 27.6 min (21:58 to 22:26). The run on ``ace2`` had not ended
when this record was written, and its verdict is not part of it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - r35, ``ace2``
     - r36, ``ace``
     - r32 / r33
   * - setup at SS, hold at FF (sign-off)
     - +15.2 ps, +4.2 ps
     - +21.4 ps, +2.7 ps
     - +23.0, +5.2 / +15.3, +3.8 ps
   * - worst setup path at SS
     - ``g_lane1.u_lane1/u_level6/c_near_q[0]`` to ``range_q[4]``, through the level 6 coder
     - ``u_lane0/u_level6/c_near_q[2]`` to ``range_q[3]``, through the level 6 coder
     - the input port / level 6 coder
   * - worst hold path at FF
     - ``s_axis_tdata[21]`` to ``u_input/skid_data_q[21]``
     - ``s_axis_tdata[12]`` to ``u_input/skid_data_q[12]``
     - inside a release queue / level 5 register file
   * - shift mode, setup at SS and hold at FF
     - +1,571.0 ps (``rst_n`` to the core reset synchronizer), +4.2 ps
     - +1,645.0 ps (the same), +2.7 ps
     - +1,574.8, +5.2 / +1,647.3, +3.8 ps
   * - decision loops at SS (``make loops-routed``)
     - 16 of 16 non-negative, worst +0.044 ns (lane 1, level 6)
     - 8 of 8, worst +0.040 ns (levels 5 and 6)
     - +0.035 / +0.015 ns
   * - view slack, max, SS / TT / FF, func
     - +15.2 / +214.2 / +282.7 ps
     - +21.4 / +225.8 / +288.5 ps
     - +33.7 / +174.4 / +247.5, +15.3 / +214.0 / +275.8 ps
   * - view slack, min, SS / TT / FF, func and shift
     - +14.5 / +9.9 / +3.4 ps
     - +13.5 / +7.1 / +2.0 ps
     - +20.9 / +10.5 / +5.2, +11.5 / +10.4 / +3.8 ps
   * - mean clock arrival ``clk`` / ``cfg_clk`` (routed clock report), SS, TT, FF
     - 372.3 / 369.4, 284.8 / 283.3, 234.9 / 234.0 ps: gaps 2.9, 1.5, 0.9 ps
     - 312.5 / 296.4, 237.4 / 224.9, 195.2 / 184.8 ps: ``cfg_clk`` 16.1, 12.5, 10.4 ps early (open)
     - gaps 1.1, 0.8, 1.4 / 15.8, 11.7, 9.7 ps
   * - cells at synthesis; at sign-off, all and without buffers and ties; cell area
     - 87,818; 88,333 and 82,263; 11,858.3 um2
     - 45,230; 45,902 and 42,413; 6,112.3 um2
     - 86,987; 80,970; 11,680.6 / 44,872; 41,765; 6,037.5
   * - utilization at the floorplan (floorplan check)
     - 57.48%
     - 57.42%
     - 56.73% / 56.97%
   * - power at TT on the workload (estimate); static drop, worst
     - 89.0 mW; 13.8 mV (1.97%) on VSS
     - 44.9 mW; 18.5 mV (2.65%) on VSS
     - 88.6 / 44.7 mW
   * - bench: throughput, short-block case, block-change loss
     - 1,803 MB/s, 964 MB/s, 0 cycles
     - 901 MB/s, 506 MB/s, 0 cycles
     - 1,803, 954 / 901, 506 MB/s
   * - mutants, all and control
     - 30 of 30, 19 of 20 (survivor 101)
     - 30 of 30, 18 of 20 (survivors 98 and 106)
     - 30 of 30, 19 of 20 both
   * - SLVT share
     - 0.22%
     - 0.46%
     - 0.34% / 0.20%
   * - ECO
     - 42 cells added, 83 + 190 nets rerouted, 0 router violations
     - 39 cells added, 77 + 140 nets rerouted, 0 router violations
     - 101 / 21 cells added

The settled release added 831 cells at synthesis to ``ace2`` and 358 to ``ace`` (the adder and compare of each level,
and the wider record multiplexers of each packer). ``ace``'s setup slack rose from +15.3 to +21.4 ps and its worst
loop from +0.015 to +0.040 ns; ``ace2``'s fell from +23.0 to +15.2 ps, now on a level 6 coder instead of the input
port. Hold at FF is lowest on the input port into the skid buffer on both levels (+2.7 ps on ``ace``). All are met;
the settled flag is not on the decision loops, which end at the state registers it reads.

Mutants
~~~~~~~

- ``ace2`` survivor 101 is the packer whose drain register is set on every pop, so a record with no run costs one
  idle drain cycle. It is the same change as survivor 99 of r32 and changes only the cycle of beats on ``m_axis``.
- ``ace`` survivor 98 writes every queue entry other than the pushed one with the pushed record's ones bit in every
  cycle (lane 0, level 7). It shows only when a record of a carry with a run waits in the queue while another cycle
  passes, which the sign-off bench does not reach at that level. The case of ``tests/queue_records`` does not catch
  it either on one lane (the mutated sign-off bench of r36 passed it with ``+signoff_mutant=98``), though the
  queue-records self-test catches the same change made in every packer of two lanes. No better test was written.
- ``ace`` survivor 106 inverts bit 2 of the constant 7 that a run past the beat's end leaves as the staging fill
  (lane 0, level 3). It passed the same case; no proof or test of it was made.

Stage times
~~~~~~~~~~~

Wall minutes from ``stage_times.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - r35, ``ace2``, 10 threads
     - r36, ``ace``, 5 threads
   * - synthesis and its report
     - 3.6
     - 1.9
   * - floorplan, macros, power grid
     - 2.5
     - 1.8
   * - global placement
     - 23.3
     - 9.1
   * - resize and detailed placement
     - 2.8
     - 2.1
   * - scan stitching
     - 4.4
     - 2.5
   * - clock tree
     - 11.2
     - 4.5
   * - global route and repair
     - 12.1
     - 11.7
   * - detailed route
     - 106.9 (peak 27.0 GB)
     - 104.4 (14.4 GB)
   * - extraction
     - 1.0
     - 0.4
   * - ECO
     - 60.4 (31.2 GB)
     - 99.3, of which 41.7 paused (17.0 GB)
   * - final, GDS and views
     - 15.1
     - 9.5
   * - flow to the views (clock time)
     - 244 (17:09 to 21:13)
     - 248 (17:09 to 21:17)
   * - sign-off command beside the own checks
     - 34.8 (7 threads) beside 61.4 (3 threads), 21:13 to 22:15
     - 33.8 (4 threads) beside 41.2 (1 thread), 21:17 to 21:58
