Trial of the fixes on ``ace2``
==============================

Run r22 took both levels from the RTL with the six-record release queue (run r21) through placement, and ``ace2``
on through the scan and clock tree stages, to judge the fixes before the release runs. It ran in a clone of commit
9395c69 at 10 threads (``ace2``, CPUs 0-9) and 5 threads (``ace``, CPUs 10-14), sharing the machine with other
jobs, so its times are not recorded. The clock tree stage was run from later commits as its balance changed.

Synthesis and placement
-----------------------

Six records add two entries of 26 bits to each of the sixteen packers, 864 flops in all. Synthesis gave more logic
than the flops alone explain: the six-entry read mux and the pointers that wrap at six added 3,842 logic cells and
1,112 buffers to ``ace2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ace2`` r20
     - ``ace2`` r22
     - ``ace`` r18
     - ``ace`` r22
   * - cells after synthesis
     - 79,647
     - 85,465
     - 40,843
     - 43,555
   * - flops
     - 10,653
     - 11,517
     - 5,543
     - 5,975
   * - cells after placement
     - 80,550
     - 81,870
     - 39,551
     - 41,908
   * - utilization after placement
     - 53%
     - 55%
     - 52%
     - 55%
   * - setup at SS after placement
     - +31.8 ps
     - +41.2 ps
     - +32.5 ps
     - +39.0 ps

``ace2`` stays within the 1.5 times the planned 84,000 cells that the size check allows, but its synthesized
netlist is now 1,465 cells above the plan. We report the figure as it is.

The loop report at placement gave all sixteen coders positive slack (worst +0.083 ns, lane 1 level 5), and the
order path from CTRL to the input stage +617.4 ps. The order path report itself stopped with a segmentation fault
after printing its path, because it read the path ends after ``report_checks`` had freed them. It now reads them
first (commit 30d7023).

Clock balance
-------------

In run r20 a chain of BUFx4 buffers at the ``cfg_clk`` port matched ``clk`` to 0.3 ps at the clock tree stage, and
the two trees came out 1.3, 13.0 and 29.8 ps apart at FF, TT and SS on the extracted layout. Split into cells and
wires on r20's extracted layout, ``clk`` had 291.3 ps of cells and 59.6 ps of wire at SS, and ``cfg_clk`` 359.3 ps
of cells (285.7 of them BUFx4) and 18.5 ps of wire. Both trees' cells slow down alike from FF to SS (1.77 and 1.75
times), but wire delay hardly changes with the corner, so the BUFx4 chain that made up for ``clk``'s wire matched
at one corner only. Cell type and Vt were not the cause.

The stage now delays ``cfg_clk`` with four BUFx12f hops out along the strip and back, which load long wires as the
``clk`` trunk does, plus BUFx4 buffers at the port, and solves the hop length and the buffer count for the slow
and the fast corner together. Two faults of the first version were found in this run and fixed:

- The final legalization moved the far hops by up to 7.7 um, out of the register file beside the strip, which took
  11 ps off ``cfg_clk`` after it was measured. The balance cells are now legalized before every reading and stay
  FIRM afterwards.
- On the port's row the register files leave only short free spans, so the far hops jumped between rows 16 um apart
  and the solver swung between 12 ps early and 18 ps late. The hops now run on a row below every macro (y = 42.4 um
  in ``ace2``).

The stage then settled in six rounds at four BUFx4 buffers and hops of 77.3 um::

    CTS cfg_clk hops at y 42.4 um, at most 290.1 um long
    CTS mean arrival max clk 368.4 cfg_clk 368.2 ps
    CTS mean arrival min clk 203.1 cfg_clk 204.3 ps
    CTS cfg_clk delay buffers 4, hops 4 of 77.3 um

``scripts/clock_report.tcl`` on the stage's database, one corner per session, with the constraints' port driver and
estimated wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ps)
     - ``cfg_clk`` mean (ps)
     - Gap (ps)
     - ``clk`` cells / wires (ps)
     - ``cfg_clk`` cells / wires (ps)
   * - SS
     - 387.6
     - 387.6
     - 0.0
     - 316.6 / 71.1
     - 312.9 / 74.6
   * - TT
     - 294.7
     - 294.4
     - 0.3
     - 227.6 / 67.1
     - 224.7 / 69.7
   * - FF
     - 242.1
     - 240.7
     - 1.4
     - 176.2 / 66.0
     - 172.9 / 67.8

The two trees now have the same make-up of cells and wire, so an error of the wire estimate should move both alike.
That is an expectation. The extracted figures come from the release run.

