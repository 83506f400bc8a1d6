Clean rebuild
=============

Run r9 is the first ``make signoff SIGNOFF_FLAGS=--record`` that ran from start to end on one commit: a clean clone
of commit 3df7c8c with an empty build folder, every stage at 8 threads (``THREADS`` and ``CPUS`` at their defaults),
from synthesis to GDS, the ECO stage, the views, ``signoff run signoff/ace.toml --record`` and the project's own
checks. It took 8,189 s (2 h 16 min) and gave SIGNOFF PASS, with one own check failing on its own script (below). Run
r10 repeats it on commit b8707d9 and passes everything; the figures below hold for both runs.

What changed since run r6
-------------------------

The four-state reset simulation of the final netlist had failed in r5 and r6 on ``scan_out``: unknown in all 400
cycles after reset, because every chain ends on a data flop without a reset, and the stitched netlist drove
``scan_out`` straight from the chain end. The RTL ties ``scan_out`` to 0, so the RTL run passed. The failing test was
the reason for the change; the RTL and the four-state test are unchanged.

- ``flow/scan.tcl`` now drives each ``scan_out`` bit from an AND2 (``scan_out_gate_k``, ``AND2x2_ASAP7_75t_L``) of
  the chain's last output with ``scan_en``. Outside shift mode ``scan_out`` is then 0, as in the RTL, and known from
  the first cycle after reset; in shift mode the gate passes the chain.
- ``scripts/scan_shift_tb.py`` follows a chain through that gate only when one of its inputs comes from ``scan_en``
  without inversion. A third self-test copy ties that input high, and the check fails on it (3 failures), as it
  does on the two earlier copies.
- ``doc/interface.rst`` and ``doc/spec.rst`` state that ``scan_out`` is 0 whenever ``scan_en`` is low.

On r6's placed database (``5_place_in.odb``), the scan stage with the gates gave the same slack as before (+47.0 ps
setup, -29.2 ps ideal-clock hold, 6,251 um2), and on a netlist written from that stage's database the gate-level
four-state run passed 17 of 17 and the shift check all eight chains, before r9 was started.

Stages
------

Slack is the flow's own figure at each stage, as in ``runs/r08-release.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Design area (um2)
     - Finished
   * - synthesis, 40,843 cells
     -
     -
     -
     - 1.5 min
   * - placement
     - +52.9
     - -6.3 (ideal)
     - 6,185
     - 11 min from the floorplan
   * - scan stitching, 8 output gates
     - +47.0
     - -29.2 (ideal)
     - 6,251
     - 2 min
   * - clock tree, 888 hold buffers
     - +30.3
     - +4.2
     - 6,515
     - 4 min
   * - global route, 65 hold buffers, 0 overflow
     - +31.0
     - -2.5
     - 6,523
     - 8 min
   * - detailed route, 0 violations
     - +13.2 (extracted)
     - -15.1 (extracted, FF)
     -
     - 52 min
   * - ECO, 60 cells added, 120 nets routed again
     - +13.5 (extracted)
     - +4.3 (extracted, FF)
     -
     - 28 min

The ECO's own lines::

    ECO hold -15.08 ps, slew and load misses 35
    ECO slew and load misses after repair 5
    ECO cells added 60 resized 0
    ECO router violations 0 antenna violations 0 (before 0)
    ECO nets kept 41521, rewired by the router 68
    ECO extracted slow setup 13.45 ps tns 0.00 ps hold 12.58 ps
    ECO extracted fast setup 260.59 ps tns 0.00 ps hold 4.32 ps

Setup after detailed routing is 4.9 ps below r5's (+18.1 ps) on the same placement up to global route; the worst
path is the same level 6 path from ``c_near_q`` to ``range_q`` that r6 reported.

Sign-off
--------

