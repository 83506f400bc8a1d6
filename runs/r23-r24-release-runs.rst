Clean runs of both levels for release 2.0
=========================================

Runs r23 (``ace2``) and r24 (``ace``) built both levels from empty build folders in clean clones of commit 7bb2882,
side by side: ``make DESIGN=ace2 THREADS=10 CPUS=0-9 signoff SIGNOFF_FLAGS=--record`` and ``make DESIGN=ace
THREADS=5 CPUS=10-14 signoff SIGNOFF_FLAGS=--record``. A ``.ci/run`` shared the machine at the lowest priority, and
the ``ace2`` ECO was paused for 12.4 minutes while the ``ace`` ECO finished, to stay inside the machine's memory.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ace2`` r23
     - ``ace`` r24
   * - sign-off command
     - SIGNOFF FAIL, 28 passed, electrical fails only because its two pending rows (slew at SS, run r20) no
       longer fail anything; no pin is over the slew limit
     - the run inside make had 1 thread and was stopped; ``signoff run signoff/ace.toml -j 5 --record`` on the same build gave SIGNOFF
       PASS, 29 checks
   * - setup at SS / hold at FF
     - +23.5 ps / +4.3 ps
     - +36.5 ps / +4.9 ps
   * - worst setup path at SS
     - ``u_lane0/u_level6/c_near_q[3]`` to ``range_q[7]``, inside lane 0's level 6 coder
     - 
   * - worst hold path at FF
     - ``g_lane1.u_lane1/u_control/w1_byte[7]`` to lane 1's level 7 register file
     - 
   * - decision loops at SS, routed
     - 16 of 16 non-negative, worst +0.046 ns (lane 0 level 5)
     - 8 of 8 non-negative, worst +0.061 ns (lane 0 level 5)
   * - synthesized cells
     - 85,465 (11,517 flops)
     - 43,555 (5,975 flops)
   * - power on the workload
     - 88.3 mW
     - 44.6 mW
   * - SLVT share
     - 0.24%
     - 0.29%
   * - mean clock arrival, ``clk`` / ``cfg_clk``, SS
     - 356.1 / 359.5 ps (gap 3.4)
     - 336.2 / 317.8 ps (``cfg_clk`` 18.4 early)
   * - the same at TT
     - 271.6 / 274.4 ps (gap 2.8)
     - 255.6 / 241.1 ps (14.5 early)
   * - the same at FF
     - 223.7 / 225.8 ps (gap 2.1)
     - 210.0 / 197.4 ps (12.6 early)
   * - chain tracer and shift simulation
     - every chain passes, 19 lock-up latches at 19 crossings, 11,517 flops as synthesis gave
     - 18 passed, 0 failed
   * - coded rate, queue records, queue model
     - pass (1,800.1 MB/s)
     - 
   * - hold buffers at the clock tree, global route and ECO
     - 1,042, 29 and those of the ECO's repair (110 cells added)
     - 654, 49 and 18 cells added

What stays open
---------------

- The floorplan check and its self-tests of run 7bb2882 failed on utilization at the floorplan (56.09% and 56.23%
  against 53% within 1 point). The item is now a listed miss (commit after 7bb2882), and the floorplan check and
  its self-test passed with it on ``ace``'s final database when run again by hand. For ``ace2`` they were not run
  again.
- ``ace``'s ``cfg_clk`` tree arrives 12.6 to 18.4 ps early on the extracted layout, over the 10 ps asked, while
  ``ace2``'s is within 3.4 ps at every corner. The two levels' trees differ in how much the wire estimate overstated
  ``clk``; this was not traced further.
- In both ECOs one new repair buffer had no placed twin, so pin access ran over the whole block again and the ECO
  route saved nothing.
- ``signoff run --release`` was not run for either level, and ``ace2``'s sign-off was not run again after its two
  stale pending rows were removed. Release 2.0 is not recorded.
