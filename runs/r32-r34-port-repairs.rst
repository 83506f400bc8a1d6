Runs r32 to r34: repairs at the ports of both levels
=====================================================

Three defects showed at the ports of both levels, and two items were wrong in the flow and its checks. All were
mended in the RTL, flow and checks of commits 29a554a to 08c350f, and each level was laid out once again from clean
clones: r32 (``ace2``) and r33 (``ace``). Run r34 is the tests of the repairs, on the RTL of release 2.0 and on the
repaired RTL, with the cycle model of the release queues and the mutant runs.

An earlier attempt at r32 and r33, from commit eb024fa, was cut off when its machine was replaced during sign-off.
None of its results are used here; r32 and r33 were started again from the beginning.

Reasons for the RTL changes
---------------------------

Each change answers a test in the project's own benches that fails on the RTL of release 2.0 (commit 4e89a1a) and
passes on the repaired RTL. The figures are from run r34: the tests of commit 2d60f29 run twice on one core
(CPU 14), once in a work tree whose ``rtl/`` was checked out from 4e89a1a ("before") and once as committed
("after"). Cycles are counted at the coders by the coded-rate probe (``tests/coded_rate/run.sh``).

.. list-table::
   :header-rows: 1

   * - Test
     - Before (release 2.0 RTL)
     - After
   * - ``letters_then_random`` (65,536 lowercase letters, then four blocks of 2,048 random bytes), ``ace``
     - 328 cycles lost, 896.1 MB/s
     - 57 lost, 899.4 MB/s (listed miss)
   * - the same on each lane of ``ace2``
     - 328 lost on each lane, 896.1 MB/s
     - 149 lost on each lane, 898.3 MB/s (listed miss)
   * - ``tlast_empty`` (300 blocks of 8 to 240 bytes, each closed by a TKEEP = 0 TLAST beat), ``ace``
     - 299 lost, 892.8 MB/s
     - 0 lost, 900.1 MB/s
   * - ``tlast_empty_sparse`` (one kept byte per beat on average), ``ace``
     - 99 lost, 893.1 MB/s
     - 0 lost, 900.1 MB/s
   * - ``tlast_absorbed`` (TLAST absorbed after a 65,536-byte split), ``ace`` and each lane of ``ace2``
     - 1 lost
     - 0 lost
   * - ``tlast_empty_lanes2``, each lane of ``ace2``
     - 149 lost, 893.3 MB/s
     - 0 lost, 900.1 MB/s
   * - ``tlast_empty_short`` and ``tlast_empty_uniform``, rate bench at the port with ``+max_lost=0``
     - fail (146 cycles lost over 146 block changes on ``tlast_empty_uniform``)
     - pass, 0 lost
   * - ``tests/coded_rate/run.sh`` in all
     - 5 passed, 8 failed, 2 listed misses
     - 13 passed, 0 failed, 2 listed misses
   * - config reset: order of a block accepted at each core edge from K1 - 3 to K1 + 4 (``ace_config_reset_tb``)
     - 1 1 1 1 1 1 0 0 on ``ace`` and on both lanes of ``ace2``
     - 1 1 1 1 0 0 0 0, as the interface states
   * - ``tests/lanes1/run.sh``, ``tests/lanes2/run.sh``
     - 8 passed, 1 failed; 12 passed, 2 failed
     - 9 passed, 0 failed; 14 passed, 0 failed

The changes:

- ``ace_packer``: the release queue's drain takes a record off the queue with its first byte and fills the rest of the
  staging beat with its run as a lane mask, up to eight bytes per cycle (it drained one byte per cycle). A tail run of
  about 360 bytes at levels 1 and 2 of a letter block held the queue head for 360 cycles while the next block's
  records filled the queue behind it.
- ``ace_feed``: a TKEEP = 0 TLAST beat already queued behind a block's last byte closes the block on that byte and
  leaves the FIFO with it, also after a 65,536-byte split. It took a feed cycle of its own.
