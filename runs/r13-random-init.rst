Random start values in the bench
================================

The packer holds three simulation assertions on its release queue, at the end of ``rtl/ace_packer.sv``. The
core reset reaches the packers through the two-flop synchronizer and one more flop (``core_rst_q``), so ``rst`` is
high at a packer only after the third ``clk`` edge with ``rst_n`` low. The sign-off bench starts every flop at all
zeros or all ones, and the gate-level runs carry no assertions, so the checks had never been judged in the cycles
before that edge.

Failing run
-----------

The bench was built by ``signoff run signoff/ace.toml --only design,bench -j 3 --out build/signoff/bench`` with two
runs added to the bench plusargs of ``design.json``, ``+verilator+rand+reset+2 +verilator+seed+1 +test=ctrl_order``
and the same with seed 2. Verilator then starts every flop, memory word and bench variable at a random value. The
sign-off tool runs each entry as::

    build/signoff/bench/bench/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +verilator+seed+1 +test=ctrl_order +period_ns=1.111

The tool puts ``+verilator+seed+1`` first on every run, and the later seed is the one used (seeds 1 and 2 stop in
different packers). With the packer as it was, both runs stop at the first clock edge::

    FAIL  bench        16 of 18 items passed, 45 s
    [1000] %Error: ace_packer.sv:298: Assertion failed in ace_tb.dut.u_lane0.g_substream[4].u_packer: 'assert' failed.
    %Error: rtl/ace_packer.sv:298: Verilog $stop

Seed 2 stops in the same line of ``g_substream[3]``. Line 298 is ``assert (count_next <= 3'(DEPTH));``. The first
rising edge of ``clk`` is at 0.555 ns, and Verilator prints the time in ps rounded to the 1 ns time unit. With
``+period_ns=3`` the same run prints ``[2000]`` (edge at 1.5 ns), and with ``+period_ns=5.2`` it prints ``[3000]``
(edge at 2.6 ns). The tests ``random`` (seeds 1 and 2), ``idle_tail`` and ``ctrl_order`` all stop in the same way,
because the check fires before the bench leaves reset.

Cause and fix
-------------

The checks were gated by ``~rst`` alone. Before the reset arrives, ``core_rst_q`` can start at 0, and ``count_q``
with the push and pop terms then hold random values, so ``count_next`` can exceed the queue depth of 4. The other two
assertions read ``flush_q``, ``release_valid`` and ``cache_valid_q``, which are just as random before the reset.

The checks now wait for the first reset. A flag ``reset_seen``, which starts at 0, is set at every edge where
``rst`` is high, and the three assertions are judged only when ``reset_seen`` is set and ``rst`` is low. The flag and
the checks sit under ``ifndef SYNTHESIS``. The synthesis script defines ``SYNTHESIS`` and ignores assertions, so it
reads the packer as before. The design check of the sign-off tool accepts the switch (``rtl/tool_switches``, "0
places where one tool reads other code than another, assertions aside").

``make synth THREADS=3 CPUS=12-14`` on the changed RTL gives a ``1_synth.v`` that is byte for byte the netlist of run
r10 (40,843 standard cells, 5,006.6 um2). The synthesis stamp differs from r10's only in the hash of
``rtl/ace_packer.sv``.

The gated checks still catch a fault after reset. With the stall request of a copy of the packer tied to 0, the
queue overfills and ``stall_words`` stops on line 309 (the depth check in the new file) at 1,874 ns with start seed
1 and at 3,148 ns with seed 2.

New runs
--------

The sign-off bench takes twelve runs at most, and ``design.json`` already lists twelve. With the two runs added, the
design check fails::

    FAIL  design       13 of 14 items passed, 8 s
            fail bench/runs: 14 runs (at most 12)
    PASS  bench        18 of 18 items passed, 47 s

The bench plusargs therefore stay as they were, and the random-start runs are an own test,
``tests/random_init/run.sh``, started by ``make random-init``. It builds the sign-off bench with Verilator, the
macro models of ``tb/macros`` and the clock gate model of the lane tests, with the start value options of the
sign-off tool (``--x-initial unique --x-assign unique``), and runs every entry of the bench plusargs from random start
seeds 1 and 2. Its self-test builds two broken copies of the packer, the checks gated by ``~rst`` alone and
the stall request tied to 0, and passes only when every run of each stops on a packer assertion.

.. list-table::
   :header-rows: 1

   * - Test
     - Runs
     - Result
   * - ``make random-init``, packer as changed
     - 12 tests, start seeds 1 and 2
     - 24 passed, 0 failed, 11.2 s of simulation
   * - self-test, checks gated by ``~rst`` alone
     - ``ctrl_order``, start seeds 1 and 2
     - both stop at ``[1000]`` on line 309
   * - self-test, stall request tied to 0
     - ``stall_words``, start seeds 1 and 2
     - both stop on line 309 after reset
   * - sign-off bench, 14 runs in ``design.json``, packer as it was
     - 2 random-start runs of ``ctrl_order``
     - both fail on line 298
   * - sign-off bench, 14 runs in ``design.json``, packer as changed
     - 2 random-start runs of ``ctrl_order``
     - both pass (BENCH PASS, 0.015 s each)

``make lanes`` with the changed packer passed both lane tests (one lane 8 of 8, two lanes 12 of 12).

The same two runs were first tried as an ``[[extra_bench]]`` entry, in a scratch configuration that includes
``signoff/ace.toml``. The sign-off tool runs such a bench in the coverage and mutant checks but not in the bench
check, and does not count it at a release. Both checks passed with it, and the entry was then added to
``signoff/ace.toml``, so every sign-off and CI run starts those two runs from random values. ``make signoff`` runs
``make random-init`` among the project's own checks.

Check times
-----------

Both columns come from ``signoff run --only bench,mutants,coverage -j 3`` on CPUs 12 to 14 with the changed packer,
with nothing else running. The figures are taken from each run's report.

.. list-table::
   :header-rows: 1

   * - Check
     - Twelve runs of ``design.json``
     - With the two random-start runs as extra bench
   * - bench
     - 149.1 s
     - 150.1 s
   * - coverage (lines, branches)
     - 147.2 s (519 of 519, 225 of 225)
     - 150.3 s (519 of 519, 225 of 225)
   * - mutants (all, control)
     - 267.9 s (30 of 30, 20 of 20)
     - 327.8 s (30 of 30, 20 of 20)
   * - whole command
     - 271 s
     - 331 s
   * - simulation time of the bench runs
     - 8.8 s
     - 8.6 s

The two runs themselves take about 0.015 s each, so most of the 60 s added to the mutant check is likely the build
of the second bench, which was not timed on its own. The simulation time of the bench runs moves by noise only.

Not run
-------

- The random-start runs are not part of the sign-off bench check, which takes twelve runs at most. The
  ``[[extra_bench]]`` entry puts two of them into coverage and mutants, and ``make random-init`` runs all twelve tests
  from random values in ``make signoff``.
- ``make ci`` does not call ``make random-init``. It reaches the two extra-bench runs through coverage and mutants.
- Gate-level simulation, the full sign-off run and the flow after synthesis were not run. The synthesized netlist is
  unchanged, so the layout of run r10 still stands for this RTL.
- ``scripts/xprop.sh`` (Icarus) was not run on the changed packer.
