Lock-up latches beside their launching flop
===========================================

Reason
------

In run r16 (release 1.1) the floorplan check and the chain tracer failed on one latch. The scan stage had placed
each lock-up latch beside the first flop of the next branch, apart from the sinks of the branch that clocks it. The
tree builder then gave ``scan_lockup_0_1`` a copy of the level 0 clock gate of its own
(``clone_1_u_lane0/g_level_gate[0].u_gate/u_icg``, a net of one sink, left unbuffered with CTS-0041), so the latch
was no longer clocked from the gate of its launching flop.

Change
------

``flow/scan.tcl`` places each lock-up latch at the location of its launching flop, among the sinks of the branch
that clocks it. Chain order, chain lengths and the latch count are unchanged.

Run
---

Run r17 copied r16's build folder and ran ``make grt THREADS=8 CPUS=0-7`` with the change, so the scan stage, the
clock tree and global routing were rerun on r16's placement (5 min 45 s). Then
``scripts/check_floorplan.tcl`` with ``SCAN_STITCHED=1`` ran on the clock tree database.

==============================================  =============  =============
Figure                                          r16            r17
==============================================  =============  =============
clock gate copies made by the tree builder      1              0
lock-up latches (chains 0, 1, 2, 6)             4, 2, 3, 1     4, 2, 3, 1
hold buffers at the clock tree stage            616            602
hold buffers at global route                    55             32
setup / hold after the clock tree (ps)          +23.2 / +4.5   +20.6 / +4.1
setup / hold at global route (ps)               +31.5 / +4.3   +29.7 / +5.2
floorplan check, chains (clock tree database)   FAIL (final)   PASS
==============================================  =============  =============

The r16 chain figure is from its final database; r17's from its clock tree database, where r16's latch was already
on the copy.

Not run
-------

Detailed routing, the ECO stage, GDS, views, sign-off and the final netlist checks (chain tracer, shift simulation)
were not run with the change. Release 1.1 (commit aea7ab7, run r16) does not hold it; a clean ``make signoff`` of a
commit with it is still to be run before it is released.

Result
------

Run r18 (``runs/r18-release-1.1.1.rst``) ran ``make signoff`` on a clean clone of commit 3f99c79, which holds the
change: the clock tree stage made no copy of a clock gate, the chain tracer and the floorplan check pass on the
final database, and the commit was released as 1.1.1.
