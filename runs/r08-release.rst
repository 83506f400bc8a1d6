Release run
===========

Run r5 is the release run. ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
a636cb8 with an empty build folder. It built synthesis through detailed routing and the extraction, and stopped at
the ECO stage, whose script at that commit still read the SPEF of the final views, which do not exist at that point
(``make: *** [flow/post.mk:78: build/ace/9_eco.odb] Error 1`` after 6,210 s). Among the files that those stages
read, commit f89da46 changed only ``flow/eco.tcl``. We pulled it into the same clone and ran ``make signoff``
again. The content stamps kept every stage up to the extraction, and the second run redid the ECO, fill, GDS,
views, ``signoff run signoff/ace.toml --record`` and the project's own checks (4,750 s). Every stage ran with 6
threads. ``signoff run signoff/ace.toml --release`` then ran on the same build.

Run r4 went before it as a trial from the same placement (p5) with an earlier tree script, which had sink clusters of
20 flops. It reached global route at +12.2 ps of setup and +5.1 ps of hold and 41,231 cells. Its detailed route was
stopped in the second iteration, when three detailed routers at once had taken 36 of the machine's 47 GB.

Stages
------

Slack is the flow's own figure at each stage: estimated wires up to global route, ideal clocks before the tree, and
the ECO's extraction with the platform's rules after routing. Hold counts shift paths as well from the scan stage on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Cells
     - Design area (um2)
     - Time
   * - synthesis
     -
     -
     - 40,843
     - 5,004 (cells)
     - 1.5 min
   * - placement (p5)
     - +52.9
     - -6.3 (ideal)
     - 39,563
     - 6,185
     - 11 min from the floorplan
   * - scan stitching
     - +47.0
     - -29.2 (ideal)
     -
     - 6,250
     - 1 min
   * - clock tree, 888 hold buffers
     - +30.3
     - +4.2
     -
     - 6,514
     - 5 min
   * - global route, 0 overflow
     - +31.1
     - -2.5
     - 41,909
     - 6,522
     - 12 min
   * - detailed route, 0 violations
     - +18.1 (extracted)
     - -14.6 (extracted, FF)
     -
     -
     - 73 min
   * - ECO, 59 hold buffers, 234 nets routed again
     - +18.3 (extracted)
     - +4.8 (extracted, FF)
     - 41,968 placed
     - 5,620 (cells, as sign-off counts them)
     - 36 min

Sign-off
--------

