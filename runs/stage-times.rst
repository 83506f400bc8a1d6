Stage times
===========

Each ``openroad`` session and the synthesis call of the Makefile add a line to ``build/LEVEL/logs/stage_times.txt``
with the target, the wall time, the peak memory and the thread count. Runs before r20 had no such log, so their
times are read from the modification times of the stage logs, each stage ending when its log was last written.

Detailed routing of run r18
---------------------------

Run r18 (release 1.1.1, ``make signoff`` at 8 threads on CPUs 0-7 of a 15-core Intel Xeon at 2.0 GHz) took
2 h 46 min 23 s, of which detailed routing took 58 min 45 s and the ECO stage 35 min 6 s. We read its router log and
reports again to find where that time went. Lines from ``9_route.log``::

    [INFO DRT-0267] cpu time = 00:36:24, elapsed time = 00:04:34, ...      (pin access)
    [INFO DRT-0199]   Number of violations = 11487.
    [INFO DRT-0267] cpu time = 02:08:12, elapsed time = 00:17:35, memory = 11221.20 (MB), peak = 13003.80 (MB)
    [INFO DRT-0267] cpu time = 06:16:36, elapsed time = 00:53:16, memory = 11547.28 (MB), peak = 13996.38 (MB)

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Processor time
     - Threads busy
     - Violations after it
   * - pin access
     - 4 min 34 s
     - 36 min 24 s
     - 8.0
     -
   * - iteration 0
     - 17 min 35 s
     - 2 h 8 min 12 s
     - 7.3
     - 11,487
   * - iteration 1
     - 15 min 47 s
     - 1 h 58 min 53 s
     - 7.5
     - 1,769
   * - iteration 2
     - 10 min 18 s
     - 1 h 17 min 9 s
     - 7.5
     - 1,273
   * - iteration 3
     - 5 min 25 s
     - 37 min 38 s
     - 6.9
     - 76
   * - iterations 4 to 7
     - 4 min 4 s
     - 14 min 39 s
     - 3.6
     - 7, 1, 1, 0
   * - detailed routing, all iterations
     - 53 min 16 s
     - 6 h 16 min 36 s
     - 7.1
     - 0

The router kept about seven of its eight threads busy from the first iteration to the fourth, so it was neither
short of threads nor waiting on the disk. The time is work. Global routing had left no overflow, with M2 at 37% and
M3 at 30% of their resources, yet the first iteration ended with 11,487 violations. They lie mostly on M2 and M3
next to cell pins (M2: 3,054 end-of-line keep-out, 2,208 recheck and 1,087 short), which is pin access in the dense
rows rather than global congestion. Three iterations went into repairing them.

The ECO stage of r18 repaired 85 hold endpoints and rerouted 173 nets, but its ``detailed_route`` call ran pin access
and the search-and-repair iterations over the whole block again: 25 min 51 s of its 35 min (646 violations after the
first iteration, 0 after the fifth).

Run r16 took 85 min 47 s for the whole command on another machine. Its stage logs were not kept, so the split between
its stages is not known. Between the two runs the RTL, constraints and stages up to the scan stage were the same;
r18 placed its lock-up latches otherwise and routed 190,200 um of wire against r16's 192,565 um, and its hold
buffers (602, 32, 85) are close to r16's (616, 55, 86). Nothing in the design explains a factor of two, so we take
the difference to be the machine's, which this record cannot show. From r20 on every stage is timed as it runs.

Table
-----

Wall times in minutes. Runs from r20 on come from ``stage_times.txt``. Run r20 ran synthesis to placement at 8
threads and the later stages at 12, and its detailed route shared the machine with a ``.ci/run`` at the lowest
priority during its first two iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - r18, ``ace``, 8 threads
     - r20, ``ace2``, 8 then 12 threads
   * - synthesis and its report
     - 1.2
     - 3.4
   * - floorplan, macros and pins, power grid
     - 1.2
     - 2.2
   * - global placement
     - 6.1
     - 18.9
   * - resize and detailed placement
     - 1.6
     - 3.9
   * - scan stitching
     - 1.9
     - 3.2
   * - clock tree
     - 4.4
     - 8.3
   * - global route and repair
     - 7.6
     - 10.8
   * - detailed route
     - 58.8
     - 85.5
   * - extraction
     - 0.5
     - 1.0
   * - ECO
     - 35.1
     - 51.7
   * - fill, GDS and views
     - 4.6
     - 10.7
   * - sign-off and own checks
     - 43.5, in sequence
     - 29.5 for sign-off at 10 processes; 51.7 for the own checks beside it at 4 threads, beside a ``.ci/run`` for
       their last 25 min
   * - total
     - 166.4
     - 251.3 with the own checks beside sign-off; 280.8 in sequence

Detailed routing of r20
-----------------------

Lines from ``build/ace2/logs/9_route.log``::

    [INFO DRT-0199]   Number of violations = 23737.
    [INFO DRT-0267] cpu time = 03:46:52, elapsed time = 00:20:22, memory = 21260.84 (MB), peak = 23773.48 (MB)
    [INFO DRT-0267] cpu time = 12:46:12, elapsed time = 01:18:26, memory = 21750.04 (MB), peak = 25639.68 (MB)

