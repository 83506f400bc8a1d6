ACE integration notes
=====================

The block is built at two lane counts from one RTL. ``ace2`` (two lanes, eight register-file macros, 1.8 GB/s) is
the block the chip places eight times for 14.4 GB/s, and its notes are in the section Two-lane block ``ace2``.
``ace`` (one lane, four macros, 900 MB/s) is described in the sections before it. Both are built on ASAP7 for ``clk``
at 900 MHz at SS (0.63 V, 100 C). The ACE arithmetic encoder specification and the ACE encoder interface give their
function, ports and registers. Figures name the run that made them. Figures of ``ace`` from run r18 are those of
release 1.1.1, whose pins, LEF, RTL and constraints ``ace`` keeps apart from the release queue of six records (run
r21). Runs r24, r27 and r30 are ``ace`` with that queue. Release 2.0 is commit 4e89a1a, built clean by run r30
(``ace``) and run r29 (``ace2``), each giving SIGNOFF PASS and release SIGNOFF PASS. Runs r35 (``ace2``) and r36
(``ace``) are the clean builds of commit 8fcaea3, which carries the port repairs after release 2.0 (mask drain of the
release queues, TKEEP = 0 TLAST beats without a lost cycle, CTRL under the config reset, shift-mode Liberty views)
and the settled release of pending runs, signed off at commit f667c15, each giving SIGNOFF PASS.
Coordinates are in um from the die's lower left corner.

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

Every signal pin has a fixed slot, computed at the macros stage from its interface and bit index, so each build
places the same pins at the same positions. Pins are 0.024 um wide and reach 0.084 um into the die. West pins lie on
M4 tracks and north and south pins on M5 tracks, both at 0.012 + 0.048k um, so the chip's wires reach each pin
straight along its track. The east edge has no pins.

- North: the 76 ``s_axis_*`` pins at a pitch of 10 M5 tracks (0.480 um). The bytes of ``s_axis_tdata`` are in bit
  order from the west, each followed by its ``s_axis_tkeep`` bit, and ``tvalid``, ``tready``, ``tlast`` and
  ``tdest`` close the row at its east end.
- South: the 80 ``m_axis_*`` pins in the same way from the same first track, closed by ``tvalid``, ``tready``,
  ``tlast``, ``tid`` and ``tuser``. Bit k of ``tdata`` and of ``tkeep`` lies at the same x on both edges.
- West: 119 pins at a pitch of 9 M4 tracks (0.432 um). From south to north they are ``scan_en``, ``scan_in[0]`` to
  ``[7]``, ``scan_out[0]`` to ``[7]``, the AXI4-Lite channels in the order AW, W, B, AR and R, then ``cfg_rst_n``,
  ``cfg_clk``, ``clk`` and ``rst_n``. Two slots on either side of the clock pair are left empty.

The 80 south slots span 37.92 um and sit in the middle 40 um of the die (x = 91.402 to 131.402), between the level 5
and level 6 macros. A pitch of 11 tracks would need 41.76 um. The west edge holds 119 pins and four empty slots, which
span 52.70 um of the 58.32 um edge at 9 tracks and would need 58.56 um at 10. The AXI4-Lite pins take the middle of
the west edge (y = 10.140 to 52.044), and the configuration registers are placed in a column along them, with
``cfg_clk`` and ``cfg_rst_n`` next to the R channel. The stream rows meet the input stage and the output merge in the
middle of the die.

The LEF view with this map is committed as the block's contract with the chip, and sign-off fails when a build
writes a different LEF. The table below is written by ``scripts/pin_map.py`` from the built LEF view (``make pin-map``). Positions are the
pin centres along their edge, x on the north and south edges and y on the west edge. Where a bus has two pitches,
the larger one is the step over an interleaved ``tkeep`` bit.

.. pin map begin, written by scripts/pin_map.py from the built LEF

