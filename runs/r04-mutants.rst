Mutant survivors
================

The mutant check of the last full sign-off pass met its bars but left three mutants alive. The RTL stays frozen, so
we answered each with a test. Two of them showed only in what the interface specification left free, so the
specification now states what the block does there, and the bench checks it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change at the ports
     - Test that catches it
   * - 2, ``ace_lane_merge.sv:51``, reset of the round-robin pointer ``previous_q`` lost
     - The pointer keeps the level the lane sent last before a core reset. Beats that wait together after the reset
       leave starting after that level instead of at level 0. Only the order of levels on ``m_axis_tuser[2:0]``
       changes, from the first beat after the reset.
     - In ``resets``, a core reset cuts empty block C after levels 0 to 2 have left, and empty block D must then
       leave in level order 0 to 7. With the mutant D leaves as levels 3, 4, 5, 6, 7, 0, 1, 2.
   * - 25, ``ace_staging.sv:43``, level 7 assembly register not cleared by reset
     - The mutated netlist drops the reset of byte lane 4 only. When the reset cuts level 7 with five or more bytes
       assembled, the first short level 7 beat after it carries the old byte in ``tdata[39:32]``. With a five-byte
       beat the old byte is ORed into the last kept byte, and with fewer it sits in a byte whose ``tkeep`` bit is
       clear. The mutant runs start every flop with all bits at one, so the same shows after power-up.
     - In every run, bytes whose ``tkeep`` bit is clear must be 0. In ``resets``, block A fills level 7 staging
       behind a held output before the reset, and the level 7 beat of empty block B after it must be clean.
   * - 20, ``ace_lane_control.sv:108``, hold path of the R-stage byteless flag stuck at 0
     - A byteless end token that sits in R while the lane stalls loses its flag. When the lane moves again the
       levels and packers code a decision on the token's byte (the last byte the feed picked), and the block's
       flushes change. An empty block after a byte 0xFF gives 0x78 0x00 instead of 0x00 0x00 on each level.
     - In ``empty_long``, runs of empty blocks follow blocks that end in 0xFF, first with the output free and then
       with output stalls of 20 to 120 cycles. The mutant shows in the second part.

Rules added to the interface specification, section Output stream:

- The ``tdata`` field holds "substream bytes, the first in ``tdata[7:0]``, and 0 in every byte whose ``tkeep`` bit
  is clear".
- "Each lane serves its waiting substreams round robin in level order, starting after the level it sent last. After
  a core reset it starts at level 0, so if the first block a lane takes after a core reset is empty, its eight beats
  leave in level order 0 to 7."

Both describe the RTL as it is. The bench cases ``reset_order`` and ``empty_burst`` are new in ``gen_cases.c``, and
the other cases regenerate unchanged.

Results
-------

Before, from the last full sign-off pass::

    PASS  mutants      2 of 2 items passed, 1316 s
            note: survivor 2 (all): rtl/ace_lane_merge.sv:51: u_lane0.g_substream[0].u_packer.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_lane0.u_merge.previous_q
            note: survivor 20 (all): rtl/ace_lane_control.sv:108: u_lane0.u_control.r_nobyte_q stuck at 0 in 'if (advance_q) begin', in the logic of u_lane0.u_control.r_nobyte_q
            note: survivor 25 (all): rtl/ace_staging.sv:43: u_lane0.g_substream[0].u_packer.rst stuck at 0 in 'rst | close', in the logic of u_lane0.g_substream[7].u_staging.assembly_q

After, ``signoff run signoff/ace.toml --only design,bench,coverage,mutants -j 3`` on three threads::

    PASS  design       14 of 14 items passed, 35 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 304 s
    SIGNOFF PARTIAL ace (not signed off): 4 passed; not run: lock, gatesim, size, ...

The draw is the same 51 mutants as before. From ``mutants.csv``::

    2,all,caught,test=resets,"rtl/ace_lane_merge.sv:51: ... in the logic of u_lane0.u_merge.previous_q"
    20,all,caught,test=empty_long,"rtl/ace_lane_control.sv:108: ... in the logic of u_lane0.u_control.r_nobyte_q"
    25,all,caught,test=ctrl_order,"rtl/ace_staging.sv:43: ... in the logic of u_lane0.g_substream[7].u_staging.assembly_q"

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - mutants, all
     - 90 % (at least 85), 27 of 30 caught
     - 100 % (at least 85), 30 of 30 caught
   * - mutants, control
     - 100 % (at least 70), 20 of 20 caught, 1 proved equivalent
     - 100 % (at least 70), 20 of 20 caught, 1 proved equivalent
   * - coverage, lines and branches
     - 100 % (515 of 515) and 100 % (223 of 223)
     - 100 % (515 of 515) and 100 % (223 of 223)
   * - bench, 12 runs
     - 12 pass, 8.07 s of simulation
     - 12 pass, 9.05 s of simulation

The simulation times are the sums of the walltimes that Verilator prints at the end of each run. The ``resets`` run
went from 21,029 to 21,937 cycles and ``empty_long`` from 216,197 to 228,225.

Mutant 25 is caught first in ``ctrl_order``, on the first short level 7 beat after power-up. Repeated from its
command file with flops starting at zero, the ``resets`` run still catches it at cycle 18,350, in the reset sweep,
by the new ``tkeep`` rule. Mutant 2 was repeated the same way, and ``resets`` fails on block D as above.

Notes
-----

- ``tests/lanes1/run.sh`` passes 8 of 8. The two-lane bench was built as ``tests/lanes2/run.sh`` builds it, but in
  another build folder, and passed 12 of 12. The script itself was not run.
- Gate simulation was not run, so the new checks have not been seen on the synthesized or final netlist.
- The README still lists the three survivors as open, and its mutant figures are those of the last full pass.
- With random initial values (``+verilator+rand+reset+2``, seeds 1 and 2) the assertion ``count_next <= 3'(DEPTH)``
  in ``ace_packer`` fails at the first clock edge, before the core reset reaches the lane. The sign-off runs start
  from zeros or ones and do not show it.