The router used 12 h 46 min of processor time, 2.03 times r18's 6 h 17 min for 1.93 times the routed nets (79,877
against 41,299), and kept 9.8 of its 12 threads busy over the whole route. The first iteration left 23,737
violations, twice r18's, and iterations 1 to 3 brought them to 4,218, 2,880 and 127. Its peak memory was 25.6 GB, and
the ECO stage's router peaked at 29.0 GB, so two routers of ``ace2`` cannot run side by side on this machine. The
ECO's ``detailed_route`` again took pin access and the search-and-repair iterations over the whole block: 36 min
28 s of the ECO's 51.7 min.

Projection
----------

At ``ace2``'s first global route we projected a clean ``make ace2-signoff`` at 12 threads from the stages measured up
to then (50.7 min), r18's detailed route and ECO scaled by the processor time of twice the nets on about 10.5 busy
threads (72 and 47 min), r18's fill, GDS and views doubled (9 min) and its sign-off and own checks doubled (87 min):
about 4 h 26 min, inside the 4 h 30 min allowed, but with 4 min to spare. The measured stages give 3 h 20 min to the views, and 4 h 11 min
with the own checks run beside the sign-off command, as in r20. In sequence, as ``make ace2-signoff`` runs them, they
add up to 4 h 41 min, over the 4 h 30 min allowed. Against the projection, the detailed route took 85.5 min
instead of 72 (with a ``.ci/run`` beside its first two iterations), the ECO 51.7 instead of 47 and the views 10.7
instead of 9, while sign-off and the own checks together took 81.2 instead of 87.
A clean run at one pinned thread count was not made, so these figures are not a clean run's time.

Runs r23 and r24
----------------

Clean runs of commit 7bb2882 from ``stage_times.txt``, wall minutes in the order ``make signoff`` runs the stages.
``ace2`` (r23) ran at 10 threads on CPUs 0-9 and ``ace`` (r24) at 5 threads on CPUs 10-14, side by side. The ``ace2``
ECO includes a pause of 12.4 minutes, taken while the ``ace`` ECO finished, to stay inside the machine's memory.

.. list-table::
   :header-rows: 1

   * - Stage
     - r23, ``ace2``, 10 threads
     - r24, ``ace``, 5 threads
   * - synthesis and its report
     - 2.5
     - 1.4
   * - floorplan, macros, power grid
     - 2.3
     - 1.2
   * - global placement
     - 22.4
     - 7.1
   * - resize and detailed placement
     - 2.8
     - 1.9
   * - scan stitching
     - 3.5
     - 2.2
   * - clock tree
     - 11.8
     - 5.4
   * - global route and repair
     - 10.2
     - 9.6
   * - detailed route
     - 96.7
     - 100.9
   * - extraction
     - 0.8
     - 0.3
   * - ECO
     - 80.2 (12.4 paused)
     - 51.4
   * - final, GDS and views
     - 10.5
     - 5.8
   * - sign-off command and own checks side by side
     - 50.6
     - 32.0 (the command was stopped at 1 thread; rerun by hand at 5)
   * - total
     - 294.3
     - 219.2

In both ECOs a slew repair buffer of the SLVT flavour (``BUFx2_ASAP7_75t_SL``) had no placed cell of the same master,
orientation and track offset to take access points from, so the router ran pin access over the whole block and then
its search-and-repair iterations. From commit 864f958 the ECO repairs only with masters placed at least 20 times.
The detailed route of ``ace`` used 7 h 16 min of processor time on 5 threads (4.7 busy); that of ``ace2`` used
13 h 0 min on 10 threads (8.8 busy).

Runs r29 and r30
----------------

The release runs of commit 4e89a1a, clean clones side by side on a 15-core AMD EPYC: ``ace2`` at 11 threads on CPUs
0-10 and ``ace`` at 4 threads on CPUs 11-14. The table by stage is in ``runs/r29-r30-release-2.0.rst``. ``ace2``
took 109.7 min to the views (detailed route 46.4, ECO 24.0), 147 min for ``make ace2-signoff`` and 2 h 43 min with
the release bars; ``ace`` took 117.1 min to the views (detailed route 59.1, ECO 37.5 with a 9.3 min pause for
memory), 143 min for ``make signoff`` and 2 h 44 min with the release bars.

Runs r32 and r33
----------------

Clean clones of commit 08c350f side by side: ``ace2`` at 10 threads on CPUs 0-9 and ``ace`` at 4 threads on CPUs
10-13. The table by stage is in ``runs/r32-r34-port-repairs.rst``. ``ace2`` took 226 min to the views (detailed route
99.2, ECO 54.0) and 64 min more for the sign-off command beside the own checks; ``ace`` took 244 min to the views
(detailed route 125.2, ECO 78.2 with a 19.4 min pause for memory) and 43 min more. The detailed routes took about
twice as long as in r29 and r30, which ran on a 15-core AMD EPYC; these ran on a 15-core Intel Xeon at 2.0 GHz.

Runs r35 and r36
----------------

Clean clones of commit 8fcaea3 side by side: ``ace2`` at 10 threads on CPUs 0-9 and ``ace`` at 5 threads on CPUs
10-14. The table by stage is in ``runs/r35-r37-settled-release.rst``. ``ace2`` took 244 min to the views (detailed
route 106.9, ECO 60.4) and 62 min more for the sign-off command beside the own checks; ``ace`` took 248 min to the
views (detailed route 104.4, ECO 99.3 with a 41.7 min pause for memory) and 41 min more. A ``.ci/run``
ran beside the first hour. The machine was again a 15-core Intel Xeon at 2.0 GHz.