The rest of the stage was as in r20: 1,042 hold buffers (1,072 in r20), setup +22.5 ps and hold +4.6 ps. The scan
stage before it placed 19 lock-up latches on the eight chains (1,439 or 1,440 flops each).

Slew miss of run r20
--------------------

Sign-off of run r20 found 11 pins over the 320 ps slew limit at SS, all on one net, while the ECO stage had seen no
miss. The net is ``g_lane1.u_lane1/g_substream[2].u_staging/net1520``: a BUFx6f (``place1520``) that placement
repair put behind a NOR3x1, with 86 loads on 86.1 um of wire in the routed database and 88.2 um after the ECO. The
ECO ripped it up for its rule on pins at gcell lines, although none of its pins had changed, and the router laid it
out again.

``scripts/slew_gap.tcl`` lists every pin above a floor with its net's driver, fanout, wire length and capacitance in
the ECO's timing setup. Read on the three sets of parasitics of r20, the worst pin ``_0891_/B`` gave:

.. list-table::
   :header-rows: 1

   * - Parasitics, slow corner, the ECO's constraints
     - Net capacitance
     - Slew at ``_0891_/B``
   * - routed database, which the ECO repaired on
     - 78.01 fF
     - 304.70 ps
   * - the ECO's own extraction of its result
     - 78.35 fF
     - 323.52 ps
   * - sign-off's SPEF at SS
     - 78.35 fF
     - 323.52 ps

Over every pin above 250 ps, the ECO's extraction and sign-off's read the same slew on both levels (ratio 1.0000
over 82 pins of ``ace`` r18 and 401 of ``ace2`` r20), and sign-off writes one SPEF for all three corners. The gap lies
between the database that the ECO repairs on and its own result: up to 1.0042 on ``ace`` r18, and 1.1195 and 1.0744
on the two ``ace2`` nets that the router formed again (fanout 48 and 86), every other net at most 1.0017. The ECO
repaired slew on the first and never read it on the second.

The ECO now repairs with a slew margin of 13%. A pin must start at or below 320 / 1.1195 = 285.8 ps to end under the
limit, and 2% more covers the capacitance shifts of neighbouring nets (at most 0.6% seen), which gives 280 ps, a
12.5% margin, rounded up. On r20's routed database the repair with this margin added 10 buffers on 10 nets, among
them ``net1520``, and left no pin above 280 ps in the ECO's view, with setup unchanged (+18.42 ps) and the same 107
hold buffers. After its final extraction the ECO counts slew and load misses again and writes them to
``eco_electrical.rpt``. All 20 nets above 250 ps in ``ace2`` are buffer-driven with fanout 22 to 86 on 43 to 125 um
of wire, most from placement repair. A fanout limit at placement would form them better, but it was not tried, so
placement is unchanged.

ECO route
---------

The ECO's ``detailed_route`` ran pin access over the whole block and then every search-and-repair iteration. This
router has no mode that limits the iterations to a region, and with wires already in the database it leaves kept
nets alone in its first iterations, as before. Pin access can be skipped (``-no_pin_access``), but the new and
swapped cells then have no access points and the router stops in guide processing. The ECO now gives each new or
swapped cell the access points of a placed twin, a cell of the same master in the same orientation at the same
offset to the M1-M3 tracks, and runs pin access over the block only if some cell has no twin. On a copy of r18's
ECO (86 cells added, 1 resized, 267 nets rerouted, 4 threads) this gave::

    ECO cells given the pin access of a twin 86

.. list-table::
   :header-rows: 1

   * - r18 ECO route
     - Pin access
     - Violations after iterations 0 to 5
     - Slack after extraction, SS setup / FF hold
   * - as released, 8 threads
     - 5 min 6 s, 40 min 43 s of processor time
     - 646, 175, 127, 1, 1, 0
     - +32.79 / +5.15 ps
   * - twins' access points, 4 threads
     - not run
     - 646, 175, 127, 1, 1, 0
     - +32.79 / +5.15 ps

The result is the same route. The saving is pin access alone, about 5 minutes at 8 threads on ``ace`` and 6.5 on
``ace2``. Iterations 0 and 1 still visit every window of the die. Whether the rule on pins at gcell lines is still
needed with access points from the database was not tried. Dropping it would leave the 94 (r18) to 200 (r20)
unchanged nets that it rips up, and with them the cause of r20's slew miss.

Not done here
-------------

Global routing was not run in this trial. The release runs of both levels started from commit 7bb2882 with every
fix in it and are judged at their own global route.
