Scan chains by clock branch
===========================

Run r12 restitches the scan chains of run r10's placement in clock branch order, with a lock-up latch at every
crossing between branches, and takes the build through the clock tree and global routing. It was run in a copy of the r10 build folder
with ``make cts THREADS=4 CPUS=4-7`` (scan and clock tree stages only) and then ``make grt`` at the same settings.

Cause
-----

The stitcher of r10 cut the ``clk`` flops into eight west-to-east columns and ordered each column nearest-neighbour
from its ``scan_in`` port. The column mixes flops of the nine clock gate branches and of the ungated ``clk``, so the
chains changed branch 8 to 87 times each (256 in all, from the chain tracer on r10's final netlist), and only the
``cfg_clk`` to ``clk`` change had a lock-up latch. Each unlatched change is a same-edge hold check between flops
on two branches of the tree, so the skew between the branches adds to it. The clock tree stage of r10 met them with 888 hold
buffers, and the worst sign-off hold of r10 (+4.3 ps at FF, both modes) is such a crossing, into the SI pin of a
level 2 node flop.

Fix
---

``flow/scan.tcl`` traces each flop's CLK pin back through buffers and inverters to the clock gate or port that
drives it. The ``clk`` flops are sorted by branch (level gates 0 to 7, the lane gate, then ungated ``clk``) and west
to east within a branch, and the sorted list is cut into the chain lengths of r10 (693 flops, 692 for chain 7, with
the 56 ``cfg_clk`` flops still ahead of chain 0). A reset synchronizer pair moves as one unit and is never cut. Within
a chain each branch segment is ordered nearest-neighbour as before. Where a chain passes from one branch to the next,
a ``DLLx1_ASAP7_75t_L`` latch (``scan_lockup_k_n``, chain 0's ``cfg_clk`` latch keeps the name ``scan_lockup_0``) is
placed at the next flop and clocked from the net of the launching flop's CLK pin. The Liberty gives the latch
``enable : "!CLK"``, so it is transparent while the launching clock is low and the next branch sees data that changed
half a test cycle (5,000 ps) after the launch edge.

The branch sizes of the r10 placement are:

========================  =====
Branch                    Flops
========================  =====
level gates 0 to 7        107, 159, 263, 471, 152, 184, 260, 324
lane gate                 2,838
ungated ``clk``           729
``cfg_clk``               56
========================  =====

The latch allowance in ``signoff/ace.toml`` now names ``scan_lockup_*``. The chain tracer
(``scripts/scan_shift_tb.py``) lists every branch crossing per chain and fails a chain whose crossing has no latch or
whose latch is not clocked from the launching branch. The chain trace of ``scripts/check_floorplan.tcl`` fails on the
same two faults when ``SCAN_STITCHED=1``.

Results
-------

The flow figures come from the stage logs of r10 and r12 (flow constraints, both corners). Shift-mode hold was taken
in a separate OpenSTA session on each stage's database with the shift constraints, propagated clocks, placement
parasitics (``set_wire_rc -clock -layer M5``, also on the global route database) and the SS, TT and FF libraries.
"All endpoints" includes data pins fed from input ports, "SI" only the scan inputs.

=================================================  ===================  ===================
Figure                                             r10                  r12
=================================================  ===================  ===================
Chain lengths (flops)                              693 x 7, 692         693 x 7, 692
Branch crossings per chain 0 to 7                  33 43 10 23 87 18    4 2 3 0 0 0 1 0
                                                   34 8
Lock-up latches per chain 0 to 7                   1 0 0 0 0 0 0 0      4 2 3 0 0 0 1 0
Scan stage setup WNS, ideal clocks (ps)            +47.0                +33.3
Clock buffers created by the tree builder          674                  657
Clock tree stage: endpoints failing hold           480                  340
Clock tree stage: hold buffers inserted            888                  653
Clock tree stage: setup WNS / worst hold (ps)      +30.3 / +4.2         +26.9 / +3.9
Clock tree stage: design area (um2)                6,515                6,495
Clock tree stage: shift hold SS, all / SI (ps)     +7.1 / +7.1          +7.1 / +19.6
Clock tree stage: shift hold TT, all / SI (ps)     +7.4 / +7.9          -2.6 / +3.8
Clock tree stage: shift hold FF, all / SI (ps)     +0.1 / +5.0          -6.8 / -2.5
Clock tree stage: FF hold into / out of latches    +21.0 / +5,030.0     +29.6 / +5,005.7
Global route: endpoints failing hold               64                   105
Global route: hold buffers inserted                65                   126
Global route: setup WNS / worst hold (ps)          +31.0 / -2.5         +4.3 / -1.8
Global route: wire length (um)                     268,741              269,876
Global route: shift hold SS, all / SI (ps)         +18.9 / +23.5        +11.1 / +23.5
Global route: shift hold TT, all / SI (ps)         +7.5 / +11.7         +0.7 / +12.0
Global route: shift hold FF, all / SI (ps)         +0.2 / +5.0          -4.0 / +5.0
=================================================  ===================  ===================

Hold buffers of the two stages together fell from 953 to 779. The worst flow hold at global route is the same port
path in both runs (``s_axis_tdata[46]`` to ``u_input/skid_data_q[46]``, FF), which the ECO stage of r10 repaired.

The crossings of r12 are::

  chain 0 crossing cfg_clk -> u_lane0/g_level_gate[0].u_gate/u_icg
  chain 0 crossing u_lane0/g_level_gate[0].u_gate/u_icg -> u_lane0/g_level_gate[1].u_gate/u_icg
  chain 0 crossing u_lane0/g_level_gate[1].u_gate/u_icg -> u_lane0/g_level_gate[2].u_gate/u_icg
  chain 0 crossing u_lane0/g_level_gate[2].u_gate/u_icg -> u_lane0/g_level_gate[3].u_gate/u_icg
  chain 1 crossing u_lane0/g_level_gate[3].u_gate/u_icg -> u_lane0/g_level_gate[4].u_gate/u_icg
  chain 1 crossing u_lane0/g_level_gate[4].u_gate/u_icg -> u_lane0/g_level_gate[5].u_gate/u_icg
  chain 2 crossing u_lane0/g_level_gate[5].u_gate/u_icg -> u_lane0/g_level_gate[6].u_gate/u_icg
  chain 2 crossing u_lane0/g_level_gate[6].u_gate/u_icg -> u_lane0/g_level_gate[7].u_gate/u_icg
  chain 2 crossing u_lane0/g_level_gate[7].u_gate/u_icg -> u_lane0/u_lane_gate/u_icg
  chain 6 crossing u_lane0/u_lane_gate/u_icg -> clk

Hold repair at the clock tree stage (r12 against r10)::

  [INFO RSZ-0046] Found 340 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -84.366 | -2390.438 | u_regs/write_address_q[7]$_DFFE_PP_/SI
  final |       0 |     653 |            0 |    +0.7% |   5.012 |   0.000 | u_feed0/fifo_data[3][7]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 653 hold buffers.

  [INFO RSZ-0046] Found 480 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -69.365 | -3818.051 | u_regs/write_address_q[7]$_DFFE_PP_/SI
  final |       0 |     888 |            0 |    +1.0% |   5.012 |   0.000 | u_feed0/fifo_data[3][7]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 888 hold buffers.

Checks
------

- ``scripts/scan_shift.sh`` on a netlist written from r12's ``7_cts.odb``: 17 passed, 0 failed. Every chain traced
  with each crossing latched, and the shift simulation gave the pattern at every ``scan_out`` after 693 cycles (692
  for chain 7), through all ten latches.
- ``scripts/scan_shift.sh --selftest`` on the same netlist: 5 passed, 0 failed. The check failed on every broken copy,
  the earlier tie, swap and enable copies and two new ones, latch (``scan_lockup_0_1`` bypassed) and latch_clock (the
  same latch clocked from ``clk``). On these two only the tracer fails, because the shift simulation has no delays
  that a missing or misclocked latch would expose.
- The chain tracer on r10's final netlist fails all eight chains for their unlatched crossings.
- ``scripts/check_floorplan.tcl`` with ``SCAN_STITCHED=1`` passes on r12's ``6_scan.odb`` and ``8_grt.odb`` (after
  the clock tree buffers) and fails on r10's ``6_scan.odb`` with one ``FAIL chains`` line per unlatched crossing.
- ``scripts/check_floorplan_selftest.tcl`` passes. Besides its earlier copies, the check fails on a copy of r12's
  ``6_scan.odb`` with ``scan_lockup_0_1`` bypassed and on a copy with that latch clocked from ``clk``. The self-test
  now reads the stitched database (``SCAN_DB``, by default ``build/ace/6_scan.odb``) and fails when it is missing.
- ``signoff validate signoff/ace.toml`` accepts the widened latch entry. The logic check itself, which matches the
  name against the final netlist, was not run.

Open points
-----------

- Setup at global route fell from +31.0 to +4.3 ps. The worst path of r12 is ``s_axis_tkeep[0]`` to
  ``u_input/skid_data_q[48]`` at SS, that of r10 ``s_axis_tkeep[5]`` to ``u_input/push_data[46]``. The input delay
  of both is referenced to a clock pin near the mean ``clk`` arrival, which is at 372.6 ps in r12 and 360.8 ps in
  r10, and the r12 data path is 12 ps longer (486.4 ps against 474.5 ps), while the capturing clocks arrive at
  303.1 ps and 304.6 ps. Why the mean arrival rose and the data path grew was not examined.
- Shift-mode hold on all endpoints is worse than in r10 at TT and FF at both stages. The failing paths start at an
  input port and end on the D pins of ungated ``u_input`` flops whose clock arrives 37 to 40 ps after the reference
  pin (at the clock tree stage ``s_axis_tdata[60]`` to ``u_input/skid_data_q[60]``, -6.8 ps at FF, and at global route
  ``s_axis_tdata[8]`` to ``u_input/skid_data_q[8]``, -4.0 ps at FF). None is a branch crossing. The flow repairs
  hold with the functional constraints, under which these paths pass at the clock tree stage. The scan input path
  ``scan_in[7]`` to the first flop of chain 7 (-2.5 ps at FF at the clock tree stage) is repaired at global route.
  Whether the port paths pass sign-off in shift mode is not known until the build is routed and the ECO stage run.
- Later, on the global route database of run r15, the cause of the shift-mode figures above was found in the
  session itself. With ``scan_en`` held at 1 by the shift constraints, OpenSTA passes no rising edge through the ICG
  cells (the CLK pin of ``u_lane0/u_level3/range_q[0]`` has no rising arrival in shift mode and 356.9 ps in func
  mode). The session therefore timed only the ungated flops and took their mean arrival, 12.4 ps earlier at FF, as
  the reference of the port budgets. The same path (``s_axis_tdata[5]`` to ``u_input/skid_data_q[5]``) reads +6.8 ps
  in func mode and -5.6 ps in shift mode for that reason alone. The shift-mode rows of the table carry the same
  error. Sign-off times the gated flops in shift mode, and its figures decide.
- The scan stage setup WNS with ideal clocks fell from +47.0 to +33.3 ps. The limiting path was not examined.
- Routing, extraction, the ECO stage, sign-off and the final netlist checks were not run with the new chains, so the
  routed hold of the crossings and the sign-off figures are not known.