======================  =========  =====  =====  ==========  =============  ===============
Port                    Direction  Edge   Layer  Bit 0 (um)  Last bit (um)  Pitch (um)
======================  =========  =====  =====  ==========  =============  ===============
``scan_en``             input      west   M4     2.796
``scan_in[7:0]``        input      west   M4     3.228       6.252          0.432
``scan_out[7:0]``       output     west   M4     6.684       9.708          0.432
``s_axil_awaddr[7:0]``  input      west   M4     10.140      13.164         0.432
``s_axil_awvalid``      input      west   M4     13.596
``s_axil_awready``      output     west   M4     14.028
``s_axil_wdata[31:0]``  input      west   M4     14.460      27.852         0.432
``s_axil_wstrb[3:0]``   input      west   M4     28.284      29.580         0.432
``s_axil_wvalid``       input      west   M4     30.012
``s_axil_wready``       output     west   M4     30.444
``s_axil_bresp[1:0]``   output     west   M4     30.876      31.308         0.432
``s_axil_bvalid``       output     west   M4     31.740
``s_axil_bready``       input      west   M4     32.172
``s_axil_araddr[7:0]``  input      west   M4     32.604      35.628         0.432
``s_axil_arvalid``      input      west   M4     36.060
``s_axil_arready``      output     west   M4     36.492
``s_axil_rdata[31:0]``  output     west   M4     36.924      50.316         0.432
``s_axil_rresp[1:0]``   output     west   M4     50.748      51.180         0.432
``s_axil_rvalid``       output     west   M4     51.612
``s_axil_rready``       input      west   M4     52.044
``cfg_rst_n``           input      west   M4     52.476
``cfg_clk``             input      west   M4     53.772
``clk``                 input      west   M4     54.204
``rst_n``               input      west   M4     55.500
``m_axis_tdata[63:0]``  output     south  M5     92.460      126.060        0.480 and 0.960
``m_axis_tkeep[7:0]``   output     south  M5     96.300      126.540        4.320
``m_axis_tvalid``       output     south  M5     127.020
``m_axis_tready``       input      south  M5     127.500
``m_axis_tlast``        output     south  M5     127.980
``m_axis_tid``          output     south  M5     128.460
``m_axis_tuser[3:0]``   output     south  M5     128.940     130.380        0.480
``s_axis_tdata[63:0]``  input      north  M5     92.460      126.060        0.480 and 0.960
``s_axis_tkeep[7:0]``   input      north  M5     96.300      126.540        4.320
``s_axis_tvalid``       input      north  M5     127.020
``s_axis_tready``       output     north  M5     127.500
``s_axis_tlast``        input      north  M5     127.980
``s_axis_tdest``        input      north  M5     128.460
======================  =========  =====  =====  ==========  =============  ===============

.. pin map end

Keep-outs and macros
--------------------

- The block's signals run on M2 to M7 (run r18 routed nothing on M1, M8 or M9), and its supply grid ends at M7.
- M8 and M9 belong to the chip grid. The LEF view obstructs the whole die on M1 to M7, apart from the pins' own
  shapes, and leaves M8 and M9 free. ``scripts/check_lef.py`` reads the LEF back and fails where any part of the die
  on M1 to M7 is neither obstructed nor a pin (run r18: 0 um2 open on every layer).
- The specification asks for no keep-out outside the die. The 2.16 um margin between core and die holds no cells,
  only the pins and their wires.
- Each register file has a 1.08 um halo inside the block. All gaps beside the macros are wider than 14 um, so the
  block has no hard placement blockage.

The macros stand flush with the north core edge in two pairs, either side of the ``s_axis`` window. They are placed
by rule from the outline in each build.

