Clock gap of ace on the layouts of r23 and r24
==============================================

On the extracted layout of run r24, ``ace``'s ``cfg_clk`` reaches its registers 18.4 ps before ``clk`` at SS and
12.6 ps before at FF, over the 10 ps asked, while ``ace2`` (run r23) keeps the two within 3.5 ps. The clock tree
stage had matched both levels to within 1.5 ps on estimated wires. We timed the clock tree databases with the
stage's own wire model (``set_wire_rc -clock -layer M5`` and the flow constraints) and the final databases with
sign-off's SPEF, one corner per OpenROAD session at SS and FF, and read the clock nets' routed lengths and layers
from sign-off's DEF and their resistance and capacitance from its SPEF. TT was not timed here.

Cause
-----

Between the clock tree database and the final one no clock buffer was added, removed, moved or resized, and the
routed clock nets are as long as estimated (within 1%, the ``clk`` trunk within 4%), with no detours. What changes is
the wire capacitance. The stage estimates long clock wires as M5 at 0.172 fF/um, while the routed wires, on M4 and M5
with the clock rule's double spacing, extract at 0.10 to 0.126 fF/um. Their resistance is estimated right (19.3
against 19.7 to 20.2 ohm/um). Both clocks therefore arrive earlier once routed, each by the amount of long wire on its
mean path.

``cfg_clk``'s delay chain carries about 370 um of long wire on both levels, most of it driven by a BUFx4 into a
100 um feed to the hops, and loses 34 ps at SS. ``ace``'s ``clk`` tree has one long trunk net (143 um from the port
buffer) and loses only 17 ps. ``ace2``'s wider ``clk`` tree has a trunk of 55 plus 126 um through a repeater and a
70 um first branch, and loses 30 ps against ``cfg_clk``'s 26 ps, so on ``ace2`` the error cancels.

.. list-table:: Mean register arrival, late values (ps), clock tree estimate to extraction
   :header-rows: 1

   * - Level
     - Corner
     - ``clk``
     - ``cfg_clk``
     - Gap ``cfg_clk`` - ``clk``
   * - ``ace``
     - SS
     - 335.9 to 319.3
     - 335.1 to 300.9
     - -0.8 to -18.4
   * - ``ace``
     - FF
     - 211.5 to 202.3
     - 210.6 to 189.7
     - -0.9 to -12.6
   * - ``ace2``
     - SS
     - 368.4 to 338.8
     - 368.2 to 342.3
     - -0.2 to +3.5
   * - ``ace2``
     - FF
     - 233.6 to 215.9
     - 232.1 to 218.0
     - -1.5 to +2.1

These arrivals are taken without a port driver and read 17 ps (SS) and 8 ps (FF) below the routed clock report,
which runs with the mode constraints' driving cell on both clock ports; the gap between the clocks is the same.

.. list-table:: ``ace``'s ``cfg_clk`` at SS, stage by stage (cell plus wire delay)
   :header-rows: 1

   * - Stage
     - Output net, routed
     - Wire capacitance (fF)
     - Change (ps)
   * - last BUFx4 delay buffer
     - 100.6 um, M4 and M5
     - 17.18 to 11.28
     - -13.2
   * - hops 0 to 2, BUFx12f
     - 67 to 69 um each, M4
     - 11.5 to 11.8, to 7.8 to 8.2
     - -6.5, -4.7, -5.2
   * - hop 3 and the tree root
     - 18 and 29 um, M5
     - 3.1 and 4.8, to 1.8 and 3.0
     - -2.6 and -1.4
   * - other buffers and leaves
     - under 15 um
     - under 2.5
     - -0.8

Fix
---

The release runs r26 and r27 had started from commit 864f958 before the cause was known, and the clock tree stage
may change only once a fix is shown at that stage on both levels, so the release keeps the residual. The fix that
follows from the cause is to time the balance solver's rounds with the extracted clock wire values (about 0.0197
ohm/um and 0.117 fF/um) after ``clock_tree_synthesis``, so that the tree builder's choices stay and the solver sees
the gap that routing will show. It was not tried. The specification and the integration notes give the residual
at each corner with this cause.

Crossing paths
--------------

Final databases of r24 and r23 with sign-off's SPEF and the constraints without a driving cell, one corner per
session. Every crossing meets timing with more than 18 ps of hold and 290 ps of setup.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner, check
     - Direction
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - ``ace``
     - SS, setup
     - ``clk`` to ``cfg_clk``
     - +291.8
     - ``scan_in[0]`` (port)
     - ``u_regs/write_address_q[1]`` SI
   * - ``ace``
     - SS, setup
     - ``clk`` to ``cfg_clk``, register to register
     - +749.3
     - ``u_regs/blocks_q[0][8]``
     - ``u_regs/s_axil_rdata[8]``
   * - ``ace``
     - SS, setup
     - ``cfg_clk`` to ``clk``
     - +693.7
     - ``u_regs/lane_order[0]``
     - ``u_input/push_order``
   * - ``ace``
     - FF, hold
     - ``clk`` to ``cfg_clk``
     - +25.6
     - ``u_regs/blocks_q[1][19]``
     - ``u_regs/s_axil_rdata[19]``
   * - ``ace``
     - FF, hold
     - ``cfg_clk`` to ``clk``
     - +20.1
     - ``scan_lockup_0``
     - ``u_lane0/u_level0/node_q[2][3]`` SI
   * - ``ace2``
     - SS, setup
     - ``clk`` to ``cfg_clk``
     - +310.8
     - ``scan_in[0]`` (port)
     - ``u_regs/write_address_q[1]`` SI
   * - ``ace2``
     - SS, setup
     - ``clk`` to ``cfg_clk``, register to register
     - +715.3
     - ``u_regs/blocks_q[1][4]``
     - ``u_regs/s_axil_rdata[4]``
   * - ``ace2``
     - SS, setup
     - ``cfg_clk`` to ``clk``
     - +617.5
     - ``u_regs/lane_order[1]``
     - ``u_input/push_order``
   * - ``ace2``
     - FF, hold
     - ``clk`` to ``cfg_clk``
     - +23.0
     - ``u_regs/tdest_sticky_q``
     - ``u_regs/s_axil_rdata[8]``
   * - ``ace2``
     - FF, hold
     - ``cfg_clk`` to ``clk``
     - +18.4
     - ``u_regs/clear_toggle_q[2]``
     - ``u_regs/clear_seen_q[2]``
