Run table
=========

Every run that decided something, with the stage it reached. ``runs/signoff.csv`` is written by ``signoff run --record``, in runs r27, r30, r33 and r36 for ``ace`` and in runs r23, r26, r29, r32 and r35 for ``ace2`` (r29 and r30 wrote the figures of r26 and r27 again, unchanged), and holds the figures that the record check compares. Slack is setup at SS unless marked. Hold before a clock
tree is taken with ideal clocks and is not a result. Overflow and DRC counts come from routing and are empty before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s1, ``LANES`` = 2
     - c10f274
     - synthesis
     -
     -
     -
     -
     -
     - 9,745
     - r01-trial-synthesis
   * - s2, ``LANES`` = 1
     - c10f274
     - synthesis
     -
     -
     -
     -
     -
     - 5,010
     - r01-trial-synthesis
   * - p1, two lanes
     - c10f274
     - detailed placement
     - +12.6
     - 0
     - -6.7 (ideal)
     -
     -
     - 11,934 (incl. macros)
     - r02-placement
   * - p2, one lane, macros in one row
     - 6973658
     - detailed placement
     - +54.7
     - 0
     - -6.8 (ideal)
     -
     -
     - 6,117 (incl. macros)
     - r02-placement
   * - p3, pairs either side of the window
     - 6973658
     - detailed placement
     - +36.3
     - 0
     - -6.5 (ideal)
     -
     -
     - 6,146 (incl. macros)
     - r02-placement
   * - p4, regions out of the window
     - 90a4e2b
     - detailed placement
     - +54.5
     - 0
     - -6.7 (ideal)
     -
     -
     - 6,140 (incl. macros)
     - r02-placement
   * - r3, first routed pass from p3
     - fbebd7c
     - GDS and full sign-off
     - -21.2
     - -52.5
     - -9.4 (FF)
     - 0
     - 0
     - 5,600 (cells), 6,507 (incl. macros)
     - r03-route
   * - p5, node flops named, freeze outline held, repair 30 ps past zero
     - d59f640
     - detailed placement
     - +52.9
     - 0
     - -6.3 (ideal)
     -
     -
     - 6,185 (incl. macros)
     - r07-correlation
   * - r4, p5 with a trial tree (20-flop clusters)
     - d59f640 and a trial tree script
     - global route (detailed route stopped to free memory)
     - +12.2 (global route)
     - 0
     - +5.1 (global route)
     - 0
     -
     - 6,419 (incl. macros)
     - r08-release
   * - r5, release, clean ``make signoff``
     - a636cb8, f89da46 from the ECO on
     - GDS, views and full sign-off
     - +18.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 5,620 (cells), 6,471 (incl. macros)
     - r08-release
   * - r6, r5's routed database, ECO with slew repair
     - 5adadf3, 18baf5d from fill on
     - GDS, views and full sign-off (SIGNOFF PASS)
     - +18.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 5,621 (cells), 6,472 (incl. macros)
     - r08-release
   * - r9, clean ``make signoff`` end to end, scan output gates
     - 3df7c8c
     - GDS, views and full sign-off (SIGNOFF PASS)
     - +13.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 5,621 (cells), 6,472 (incl. macros)
     - r09-clean-rebuild
   * - r10, r9 repeated: same final DEF, netlist and figures
     - b8707d9
     - GDS, views, full sign-off and own checks (SIGNOFF PASS, all own checks pass)
     - +13.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 5,621 (cells), 6,472 (incl. macros)
     - r09-clean-rebuild
   * - r11, fixed pin map, from the macros stage
     - 6af0c1d (before commit)
     - placement and LEF view
     - 
     - 
     - 
     - 
     - 
     - 
     - r11-pin-map
   * - r12, scan chains in clock branch order with lock-up latches, on r10's placement
     - 6af0c1d (before commit)
     - global route
     - +33.3 (scan stage, ideal clocks)
     - 
     - 
     - 
     - 
     - 
     - r12-scan-branches
   * - r13, packer assertion after reset, random-start bench runs
     - 6af0c1d (before commit)
     - bench and ``signoff --only`` bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - r13-random-init
   * - r14, hold without the port driver, sessions on r10's final database
     - b8707d9 (database of r10)
     - timing sessions only
     - 
     - 
     - -2.5 (FF, views of r10)
     - 
     - 
     - 
     - r14-hold-without-driver
   * - r15, clean ``make signoff``, cut off in sign-off by a machine stop
     - 6af0c1d
     - sign-off started; log and verdict lost
     - +37.2 (ECO session)
     - 0
     - +3.0 (FF, ECO session)
     - 0
     - 0
     - 
     - r16-release-1.1
   * - r16, release 1.1, clean ``make signoff`` and ``--release``
     - aea7ab7
     - GDS, views, full sign-off (SIGNOFF PASS) and own checks (one cause fails)
     - +37.2
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 5,601 (cells)
     - r16-release-1.1
   * - r17, lock-up latches beside their launching flop, on r16's placement
     - after d9986f2
     - global route
     - +29.7
     - 
     - +5.2 (flow session)
     - 0
     - 
     - 
     - r17-latch-placement
   * - r18, release 1.1.1, clean ``make signoff`` and ``--release``
     - 3f99c79
     - GDS, views, full sign-off (SIGNOFF PASS) and own checks (all pass)
     - +32.8
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 5,598 (cells)
     - r18-release-1.1.1
   * - r19, ``LANES`` by the define ``ACE_LANES``, ``ace`` and ``ace2``
     - 4ad1bf7
     - synthesis (``ace``), bench (``ace2``)
     -
     -
     -
     -
     -
     - 5,007 (``ace``, cells)
     - r19-lane-define
   * - r20, ``ace2`` first full pass
     - e282953 to 3e541fb
     - GDS, views, full sign-off (SIGNOFF FAIL on electrical only) and own checks (chain crossings fail)
     - +20.4
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 10,829 (cells)
     - r20-ace2-first-pass
   * - r21, release queue of six records (RTL, ``ace2`` bench and coded rate, ``ace`` bench with mutants)
     - 9395c69
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - r21-release-queue
   * - r22, trial of the fixes, ``ace2`` through the clock tree
     - 9395c69 to 7bb2882
     - clock tree (``ace2``), placement (``ace``)
     - +22.5
     - 0
     - +4.6 (flow session)
     -
     -
     - 12,712 (``ace2`` placed design area)
     - r22-ace2-trial
   * - r23, ``ace2`` clean run from 7bb2882
     - 7bb2882
     - GDS, views, full sign-off (SIGNOFF FAIL only on two stale pending rows) and own checks
     - +23.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 11,535 (cells)
     - r23-r24-release-runs
   * - r24, ``ace`` clean run from 7bb2882
     - 7bb2882
     - GDS, views, full sign-off (SIGNOFF PASS) and own checks
     - +36.5
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 5,940 (cells)
     - r23-r24-release-runs
   * - r25, ``signoff run --release`` on the builds of r23 and r24
     - a5dfc68 (``ace2``), b93a069 (``ace``)
     - release bars only (release SIGNOFF PASS on both)
     - +23.5 / +36.5
     - 0
     - +4.3 / +4.9 (FF)
     - 0
     - 0
     -
     - r25-release-checks
   * - r26, ``ace2`` clean run from 864f958
     - 864f958
     - sign-off (SIGNOFF PASS); own checks not ended, release not run
     - +23.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 11,535.1 (cells)
     - r26-r27-release-2.0
   * - r27, ``ace`` from 864f958 on r24's stages to routing
     - 864f958
     - ECO, views, sign-off (SIGNOFF PASS), release (SIGNOFF PASS), own checks (one self-test fails)
     - +36.5
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 5,939.8 (cells)
     - r26-r27-release-2.0
   * - r28, random-start self-test of ``ace``, starts 1 to 8
     - f7eab74
     - RTL simulation of two broken packers
     -
     -
     -
     -
     -
     -
     - r28-random-init-selftest
   * - r29, ``ace2`` release run, clean clone
     - 4e89a1a
     - GDS, views, sign-off (SIGNOFF PASS), every own check, release (SIGNOFF PASS)
     - +23.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 11,535.1 (cells)
     - r29-r30-release-2.0
   * - r30, ``ace`` release run, clean clone
     - 4e89a1a
     - GDS, views, sign-off (SIGNOFF PASS), every own check, release (SIGNOFF PASS)
     - +36.5
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 5,939.8 (cells)
     - r29-r30-release-2.0
   * - r31, trial: ``cfg_clk`` solver on extracted clock RC, ``ace`` copy of r30
     - 4e89a1a plus a trial edit of ``flow/cts.tcl``
     - clock tree to extraction (``ace2`` copy stopped in detailed route)
     -
     -
     -
     -
     - 0
     -
     - r31-cfg-clk-trial
   * - r32, ``ace2`` after the port repairs, clean clone
     - 08c350f, signed off at 67d52ed
     - GDS, views with the shift views, sign-off (SIGNOFF PASS), every own check, release (SIGNOFF PASS)
     - +23.0
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 11,680.6 (cells)
     - r32-r34-port-repairs
   * - r33, ``ace`` after the port repairs, clean clone
     - 08c350f, signed off at 67d52ed
     - GDS, views with the shift views, sign-off (SIGNOFF PASS), every own check, release (SIGNOFF PASS)
     - +15.3
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 6,037.5 (cells)
     - r32-r34-port-repairs
   * - r34, tests of the repairs on the release 2.0 RTL and the repaired RTL; queue model; mutants
     - 2d60f29 (tests), 4e89a1a (RTL before)
     - RTL simulation, cycle model, ``signoff run --only bench,mutants``
     -
     -
     -
     -
     -
     -
     - r32-r34-port-repairs
   * - r35, ``ace2`` with the settled release, clean clone
     - 8fcaea3, signed off at f667c15
     - GDS, views with the shift views, sign-off (SIGNOFF PASS), every own check
     - +15.2
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 11,858.3 (cells)
     - r35-r37-settled-release
   * - r36, ``ace`` with the settled release, clean clone
     - 8fcaea3, signed off at f667c15
     - GDS, views with the shift views, sign-off (SIGNOFF PASS), every own check
     - +21.4
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 6,112.3 (cells)
     - r35-r37-settled-release
   * - r37, tests of the settled release on the RTL before it (c5077b4) and after it (5001d9f); queue model
     - 2ca5c8e (tests)
     - RTL simulation, cycle model, rate bench with ``+max_span_lost``
     -
     -
     -
     -
     -
     -
     - r35-r37-settled-release
   * - r38, periodic head blocks in the rate bench and the cycle model, RTL of 8fcaea3
     - edf9909 (tests)
     - RTL simulation, cycle model
     -
     -
     -
     -
     -
     -
     - r38-periodic-data
