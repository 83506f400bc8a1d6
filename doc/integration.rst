ACE integration notes
=====================

``ace`` goes into the chip as one hard block with one lane (``LANES`` = 1), about 42,000 cells and four register-file
macros on ASAP7, built for ``clk`` at 900 MHz at SS (0.63 V, 100 C). The ACE arithmetic encoder specification and the
ACE encoder interface give its function, ports and registers. Run r10, a clean ``make signoff`` of one commit, gives
SIGNOFF PASS and passes every one of the project's own checks. Run r9 built the same final layout and netlist byte for
byte, and the figures below, read on r9, hold for r10. Figures name the run that made them. Coordinates are in um
from the die's lower left corner.

Outline
-------

The outline was fixed at RTL freeze. The core is 200 rows high and sits 2.16 um inside the die on all sides, so it
spans x = 2.160 to 220.644 and y = 2.160 to 56.160. The sizes below are the ones built, and the floorplan script sets
them as constants.

======  ==========  ===========  ==========
Item    Width (um)  Height (um)  Area (um2)
======  ==========  ===========  ==========
die     222.804     58.320       12,994
core    218.484     54.000       11,798
======  ==========  ===========  ==========

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the die. They lie on M4 on the west edge and on M5 on the north
and south edges, and the east edge has none. The flow holds each interface to a region of its edge, the middle 40
um for the streams. The pin placer reruns with each build and orders the bits inside a region for wire length, not
by index (in run r9 ``s_axis_tdata[0]``, ``[1]`` and ``[2]`` lie at x = 124.188, 127.452 and 131.004). The region is
therefore the binding part of the map. The spans below are as built, and the LEF view gives each pin's position.

===============  ====  =====  =====  ==================================  ==========================
Interface        Pins  Side   Layer  Region held by the flow             Span in run r9
===============  ====  =====  =====  ==================================  ==========================
``s_axis_*``     76    north  M5     x = 91.402 to 131.402               x = 124.176 to 131.400
``m_axis_*``     80    south  M5     x = 91.402 to 131.402               x = 105.936 to 131.400
``s_axil_*``     98    west   M4     y = 0 to 58.320                     y = 2.640 to 57.576
``clk``          1     west   M4     y = 0 to 58.320                     y = 55.440 to 55.464
``cfg_clk``      1     west   M4     y = 0 to 58.320                     y = 31.248 to 31.272
``rst_n``        1     west   M4     y = 0 to 58.320                     y = 35.760 to 35.784
``cfg_rst_n``    1     west   M4     y = 0 to 58.320                     y = 32.976 to 33.000
``scan_*``       17    west   M4     y = 0 to 58.320                     y = 31.728 to 54.600
===============  ====  =====  =====  ==================================  ==========================

In run r9 the stream inputs landed in the east 8 um of their 40 um window and the outputs in its east 26 um, so the chip's wiring to them must
fan in there. A later build may place them anywhere in the window.

Keep-outs and macros
--------------------

- The block's signals run on M2 to M7 (run r9 routed nothing on M1, M8 or M9), and its supply grid ends at M7.
- M8 and M9 belong to the chip grid. The LEF view obstructs M1 to M7 over the block and leaves M8 and M9 free.
- The specification asks for no keep-out outside the die. The 2.16 um margin between core and die holds no cells,
  only the pins and their wires.
- Each register file has a 1.08 um halo inside the block. All gaps beside the macros are wider than 14 um, so the
  block has no hard placement blockage.

The macros stand flush with the north core edge in two pairs, either side of the ``s_axis`` window. They are placed
by rule from the outline in each build.

=====  ======================  ===========  ======  ==================  =================
Level  Macro                   Orientation  Run     x                   y
=====  ======================  ===========  ======  ==================  =================
4      ``fakeregfile_32x46``   MY           r9      46.962 to 53.042    39.360 to 56.160
5      ``fakeregfile_64x64``   R0           r9      81.042 to 89.402    28.128 to 56.128
6      ``fakeregfile_64x64``   MY           r9      133.402 to 141.762  28.128 to 56.128
7      ``fakeregfile_128x64``  R0           r9      169.762 to 178.122  22.560 to 56.160
=====  ======================  ===========  ======  ==================  =================

Clocks
------

``clk`` (1.111 ns) and ``cfg_clk`` (2.222 ns) are made from one source by the chip's clock generator, and the rising
edges of ``cfg_clk`` fall on every other rising edge of ``clk``. The block times paths between the two as
synchronous, with one ``clk`` period and no synchronizer, so this phase relation is a requirement on the chip. The
specification bounds the skew between the ``clk`` and ``cfg_clk`` ports to 20 ps in every mode. Sign-off adds it to
the 30 ps setup and 8 ps hold uncertainty on paths between the clocks, which then see 50 ps and 28 ps. In shift
mode both clock ports carry the 100 MHz test clock (10 ns), in phase.