=====  ======================  ===========  ======  ==================  =================
Level  Macro                   Orientation  Run     x                   y
=====  ======================  ===========  ======  ==================  =================
4      ``fakeregfile_32x46``   MY           r18     46.962 to 53.042    39.360 to 56.160
5      ``fakeregfile_64x64``   R0           r18     81.042 to 89.402    28.128 to 56.128
6      ``fakeregfile_64x64``   MY           r18     133.402 to 141.762  28.128 to 56.128
7      ``fakeregfile_128x64``  R0           r18     169.762 to 178.122  22.560 to 56.160
=====  ======================  ===========  ======  ==================  =================

Clocks
------

``clk`` (1.111 ns) and ``cfg_clk`` (2.222 ns) are made from one source by the chip's clock generator, and the rising
edges of ``cfg_clk`` fall on every other rising edge of ``clk``. The block times paths between the two as
synchronous, with one ``clk`` period and no synchronizer, so this phase relation is a requirement on the chip. The
specification bounds the skew between the ``clk`` and ``cfg_clk`` ports to 20 ps in every mode. Sign-off adds it to
the 30 ps setup and 8 ps hold uncertainty on paths between the clocks, which then see 50 ps and 28 ps. In shift
mode both clock ports carry the 100 MHz test clock (10 ns), in phase.

Each clock port drives one BUFx12f port buffer (``clkbuf_port`` and ``clkbuf_port_cfg``), placed 2 um inside the
core beside its pin, so both ports present the same load to the chip's driver and a driver adds the same delay to
both clocks. Behind its port buffer, the ``cfg_clk`` tree gets delay buffers until its mean arrival at the registers
matches that of ``clk``. Each register file has a clock buffer of its own at the depth of the leaf buffers. Sign-off
holds the registers at the ports within 55.5 ps (``clk``) and 111.1 ps (``cfg_clk``) of their clock's mean arrival.

===============================================  ==========================  ===
Clock figure                                     Value                       Run
===============================================  ==========================  ===
``clk``, mean register arrival, SS / TT / FF     312.5 / 237.4 / 195.2 ps    r36
``cfg_clk``, the same                            296.4 / 224.9 / 184.8 ps    r36
port skew (sign-off, SS), ``clk``, ``cfg_clk``   23.1 and 2.3 ps             r36
worst clock-pin slew at TT (sign-off)            33.6 ps                     r36
===============================================  ==========================  ===

The arrivals are from the routed clock report (``make clock-report-routed``), from the port without a driver.
``cfg_clk`` arrives 16.1, 12.5 and 10.4 ps before ``clk`` at SS, TT and FF (r36), more than the 10 ps the trees are
balanced to. The clock tree stage matched the two within 1 ps on estimated
wires, but it estimates long clock wires with about 40% more capacitance than they extract with, and ``cfg_clk``'s
delay chain carries more long wire than ``ace``'s ``clk`` tree. The routed clock report of r36 gives +5.6 ps of hold
at FF on paths from ``cfg_clk`` to ``clk``. The record of the cause is ``runs/r24-cfg-clk-gap.rst``. ``ace2`` keeps
the two within 2.9 ps (see Two-lane block ``ace2``).

Hold does not lean on the chip's clock drivers. The flow repairs hold with no driving cell on any port, the case in
which data reaches the inputs earliest against the clocks, and the timing views are written from constraints without
a driving cell. In those view sessions the block's own worst hold is +22.6 ps at SS, +11.1 ps at TT and +5.0 ps at
FF (run r18), and sign-off with ``BUFx2_ASAP7_75t_R`` on every input gives +22.6, +11.1 and +5.1 ps. The margin that
remains for the chip is therefore 5.0 ps at FF inside the block, on top of the 8 ps hold uncertainty and the 20 ps
port skew that sign-off already counts between the two clocks.