- ``ace_regs``: the order bits reach the core gated by the synchronized config reset, so a block accepted after the
  edge at which the reset takes effect uses order-0. The register itself clears one ``cfg_clk`` edge later. The only
  other value that the core domain reads from the configuration side is the toggle of each write-one-to-clear
  request; the reset returns it to 0 at the same later edge, and the core blocks any clear while it sees the
  synchronized config reset and for one cycle after it, so the late edge clears nothing (read in ``ace_regs``; no
  new test).

Cycle model of the release queues
---------------------------------

``make queue-model`` in run r34 (commit 2d60f29, CPU 14, 124 s, 14 passed and the self-test passed): the mask drain
stalls the letter stream of one lane for 51 cycles (level 1, cycles 65,628 to 65,678, as the RTL does) and both
lanes together for 288; the model's one-byte drain (``qmodel -s letters -l 1 -d 6`` and ``-l 2``, the same binary)
stalls them for 321 and 644. The workload, random and text streams do not stall at DEPTH 6. With one injected run of
n bytes and random data behind it, one lane does not stall up to n = 256 (7 cycles at 320, 990 at 8,185); with such
runs on both lanes at once the lanes stall from n = 128 (5 cycles at 128, 4,031 for both lanes at 8,185).

The letter stream keeps losing cycles because the waiting run leaves through the shared 64-bit output while the next
block's records arrive: no queue of practical depth removes the loss (about 14 records on one lane and 32 on two
would be needed, against six). ``letters_then_random`` is therefore a listed miss in ``tb/pending``, and the ACE
encoder interface, section Throughput, states the waiting-run length under which one byte per cycle holds.

Mutants
-------

``signoff run --only mutants`` on ``ace2`` at commit d60efdb (one thread, CPU 14, 980 s) caught 29 of 30 over all
modules and 19 of 20 in control logic. Two survived:

- Mutant 4: lane 1's feed keeps its byte count over an end token (``head_valid`` stuck at 0 in the byteless branch).
  Every bench closed such blocks by the TKEEP = 0 TLAST beat leaving with the last byte, or reset the count before it
  reached 65,535. The new case ``tlast_late_long`` (34 blocks of 2,040 bytes per lane, each closed by a TKEEP = 0 TLAST
  beat, sent one kept byte per beat) makes every block end on its own end token, so the kept count splits a block
  after 65,536 bytes of the run. Blocks of 2,048 bytes would hide it: 32 of them end exactly at the split. It runs as
  the rate bench's second extra run on both levels (``ace2`` with TDEST alternating, ``ace`` with an idle cycle after
  each beat). At commit 2d60f29 the bench passed 16 of 16 on each level, and the mutants check (one thread, CPU 14)
  caught 30 of 30 and 19 of 20 on ``ace2`` (1,156 s) and 30 of 30 and 19 of 20 on ``ace`` (694 s).
- Mutant 99 (control): one packer of ``ace2`` (lane 1, level 3) sets its run register on every pop, so a record with
  no run costs the drain one idle cycle. It still survives. In a copy of the RTL with the same change in all sixteen
  packers and the assertions left out, as the mutants are run, the rate bench passed ``tlast_empty_uniform``,
  ``letters_then_random``, ``tlast_empty_lanes2`` and ``tlast_absorbed`` with every coded byte right and the same
  input cycles, while 1,518 to 2,874 of the beats on ``m_axis`` left in another cycle or order. No bench checks the
  cycle of each output beat against a model, and a stall would need a level to release records at over one per two
  cycles for long enough to fill the queue, which the coder's at most 5 bits per decision does not reach in practice.
  It stays listed as a weakness. With the assertions kept, the packer's assertion that a run in the drain ends above
  the staging fill level fails at once on that copy.

``ace``'s survivor 97 is the one that ``make mutant-proof`` proves unable to change an output.

Layout runs r32 and r33
-----------------------

Both levels were built from clean clones of commit 08c350f with empty build folders and an empty HOME, side by
side on one machine (15 cores, 47 GB):