Inside, the ``cfg_clk`` tree gets delay buffers at its root until its mean arrival at the registers matches that of
``clk``. A buffer at the ``clk`` port drives the wire to the tree's root, so that both ports see a small load and the
driving cell adds nearly the same delay to both. Each register file has a clock buffer of its own at the depth of the
leaf buffers. Sign-off holds the registers at the ports within 30 ps of their clock's mean arrival.

====================================================  ======================  ===========
Clock figure at SS, with the port driver              Value (ps)              Run
====================================================  ======================  ===========
``clk``, mean arrival at the registers                300.5                   r9
``cfg_clk``, mean arrival at the registers            328.7                   r9
skew (sign-off)                                       50.5                    r9
port skew (sign-off)                                  18.8                    r9
worst clock-pin slew at TT                            37.0                    r9
====================================================  ======================  ===========

The timing views are written without the driving cell. In those sessions the block's own worst hold is +14.0 ps at
SS, +2.6 ps at TT and -2.5 ps at FF (run r9), against +4.3 ps at FF in sign-off with the driver, so the chip's clock
drivers at the two ports must be alike to within a few ps.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously. Each passes a two-flop synchronizer of its
own clock, for assertion and release alike. No flop has an asynchronous reset, so a reset acts only while its clock
runs. The specification sets no order between the two resets, and each may be used alone. The ACE encoder interface,
section Resets, gives the details and the cases where a reset meets traffic. From the first cycle after a reset
ends, the ready outputs of its domain are 1.

=========================  ==========================================  ==========================================
Item                       Core reset alone (``rst_n``)                Config reset alone (``cfg_rst_n``)
=========================  ==========================================  ==========================================
takes effect and ends      3rd ``clk`` edge that samples low or high   2nd ``cfg_clk`` edge that samples low or high
low during the reset       ``s_axis_tready``, ``m_axis_tvalid``        AWREADY, WREADY, ARREADY, BVALID, RVALID
lanes and stream ports     cleared, and data not yet sent is lost      keep coding with the order they sampled
STATUS, BLOCKS0, BLOCKS1   cleared                                     kept
CTRL                       kept                                        0, so order-0 until written
AXI4-Lite                  served                                      a transaction in progress is dropped
=========================  ==========================================  ==========================================

Port budgets
------------

Sign-off holds the specification's port budgets below. Delays count from the mean clock arrival at the block's
registers, so the chip times its launching and capturing registers against that arrival. In both modes all inputs
are driven by ``BUFx2_ASAP7_75t_R`` and all outputs drive 10 fF. Derates are 5% early and late, and 10% on the
register files.

========================================  =====  ===========  =============  ==============
Ports                                     Mode   Clock        Input max/min  Output max/min
========================================  =====  ===========  =============  ==============
``s_axis_*`` in, ``s_axis_tready`` out    func   ``clk``      500 / 0 ps     500 / 0 ps
``m_axis_tready`` in, ``m_axis_*`` out    func   ``clk``      450 / 0 ps     450 / 0 ps
``s_axil_*``                              func   ``cfg_clk``  1,100 / 0 ps   1,100 / 0 ps
``scan_in``, ``scan_out`` (held at 0)      func   ``clk``      500 / 0 ps     500 / 0 ps
``rst_n``, ``cfg_rst_n``                  func   own clock    1,100 / 0 ps
all other ports                           shift  test clock   3,000 / 0 ps   3,000 / 0 ps
========================================  =====  ===========  =============  ==============

Reset assertion reaches only the first synchronizer stage. That path has a bound of 2,222 ps in func mode and 5,000
ps in shift mode, counted from the clock edge with the delay outside the block included, and no hold check.
``scan_en`` is a constant in each mode (0 in func, 1 in shift), so no path from it is timed.

Power
-----

The supply nets are VDD and VSS. The block's supply pins are its M7 straps, 0.544 um wide, which run north to south
from y = 2.151 to 56.169. The chip's M8 straps cross them east to west and feed the block where they meet a strap of
the same net. Sign-off computed the IR drop with ideal supplies at these feed points, so the chip's M8 straps must
sit at the y positions below. The chip's VSS straps at y = 0 and 60 miss the block's straps and feed nothing.

================  ===========================================================================
Item              Value
================  ===========================================================================
VDD straps, M7    20, at x = 9.56 + 10.8k (k = 0 to 19)
VSS straps, M7    21, at x = 4.16 + 10.8k (k = 0 to 20)
chip M8 straps    VDD at y = 10 + 20k, VSS at y = 20k, a 20 um pitch per net
feed points       VDD at y = 10, 30 and 50 on each VDD strap (60), VSS at y = 20 and 40 (42)
================  ===========================================================================