``make driver-range`` times the final design with a range of drivers, one session per choice and corner. Over every
choice below, worst hold at FF stays between +3.0 and +5.1 ps. The lowest figure is on paths from ``clk`` to
``cfg_clk`` with BUFx24 on ``clk`` and BUFx2 on ``cfg_clk``: a stronger ``clk`` driver makes ``clk`` earlier still
against the later ``cfg_clk``. A chip that drives ``clk`` much harder than ``cfg_clk`` should keep this in mind. The
range tried is: no driver; BUFx2, BUFx4, BUFx12f or BUFx24 on every input; BUFx24 on one clock port
with BUFx2 on the other; BUFx24 on the data inputs with BUFx2 on the clocks. Drivers outside that range were not
timed.

=================================================  =====  =====  =====  =====================  =====================
Drivers, worst hold (ps), run r18                  FF     FF,    SS     FF, ``clk`` to          FF, ``cfg_clk`` to
                                                          data          ``cfg_clk``             ``clk``
=================================================  =====  =====  =====  =====================  =====================
none                                               +5.0   +5.0   +22.6  +8.9                   +30.3
BUFx2 on every input (sign-off)                    +5.1   +5.8   +22.6  +7.2                   +28.7
BUFx4 on every input                               +5.1   +6.4   +22.6  +7.9                   +29.3
BUFx12f on every input                             +5.1   +5.9   +22.6  +8.5                   +29.9
BUFx24 on every input                              +5.1   +6.4   +22.6  +8.6                   +30.0
BUFx24 on ``clk``, BUFx2 on the rest               +3.0   +5.8   +20.7  +3.0                   +34.2
BUFx24 on ``cfg_clk``, BUFx2 on the rest           +5.1   +7.1   +22.6  +12.8                  +24.5
BUFx24 on data inputs, BUFx2 on both clocks        +5.1   +5.1   +22.6  +7.2                   +28.7
=================================================  =====  =====  =====  =====================  =====================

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
power                   43.7 mW at TT (0.70 V), func mode, estimate            r18
register files          27.2 mW, estimate                                      r18
clock tree, flops       6.2 mW and 6.6 mW                                      r18
other logic             3.7 mW                                                 r18
leakage                 0.6 mW                                                 r18
static drop, worst      18.5 mV, 2.65%, estimate                               r18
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

The stitcher divides the flops (5,543 in run r18) by eight and gives the remainder to the first chains. Chain 0 carries
all ``cfg_clk`` flops ahead of its ``clk`` flops, with a lock-up latch (``scan_lockup_0``, on ``cfg_clk``) between the
two segments. No chain ends on the first stage of a reset synchronizer. Each chain end reaches its ``scan_out`` bit
through an AND2 gate with ``scan_en`` (``scan_out_gate_k``), so ``scan_out`` is 0 whenever ``scan_en`` is low, also
right after reset.

The ``clk`` flops are taken in clock branch order: the branches of the level gates (level 0 to 7), the branch of the
lane gate, then the flops on the ungated ``clk``, from west to east within a branch. Cut into chains in that order,
most chains stay on one branch. Wherever a chain passes from one branch to another, a lock-up latch is placed beside
the flop that launches into it, among the sinks of the branch it leaves, and clocked from that branch. (Release 1.1
placed it beside the next flop; there the tree builder gave one latch a copy of its clock gate.) The latch is named ``scan_lockup_k_n`` for crossing n of chain k,
counted from 0 (from 1 after ``scan_lockup_0`` in chain 0). It is transparent while its clock is low, so its output
changes half a test cycle after the launching edge, and the skew between the two branches costs no hold margin.

On the final netlist of run r18 the chain tracer passed all 8 chains, each latch on the gate branch of its
launching flop, the scan shift simulation shifted every chain through all its latches (8 of 8 chains), and the
four-state reset simulation found every output known after reset (17 of 17). Sign-off hold in shift mode is +5.1 ps
at FF, +11.1 ps at TT and +22.6 ps at SS (r18).

=======  =====  =========  ===============  ============  ===
Chain    Flops  Crossings  Lock-up latches  ``scan_out``  Run
=======  =====  =========  ===============  ============  ===
0        693    4          4                inverted      r18
1        693    2          2                inverted      r18
2        693    3          3                inverted      r18
3 to 5   693    0          0                inverted      r18
6        693    1          1                inverted      r18
7        692    0          0                true          r18
=======  =====  =========  ===============  ============  ===

