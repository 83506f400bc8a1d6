Release runs of commit 864f958
==============================

Both levels were built from commit 864f958 for release 2.0, side by side and planned against memory:

- r26, ``ace2``: a clean clone with an empty build folder and an empty HOME, ``make ace2-signoff
  SIGNOFF_FLAGS=--record THREADS=12 CPUS=0-11``, to be followed by ``signoff run signoff/ace2.toml --release``.
- r27, ``ace``: ``make signoff SIGNOFF_FLAGS=--record THREADS=3 CPUS=12-14``, then ``signoff run signoff/ace.toml
  --release -j 3``, in the clone of run r24 pulled to 864f958. Its stage stamps are content hashes, and no input of the
  stages up to detailed routing changed between 7bb2882 and 864f958, so those stages were kept from r24 and the ECO
  stage onwards ran again (its script changed). This is not a clean build.

The thread counts follow from the machine: ``ace2``'s detailed route and ECO (27.6 and 29.4 GB) and ``ace``'s ECO
(16.6 GB) fit in 47 GB side by side, and ``ace`` needed only the last stages. With the split of commit 864f958 the
sign-off command got two thirds of each range (8 and 2 threads) and the own checks the rest (4 and 1).

r27, ``ace``
------------

``make signoff`` ended with exit status 2. The sign-off command gave SIGNOFF PASS (29 checks), and every own check
passed but the self-test of the random-start runs, which also failed in r24 and is now listed in ``tb/pending``
(the record of r23 and r24 did not say so).

``signoff run signoff/ace.toml --release -j 3`` then gave SIGNOFF PASS (30 checks, record 21 of 21) in 35.8 min.
The figures recorded in ``runs/signoff.csv`` are r27's, equal to r24's but for the cell area (5,939.8 um2), power
(44.597 mW) and wire length (208,610 um) of the ECO's 19 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r24
   * - setup at SS, hold at FF (sign-off)
     - +36.5 ps, +4.9 ps
     - +36.5 ps, +4.9 ps
   * - worst setup path at SS
     - ``u_lane0/u_level5/c_near_q[1]`` to ``low_q[3]``, inside lane 0's level 5 coder
     - the same
   * - worst hold path at FF
     - ``u_lane0/u_level4/w1_word_q[20]`` to the level 4 register file
     - the same
   * - decision loops at SS
     - 8 of 8 non-negative, worst +0.061 ns (level 5)
     - the same
   * - ECO
     - 19 cells added, 37 + 101 nets rerouted, pin access of all 19 from placed twins
     - 18 cells added, pin access over the whole block
   * - mean clock arrival ``clk`` / ``cfg_clk``, SS, TT, FF
     - 336.3 / 317.8, 255.7 / 241.1, 210.1 / 197.4 ps
     - 336.2 / 317.8, 255.6 / 241.1, 210.0 / 197.4 ps
   * - power, cells
     - 44.6 mW, 43,555 synthesized
     - the same

The ECO log shows that pin access ran on no cell of the block::

    ECO repair masters barred for fewer than 20 placed cells 399
    ECO cells given the pin access of a twin 19
    [INFO DRT-0267] cpu time = 00:01:11, elapsed time = 00:00:32, ...      (router setup)
    [INFO DRT-0267] cpu time = 01:34:29, elapsed time = 00:36:34, ...      (iteration 0, 630 violations)
    [INFO DRT-0267] cpu time = 03:34:35, elapsed time = 01:24:36, ...      (all iterations)

The ECO route still took 85 min at 3 threads, because each of the router's search-and-repair iterations walks every
routing window of the block, not only those of the 138 rerouted nets. Its first iteration left 630 violations, and
the second also took 38 min. Skipping pin access saved a few minutes; the walk over the block is the ECO's time.

r26, ``ace2``
-------------

The run reached the views stage at 18:10, 3 h 19 min after it started, and the sign-off command then gave SIGNOFF
PASS (29 checks, 27.6 min at 8 threads): setup +23.5 ps at SS, hold +4.3 ps at FF, 1,803 MB/s at the bench with no
block-change loss, 88.3 mW. The worst setup path runs inside lane 0's level 5 coder (``c_near_q[1]`` to
``low_q[4]``) and the worst hold path from lane 1's control (``w1_byte[7]``) to its level 7 register file. The own
checks beside it had passed the scan shift simulation (18 passed), the chain tracer, the four-state reset runs on RTL
and netlist, the Vt share (0.23%), the floorplan check and its self-test, and the decision loops (16 of 16 non-negative,
worst +0.046 ns at lane 0 level 5) when this record was written; the view slack, random starts, routed clock report, coded rate, queue records and mutant proof were still
running, at the time by which the session's work had to be committed. ``make ace2-signoff`` had therefore not
ended, and ``signoff run signoff/ace2.toml --release`` was not run on this build, so release 2.0 is not recorded.

The flow's own figures
equal those of r23, which ran the same flow inputs at 10 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (12 threads)
     - r23 (10 threads)
   * - clock tree: mean arrival ``clk`` / ``cfg_clk`` (estimate, SS), hold buffers
     - 368.4 / 368.2 ps, 1,042
     - the same
   * - detailed route: violations after iterations 0, 1, 2, end
     - 26,923, 5,145, 3,829, 0
     - 0 at the end
   * - ECO: cells added, nets rerouted
     - 110, 217 + 184
     - 110, 217 + 184
   * - ECO: pin access
     - from placed twins for all 110 cells; 390 rare masters barred
     - over the whole block (one ``BUFx2_ASAP7_75t_SL`` without a twin)
   * - ECO extraction: setup at SS, hold at FF, slew misses
     - +23.52 ps, +4.31 ps, 0
     - +23.50 ps, +4.31 ps, 0

The ECO took 43.0 min against r23's 80.2 (67.8 without its pause). Its router made no pin access and took
35.6 min, most of it in the walk of every routing window that r27 shows as well.


Stage times
-----------

Wall minutes from ``stage_times.txt``, in the order ``make`` runs the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - r26, ``ace2``, 12 threads
     - r27, ``ace``, 3 threads
   * - synthesis and its report
     - 3.1
     - kept from r24 (1.4 at 5 threads)
   * - floorplan, macros, power grid
     - 2.4
     - kept (1.2)
   * - global placement
     - 25.3
     - kept (7.1)
   * - resize and detailed placement
     - 3.9
     - kept (1.9)
   * - scan stitching
     - 3.5
     - kept (2.2)
   * - clock tree
     - 13.6
     - kept (5.4)
   * - global route and repair
     - 12.1
     - kept (9.6)
   * - detailed route
     - 82.4
     - kept (100.9)
   * - extraction
     - 0.6
     - kept (0.3)
   * - ECO
     - 43.0
     - 90.8
   * - final, GDS and views
     - 8.5
     - 6.3
   * - sign-off command, own checks beside it
     - sign-off command 27.6 (8 threads); own checks (4 threads) not ended when this record was written
     - 62.4 (2 threads), own checks 39.0 (1 thread)
   * - total
     - 226.0 to the end of the sign-off command
     - 159.5 for the stages run; ``signoff --release`` 35.8 more

Global placement, the clock tree and global route took 13 to 19% longer at 12 threads than r23's at 10, while
detailed route took 15% less and the ECO 37% less (without r23's pause). At 12 threads, in sequence, the stages to
the views add up to 198.4 min. With the sign-off command (27.6 min) that is 226.0 min. r23's own checks took 50.6 min beside its sign-off
command, which would give about 4 h 9 min for the whole target, inside the 4 h 30 min asked, but the own checks of
r26 had not ended when this record was written.