``signoff run signoff/ace.toml --record``::

    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  clocks       16 of 16 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 684 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  rtl          6 of 6 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 740 s
    SIGNOFF PASS ace: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup and hold by mode and corner, as sign-off reports them (ns)::

    setup/func/SS   0.013453  u_lane0/u_level6/c_near_q[0]$_DFF_P_/QN to u_lane0/u_level6/range_q[4]$_DFFE_PP_/D
    setup/func/TT   0.18784   s_axis_tlast to u_input/skid_data_q[46]$_DFFE_PP_/D
    setup/func/FF   0.26024   s_axis_tlast to u_input/skid_data_q[48]$_DFFE_PP_/D
    hold/func/SS    0.013438  scan_in[3] to u_lane0/u_level5/fresh_q[3]$_SDFFE_PP0P_/SI
    hold/func/TT    0.008267  u_lane0/g_substream[1].u_staging/assembly_q[1][0]$_SDFFCE_PN0P_/QN to u_lane0/u_level2/low_q[6]$_DFFE_PP_/SI
    hold/func/FF    0.004319  u_lane0/g_substream[0].u_staging/assembly_q[2][4]$_SDFFCE_PN0P_/QN to u_lane0/u_level2/node_q[8][3]$_SDFFE_PP0P_/SI
    setup/shift/SS  1.5986    cfg_rst_n to u_cfg_reset/sync_q[0]$_DFF_P_/D
    setup/shift/TT  1.7061    cfg_rst_n to u_cfg_reset/sync_q[0]$_DFF_P_/D
    setup/shift/FF  1.7697    cfg_rst_n to u_cfg_reset/sync_q[0]$_DFF_P_/D
    hold/shift/SS   0.013438  (as func)
    hold/shift/TT   0.008267  (as func)
    hold/shift/FF   0.004319  (as func)
    output_hold/func/FF  0.050917  u_regs/s_axil_rdata[19]$_SDFFCE_PN0P_/QN to s_axil_rdata[19]