Views
-----

``make views`` writes the GDS (``build/ace/final.gds``) and the views (``build/ace/views``) from the final database
and builds the C model, and ``make signoff`` builds them before it runs sign-off. The Liberty views are written for
both modes at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one mode and corner per OpenROAD session,
because a session with several corners gives the fast view the slow clock-to-output delays. The file names carry
``slow``, ``typical`` and ``fast``. The LEF and netlist come from the func session at TT, and the SDC of each mode
from a session of its own.

=======  ==========================  =============================================================================
View     Files                       Note
=======  ==========================  =============================================================================
GDS      ``final.gds``               the register files are empty black boxes, so their layout must be merged in
LEF      ``ace.lef``                 the fixed pins, and obstructions that cover the die on M1 to M7 outside the pins
Liberty  ``ace_<corner>.lib``        func mode, written from an SDC without the clock ports' driving cell
Liberty  ``ace_shift_<corner>.lib``  shift mode, from the shift SDC without driving cells, ``scan_en`` left free
netlist  ``ace.v``                   final netlist with the scan chains stitched
SPEF     ``ace_<corner>.spef``       the same wires at all corners, because ASAP7 has one set of extraction rules
SDC      ``ace_<mode>.sdc``          func and shift, as sign-off reads them, with the reference pins resolved
C model  ``ace_model.c``, ``.h``     in ``model/``, defines the coded bytes, tested by ``make -C model test``
=======  ==========================  =============================================================================

The func views hold ``scan_en`` low, as the func constraints do, so they have no arc to ``scan_out`` and no check at
``scan_en``. Their checks at ``scan_in`` remain, because the kit's scan flop has a check at SI that does not depend
on SE. A chip that times scan shift must use the shift views. They are written from the shift constraints with
``scan_en`` left free, as in the flow, and carry an arc from ``clk`` and one from ``scan_en`` to every ``scan_out``
bit, and setup and hold checks at every ``scan_in`` bit and at ``scan_en``. Held high, ``scan_en`` would have no
check, and OpenSTA would pass no clock edge through the clock gates whose test enable it drives, so only the chain
ends on ungated clocks would stay in the view. A view session fails when a shift view lacks any of these arcs.

The register files come with a typical-only Liberty, which every view uses under the 10% derate, so timing through
them is an estimate at all three corners.

Open items
----------

========  ======================================================================================================
Run       Item
========  ======================================================================================================
r18       The driver range was timed for the drivers in the Clocks section only. Its lowest figure, +3.0 ps
          at FF, is on paths from ``clk`` to ``cfg_clk`` with BUFx24 on ``clk`` and BUFx2 on ``cfg_clk``.
flow      The GDS has no layout for the register files, and DRC and LVS took them as their LEF pins.
========  ======================================================================================================

Two-lane block ``ace2``
-----------------------

``ace2`` is the same RTL built with two lanes (the define ``ACE_LANES`` = 2): sixteen coders, eight register-file
macros and 1.8 GB/s at one byte per cycle on each lane. Its function, clocks, modes, port budgets, registers and
west-edge pin order are those of ``ace``, and ``m_axis_tid`` carries the lane. Both levels' views name the cell
``ace`` (LEF macro, Liberty cell and netlist module), so a chip library holds one of the two, or renames one when both
are used. Figures below name their run. r29 is the release run of ``ace2`` for release 2.0: a clean ``make
ace2-signoff`` of commit 4e89a1a and the release bars on its build, both SIGNOFF PASS. r35 is the clean build
of the port repairs and the settled release: ``make ace2-signoff`` of commit 8fcaea3, signed off at commit f667c15
with SIGNOFF PASS.

Outline and power
~~~~~~~~~~~~~~~~~

