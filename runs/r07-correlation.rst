Estimate against extraction
===========================

Run r3 met setup at global route (0.0 ps after repair) and missed it by 21.2 ps once sign-off had extracted the
routed layout. We measured the gap by endpoint class with ``scripts/correlation.tcl`` on the netlist of r3: its
global-route database read three ways, with the placement estimate, with the global-route estimate after a fresh
global route at the flow's settings, and with the slow-corner SPEF extracted from the routed design. Each row
counts the register, macro and output endpoints of that class that have less than 200 ps of setup slack in any of
the three readings. Clocks are propagated in all three, and the figures are setup slack at SS in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS, placement
     - WNS, global route
     - WNS, extracted
     - Mean gap, placement
     - Mean gap, global route
     - Worst gap, placement
     - Worst gap, global route
   * - decision loops (``range_q``, ``low_q``, W1 word, node flops)
     - 652
     - +63.5
     - +4.8
     - -21.2
     - +9.3
     - -31.7
     - +102.2
     - +32.6
   * - other level registers
     - 69
     - +97.5
     - +54.6
     - +23.9
     - +42.3
     - -17.8
     - +82.4
     - +31.7
   * - the rest
     - 1,526
     - +16.6
     - -0.9
     - +26.6
     - -10.3
     - -41.3
     - +32.8
     - +6.4

A gap is estimated slack minus extracted slack, so a positive gap is an optimistic estimate. No port or macro
input endpoint came within 200 ps in any reading.

The worst extracted path, ``u_lane0/u_level6/c_near_q[3]`` to ``w1_word_q[21]``, read twice::

                          global route   extracted
    launch clock arrival      440.2        385.2
    data path                1026.3       1051.4
    capture clock arrival     365.7        316.0
    reconvergence credit       54.3         49.1
    slack                     +4.8        -21.2

The clock terms cancel to within 0.1 ps. The whole gap is in the data path, 25 ps over 22 cells, and comes from
wire capacitance: the short nets on the path carry 10 to 20% more capacitance extracted than estimated
(10.0 against 12.1 fF at the first buffer, 6.8 against 8.3 fF at the OR4). The global-route estimate is
pessimistic on average because its clock wires are: it puts the clock 55 ps later at the flops than extraction,
which costs nothing on a balanced path but hides the data-path error in the mean.

What follows in the flow:

- The repair after global route aims 30 ps past zero for setup and 20 ps for hold, which covers the worst gaps
  above (the worst, 32.6 ps, is 2.6 ps past the setup margin).
- Placement repair aims 30 ps past zero and the repair after the tree 20 ps, since the placement estimate's worst
  gap on the loops is about three times the global-route one and the later stages repair again.
- A uniform scale on the layer resistance and capacitance was not taken: it would move the mean, which is already
  pessimistic, and the tail that matters is in a few short nets.

The same run also shows a launch-to-capture spread of 69 ps inside the level 6 coder (385.2 against 316.0 ps), about
as much as the whole tree's skew. That is the clock tree's item, recorded in its own run record.

Not checked: the fast corner. Hold was not compared class by class. The hold margin rests on the r3 sign-off
figure (-9.4 ps at FF where the flow's repair had reached +5 ps).
