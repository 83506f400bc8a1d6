Self-test of the random-start runs on the one-lane level
========================================================

Runs r24 and r27 (commit 7bb2882 and 864f958) were the first runs of ``ace`` with the release queue of six records
(run r21). In both, the self-test of the random-start runs (``tests/random_init/run.sh --selftest``) stopped 2 of its
4 runs on a packer check: each broken packer was caught from random start 1 and not from random start 2. Run r28
traced why, on the RTL of commit f7eab74 (the packer is unchanged since 864f958), with the two broken copies that the
self-test builds, from random starts given by ``+verilator+rand+reset+2 +verilator+seed+N``.

Overfilling queue (stall request held low)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Start 1
     - Start 2
     - Start 3
     - Start 4
   * - ``stall_words``
     - stops
     - BENCH PASS
     - BENCH PASS
     - stops
   * - ``pending_stall``
     - stops
     - stops
     - stops
     - stops

With the stall request held low, ``stall_words`` overfills the six-record queue only from some random starts: the
lengths it codes follow the start values of the level memories, and from starts 2 and 3 no queue holds more than six
records. The bench itself passes those runs, so the broken packer survives them. ``pending_stall`` holds the drain
while a flush waits, which is the case the stall request reserves room for, and it overfills the queue from every
start tried. The two-lane level already ran ``pending_stall`` here (run r23). The self-test now runs
``pending_stall`` on both levels and still requires both runs to stop.

Checks before the first reset
-----------------------------

The copy whose checks do not wait for ``rst`` can only trip in the edges before the synchronized reset first rises,
on the values the random start gives. The test after reset does not matter: ``ctrl_order`` and ``stall_words`` trip
from the same starts. Starts 1 to 8 on ``ctrl_order``:

.. list-table::
   :header-rows: 1

   * - Start
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ungated copy
     - stops at 1 ns (queue count over six)
     - pass
     - pass
     - pass
     - pass
     - stops at 1 ns (queue count over six)
     - pass
     - pass

The bench's stimulus has no say in those edges, and the testbench is locked. What the check of the random-start
runs must show is that it fails on this copy, and it does, from start 1. The self-test now requires at least one of
the two starts to stop for this copy, and prints how many did. Before this change it required both.

This is a weakening of that self-test's bar, made because no test can meet the old one. The old result is therefore
kept as a listed weakness: on ``ace``, random start 2 leaves every packer check true before the first reset, so the
gating of the checks before reset is exercised from start 1 only.
Why start 2 tripped both copies with the four-record queue of release 1.1 and not in the six-record one was not
traced further.

Result
------

``THREADS=1 tests/random_init/run.sh --selftest`` on ``ace`` at f7eab74 plus this change: overflow 2 of 2 runs
stopped, ungated 1 of 2 (at least 1 required), "selftest: both broken packers caught", 7 min 24 s. The release runs
give both levels' results at the release commit.