The core is 281 rows high (304.074 x 75.870 um), 2.16 um inside a die of 308.394 x 80.190 um (24,730 um2), so it
spans x = 2.160 to 306.234 and y = 2.160 to 78.030. The outline was fixed at the first floorplan (run r20). The
block's supply pins are its M7 straps, which run north to south over the whole die height. The height is chosen so
that the chip's ``VSS`` straps at y = 0 and 80 um cross them. Sign-off computed the drop with ideal supplies at the
feed points below, so the chip's M8 straps must cross the block at these heights.

================  ===========================================================================
Item              Value
================  ===========================================================================
VDD straps, M7    56, at x = 6.86 + 5.4k (k = 0 to 55)
VSS straps, M7    56, at x = 4.16 + 5.4k (k = 0 to 55)
chip M8 straps    VDD at y = 10 + 20k, VSS at y = 20k, a 20 um pitch per net
feed points       VDD at y = 10, 30, 50 and 70 on each VDD strap (224), VSS at y = 0, 20, 40, 60 and 80 (280)
================  ===========================================================================

======================  =====================================================  ===
Figure                  Value                                                  Run
======================  =====================================================  ===
power                   89.0 mW at TT (0.70 V), func mode, workload, estimate  r35
register files          54.2 mW, estimate                                      r29
clock tree              12.9 mW                                                r29
flops, other logic      13.7 mW and 7.5 mW                                     r29
leakage                 1.1 mW                                                 r29
static drop, worst      13.8 mV (1.97%) on VSS, 12.2 mV (1.75%) on VDD         r35
======================  =====================================================  ===

The register files have a typical-only Liberty. Sign-off adds their stated power (2.5 mW for a 128x64, 1.8 mW for a
64x64 and 1.2 mW for a 32x46, so 13.0 mW for the eight) to what that Liberty gives, so their share may be counted
twice. The worst drop is at lane 1's level 4 register file.

Clocks
~~~~~~

The clocking is that of ``ace``: ``clk`` and ``cfg_clk`` from one source, each port into a BUFx12f port buffer, and
the ``cfg_clk`` tree delayed until its mean arrival at the registers matches that of ``clk``. The arrivals below are
the mean over each clock's registers on the extracted layout, from the port without a driver (``make
ace2-clock-report-routed``).

=======  ==============  ==================  ==========  ===
Corner   ``clk`` (ps)    ``cfg_clk`` (ps)    Gap (ps)    Run
=======  ==============  ==================  ==========  ===
SS       372.3           369.4               2.9         r35
TT       284.8           283.3               1.5         r35
FF       234.9           234.0               0.9         r35
=======  ==============  ==================  ==========  ===

Setup is +15.2 ps at SS and hold +4.2 ps at FF (r35).

Feeding both lanes
~~~~~~~~~~~~~~~~~~

Each lane codes one byte per cycle, so ``ace2`` reaches 1.8 GB/s only while the source keeps both lanes fed. The
input port takes one beat per cycle, and a beat serves one lane.

- Beats must carry at least two kept bytes on average.
- With beats of equal fill, the numbers of beats sent to the two lanes must stay within four of each other at every
  point of the stream, for example with TDEST alternating every one to four beats in equal runs. Each lane's FIFO
  holds four beats, so a larger lead fills it, and its next beat holds the port while the other lane runs dry.
- Independent random TDEST does not meet this rule, and a block-serial source (all of one block, then the next)
  gets about half the rate (914 MB/s at the bench).

Short blocks are limited by the output port, because every block ends eight substreams with one last beat each and
the port takes one beat per cycle. With blocks of n < 16 bytes on both lanes the rate is 2n bytes per 16 output
beats, 112.5 x n MB/s. On the workload the bench measured 1,803 MB/s, 964 MB/s on its short-block case and 0 cycles
lost per block change (r35).

