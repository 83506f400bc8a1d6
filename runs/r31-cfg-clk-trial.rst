Trial: the cfg_clk balance solver on extracted clock wire RC
============================================================

Run r24 traced ``ace``'s ``cfg_clk`` gap to the clock tree stage's wire model (``runs/r24-cfg-clk-gap.rst``): the
stage estimates clock wires as M5 at 0.172 fF/um, and the long routed clock wires extract at 0.10 to 0.126 fF/um.
Run r31 tried the fix named there, on copies of the release builds of r30 (``ace``) and r29 (``ace2``), from their
scan databases, without changing the repository: in ``flow/cts.tcl`` the balance solver of ``cfg_clk``'s delay chain
ran with ``set_wire_rc -clock -resistance 0.0197 -capacitance 0.117`` (19.7 ohm/um, 0.117 fF/um), and the stage
went back to the M5 model after it, so that the tree, the repair and the reports were as before. ``ace`` ran the
clock tree, global route, detailed route (7 threads, 0 violations) and extraction; the clock gaps were read with
``scripts/clock_report.tcl`` on the routed database and its SPEF, before the ECO, as were those of r30's own routed
database. The ``ace2`` copy was stopped in detailed routing to free the machine for CI, so ``ace2`` was not measured.

.. list-table:: ``ace``, mean register arrival (ps), ``clk`` / ``cfg_clk``, and the gap
   :header-rows: 1

   * - Database
     - SS
     - FF
   * - clock tree stage, r30 (M5 model)
     - 335.9 / 335.1
     - 183.9 / 185.1
   * - clock tree stage, trial, solver's own model (0.117 fF/um)
     - 309.2 / 307.3
     - 168.6 / 170.1
   * - clock tree stage, trial, back on the M5 model
     - 335.9 / 339.8
     - 183.9 / 188.3
   * - routed and extracted, r30 (before the ECO)
     - 337.0 / 317.2: ``cfg_clk`` 19.8 early
     - 210.7 / 196.9: 13.8 early
   * - routed and extracted, trial
     - 335.9 / 324.0: ``cfg_clk`` 11.9 early
     - 210.0 / 202.8: 7.2 early

The solver moved the far hops from 67.7 to 70.0 um, with 3 delay buffers as before, and the gap fell by 7.9 ps at SS
and 6.6 ps at FF, but stays over 10 ps at SS. The table shows why a single wire model cannot close it: on the
extracted layout ``clk`` arrives within 1 ps of the M5 estimate (337.0 against 335.9), while the same tree on
0.117 fF/um arrives 27 ps earlier. This suggests, without a per-net reading here, that ``clk``'s many short leaf wires
extract near the M5 figure or above it, and that only the long wires, which dominate ``cfg_clk``'s chain, extract
lower. A fix needs the long clock wires, and only those,
at their extracted capacitance in the solver (for example by net length), and has to be shown on both levels. It is
not adopted; the gap stays open. Hold between the clocks on the trial's routed database: +16.2 ps at FF
(``cfg_clk`` to ``clk``, ``scan_lockup_0`` to a level 0 scan input), against +17.3 ps on r30's.
