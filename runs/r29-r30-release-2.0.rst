Release runs of commit 4e89a1a (release 2.0)
=============================================

Both levels were built for release 2.0 from clean clones with empty build folders and an empty HOME, side by side on
one machine (15-core AMD EPYC, 47 GB):

- r29, ``ace2``: ``make ace2-gds ace2-views THREADS=11 CPUS=0-10``, then ``make ace2-signoff SIGNOFF_FLAGS=--record
  THREADS=11 CPUS=0-10``, then ``signoff run signoff/ace2.toml --release -j 11`` with its own ``--out``.
- r30, ``ace``: the same with ``THREADS=4 CPUS=11-14``.

The clones were made at commit f7eab74 at 19:59 UTC. When the views stage had ended, each clone was checked out at
commit 4e89a1a (21:49 and 21:56), which changes only the self-test of the random-start runs, ``tb/pending``, the
README and two run records (run r28). No input of a flow stage changed, so ``make ace2-signoff`` and ``make signoff``
found every stage stamp unchanged and rebuilt nothing (no "stamp changed" line after the checkout in either log).
The sign-off command, the own checks and the release bars therefore ran at 4e89a1a on builds whose every stage ran
from the same content, and both levels' results come from that one commit.

With 11 threads the sign-off split gives the sign-off command 8 threads and the own checks 3; with 4 threads it gives
3 and 1. Memory was planned from run r26: ``ace2``'s router and ECO peak at 26 and 30 GB, ``ace``'s at 14 and 16 GB.
A watcher paused ``ace``'s run while the machine had less than 3 GB free and let it go on above 12 GB: it paused it
once, from 21:33:58 to 21:43:18 (9.3 min, inside ``ace``'s ECO, while ``ace2``'s ECO router peaked). A pause changes
no result.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - 
     - r29, ``ace2``
     - r30, ``ace``
   * - ``make LEVEL-signoff SIGNOFF_FLAGS=--record``
     - exit 0: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record), every own check
       passes
     - exit 0: SIGNOFF PASS (29 passed; the same not applicable), every own check passes
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed, record 22 of 22; not applicable: frozen, antenna, levels, faults
     - SIGNOFF PASS, 30 passed, record 21 of 21; the same not applicable
   * - figures written by ``--record``
     - equal to those of r26: ``runs/signoff.csv`` was left unchanged
     - equal to those of r27: ``runs/signoff.csv`` was left unchanged
   * - ``tb/pending``
     - empty
     - empty

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r29, ``ace2``
     - r30, ``ace``
   * - setup at SS, hold at FF (sign-off)
     - +23.5 ps, +4.3 ps
     - +36.5 ps, +4.9 ps
   * - worst setup path at SS
     - ``u_lane0/u_level5/c_near_q[1]`` to ``u_lane0/u_level5/low_q[4]``: lane 0's level 5 coder, through its
       ``u_coder`` and back
     - ``u_lane0/u_level5/c_near_q[1]`` to ``u_lane0/u_level5/low_q[3]``: the same units
   * - worst hold path at FF
     - ``g_lane1.u_lane1/u_control/w1_byte[7]`` to ``waddr_in[4]`` of lane 1's level 7 register file: lane 1's
       control into ``u_level7/u_ram``
     - ``u_lane0/u_level4/w1_word_q[20]`` to lane 0's level 4 register file: ``u_level4`` into ``u_level4/u_ram``
   * - shift mode, setup at SS and hold at FF
     - +1,575.5 ps (``rst_n`` to the core reset synchronizer), +4.3 ps (the func path)
     - +1,617.3 ps (the same), +4.9 ps (the func path)
   * - decision loops at SS (``make loops-routed``)
     - 16 of 16 non-negative, worst +0.046 ns (lane 0 and lane 1, level 5)
     - 8 of 8 non-negative, worst +0.061 ns (level 5)
   * - view slack, max and min, SS / TT / FF
     - +23.5 / +205.8 / +278.8 ps and +10.5 / +10.3 / +4.3 ps
     - +36.5 / +227.5 / +296.3 ps and +15.3 / +10.9 / +4.9 ps
   * - mean clock arrival ``clk`` / ``cfg_clk`` at SS, TT, FF (routed clock report)
     - 356.1 / 359.6, 271.7 / 274.4, 223.7 / 225.8 ps: gaps 3.5, 2.7, 2.1 ps
     - 336.3 / 317.8, 255.7 / 241.1, 210.1 / 197.4 ps: ``cfg_clk`` 18.5, 14.6, 12.7 ps early (open)
   * - clock skew, port skew (SS), clock slew (TT)
     - 49.3 ps, 28.7 ps (``clk``) and 1.3 ps (``cfg_clk``), 20.8 ps
     - 64.1 ps, 26.4 ps and 1.4 ps, 41.1 ps
   * - throughput at the bench, coded rate, block-change loss
     - 1,803 MB/s, 1,800.1 MB/s (``tests/coded_rate``), 0 cycles
     - 901 MB/s, 0 cycles
   * - cells at synthesis, placed; cell area
     - 85,465, 85,664; 11,535.1 um2
     - 43,555, 44,101; 5,939.8 um2
   * - utilization at the floorplan (floorplan check)
     - 56.23% (sized at 52.99% by run r20)
     - 56.09% (sized at 53.14% at the RTL freeze)
   * - power at TT on the workload; register files
     - 88.3 mW; 54.2 mW, estimate
     - 44.6 mW; 27.2 mW, estimate
   * - static drop, worst
     - 13.8 mV (1.97%) on VSS
     - 18.5 mV (2.65%)
   * - SLVT share
     - 0.23%
     - 0.29%
   * - DRC in sign-off's sample, LVS, gate-level simulation, mutants, coverage
     - 0, clean, 24 of 24, 30 of 30 and 20 of 20, 100% lines and branches
     - 0, clean, 24 of 24, 30 of 30 and 20 of 20, 100% lines and branches
   * - ECO
     - 110 cells added, 217 + 184 nets rerouted, pin access of all 110 from placed twins, 0 router violations
     - 19 cells added, 37 + 101 nets rerouted, pin access of all 19 from placed twins, 0 router violations

