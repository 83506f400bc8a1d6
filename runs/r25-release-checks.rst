Release bars on the builds of runs r23 and r24
==============================================

Run r25 ran ``signoff run --release`` on the build folders of the clean runs r23 (``ace2``) and r24 (``ace``), each
with an ``--out`` of its own, to find any release bar that the plain runs do not show before the clean release runs.
The builds are those of commit 7bb2882. The ``ace`` check ran at commit b93a069 (``-j 5``), the ``ace2`` check at
commit a5dfc68 (``-j 6`` on CPUs 0-5), which removed the two stale pending rows that had failed r23's electrical
check. Neither commit changes a flow input, so the stage stamps of the builds held and nothing was rebuilt.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Longest checks
   * - ``ace2``
     - SIGNOFF PASS, 30 passed; N/A: frozen, antenna, levels, faults; record 22 of 22
     - 46 min
     - rtl 2,720 s, mutants 2,504 s, gatesim 2,449 s (cumulative)
   * - ``ace``
     - SIGNOFF PASS, 30 passed; N/A: frozen, antenna, levels, faults; record 21 of 21
     - 25 min
     - mutants 1,512 s, drc 1,430 s (cumulative)

Figures of the ``ace2`` check, as sign-off printed them::

    bench_throughput_mbps=1803 bench_cycles=21399 bench_short_block_mbps=991 bench_block_change_loss_cycles=0
    synth_cells=85465 die_area_um2=24730 power_mw=88.267 setup_slack_ns=0.023501 hold_slack_ns=0.004314

No release bar failed that the plain runs had passed. This is not release 2.0: the builds are of 7bb2882 and the
checks of later commits, and the release runs r26 and r27 rebuild both levels from one commit.

Worst paths of r24 (``ace``), read by ``scripts/worst_paths.py`` from its sign-off reports, which the record of runs
r23 and r24 left out:

- setup at SS +36.5 ps, ``u_lane0/u_level5/c_near_q[1]`` to ``low_q[3]``, inside lane 0's level 5 coder;
- hold at FF +4.9 ps, ``u_lane0/u_level4/w1_word_q[20]`` to the level 4 register file.
