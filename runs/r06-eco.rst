ECO stage on the routed block
=============================

The ECO stage takes run r3's detailed-routed ``ace`` (9_route.odb), reads the extracted SPEF of that layout at the
slow and fast corners, repairs the last setup misses at SS and the hold misses at FF and SS, and writes
9_eco.odb for fill, GDS and views. It runs as ``flow/eco.tcl`` with three threads, which the script pins itself.
The inputs were a copy of run r3's routed database, its flow SDC and the two SPEFs from its views, all in
``build/ecowork``.

The stage works as follows:

- It repairs setup by sizing, Vt swap and pin swap first, and allows buffers only when that leaves the slow
  corner short of the margin. Hold is repaired next. Both margins are 5 ps over the extracted slack, to cover the
  parasitics of the rerouted nets, which the resizer estimates from placement.
- Every cell that was neither added nor resized is locked while the legalizer runs, and is placed again after it.
- A net keeps its wires unless its pins were added, moved or resized, or its wires end on one of its pins exactly
  on a gcell line (see below).
- Global route runs incrementally. Detailed route then walks the whole block, and each net that still has wires
  keeps them.
- The stage fails on any router violation, on more antenna violations than before, on unrouted nets and on
  ``check_placement``. After routing it extracts the layout with the platform's rules and reports the worst
  setup slack at SS and the worst hold at FF and SS. The output is renamed to 9_eco.odb only at the very end, and
  a stale one is deleted at the start, so an interrupted run leaves no output that make would accept.

DRT-1231 in run r3
------------------

Run r3's ECO log shows two faults. The first is the line ``ECO nets rerouted 0``. The resizer in this OpenROAD
removes the wires of every net it edits, so the old loop, which looked for wires on the nets of changed cells,
found none left. We counted nets with wires after each step (41,697 on loading)::

    WIRES setup 41664
    WIRES hold 41485
    WIRES dpl 41485
    WIRES end_incremental 41485

Two of the 212 nets that lost their wires kept exactly the same pins, apparently from trial edits that the
resizer undid. Those two nets are routed again as well.

The second fault is the stop itself. With the wire handling corrected and no new or resized cell near the pin, our
own run stopped at the same place, 10% into the first iteration::

    [ERROR DRT-1231] Pin u_lane0/u_level7/far_word_q\[25\]$_DFF_P_/SE does not have access point

Every net of that flop still had its wires, and the pin's net (``net2233``, scan enable) is untouched by the ECO. On
a routed database the detailed router builds each routing clip from the wires that are already there. It ties a pin
to every wire end that lies on the pin inside the clip, and then requires one of the pin's access points inside the
same clip. The wire of ``net2233`` ends on the pin's M2 bar at (163.590, 32.445) um. That x is a gcell line (287
times 0.57 um) and, with clips of seven gcells, the edge of a first-iteration clip (41 times 3.99 um). The pin's
access point lies at (164.565, 32.445) um, in the next clip, so the clip on the left has the pin but no access point
for it. A route that starts without wires takes its pins from the guides in the first iteration, so this check meets
kept wires only in an ECO. The fault lies in the routed block and not in the ECO's edits, which is why r3 and our
run stopped on the same pin.

The stage now removes the wires of every net whose wire ends on one of its own pins (the pin's bounding box) on a
gcell line, and lets the router route those nets again. Clip edges lie on gcell lines, so the rule also covers the
shifted clips of later iterations. On r3's database it found 104 nets, ``net2233`` among them.

Recomputing pin access was tried first and dropped. With ``pin_access`` run after legalization, no net had a wire
left when the database reached the detailed router (42,007 nets, none with wires), and the router took up the
whole block again, as in r3. The detailed router computes pin access by itself in any case (13 to 16 minutes here).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r3 routed, view SPEF)
     - After repair (before reroute)
     - After reroute (extracted)
   * - Setup WNS at SS (ps)
     - -21.20
     - +7.13
     - not reached
   * - Setup TNS at SS (ps)
     - -52.45
     - 0
     - not reached
   * - Worst hold at FF (ps)
     - -14.81
     - +5.05
     - not reached
   * - Worst hold at SS (ps)
     - -4.23
     - +5.47
     - not reached
   * - Cells added
     -
     - 177 (BUFx2_ASAP7_75t_L)
     -
   * - Cells resized
     -
     - 7 (5 Vt, 2 up), 1 pin swap
     -
   * - Nets routed again
     -
     - 493
     -
   * - Router violations
     -
     -
     - 990 after iteration 0, 176 after iteration 1
   * - Run time
     -
     - 5 min to the router
     - 16 min pin access, 30 and 26 min for iterations 0 and 1, stopped 77 min into the run