Pending 0xFF bytes leave as soon as no carry can reach them, so blocks of 0xFF bytes, DNA bases or lowercase letters
followed by random blocks lose no cycle on either lane (run r37). A lane still stalls behind a run that waits while a
level's interval straddles the carry boundary, and periodic data holds a level there for a whole block. After a
65,536-byte block of float32 1.0 each lane loses 1,504 cycles at the coders (882.1 MB/s), and after one RGB colour,
alternating 0x00 and 0xFF or UTF-16 letters 883, 853 and 102 cycles (run r38). This misses the rate of one byte per
cycle, and the ACE encoder interface, section Throughput, gives the cases.

Pins
~~~~

The stream pins lie in the middle 40 um of the long edges (x = 135.228 to 173.148 um) between the two lanes' level 7
macros, and the west pins are centred on the taller west edge (y = 13.740 to 66.444 um). The LEF view is committed
as ``views/ace2.lef``, and sign-off fails when a build writes a different one. The table below is written by
``scripts/pin_map.py`` from the built LEF view (``make ace2-pin-map``).

.. ace2 pin map begin, written by scripts/pin_map.py from the built LEF

======================  =========  =====  =====  ==========  =============  ===============
Port                    Direction  Edge   Layer  Bit 0 (um)  Last bit (um)  Pitch (um)
======================  =========  =====  =====  ==========  =============  ===============
``scan_en``             input      west   M4     13.740
``scan_in[7:0]``        input      west   M4     14.172      17.196         0.432
``scan_out[7:0]``       output     west   M4     17.628      20.652         0.432
``s_axil_awaddr[7:0]``  input      west   M4     21.084      24.108         0.432
``s_axil_awvalid``      input      west   M4     24.540
``s_axil_awready``      output     west   M4     24.972
``s_axil_wdata[31:0]``  input      west   M4     25.404      38.796         0.432
``s_axil_wstrb[3:0]``   input      west   M4     39.228      40.524         0.432
``s_axil_wvalid``       input      west   M4     40.956
``s_axil_wready``       output     west   M4     41.388
``s_axil_bresp[1:0]``   output     west   M4     41.820      42.252         0.432
``s_axil_bvalid``       output     west   M4     42.684
``s_axil_bready``       input      west   M4     43.116
``s_axil_araddr[7:0]``  input      west   M4     43.548      46.572         0.432
``s_axil_arvalid``      input      west   M4     47.004
``s_axil_arready``      output     west   M4     47.436
``s_axil_rdata[31:0]``  output     west   M4     47.868      61.260         0.432
``s_axil_rresp[1:0]``   output     west   M4     61.692      62.124         0.432
``s_axil_rvalid``       output     west   M4     62.556
``s_axil_rready``       input      west   M4     62.988
``cfg_rst_n``           input      west   M4     63.420
``cfg_clk``             input      west   M4     64.716
``clk``                 input      west   M4     65.148
``rst_n``               input      west   M4     66.444
``m_axis_tdata[63:0]``  output     south  M5     135.228     168.828        0.480 and 0.960
``m_axis_tkeep[7:0]``   output     south  M5     139.068     169.308        4.320
``m_axis_tvalid``       output     south  M5     169.788
``m_axis_tready``       input      south  M5     170.268
``m_axis_tlast``        output     south  M5     170.748
``m_axis_tid``          output     south  M5     171.228
``m_axis_tuser[3:0]``   output     south  M5     171.708     173.148        0.480
``s_axis_tdata[63:0]``  input      north  M5     135.228     168.828        0.480 and 0.960
``s_axis_tkeep[7:0]``   input      north  M5     139.068     169.308        4.320
``s_axis_tvalid``       input      north  M5     169.788
``s_axis_tready``       output     north  M5     170.268
``s_axis_tlast``        input      north  M5     170.748
``s_axis_tdest``        input      north  M5     171.228
======================  =========  =====  =====  ==========  =============  ===============

.. ace2 pin map end