Own checks that passed in both runs (``build/LEVEL/logs/own_checks.log``): the chain tracer and the scan shift
simulation with their self-tests (``ace2``: 8 chains of 1,439 or 1,440 flops, 19 lock-up latches; ``ace``: 8 chains,
10 latches), the four-state reset runs on RTL and netlist (17 of 17 each), the Vt share and its self-test, the
floorplan check on the final database and its self-test, the routed loop report, the view slack at three corners and
its self-test, the LEF coverage self-test, the 24 random-start runs and their self-test, and the routed clock report;
for ``ace2`` also the coded rate and its self-test, the queue records and their self-test, and the mutant proof and
its self-test. The random-start self-test caught the overfilling packer from 2 of 2 starts on both levels, and the
ungated copy from 2 of 2 starts on ``ace2`` and 1 of 2 on ``ace`` (at least 1 required, run r28).

The ``ace2`` views are in ``build/ace2/views/``: GDS, LEF (sign-off's ``rebuilt`` check: equal to
``views/ace2.lef``), Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode. The routed picture drawn from
r29's final layout by ``make ace2-final-picture`` is byte for byte the committed ``doc/ace2_route.png`` of run r26.
r29's detailed route also left the same violation counts after each iteration as r26 (26,923, 5,145, 3,829).

Stage times
-----------

Wall minutes from ``stage_times.txt``, in the order ``make`` runs the stages. r29 ran at 11 threads, r30 at 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - r29, ``ace2``
     - r30, ``ace``
   * - synthesis and its report
     - 1.7
     - 1.0
   * - floorplan, macros, power grid
     - 1.4
     - 0.9
   * - global placement
     - 15.4
     - 4.4
   * - resize and detailed placement
     - 1.5
     - 0.9
   * - scan stitching
     - 1.7
     - 0.9
   * - clock tree
     - 5.7
     - 2.6
   * - global route and repair
     - 5.9
     - 5.9
   * - detailed route
     - 46.4 (peak 25.8 GB)
     - 59.1 (13.2 GB)
   * - extraction
     - 0.5
     - 0.2
   * - ECO
     - 24.0 (29.1 GB)
     - 37.5, of which 9.3 paused (15.5 GB)
   * - final, GDS and views
     - 5.5
     - 3.6
   * - flow to the views
     - 109.7
     - 117.1
   * - sign-off command beside the own checks
     - 17.7 (8 threads) beside 37.1 (3 threads)
     - 25.8 (3 threads) beside 25.2 (1 thread)
   * - ``make LEVEL-signoff``, start to end
     - 147 (19:59 to 22:26)
     - 143 (19:59 to 22:22)
   * - ``signoff run --release``
     - 15.7
     - 21.2
   * - total
     - 2 h 43 min
     - 2 h 44 min

A clean ``ace2`` run took 2 h 43 min with its release bars, inside the 4 h 30 min asked. Against r26 (12 threads, a
15-core Intel Xeon at 2.0 GHz), every stage ran faster on this machine: detailed route 46.4 against 82.4 min, ECO 24.0
against 43.0, sign-off command 17.7 against 27.6. The machines differ, so this record cannot split the gain between
the machine and the thread count. The ECO router of ``ace2`` took 18.7 min over all its iterations (1,416, 236, 196,
12, 2 and 0 violations), still walking every routing window of the block.

CI of the release commit
------------------------

``.ci/run`` on a clean clone of 4e89a1a with an empty HOME (22:47 to 23:11 UTC, beside no other run) failed in 1,427 s: the
mutant proof's self-test gave "sby timed out after 300 s" on the every-cycle variant. Its proof had failed as it must
within a second, but the second ``sby`` task, the bounded run on the outputs, never started: ``sby`` takes a slot from
make's jobserver for each task when ``MAKEFLAGS`` names one, and under ``make ci``'s ``-j2`` both slots were held by
other targets. A make file of two targets under ``-j2``, one holding its slot for 330 s, reproduced it: the self-test
of 4e89a1a failed after 300.4 s, and with ``sby`` run without ``MAKEFLAGS`` (commit b8f60ce) it passed in 8.3 s. The
release runs call ``make`` without ``-j``, so their mutant proof (passed in both) had no jobserver to wait on.
``.ci/run`` on a clean clone of 305f3f7 (the fix and these records) then passed in 1,435 s, alone on the machine,
with an empty HOME.
