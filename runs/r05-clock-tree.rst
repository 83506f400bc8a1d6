Clock tree rework
=================

The clock tree stage (``flow/cts.tcl``) was run on its own from the scan-stitched database of run r3 and its flow
SDC, with 3 threads. Clock figures come from ``scripts/clock_report.tcl`` on the stage's output, with
placement-estimated parasitics (clock wires on M5), SS and FF as loaded by the flow and TT loaded by the report. The
register files' clock pins count among the ``clk`` sinks (5,490 in all).

Sign-off of run r3 failed the specification's clock slew limit of 60 ps at TT::

    fail slew/func/TT: 80.397 ps (at most 60), u_lane0/u_level5/far_probability_q[4]$_DFF_P_/CLK; 40 of 5543 pins over

Cause
-----

We read the routed database of r3 with sign-off's TT extraction. The worst 41 clock pins all sit on the four leaf
nets that the macro hook-up had given the register files of levels 4 to 7, and not on level 5 alone. Each register
file adds two clock pins of 25 fF to a leaf that the tree builder had sized for about ten flops (5 fF). On the level 5
leaf a BUFx12f drives nine flops and both pins 14 um away, and the worst pin reads 80.4 ps at TT where the estimate
gives 59 ps.

The same nets set the top of the 73 ps spread, because the register file pins arrived 31 to 47 ps after the flops'
mean. The insertion delay has three parts that the tree builder does not see. The ``clk`` port is driven by the SDC's
BUFx2 over 137 um of wire to the root buffer in the middle of the strip. Both clock gate levels are ICGx1, which drive
their first buffer slowly. The ungated branch is 11 buffers deep, the tool's delay buffers included, to match the
gated ones. The baseline clock path to a level 7 flop at SS showed::

     2   28.1  227.3  120.1  120.1 ^ clk (in)
     2    5.4   68.8   41.3  221.6 ^ u_lane0/u_lane_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     9   55.8   99.6   54.7 1504.1 ^ clkbuf_leaf_21_u_lane0/level_clk[7]/Y (BUFx8_ASAP7_75t_L)

Inside the tree the slew stayed at 37 ps or less at SS away from the register files, so no clock max transition was
set. The clock wire estimate was already on M5.

Fix
---

- Every register file gets a BUFx16f of its own just outside the macro edge that carries its clock pins. It is fed from
  the net above the nearest leaf, so it stands at the depth of the leaf buffers.
- The nine clock gates take the ICGx4 master before the tree (odb ``swapMaster``, RTL unchanged). On the baseline tree
  the ``clk`` mean at SS read 425.5 ps with ICGx1, 408.0 with ICGx2, 404.2 with ICGx3, 403.2 with ICGx4 and 404.2 with
  ICGx5.
- A BUFx12f at the ``clk`` port takes the long root wire from the port's driver. It is inserted after the tree and
  moves every sink alike.

A second run added sink clusters of 20 flops within 25 um to these changes, to save a level in the lane tree. It
cut the tree to 472 cells by the report's count, but the mean stayed at 338.7 ps, the skew rose to 57.0 ps and the
worst TT slew to 47.4 ps, so the clustering was dropped. The buffer list, root buffer and ``repair_clock_nets`` are
unchanged, and no SLVT cell is used.

Lines from the final run::

    [INFO CTS-0098] Clock net "u_lane0\/lane_clk_regs"
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO CTS-0036]  inserted 7 delay buffers
    CTS u_lane0/u_level5/u_ram/g_64x64.u_macro on clknet_0_u_lane0\/level_clk\[5\], nearest leaf driver 14.4 um away
    CTS mean arrival clk 339.6 cfg_clk 349.0 ps
    CTS cfg_clk delay buffers 11
    [INFO RSZ-0032] Inserted 824 hold buffers.
    worst slack max 19.0
    worst slack min 4.9

Results
-------

Both columns use the timing repair settings that the stage now holds (setup margin 20 ps, hold margin 5 ps). Arrivals
are in ps as min / mean / max, with the spread in parentheses.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Worst clock-pin slew, TT
     - 71.2 ps (``u_lane0/u_level6/fresh_q[33]``)
     - 31.0 ps (level 4 register file ``rclk``)
   * - Worst clock-pin slew, SS
     - 104.3 ps
     - 41.8 ps
   * - Clock pins over 60 ps at TT
     - 25
     - 0
   * - ``clk`` at SS
     - 400.1 / 425.5 / 472.9 (72.8)
     - 321.5 / 340.2 / 364.8 (43.3)
   * - ``clk`` at FF
     - 193.5 / 206.8 / 225.1 (31.7)
     - 171.7 / 184.7 / 200.1 (28.5)
   * - ``cfg_clk`` at SS
     - 433.7 / 434.4 / 434.8 (1.0)
     - 353.6 / 354.3 / 354.7 (1.0)
   * - ``cfg_clk`` at FF
     - 222.2 / 222.7 / 223.0 (0.8)
     - 180.8 / 181.3 / 181.6 (0.8)
   * - ``cfg_clk`` mean less ``clk`` mean, SS / FF
     - +8.9 / +15.9
     - +14.1 / -3.4
   * - Register file pins after the ``clk`` mean, SS
     - +31.3 to +47.4
     - +7.3 to +24.6
   * - Register file pins after the ``clk`` mean, FF
     - +13.4 to +18.3
     - +0.5 to +9.7
   * - Tree cells (report count)
     - 1,135
     - 1,133
   * - Tool delay buffers, ``cfg_clk`` delay buffers
     - 8, 14
     - 7, 11
   * - Hold buffers
     - 1,238
     - 824
   * - Worst setup slack after the stage
     - +25.3 ps
     - +19.0 ps
   * - Worst hold slack after the stage
     - +3.9 ps
     - +4.9 ps
   * - Design area
     - 6,492 um2
     - 6,463 um2
   * - Stage run time
     - 279 s
     - 238 s

The worst setup path is now ``u_lane0/u_level5/c_far_q`` to ``w1_word_q[10]``. Its clock skew is unchanged (-2.5 ps
against -2.0), and its data path came out 8 ps longer after repair and legalization, 1 ps short of the setup
margin.
The report's tree-cell count takes the names ``clkbuf*``, ``clkload*`` and ``cfg_clk_delay*`` and leaves out the
tool's ``delaybuf*`` cells, so those are listed on their own row.

Not checked
-----------

- Slew on the routed layout is judged only by a sign-off run, and this stage was not routed. On r3's worst pin the
  extraction read 21 ps above the estimate.
- ``cfg_clk`` against ``clk`` after routing. Sign-off of r3 read the means at 403 and 350 ps at SS, although the
  stage had balanced them within 9 ps on estimates. We take the gap to come from the BUFx4 delay chain, whose delay
  is in its cells and does not shrink with extraction as the wire-heavy tree did, but it was not traced. The chain is
  now 11 buffers, and the gap after routing is not known.
- The register file of level 4 still arrives 25 ps after the ``clk`` mean at SS and sets the top of the spread.
- The ICGx4 swap changes the netlist against the RTL's ICGx1. Equivalence, the scan flush and the loop report were not
  run on the new tree.
- The final run used the script before the comment on ``estimate_parasitics`` in the macro hook-up was added. No
  command changed.
- The hold margin of the stage changed from 20 to 5 ps while this work ran. A first baseline with a margin of 20
  inserted 6,225 hold buffers, and the "Before" column comes from a second baseline with the current settings.