- r32, ``ace2``: ``make ace2-gds ace2-views THREADS=10 CPUS=0-9``, then ``make ace2-signoff SIGNOFF_FLAGS=--record
  THREADS=10 CPUS=0-9`` (sign-off command on 7 threads, own checks on 3).
- r33, ``ace``: the same with ``THREADS=4 CPUS=10-13`` (3 and 1).

Both started at 10:03 UTC. When the views stage had ended (13:49 and 14:07), each clone was checked out at commit
67d52ed, which adds the case ``tlast_late_long`` and its runs in the sign-off configurations, a comment of the rate
bench and documents. No flow stage's input changed, and neither sign-off log shows a changed stamp, so the sign-off
command and the own checks ran at 67d52ed on builds whose every stage ran from the same content. A watcher paused
``ace``'s run while the machine had under 3 GB free: once, from 13:16:57 to 13:36:19 (19.4 min, in ``ace``'s ECO
while ``ace2``'s ECO router peaked at 29.7 GB). A pause changes no result. After sign-off each clone ran
``signoff run signoff/LEVEL.toml --release -j THREADS`` with its own ``--out``.

Verdicts
~~~~~~~~

Both ``make LEVEL-signoff`` runs exited 0: SIGNOFF PASS with 28 checks passed (not applicable: lock, because no lock
lies beside the clone; frozen, antenna, levels, faults, record) and every own check passing. ``--record`` wrote new
figures to ``runs/signoff.csv`` (copied into the repository from the clones). The release bars then gave SIGNOFF PASS
on both (29 passed, record 22 of 22 on ``ace2`` and 21 of 21 on ``ace``; not applicable: lock, frozen, antenna,
levels, faults), in 28.3 min (``ace2``, 14:53 to 15:22) and 34.3 min (``ace``, 14:50 to 15:25), beside a ``.ci/run``
of 67d52ed, which passed in 41 min 28 s.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - r32, ``ace2``
     - r33, ``ace``
     - r29 / r30 (release 2.0)
   * - setup at SS, hold at FF (sign-off)
     - +23.0 ps, +5.2 ps
     - +15.3 ps, +3.8 ps
     - +23.5, +4.3 / +36.5, +4.9 ps
   * - worst setup path at SS
     - ``s_axis_tlast`` to ``u_input/skid_data_q[62]``: the input port into the skid buffer
     - ``u_lane0/u_level6/w1_word_q[32]`` to ``u_lane0/u_level6/range_q[7]``, through ``u_coder``
     - level 5 coder on both
   * - worst hold path at FF
     - ``u_lane0/g_substream[0].u_packer/entry_length_q[5][7]`` to ``entry_length_q[1][7]``: inside a release queue
     - ``u_lane0/u_level5/w1_word_q[9]`` to the level 5 register file
     - lane 1's control into its level 7 register file / level 4 register file
   * - shift mode, setup at SS and hold at FF
     - +1,574.8 ps (``rst_n`` to the core reset synchronizer), +5.2 ps (the func path)
     - +1,647.3 ps (the same), +3.8 ps (the func path)
     - +1,575.5, +4.3 / +1,617.3, +4.9 ps
   * - decision loops at SS (``make loops-routed``)
     - 16 of 16 non-negative, worst +0.035 ns (lane 0, level 6)
     - 8 of 8, worst +0.015 ns (level 6)
     - +0.046 / +0.061 ns
   * - view slack, max, SS / TT / FF, func
     - +33.7 / +174.4 / +247.5 ps
     - +15.3 / +214.0 / +275.8 ps
     -
   * - view slack, min, SS / TT / FF, func
     - +20.9 / +10.5 / +5.2 ps
     - +11.5 / +10.4 / +3.8 ps
     -
   * - shift views: scan pins, arcs missing, min slack SS / TT / FF
     - 17, 0, +20.9 / +10.5 / +5.2 ps
     - 17, 0, +11.5 / +10.4 / +3.8 ps
     - no shift views
   * - mean clock arrival ``clk`` / ``cfg_clk`` (routed clock report), SS, TT, FF
     - 371.8 / 370.7, 283.5 / 284.3, 233.5 / 234.9 ps: gaps 1.1, 0.8, 1.4 ps
     - 306.9 / 291.1, 232.7 / 221.0, 191.0 / 181.3 ps: ``cfg_clk`` 15.8, 11.7, 9.7 ps early (open at SS and TT)
     - 3.5, 2.7, 2.1 / 18.5, 14.6, 12.7 ps
   * - cells at synthesis, placed; cell area
     - 86,987, 83,480; 11,680.6 um2
     - 44,872, 43,174; 6,037.5 um2
     - 85,465, 85,664 / 43,555, 44,101
   * - utilization at the floorplan (floorplan check)
     - 56.73%
     - 56.97%
     - 56.23% / 56.09%
   * - power at TT on the workload (estimate); static drop, worst
     - 88.6 mW; 13.8 mV (1.97%) on VSS
     - 44.7 mW; 18.5 mV (2.65%) on VSS
     - 88.3 / 44.6 mW
   * - bench: throughput, short-block case, block-change loss
     - 1,803 MB/s, 954 MB/s, 0 cycles
     - 901 MB/s, 506 MB/s, 0 cycles
     - 1,803, 991 / 901 MB/s
   * - mutants, all and control
     - 30 of 30, 19 of 20 (survivor 99)
     - 30 of 30, 19 of 20 (survivor 97, proved)
     - 30 of 30, 20 of 20 both
   * - SLVT share
     - 0.34%
     - 0.20%
     - 0.23% / 0.29%
   * - scan
     - 8 chains of 1,443 or 1,444 flops, 19 lock-up latches
     - 8 chains, 10 lock-up latches
     - the same
   * - ECO
     - 101 cells added, 202 + 181 nets rerouted, 0 router violations
     - 21 cells added, 44 + 119 nets rerouted, 0 router violations
     -