Other figures from the same run: 41,977 placed cells (40,843 at synthesis, 38,346 of them without buffers and ties
against sign-off's bar of 75,000), clock slew 37.0 ps at TT, skew 50.5 ps, port skew 18.8 ps, mean clock arrival at SS 300.5 ps (``clk``) and
328.7 ps (``cfg_clk``), signal slew at most 318.9 ps at SS against 320 ps, IR drop 2.64% (18.5 mV) on VSS and 2.38%
on VDD, 43.9 mW on the workload at TT, DRC 0, LVS clean, gatesim 24 of 24, mutants 30 of 30 and 20 of 20, coverage
100% and 100%, 901 MB/s. ``scan_out`` no longer appears among the worst output paths: with ``scan_en`` held low it
is a constant in func mode.

Clock report
------------

``make clock-report`` on the tree database of r9 (flow estimate of the wires, both corners loaded)::

    CLOCK clk slow sinks 5491 insertion_ps min 335.3 mean 351.7 max 388.9 skew_ps 53.5
    CLOCK clk fast sinks 5491 insertion_ps min 179.2 mean 189.7 max 206.2 skew_ps 27.0
    CLOCK cfg_clk slow sinks 57 insertion_ps min 354.5 mean 355.0 max 355.5 skew_ps 0.9
    CLOCK clk typical slew_ps max 31.3 at u_lane0/u_level4/u_ram/g_32x46.u_macro/rclk, 0 pins over 60
    CLOCK tree cells 1167

Decision loops
--------------

``make loops-routed`` (final database, extracted SS parasitics of the views, func SDC, no exception on any loop)::

    LOOP lane 0 level 0 slack_ns 0.256
    LOOP lane 0 level 1 slack_ns 0.250
    LOOP lane 0 level 2 slack_ns 0.243
    LOOP lane 0 level 3 slack_ns 0.174
    LOOP lane 0 level 4 slack_ns 0.080
    LOOP lane 0 level 5 slack_ns 0.041
    LOOP lane 0 level 6 slack_ns 0.076
    LOOP lane 0 level 7 slack_ns 0.060
    LOOP lanes 1 loops 8

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in r9
   * - scan shift, all eight chains on the final netlist
     - 17 passed, 0 failed (chains of 693 and 692 flops); self-test: all three broken copies fail
   * - four-state reset, RTL and self-test
     - 17 passed, 0 failed; the self-test passes
   * - four-state reset, final netlist
     - 17 passed, 0 failed (``scan_out`` known in all 400 cycles after reset)
   * - Vt share
     - 0.35% SLVT, limit 25%; its self-test fails at a 0.01% limit as it must
   * - floorplan and scan targets, outline, utilization
     - FAIL: ``chains`` (8 items, "forks or breaks after 693 flops (0 next elements)"); every other item passes
   * - loop report
     - all eight loops non-negative (above)

The floorplan check traced each chain forward through buffers, inverters and latches only, and stopped at the new
output gate: the check, not the layout, was behind. Commit b8707d9 lets it pass an AND2 in front of a ``scan_out``
port when the gate's other input comes from the ``scan_en`` port through buffers. On r9's final database it then
passes (``PASS chains: 8 chains hold all 5543 scan flops``). With the gate's ``scan_en`` input of chain 0 moved to
``rst_n`` in a copy of that database, it fails (``FAIL chains: the chain from scan_in[0] forks or breaks after 693
flops``), so the new branch is seen to fail on a bad input.

Run r10
-------

Run r10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b8707d9, with an empty build folder and
8 threads. Commit b8707d9 changes only the floorplan check's script and run records, so none of the stages' inputs
differ from r9's. It ended with exit status 0 after 8,528 s (2 h 22 min).

- Every stage's log carries the same figures as r9's. ``final.def`` and ``final.v`` are byte-identical to r9's, and
  so is ``9_route.spef`` but for its date line. The ``.odb`` files from global route on differ from r9's in a few
  bytes that their DEF does not carry, and the GDS in its header.
- ``signoff run signoff/ace.toml --record``: ``SIGNOFF PASS ace: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``. Of its 106 figures only the RTL simulation time differs from r9 (7.2 s against 6.6 s),
  and ``runs/signoff.csv`` is written identical to r9's.
- Own checks: scan shift 17 passed, 0 failed, and its self-test 3 of 3; four-state reset 17 of 17 on the RTL, on its
  self-test and on the final netlist; Vt share 0.35% (its self-test line ``FAIL slvt: 0.40% ... the limit is 0.01%``
  is the failure that the self-test must see); floorplan check ``FLOORPLAN CHECK PASSED`` with ``PASS chains: 8
  chains hold all 5543 scan flops``; loop report the same eight figures as above.
- ``signoff run signoff/ace.toml --release`` on the same build (its own output folder, 6 jobs): ``SIGNOFF PASS ace:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 1,434 s, its record check comparing the
  figures with ``runs/signoff.csv``. The same command on r9's build gave the same line (1,237 s).

The layout picture ``doc/route.png`` is drawn from r10's ``final.def`` (the same picture as from r9's) and the clock
report of r10 gives the same lines as r9's.

Since every stage, sign-off and every own check pass in r10, no item is left in the open list: ``signoff/pending`` was
removed with the scan output gates.

Not checked or not run
----------------------

- Paths and power through the register files rest on their typical-only Liberty and on the stated macro power, and
  are estimates.
- The flow's determinism was tested at 8 threads only; the ECO stage repeated byte for byte at 6 threads
  (``runs/r06-eco.rst``).
- Sign-off's DRC deck ran on 36 of the die's 138 windows, its own sample; the 14,483 markers lie in 14 rules that
  it does not judge, because stock blocks break them too.
- Still open and unchanged by these runs: scan chains cross gated ``clk`` branches without lock-up latches (sign-off
  hold passes in shift mode); the packer's RTL assertion fires before reset when the bench starts from random
  register values; the LEF obstruction leaves the east 2.16 um margin open.