The specification allows a static drop of 3% per rail, 18.9 mV at 0.63 V, measured from the feed points. This is the
block's share of the chip's budget, and the chip grid's own drop down to the M8 straps adds to it.

======================  =====================================================  ===
Figure                  Value                                                  Run
======================  =====================================================  ===
power                   43.9 mW at TT (0.70 V), func mode, estimate            r9
register files          27.2 mW, estimate                                      r9
clock tree, flops       6.4 mW and 6.6 mW                                      r9
other logic             3.8 mW                                                 r9
leakage                 0.6 mW                                                 r9
static drop, worst      18.5 mV, 2.64%, estimate                               r9
======================  =====================================================  ===

The power comes from the bench's ``workload`` run (42,659 cycles, ``clk`` at 1.111 ns, ``cfg_clk`` at 2.222 ns),
simulated on the final netlist without cell delays, so glitches are left out. It replaces the specification's hand
estimate of 16 mW. The register files have a typical-only Liberty, and sign-off adds their stated power (2.5, 1.8
and 1.2 mW) to what that Liberty gives, so their share may be counted twice. The drop is sign-off's percentage of
its own supply reference. Against the specification's 18.9 mV at 0.63 V the worst rail leaves 0.4 mV.

Scan
----

Scan is full scan in eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Shift mode is entered with ``scan_en``
high and the test clock on both clock ports, and ``scan_en`` also opens all clock gates. The flops are SDFH flops,
which have only QN, so each flop inverts the data it passes on. A chain with an odd number of flops therefore gives
the inverse of what entered it.

The stitcher divides the flops (5,543 in run r9) by eight and gives the remainder to the first chains. Chain 0 carries
all ``cfg_clk`` flops ahead of its ``clk`` flops, with a lock-up latch (``scan_lockup_0``, on ``cfg_clk``) between the
two segments. No chain ends on the first stage of a reset synchronizer. Each chain end reaches its ``scan_out`` bit
through an AND2 gate with ``scan_en`` (``scan_out_gate_k``), so ``scan_out`` is 0 whenever ``scan_en`` is low, also
right after reset. The scan shift simulation passed 17 of 17 checks on the final netlist of run r9, and the
four-state reset simulation of that netlist found every output known after reset (17 of 17).

=======  =====  ==============  ============  ===
Chains   Flops  Other elements  ``scan_out``  Run
=======  =====  ==============  ============  ===
0        693    lock-up latch   inverted      r9
1 to 6   693                    inverted      r9
7        692                    true          r9
=======  =====  ==============  ============  ===

Views
-----

``make views`` writes the GDS (``build/ace/final.gds``) and the views (``build/ace/views``) from the final database
and builds the C model, and ``make signoff`` builds them before it runs sign-off. The timing views are written at SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), one corner per OpenROAD session, because a session with several corners gives
the fast view the slow clock-to-output delays. The file names carry ``slow``, ``typical`` and ``fast``, and the
LEF and netlist come from the TT session, and the SDC of each mode from a session of its own.

=======  ========================  =============================================================================
View     Files                     Note
=======  ========================  =============================================================================
GDS      ``final.gds``             the register files are empty black boxes, so their layout must be merged in
LEF      ``ace.lef``               abstract with the pins as built and an obstruction on M1 to M7
Liberty  ``ace_<corner>.lib``      timing models written from an SDC without the clock ports' driving cell
netlist  ``ace.v``                 final netlist with the scan chains stitched
SPEF     ``ace_<corner>.spef``     the same wires at all corners, because ASAP7 has one set of extraction rules
SDC      ``ace_<mode>.sdc``        func and shift, as sign-off reads them, with the reference pins resolved
C model  ``ace_model.c``, ``.h``   in ``model/``, defines the coded bytes, tested by ``make -C model test``
=======  ========================  =============================================================================

The register files come with a typical-only Liberty, which each corner's view uses under the 10% derate, so timing
through them is an estimate at all three corners.

Open items
----------

========  ======================================================================================================
Run       Item
========  ======================================================================================================
flow      Scan chains cross between gated ``clk`` branches without lock-up latches, and only the change from
          ``cfg_clk`` to ``clk`` has one. Hold repair with the scan enable free covers these crossings, and
          sign-off hold passes in shift mode.
flow      The GDS has no layout for the register files, and DRC and LVS took them as their LEF pins.
r3 views  The LEF obstruction stops at x = 220.644, so the east 2.16 um of the die is open on M1 to M7 in the
          abstract. Nothing of the block lies there.
========  ======================================================================================================