``ace``'s setup slack and worst loop fell (+36.5 to +15.3 ps, +0.061 to +0.015 ns), both on a level 6 coder, and
``ace2``'s short-block figure fell from 991 to 954 MB/s. All are met or have no limit; their causes were not traced.
The decision loops include no packer logic, so the drain change is not on them; the placement differs with the new
cells.

Stage times
~~~~~~~~~~~

Wall minutes from ``stage_times.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - r32, ``ace2``, 10 threads
     - r33, ``ace``, 4 threads
   * - synthesis and its report
     - 3.1
     - 1.7
   * - floorplan, macros, power grid
     - 1.8
     - 1.5
   * - global placement
     - 21.3
     - 6.9
   * - resize and detailed placement
     - 3.1
     - 1.6
   * - scan stitching
     - 3.6
     - 1.9
   * - clock tree
     - 13.6
     - 5.3
   * - global route and repair
     - 12.4
     - 12.3
   * - detailed route
     - 99.2 (peak 27.2 GB)
     - 125.2 (17.4 GB)
   * - extraction
     - 1.0
     - 0.4
   * - ECO
     - 54.0 (30.4 GB)
     - 78.2, of which 19.4 paused (16.1 GB)
   * - final, GDS and views
     - 12.9
     - 8.8
   * - flow to the views (clock time)
     - 226 (10:03 to 13:49)
     - 244 (10:03 to 14:07)
   * - sign-off command beside the own checks
     - 36.2 (7 threads) beside 63.8 (3 threads), 13:49 to 14:53
     - 41.9 (3 threads) beside 43.2 (1 thread), 14:07 to 14:50

The runs were slower than r29 and r30 (109.7 and 117.1 min to the views, on a 15-core AMD EPYC); these ran on a 15-core Intel Xeon at 2.0 GHz, as r26 did. The detailed
route alone took 99.2 against 46.4 min on ``ace2``. The router logs of the two runs were not compared in detail.
