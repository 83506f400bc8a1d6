ACE integration notes
=====================

``ace`` goes into the chip as one hard block with one lane (``LANES`` = 1), about 42,000 cells and four register-file
macros on ASAP7, built for ``clk`` at 900 MHz at SS (0.63 V, 100 C). The ACE arithmetic encoder specification and the
ACE encoder interface give its function, ports and registers. The block is not signed off yet. Figures from a layout
run name that run, and the release run will replace them. Coordinates are in um from the die's lower left corner.

Outline
-------

The outline was fixed at RTL freeze. The core is 200 rows high and sits 2.16 um inside the die on all sides, so it
spans x = 2.160 to 220.644 and y = 2.160 to 56.160. The specification's floorplan table still gives the pre-freeze
estimate (core 218.9 um and die 223.2 um wide), and the sizes below are the ones built.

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
by index (in run r3 ``s_axis_tdata[0]``, ``[1]`` and ``[2]`` lie at x = 124.188, 127.452 and 131.004). The region is
therefore the binding part of the map. The spans below are as built, and the LEF view gives each pin's position.

===============  ====  =====  =====  ==================================  ==========================
Interface        Pins  Side   Layer  Region held by the flow             Span in run r3
===============  ====  =====  =====  ==================================  ==========================
``s_axis_*``     76    north  M5     x = 91.402 to 131.402               x = 124.176 to 131.400
``m_axis_*``     80    south  M5     x = 91.402 to 131.402               x = 123.792 to 131.400
``s_axil_*``     98    west   M4     y = 0 to 58.320                     y = 2.544 to 57.576
``clk``          1     west   M4     y = 0 to 58.320                     y = 55.056 to 55.080
``cfg_clk``      1     west   M4     y = 0 to 58.320                     y = 52.560 to 52.584
``rst_n``        1     west   M4     y = 0 to 58.320                     y = 2.928 to 2.952
``cfg_rst_n``    1     west   M4     y = 0 to 58.320                     y = 45.168 to 45.192
``scan_*``       17    west   M4     y = 0 to 58.320                     y = 49.488 to 54.312
===============  ====  =====  =====  ==================================  ==========================

In run r3 both stream interfaces landed in the east 8 um of their 40 um window, so the chip's wiring to them must
fan in there. A later build may place them anywhere in the window.

Keep-outs and macros
--------------------

- The block's signals run on M2 to M7 (run r3 routed nothing on M1, M8 or M9), and its supply grid ends at M7.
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
4      ``fakeregfile_32x46``   MY           r3      46.962 to 53.042    39.360 to 56.160
5      ``fakeregfile_64x64``   R0           r3      81.042 to 89.402    28.128 to 56.128
6      ``fakeregfile_64x64``   MY           r3      133.402 to 141.762  28.128 to 56.128
7      ``fakeregfile_128x64``  R0           r3      169.762 to 178.122  22.560 to 56.160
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
``clk``, and the register files' clock pins hang on leaf nets of the register tree. The trees were balanced with the
constraints' driving cell (``BUFx2_ASAP7_75t_R``) on each clock port. Without it, as in the views, ``clk`` reaches its
registers well ahead of ``cfg_clk``.

====================================================  ======================  ===========
Clock arrival at the registers, SS                    Value (ps)              Run
====================================================  ======================  ===========
``clk`` flops, port driver as constrained             400 to 473, mean 425.5  r3
``cfg_clk`` flops, after 14 BUFx4 at its root         434                     r3
register-file clock pins, after the ``clk`` mean      35 to 47                r3
``clk`` flops, no port driver (views session)         244.7                   r3 views
``cfg_clk`` flops, no port driver (views session)     418.1                   r3 views
====================================================  ======================  ===========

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
``scan_in``, ``scan_out``                 func   ``clk``      500 / 0 ps     500 / 0 ps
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

======================  ==============================================================  ===
Figure                  Value                                                           Run
======================  ==============================================================  ===
power                   43.7 mW at TT (0.70 V), func mode, estimate                     r3
register files          27.2 mW, estimate (19.9 mW from their Liberty, 7.3 mW stated)   r3
clock tree, flops       6.1 mW and 6.6 mW                                               r3
other logic             3.8 mW                                                          r3
static drop, VDD        16.7 mV, 2.38% of 0.70 V (2.65% of 0.63 V), estimate            r3
static drop, VSS        18.5 mV, 2.65% of 0.70 V (2.94% of 0.63 V), estimate            r3
======================  ==============================================================  ===

The power comes from the bench's ``workload`` run (42,659 cycles, ``clk`` at 1.111 ns, ``cfg_clk`` at 2.222 ns),
simulated on the final netlist without cell delays, so glitches are left out. It replaces the specification's hand
estimate of 16 mW. The register files have a typical-only Liberty, and sign-off adds their stated power (2.5, 1.8
and 1.2 mW) to what that Liberty gives, so their share may be counted twice. Both drops peak at the level 4 macro.
Sign-off judged them against 3% of the TT supply (21 mV). Against the specification's 18.9 mV the VSS drop leaves
0.4 mV.

