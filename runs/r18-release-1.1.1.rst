Release 1.1.1: clean rebuild and sign-off with the lock-up latches beside their launching flops
===============================================================================================

Run r18 built commit 3f99c79 from a clean clone with an empty build folder and an empty HOME::

    make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7      (alone on CPUs 0-7)
    signoff run signoff/ace.toml --release -j 8 --out build/signoff/release   (after removing signoff/pending)

Commit 3f99c79 is release 1.1 (commit aea7ab7, run r16) plus one change to the scan stage: each lock-up latch is
placed at the location of the flop that launches into it (``runs/r17-latch-placement.rst``). The RTL, the
constraints, the pin map and every other stage are those of release 1.1.

``make signoff`` ran every stage from synthesis to GDS and views, then ``signoff run signoff/ace.toml --record``
and the project's own checks. It ended with exit status 0 after 2 h 46 min 23 s. For the first 16 minutes
(synthesis to the clock tree) a ``make ci`` of the same commit shared the machine on CPUs 8-13; the rest ran alone.
Detailed routing took 58 min 45 s and the ECO stage 35 min 6 s. Run r16 took 85 min 47 s for the same command
on another machine; the stage times of r16 were not kept, so the difference was not traced to a stage.

The release run was made on the same build folder after ``signoff/pending`` was deleted, since no item is open.
It took 17 min 43 s at 8 threads.

Verdicts
--------

- ``signoff run signoff/ace.toml --record``: SIGNOFF PASS, 29 checks passed, none failed; not applicable: frozen,
  antenna, levels, faults, record (19 figures written to ``runs/signoff.csv``).
- ``signoff run signoff/ace.toml --release``: SIGNOFF PASS, 30 checks passed (the record check: 21 of 21 items),
  not applicable: frozen, antenna, levels, faults.
- Own checks, all passed:

  - floorplan check on the final database (chains: 8 chains hold all 5,543 scan flops, every clock branch crossing
    has a lock-up latch) and its self-test (clean, stitched, rotated macro, moved pin, bypassed latch, latch on
    ``clk``);
  - scan shift simulation and chain tracer: 17 of 17 (8 chains traced, 8 chains shifted through all their
    latches, the scan output gate); self-tests tie, swap, enable, latch and latch_clock each fail their broken copy;
  - four-state reset on the RTL and on the final netlist, 17 of 17 each, and its self-test;
  - Vt share (0.36% SLVT) and its self-test;
  - loop report on the extracted layout, all eight loops at non-negative slack;
  - view slack on the three corners and its self-test (hold miss, no hold line);
  - LEF read-back (0 um2 open on M1 to M7) and its self-test;
  - random-start runs, 24 of 24, and the self-test (4 of 4 runs stopped on a packer check).

The run also showed:

- No clock gate copy: the clock tree log names no ``clone`` cell, and the flow's own timing sessions (ECO, views,
  driver range) gave no STA-1650 warning, against 17 per session in r16.
- The built LEF equals the committed ``views/ace.lef`` (sign-off ``rebuilt``), and ``scripts/pin_map.py`` on the
  built LEF writes the pin table of the integration notes unchanged.

Figures
-------

======================================  ======================================================  ============================
Figure                                  r18 (release 1.1.1)                                     r16 (release 1.1)
======================================  ======================================================  ============================
setup, func                             +32.8 ps at SS, +237.7 ps at TT, +303.0 ps at FF        +37.2, +238.2, +302.1 ps
worst setup path at SS                  ``u_level5/c_far_q`` to ``u_level5/w1_word_q[23]``
hold, func and shift                    +22.6 ps at SS, +11.1 ps at TT, +5.1 ps at FF           +18.0, +11.3, +4.9 ps
worst hold path at FF                   packer 7 ``cache_q[2]`` to the SI pin of a staging
                                        flop of substream 0 (a scan path)
setup, shift                            +1,598 ps at SS                                         +1,611 ps
decision loops at SS                    +0.036 ns (level 5) to +0.240 ns (level 0), all eight   +0.043 to +0.243 ns
view sessions, no driver                hold +22.6, +11.1, +5.0 ps at SS, TT, FF;               +17.5, +11.3, +4.5 ps
                                        setup +32.8 ps at SS
driver range, worst hold at FF          +3.0 ps (BUFx24 on ``clk``, BUFx2 on the rest) to        +4.5 to +4.9 ps
                                        +5.1 ps
cells                                   41,665 placed, 40,843 at synthesis,                     41,695; 40,843; 5,600.6 um2
                                        cell area 5,597.5 um2
clock                                   skew 64.7 ps; port skew 38.4 ps (``clk``) and           94.3; 41.1 and 6.4;
                                        1.7 ps (``cfg_clk``) at SS; slew 30.0 ps at TT          51.9 ps
                                        (``scan_lockup_2_0/CLK``)
mean clock arrival at SS                ``clk`` 294.4 ps, ``cfg_clk`` 329.3 ps                  311.8, 319.6 ps
IR drop                                 2.65% (18.5 mV) on VSS, 2.39% (16.7 mV) on VDD          2.65%, 2.39%
power (TT, func workload)               43.7 mW                                                 43.8 mW
signal slew                             worst 303.1 ps at FF, 294.4 ps at SS, against 320 ps    286.2 ps at SS
wire length                             190,275 um, M2 to M7, 0 router violations               192,565 um
DRC, LVS                                0 violations in the deck's 36 of 138 windows;           the same
                                        LVS clean
bench, gatesim, mutants, coverage       12 of 12; 24 of 24; 30 of 30 and 20 of 20; 100% lines   the same
                                        and branches
hold buffers                            602 at the clock tree stage, 32 at global route, 85     616, 55, 86 (cells added)
                                        at the ECO (with 1 slew buffer: 86 cells added)
lock-up latches                         10 (chains 0, 1, 2, 6: 4, 2, 3, 1)                      the same
Vt share                                0.36% SLVT                                              0.35%
======================================  ======================================================  ============================

The clock tree stage and global route repeat run r17's figures exactly (setup/hold +20.6/+4.1 ps after the tree,
+29.7/+5.2 ps at global route, 602 and 32 hold buffers), although r17 ran on r16's placement and r18 from a clean
synthesis. The two placements were not compared, as r16's build folder is gone.

The flow's clock tree stage matched the two trees at 326.7 ps (``clk``) and 338.0 ps (``cfg_clk``) on estimated
wires; on the extracted layout sign-off reads 294.4 and 329.3 ps at SS. The difference moved the tighter side of the
driver range from paths ``cfg_clk`` to ``clk`` (r16) to paths ``clk`` to ``cfg_clk``: with BUFx24 on ``clk`` and
BUFx2 on the other inputs, hold at FF is +3.0 ps, the lowest figure of the range and still met. The driver range
(``scripts/driver_range.sh build/ace build/ace/driver_range 7``, on CPUs 8-14 while the release run used 0-7) took
4 min 12 s; a first try in a shell without ``FLOW_HOME`` stopped with "no result line" on all 24 sessions, as the
script is written to.

Not run
-------

- ``.ci/run`` itself was not run on 3f99c79; ``make ci``, which it calls, passed on a clean clone of that commit
  in 15 min 47 s at 6 threads on CPUs 8-13 beside this run. ``.ci/run`` passed on a clean clone of commit 8be3a7c
  (3f99c79 plus this record and the documents) in 15 min 15 s at 8 threads, alone, with an empty HOME.
- Repeatability was not tried again: r18 is one run at 8 threads.