``signoff run signoff/ace.toml --record``, in lines of its own output::

    PASS  lvs          7 of 7 items passed, 264 s
    FAIL  electrical   7 of 13 items passed, 545 s
            fail slew/func/SS: 32 pins over; worst u_lane0/u_level5/_1685_/B 0.3384 ns (at most 0.32), ...
            fail slew/func/TT: 2 pins over; worst u_lane0/u_level5/_1685_/B 0.3207 ns (at most 0.32), ...
            fail slew/func/FF: 14 pins over; worst u_lane0/u_level5/_1685_/B 0.3269 ns (at most 0.32), ...
    FAIL  slack        36 of 38 items passed, 546 s
            fail pending/setup/func/SS: nothing fails under the pending row ace:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row ace:slack:hold/*: remove the row
    FAIL  clocks       16 of 17 items passed, 758 s
            fail pending/slew/*: nothing fails under the pending row ace:clocks:slew/*: remove the row
    FAIL  rtl          6 of 7 items passed, 1305 s
            fail pending/registers: nothing fails under the pending row ace:rtl:registers: remove the row
    SIGNOFF FAIL ace (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; ...

The shift mode's slew items fail as the func ones do. Every other check passed, among them drc, lvs, equiv, gatesim
(24 of 24), mutants, coverage, power, ir, routing, sdc, constrained and goals. The ``--release`` run gave the same
failures (``SIGNOFF FAIL ace (not signed off): 25 passed; failed: rtl, slack, clocks, electrical``).

Against run r3:

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r5
   * - setup slack at SS
     - -21.2 ps
     - +18.3 ps
   * - hold slack (worst, FF)
     - -9.4 ps
     - +4.7 ps
   * - clock slew at TT
     - 80.4 ps
     - 36.7 ps
   * - clock skew
     -
     - 50.5 ps
   * - mean clock arrival at SS, clk and cfg_clk
     - 425.5 and 434.4 ps (flow estimate)
     - 301.2 and 329.2 ps
   * - rtl registers that differ
     - 74
     - 0
   * - pins over the slew limit at SS
     - 0
     - 32
   * - placed cells
     - 41,919
     - 41,968
   * - SLVT share
     - 0%
     - 0.35%
   * - power, workload at TT
     - 43.7 mW
     - 43.9 mW
   * - static IR drop
     - 2.65%
     - 2.64% (18.5 mV)

The four pending rows that now fail were the misses of r3. Setup and hold met because repair aimed past zero by the
gaps measured in ``runs/r07-correlation.rst``, and the clock slew by the tree's own buffers for the register files
(``runs/r05-clock-tree.rst``). The rtl check passed once synthesis kept the node flops' names. The rows are removed.

The slew misses sit on a few wide nets: 25 of the 32 pins are gate inputs in level 5, five hang on ``low_q[3]``
of level 1, and two on a staging buffer's net. At global route the flow estimated them under 320 ps, and the ECO repaired timing but not slew. The
ECO stage now counts slew and load misses on the extracted layout and runs ``repair_design`` before timing repair.
Run r6 below took that change through sign-off.

Run r6: slew repair in the ECO
------------------------------

Run r6 keeps r5's database up to the detailed route and its extraction, and redoes the rest with commit 5adadf3,
whose ECO stage counts slew and load misses on the extracted layout and runs ``repair_design`` before timing
repair. We pulled commit 18baf5d into the clone for the later scripts (the gate-level four-state run, the pending
list without r3's rows) and took the slew row out of its pending list, so that a pass would show as one. The ECO's
own lines::

    ECO hold -14.58 ps, slew and load misses 33
    ECO slew and load misses after repair 5
    ECO cells added 67 resized 0
    ECO router violations 0 antenna violations 0 (before 0)
    ECO extracted slow setup 18.25 ps tns 0.00 ps hold 13.66 ps
    ECO extracted fast setup 258.24 ps tns 0.00 ps hold 4.81 ps

``repair_design`` put in 5 buffers on 4 nets, and the stage's own count still read 5 misses before the reroute.
Sign-off, on its own extraction of the routed result::

    PASS  electrical   13 of 13 items passed, 488 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 769 s
    PASS  rtl          6 of 6 items passed, 1293 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  mutants      2 of 2 items passed, 1362 s
    SIGNOFF PASS ace: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +18.2 ps at SS and hold +4.8 ps at FF, 41,976 cells are placed, and the rest of the figures move by less
than 0.1% from r5 (``runs/signoff.csv`` is written by this run). ``signoff run signoff/ace.toml --release`` on the
same build then gave ``SIGNOFF PASS ace: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its
record check comparing the figures with ``runs/signoff.csv`` (1,390 s).

Decision loops
--------------

``make loops-routed`` on the final database of r5 with the extracted SS parasitics (r6 gives the same eight figures) and propagated clocks, with the SDC of
the func mode, which has no exception on any loop register::

    LOOP lane 0 level 0 slack_ns 0.258
    LOOP lane 0 level 1 slack_ns 0.247
    LOOP lane 0 level 2 slack_ns 0.243
    LOOP lane 0 level 3 slack_ns 0.172
    LOOP lane 0 level 4 slack_ns 0.075
    LOOP lane 0 level 5 slack_ns 0.046
    LOOP lane 0 level 6 slack_ns 0.075
    LOOP lane 0 level 7 slack_ns 0.062
    LOOP lanes 1 loops 8

Every coder's loop is timed in one period and has non-negative slack. The tightest is level 5 at +46 ps, against
-6 ps on level 6 in r3. Its worst path, read on the same database and SPEF::

    Startpoint: u_lane0/u_level5/w1_word_q[21]$_DFFE_PP_
    Endpoint: u_lane0/u_level5/range_q[2]$_DFFE_PP_
                   318.8  318.8   clock network delay (propagated)
                         1326.7   data arrival time
                   268.1 1379.1   clock network delay (propagated)
                   -30.0 1349.1   clock uncertainty
                    42.5 1391.6   clock reconvergence pessimism
                   -19.4 1372.2   library setup time
                           45.5   slack (MET)

The data path takes 1,008 ps through 23 gates after the W1 word's flop, nearly all LVT and mostly x1
AOI, OAI and NAND gates. The capture flop's clock arrives 50.7 ps before the launch flop's, and the reconvergence
credit returns 42.5 ps of that. Wire is a small part of the path, so the level 5 region and macro stay where they
are.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, all eight chains on the final netlist
     - 17 passed, 0 failed (chains of 693 and 692 flops); its self-test fails the broken copy as it must
   * - four-state reset, RTL
     - 17 passed, 0 failed; its self-test passes
   * - four-state reset, final netlist
     - r6: 16 passed, 1 failed (``scan_out``). In r5 it did not compile (``Unknown module type: FILLER_ASAP7_75t_L``): the script had no models for fill cells
       or SLVT cells. With both added, the same netlist gives 16 passed, 1 failed: ``scan_out`` is unknown after
       reset, because each chain ends on a data flop without a reset. This stays a listed miss.
   * - Vt share
     - 0.35% SLVT in r5 and 0.36% in r6, limit 25%; its self-test fails at a 0.01% limit as it must
   * - floorplan and scan targets, outline, utilization
     - all items pass (53.14% at the floorplan, core 218.484 x 54.000 um)
   * - loop report
     - all eight loops non-negative (above)

Not checked or not run
----------------------

- Paths and power through the register files rest on their typical-only Liberty and on the stated macro power, and
  are estimates.
- The detailed route of r4 was stopped, so r4 has no routed figures.
- ``make signoff`` did not run start to end on one commit, as described above.