Scan
----

Scan is full scan in eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Shift mode is entered with ``scan_en``
high and the test clock on both clock ports, and ``scan_en`` also opens all clock gates. The flops are SDFH flops,
which have only QN, so each flop inverts the data it passes on. A chain with an odd number of flops therefore gives
the inverse of what entered it.

The stitcher divides the flops (5,542 in run r3) by eight and gives the remainder to the first chains. Chain 0 carries
all ``cfg_clk`` flops ahead of its ``clk`` flops, with a lock-up latch (``scan_lockup_0``, on ``cfg_clk``) between the
two segments. No chain ends on the first stage of a reset synchronizer. The scan shift simulation passed 17 of 17
checks on the final netlist of run r3.

=======  =====  ==============  ============  ===
Chains   Flops  Other elements  ``scan_out``  Run
=======  =====  ==============  ============  ===
0        693    lock-up latch   inverted      r3
1 to 5   693                    inverted      r3
6, 7     692                    true          r3
=======  =====  ==============  ============  ===

Views
-----

``make post`` writes the GDS (``build/ace/final.gds``) and the views (``build/ace/views``) from the final database,
and ``make signoff`` builds them before it runs sign-off. The timing views are written at SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), one corner per OpenROAD session, because a session with several corners gives
the fast view the slow clock-to-output delays. The file names carry ``slow``, ``typical`` and ``fast``, and the
LEF, netlist and SDC come from the TT session.

=======  ========================  =============================================================================
View     Files                     Note
=======  ========================  =============================================================================
GDS      ``final.gds``             the register files are empty black boxes, so their layout must be merged in
LEF      ``ace.lef``               abstract with the pins as built and an obstruction on M1 to M7
Liberty  ``ace_<corner>.lib``      timing models written from an SDC without the clock ports' driving cell
netlist  ``ace.v``                 final netlist with the scan chains stitched
SPEF     ``ace_<corner>.spef``     the same wires at all corners, because ASAP7 has one set of extraction rules
SDC      ``ace.sdc``               func mode only, without the driving cell
C model  ``ace_model.c``, ``.h``   in ``model/``, defines the coded bytes, tested by ``make -C model test``
=======  ========================  =============================================================================

The register files come with a typical-only Liberty, which each corner's view uses under the 10% derate, so timing
through them is an estimate at all three corners.

Open items
----------

========  ======================================================================================================
Run       Item
========  ======================================================================================================
r3        Setup at SS misses by 21.2 ps on 7 endpoints in level 6 (``c_near_q`` to ``w1_word_q``), and the level 6
          decision loop by 6 ps. The ECO stage repaired it to +3.5 ps, but its detailed route was stopped.
r3        Hold misses by 9.4 ps at FF on 33 endpoints and by 1.3 ps at TT on 3, on ``clk`` to ``cfg_clk`` reads
          of the status and counters into ``s_axil_rdata``. The ECO repair reached +5.05 ps before the same stop.
r3        Clock slew is 80.4 ps at TT against 60 ps on 40 of 5,543 clock pins, at the level 5 leaves.
r3 views  The views were written without the clock ports' driver while ``cfg_clk`` was balanced with it, so they
          show ``clk`` well ahead of ``cfg_clk`` (clock table above). Their SS session reports hold at -48.0 ps on
          ``clk`` to ``cfg_clk`` paths.
r3        The RTL check finds 74 of 5,588 registers whose next state differs from the RTL, among them the level 1
          to 3 node flops that synthesis renamed. Gate simulation of the final netlist passes 24 of 24. The flow
          now keeps those names, and no sign-off run has checked that yet.
flow      Scan chains cross between gated ``clk`` branches without lock-up latches, and only the change from
          ``cfg_clk`` to ``clk`` has one. Hold repair and the shift simulation cover these crossings.
r3        Throughput is 901 MB/s with one lane. The chip plan's 1,800 MB/s needs two lanes (1,803 MB/s in the
          two-lane bench), which exceed the block's size. The limits now ask for 900 MB/s on the built lane.
r3        Three mutants survive. The lane merge's round-robin pointer reset and the staging assembly register's
          reset change only what the specification leaves free, and no test reaches the hold path of the R-stage
          byteless flag.
r3        Run r3 checked the size against 100,000 planned cells. The limits now plan 50,000, and run r3 placed
          41,919.
flow      The GDS has no layout for the register files, and DRC and LVS took them as their LEF pins.
r3 views  The LEF obstruction stops at x = 220.644, so the east 2.16 um of the die is open on M1 to M7 in the
          abstract. Nothing of the block lies there.
flow      The views hold no SDC for shift mode.
flow      ``make signoff`` has not yet been run from a clean checkout.
========  ======================================================================================================
