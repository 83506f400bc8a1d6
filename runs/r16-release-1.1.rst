Release 1.1: clean rebuild and sign-off
=======================================

Run r16 built commit aea7ab7 from a clean clone with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7      (HOME empty, alone on CPUs 0-7)
    signoff run signoff/ace.toml --release -j 8 --out build/signoff/release

``make signoff`` ran every stage from synthesis to GDS and views, then ``signoff run signoff/ace.toml --record`` and
the project's own checks. It took 85 min 47 s and ended with exit status 2, because the own checks failed on one
cause, given below. Commit aea7ab7 differs from commit 6af0c1d, which holds the changes of this release, only in
run records.

Run r15, the same command on a clean clone of 6af0c1d, was cut off in its sign-off step when its machine was shut
down. Its build folder and log were lost. Its ECO stage gave the same figures as r16's (SS setup +37.19 ps, hold
+14.91 ps at SS and +2.96 ps at FF in the flow's session), and the ``runs/signoff.csv`` that its sign-off wrote
equals r16's byte for byte, but its verdict and own checks are not known.

Verdicts
--------

- ``signoff run signoff/ace.toml --record``: SIGNOFF PASS, 29 checks passed, none failed; not applicable: frozen,
  antenna, levels, faults, record (19 figures written to ``runs/signoff.csv``).
- ``signoff run signoff/ace.toml --release`` on the same build, with ``signoff/pending`` holding the one open item
  below under a key of the project's own: SIGNOFF PASS, 30 checks passed (the record check compared the 19 figures),
  not applicable: frozen, antenna, levels, faults; 8 min 56 s at 8 threads. A first try with the row under the key
  ``ace:scan_shift:...`` stopped with SIGNOFF ERROR, because a row under the design's name must name a sign-off
  check.
- Own checks: the floorplan check failed (1 failure: chains), and with it the floorplan self-test's clean case; the
  scan shift simulation failed 1 of 17 checks (trace chain 0). All other own checks passed: the scan shift
  self-tests (tie, swap, enable, latch, latch_clock), four-state reset on RTL and final netlist (17 of 17 each), Vt
  share and its self-test, the loop report, the view slack check on the three corners and its self-test, the LEF
  self-test, and the random-start runs (24 of 24, self-test 4 of 4 stopped on a packer check).

Figures
-------

======================================  ==========================================================================
Figure                                  r16
======================================  ==========================================================================
setup, func                             +37.2 ps at SS, +238.2 ps at TT, +302.1 ps at FF
hold, func and shift                    +18.0 ps at SS, +11.3 ps at TT, +4.9 ps at FF
setup, shift                            +1,611 ps at SS
decision loops at SS                    +0.043 ns (level 5) to +0.243 ns (level 0), all eight
view sessions, no driver                hold +17.5 ps at SS, +11.3 ps at TT, +4.5 ps at FF; setup +37.2 ps at SS
cells                                   41,695 placed, 40,843 at synthesis, cell area 5,600.6 um2
clock                                   skew 94.3 ps, port skew 41.1 ps (clk) and 6.4 ps (cfg_clk) at SS,
                                        slew 51.9 ps at TT (``scan_lockup_2_2/CLK``)
mean clock arrival at SS                ``clk`` 311.8 ps, ``cfg_clk`` 319.6 ps
IR drop                                 2.65% (18.5 mV) on VSS, 2.39% on VDD, at 43.8 mW
signal slew                             worst 286.2 ps at SS against 320 ps
wire length                             192,565 um, M2 to M7, 0 router violations
DRC, LVS                                0 violations in the deck's 36 of 138 windows; LVS clean
bench, gatesim, mutants, coverage       12 of 12; 24 of 24; 30 of 30 and 20 of 20; 100% lines and branches
hold buffers                            616 at the clock tree stage, 55 at global route, 86 at the ECO
Vt share                                0.35% SLVT
======================================  ==========================================================================

Against release 1.0 (run r10): setup +37.2 against +13.5 ps, hold at FF +4.9 against +4.3 ps, 616 against 888
hold buffers at the clock tree stage and 55 against 65 at global route, 41,695 against 41,977 placed cells, clock
skew 94.3 against 50.5 ps.

Scan
----