The 493 nets are the 387 nets whose pins changed (177 of them new), the two nets from the resizer's trial edits
and the 104 nets with a pin end on a gcell line. Lines from the log::

    ECO before slow setup -21.20 ps tns -52.45 ps hold -4.23 ps
    ECO before fast setup 275.61 ps tns 0.00 ps hold -14.81 ps
    ECO repaired slow setup 7.13 ps tns 0.00 ps hold 5.47 ps
    ECO repaired fast setup 264.76 ps tns 0.00 ps hold 5.05 ps
    ECO cells added 177 resized 7
    ECO nets rerouted 387
    ECO nets rerouted for pins on gcell lines 104
    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0199]   Number of violations = 176.

Sizing alone reached +7.13 ps at SS, so no setup buffer was needed. The hold repair reports
``Inserted 74 hold buffers`` (RSZ-0032), while the database holds 177 new buffers after it, so we count cells from
the database. Most of them sit on the stream inputs (``s_axis_tdata``) along the top edge and on the
``u_regs`` read paths, as in r3's sign-off hold misses.

Final form and the release run
------------------------------

Two changes followed the run above.

- Setup is closed first by swapping the LVT gates on each failing data path for their SLVT twins. A twin has the
  same outline and pins, so no wire changes and the extracted parasitics stay valid. Flops and clock gates keep
  their flavour, and the path is walked from its start register's output, so that no clock buffer is swapped. On
  r3's database 131 swaps took setup at SS from -21.20 to +12.35 ps. A first version that also swapped flops and the
  launch clock path moved hold from -4.23 to -15.05 ps at SS, and was dropped.
- The stage times the layout with the mode's own SDC and the scan enable left free, not with the flow SDC, whose
  extra hold uncertainty between the clocks is meant for estimated wires. If hold then holds at both corners, the
  routed database is written unchanged and nothing is routed again.

In the release run r5 (``runs/r08-release.rst``) setup already held after routing, so no gate was swapped, and the
hold repair and detailed route ran. Lines from its log::

    ECO before slow setup 18.10 ps tns 0.00 ps hold -5.83 ps
    ECO before fast setup 258.96 ps tns 0.00 ps hold -14.58 ps
    ECO cells swapped to SLVT 0
    ECO repaired slow setup 18.10 ps tns 0.00 ps hold 13.24 ps
    ECO repaired fast setup 258.96 ps tns 0.00 ps hold 5.03 ps
    ECO cells added 59 resized 0
    ECO nets rerouted 117
    ECO nets rerouted for pins on gcell lines 117
    ECO router violations 0 antenna violations 0 (before 0)
    ECO nets kept 41497, rewired by the router 63
    ECO extracted slow setup 18.27 ps tns 0.00 ps hold 13.80 ps
    ECO extracted fast setup 258.24 ps tns 0.00 ps hold 4.81 ps

The detailed route ended clean after four iterations (779, 156, 131 and then 0 violations) in 31 minutes with six
threads, and the whole stage took 36 minutes. It kept the wires of 41,497 nets, of which the router rewired 63
beside the 234 that were routed again. The gcell-line rule found 117 nets on this layout and no DRT-1231 stop
occurred.

Open items
----------

- The run on r3's database was stopped for time at the start of its third iteration. The stage's checks after the
  detailed route ran first in the release run, above.
- The ASAP7 technology LEF has no antenna rules, so the antenna comparison finds nothing either way and checks
  nothing.
- Determinism at a fixed thread count: the ECO stage of run r6 was run a second time on the same inputs (r6's
  ``9_route.odb`` and ``9_route.spef``, ``constraints/func.sdc``, ``flow/eco.tcl`` unchanged since 5adadf3, 6
  threads) and wrote a byte-identical ``9_eco.odb``, with the same ECO lines (67 cells added, 132 nets rerouted,
  +18.25 ps slow setup and +4.81 ps fast hold on its own extraction) in 2,670 s. Other thread counts were not tried.
- The slack figures here are the flow's own extraction with the platform's rules. Sign-off extracts again and
  judges the result (``runs/r08-release.rst``).
- The detailed router still takes most of the time. Pin access alone takes 13 to 16 minutes at three threads,
  and the first iteration 30, on a change of under 500 nets.
- The 5 ps hold margin held in the release run: the repair aimed at +5.03 ps at FF and the layout extracted
  after rerouting read +4.81 ps.