The chains of r16 hold ten lock-up latches: chain 0 four (``scan_lockup_0`` from ``cfg_clk`` to ``clk`` among them),
chain 1 two, chain 2 three, chain 6 one, and chains 3, 4, 5 and 7 none. Every chain crossing between gate branches has a latch, and the shift
simulation of the final netlist passed all eight chains through every latch. The worst hold of the design in shift
mode is +4.9 ps at FF, a scan path inside packer 1 (``cache_q[2]`` into the SI pin of ``tail_first_q[6]``), on one
branch; in r10 it was +4.3 ps on a path that crossed from one gate branch to another.

Open: a latch on a copy of its gate
-----------------------------------

The clock tree stage copied the level 0 clock gate (``clone_1_u_lane0/g_level_gate[0].u_gate/u_icg``, with the
same clock and enable nets) and put lock-up latch ``scan_lockup_0_1`` alone on the copy's output. At the scan stage
the latch was on ``u_lane0/level_clk[0]``, the gate's own output, and after the clock tree it is on
``clonenet_1_u_lane0/level_clk[0]``, which the tree builder then left unbuffered (CTS-0041, one sink). Its
launching flop, ``u_lane0/u_level0/w1_probability_q[1]``, stayed on the original gate. The floorplan check and the
chain tracer require the latch on the gate of its launching flop, and both fail. The logic is unchanged (both gates
have the same clock and enable), sign-off's equivalence, shift-mode hold and clock checks pass, and the shift
simulation passes through the latch. The item stays in ``signoff/pending`` under a key of the project's own. The
clock tree stage must keep each lock-up latch on its launching gate; that fix was not made or run.

The same copy shows in another way: OpenROAD's SPEF reader finds no net ``clone_1_u_lane0/g_level_gate\[0\]...``
in the SPEF that OpenROAD wrote, so the two nets of the copy carry no parasitics in the flow's ECO, view and driver
range sessions (17 warnings a view session). Sign-off extracts its own wires and is not affected.

Driver range
------------

``scripts/driver_range.sh`` was run on r16's final database and SPEF, one OpenROAD session per choice and corner
(func mode, worst hold in ps). It was written after r16 started and is run by ``make driver-range``; it is not part
of ``make signoff``. With ``BUFx2_ASAP7_75t_R`` on every input it gives +4.9 ps at FF, sign-off's figure, and with no
driver +4.5 ps, the view session's. Its first version failed on every session (an OpenSTA command it used does not
exist), and the script then failed with a "no result line" for each, as it should.

=================================================  =====  =====  =====  =====================  =====================
Drivers, worst hold (ps), run r16                  FF     FF,    SS     FF, ``clk`` to          FF, ``cfg_clk`` to
                                                          data          ``cfg_clk``             ``clk``
=================================================  =====  =====  =====  =====================  =====================
none                                               +4.5   +4.5   +17.5  +23.9                  +12.3
BUFx2 on every input (sign-off)                    +4.9   +5.9   +18.0  +22.3                  +10.7
BUFx4 on every input                               +4.9   +6.6   +20.1  +22.9                  +11.5
BUFx12f on every input                             +4.9   +5.3   +19.0  +23.5                  +12.0
BUFx24 on every input                              +4.9   +5.9   +20.6  +23.6                  +12.2
BUFx24 on ``clk``, BUFx2 on the rest               +4.9   +6.5   +21.4  +18.1                  +16.2
BUFx24 on ``cfg_clk``, BUFx2 on the rest           +4.9   +5.9   +18.0  +27.8                  +6.8
BUFx24 on data inputs, BUFx2 on both clocks        +4.9   +5.4   +17.2  +22.3                  +10.7
=================================================  =====  =====  =====  =====================  =====================

Columns at FF, except SS for the whole design at SS. TT lies between (+11.3 ps for every choice). ``make
driver-range`` writes the full output to ``build/ace/driver_range/driver_range.txt``.


Not run
-------

- Gate-level simulation with cell delays, and DRC on the 102 windows the sign-off deck did not sample.
- The flow at another thread count; repeatability holds at 8 threads (r15 and r16 gave the same ECO figures).
- ``.ci/run`` on a clean clone of aea7ab7. It passed on a clean clone of 6af0c1d in 990 s at 6 threads.
