ACE design review
=================

The architecture plan was reviewed against the requirements before design work, by working concrete cases through it
step by step and recomputing its budgets. Each fault below was shown with its failing case and fixed in the plan,
which the specification now states. Rows 1 to 11 are the findings of that review, and rows a to f come from a second
reading of the fixed plan. Row g comes from the trial synthesis. Rows h to l are the review of the two-lane
derivative ``ace2``, which read the plan's derivative section, its proposed limits and the one-lane project as
released. The Covered by column names the bench run, script or
flow run for each case. The Status column gives the outcome only where a run has shown it. The sign-off bench (12
runs) runs on the one-lane build, and ``tests/lanes2/run.sh`` runs it on a two-lane instance.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 15 13

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - One 8-byte beat with TLAST, then an idle input. The lane stalled on an empty feed, so bytes 5 to 7 never reached
       C and the block never flushed.
     - serious
     - An empty feed advances an invalid slot (valid bit per stage). Only backpressure and a full release queue stall.
     - ``+test=idle_tail``
     - pass
   * - 2
     - Level 7, byte X (word 2) in R, byte Y (word 16) in A, one stall cycle. The read port repeated A's address, so X
       coded with word 16 and wrote its slots into word 2.
     - serious
     - During a stall the read port repeats the address of the byte in R.
     - ``+test=stall_words``
     - pass
   * - 3
     - Block k ends with 0x00 bytes, block k+1 is {0x80, 0x00} with no gap. The second byte saw block k's fresh bit,
       and block k's last byte in W1 set a bit after the clear.
     - serious
     - Clear the fresh bits when a block's first byte enters A. Set a fresh bit or forward only within one block, by a
       3-bit block tag per stage.
     - ``+test=block_change``
     - pass
   * - 4
     - A block end with three flush bytes stalls the lane, and the stall stopped the level clock that the flush ran on,
       so every block end deadlocked. A core reset during a long stall left gated flops uncleared.
     - serious
     - The level gate clocks only the pipeline registers. Release, flush and staging have their own enables. The
       synchronized reset turns every gate on.
     - ``+test=pending_stall``, and the four-state reset simulation (``make xprop``)
     - pass. The four-state run found the output sideband unknown until the first beat, and it is now reset.
   * - 5
     - A one-cycle block-done pulse on a shared edge was sampled by neither ``cfg_clk`` edge, so about half the counts
       and overrun bits were lost while timing passed.
     - serious
     - Counters and sticky bits are ``clk`` registers read by ``cfg_clk`` over the synchronous path. The W1C clear
       follows row e.
     - ``+test=counters``
     - pass
   * - 6
     - The level 6-7 channel, 20 um wide with 2 um halos, had 448 um2 of rows for 350 to 430 um2 of cells, 77 to 96%
       full before repair.
     - serious
     - Channels of about 28 um, and each level's placement region covers its part of the channel and the band below
       it. In the one-lane floorplan the pairs hold 443 and 663 um2 with hold buffers, which fills their channels to
       102% and 92% and their regions to 23% and 37%.
     - placement runs p2 to p4 (``runs/r02-placement.rst``)
     - pass at placement. The regions hold their units at a density of 0.5, and the eight loops have +0.066 to
       +0.263 ns of setup slack at SS with estimated wires.
   * - 7
     - A 4 KiB block for lane 0, then one for lane 1. Lane 0's FIFO fills, its beat holds the port and lane 1 idles,
       about 0.9 GB/s.
     - serious
     - No hardware change. The case applies to the two-lane build. The interface states that the full rate needs the
       beats sent to the two lanes to stay within four of each other at every point, and both source patterns are
       measured.
     - ``tests/lanes2/run.sh`` (``+test=workload``, and ``+test=rates`` with its runs of four beats)
     - pass. Workload 1,803 MB/s, runs of four 1,803 MB/s, block-serial 914 MB/s.
   * - 8
     - The registered ready was still high in the first cycle of the synchronized reset, so a port handshook in reset.
     - minor
     - Every ready and valid output is ANDed with the inverse of its domain's synchronized reset.
     - ``+test=resets``
     - pass
   * - 9
     - A TKEEP = 0 beat with TLAST carried no byte, so the empty block reached no coder, flushed nothing and was not
       counted.
     - minor
     - The feed issues a byteless end-of-block token. An empty block gives the flush of the initial state on all
       eight substreams and is counted. A TKEEP = 0 TLAST beat queued behind a block's last byte closes the block on
       that byte and leaves the FIFO with it, so it costs no cycle.
     - ``+test=empty_long``, ``tests/coded_rate`` (``tlast_empty``, ``tlast_empty_short``, ``tlast_empty_sparse``,
       ``tlast_absorbed``, ``tlast_empty_lanes2``), the rate bench's ``tlast_late_long`` (each block closed by its own
       end token, 69,360 bytes per lane)
     - pass (run r34)
   * - 10
     - With ``LANES`` = 1, a beat with TDEST = 1 had no outcome.
     - minor
     - The beat is accepted and dropped, and the STATUS TDEST bit is set.
     - ``+test=random`` (TDEST = 1 beats dropped, STATUS bit 8 checked), ``tests/lanes1/run.sh``
     - pass
   * - 11
     - Blocks under about 16 bytes run below one byte per cycle per lane, because each block ends eight substreams.
     - minor
     - No hardware change, because the output beat rate is the limit. The specification states it, 16 bytes with
       two lanes and 8 with one.
     - ``+test=rates``
     - pass
   * - a
     - Block k ends with 0x41, 0x41 and block k+1 follows with no gap. Forwards came only from the block of the
       newest byte in A, and the fresh bit was read after block k+1's clear, so block k's last byte lost the
       probability that its predecessor left.
     - serious
     - A consumer takes a forward only from a producer with its own block tag. The fresh bit is sampled with the read
       address at the end of A and pipelined.
     - ``+test=block_change``
     - pass. ``+test=rates`` loses 0.00 cycles per block change.
   * - b
     - The skew between the ``clk`` and ``cfg_clk`` ports was not specified, so paths between the clocks and scan
       chains crossing between their trees had no hold bound.
     - serious
     - At most 20 ps in every mode, applied as inter-clock uncertainty. A lock-up latch is placed where a chain
       changes clock tree.
     - sign-off timing of the first routed pass (run r3), and the scan stage
     - The inter-clock uncertainty is in both modes' SDC. The chains are ordered by clock branch and carry a lock-up
       latch at each of their ten changes of clock or gate branch, placed beside its launching flop. In run r18
       the chain tracer and the floorplan check pass on the final database and sign-off hold passes in both modes
       (+5.1 ps at FF). In run r16 one latch had been moved onto a copy of its clock gate, which those two checks
       failed.
   * - c
     - Each release of pending 0xFF bytes stalled the lane for the run length. On random data these stalls exceed
       the 0.01% throughput margin.
     - serious
     - A release queue of six {byte, run byte, run length} records per coder. The drain sends a record's first
       byte and then fills the assembly beat with its run, up to eight bytes per cycle. The lane stalls only when a
       queue could overflow. A decision that leaves ``low + range`` at 512 or less releases the cache and its run
       at once, since no later carry can reach them.
     - ``+test=workload``, ``tests/coded_rate`` (``letters_then_random``, ``ones_16k_then_random``,
       ``ones_64k_then_random``, ``dna_then_random``, ``float32_then_random``, ``rgb_then_random``,
       ``alternating_then_random``, ``utf16_then_random``, ``straddle_then_random``), ``tests/queue_model``, the rate
       bench's ``ones_16k_then_random`` run at sign-off
     - pass on the workload (901 MB/s with one lane). A settled decision releases the cache and its run at once, so
       head blocks of letters, 0xFF bytes and DNA bases lose 0 cycles on both levels (run r37). A run that waits
       while the interval straddles the carry boundary still stalls the lane, and periodic data holds a level there
       for a whole block: after 65,536 bytes of float32 1.0 the lane loses 735 cycles on ``ace`` and 1,504 on each
       lane of ``ace2``, and 32 to 424 and 99 to 883 after one RGB colour, alternating 0x00 and 0xFF, UTF-16 letters
       or bytes chosen against the coder's state (run r38). A listed miss, with no fix: the queues would need up to
       251 records per coder.
   * - d
     - A block's first beat is accepted while the lane is stalled, then CTRL is changed. The order was sampled when
       the byte reached the feed, so the accepted block took the new order.
     - serious
     - The order is sampled at acceptance at s_axis and carried with the beat.
     - ``+test=ctrl_order``
     - pass
   * - e
     - A W1C clear lasting two core cycles erased an overrun event that fell in its second cycle.
     - minor
     - The write toggles a ``cfg_clk`` register, and the clear is applied in exactly one core cycle. A set in that
       cycle wins.
     - ``+test=counters``, ``tests/lanes1/run.sh``
     - pass
   * - f
     - A 65,536-byte block closed by an empty TLAST beat. The lane closed at the 65,536th byte, and the TLAST beat
       then made an empty block, a second count and an overrun.
     - minor
     - The lane always closes at 65,536 bytes and absorbs a following empty TLAST beat. Only another kept byte sets
       overrun and starts a block.
     - ``+test=empty_long``
     - pass
   * - g
     - Two lanes synthesized to 80,034 cells before placement, against about 50,000 placed cells for the block. A
       lane came to twice the cells the plan estimated, mostly in the packers with their release queues, the staging
       and the coders.
     - serious
     - ``LANES`` is set to 1 (41,096 cells). Two lanes remain a legal build and are simulated. One lane carries
       900.1 MB/s, and the throughput goal is one byte per cycle on the built lane (at least 900 MB/s).
     - trial synthesis (run record Trial synthesis and the lane count), bench workload, ``tests/lanes2/run.sh``
     - pass (901 MB/s)

   * - h
     - ``LANES`` defaulted to a literal 1 in the top, so a define in ``ace2``'s design description changed nothing.
       The locked bench read one lane from the ID register and reported about 901 MB/s, and synthesis built one lane.
     - serious
     - One recorded RTL change: the default of ``LANES`` is the define ``ACE_LANES``, itself 1 by default, set to 2
       by ``designs/ace2.json`` for the RTL and the bench and by ``flow/ace2.mk`` for synthesis.
     - run r19
     - pass. ``ace``'s netlist equals release 1.1.1's but for 18 source line attributes; ``ace2``'s bench reads two
       lanes.
   * - i
     - Doubling the one-lane clean runs (1 h 11 min to 2 h 46 min) gave 2 h 22 min to 5 h 32 min for ``ace2``, and
       two routers side by side about 36 GB of 48.
     - serious
     - Trace the slow detailed route of ``ace`` first, build each level on its own target with one detailed router at
       a time, and project a clean run of ``ace2`` at its first global route against 4 h 30 min. A hardened lane
       placed twice is the fallback.
     - stage-time table and route trace (run record Stage times), run r20
     - open. Run r20's stages came to 3 h 20 min to views at 8, then 12 threads, with sign-off 30 min beside the
       own checks; a clean run at one pinned thread count was not made.
   * - j
     - ``ace`` drops 18.5 mV against 18.9 mV. Twice the power on twice the area raises the mean density by about 2%,
       and a die of about 80 um puts the core top below the chip's ``VSS`` strap at y = 80 um, so the north macro
       row is fed from y = 60 um.
     - serious
     - The die is 80.19 um high so that the ``VSS`` straps at y = 0 and 80 um cross M7 straps that run to the die
       edges, the M7 pitch is halved, the two lanes' level 7 macros face each other across the middle gap so that
       no level 5 or 6 macros of the two lanes stand back to back, and the drop is estimated before routing.
     - ``make ace2-drop-map`` (run r20) and sign-off's ir check
     - pass. Estimate 15.3 mV (2.43%) on ``VSS`` at the clock tree stage; sign-off 13.8 mV (1.96%), run r20
   * - k
     - The bench counts bytes at acceptance, so the 80 bytes in the skid buffer and the lane FIFOs count as coded,
       about +0.16% on the workload. A 0.19% loss in the lanes would still read 1,800 MB/s.
     - minor
     - The limits hold the block-change loss at zero cycles, and the project counts the coded rate at the coders.
     - ``tests/coded_rate/run.sh``, bench ``+test=rates``
     - pass. 1,800.1 MB/s at the coders with the release queue of six records (run r21), both lanes coding a byte
       in every cycle of their windows. Run r20 read 1,799.8 MB/s, from three stall cycles of lane 0's level 1
       release queue of four records. The block-change loss is 0 cycles.
   * - l
     - A stage on lane 1's order bit would let a lane 1 block accepted at the first ``clk`` edge after BVALID take the
       old order while lane 0 takes the new one.
     - serious
     - No lane gets a stage of its own. The path from CTRL at the west edge to the order sample in the input stage
       closes in one core period as it is.
     - ``make ace2-order-path``, sign-off slack, ``+test=ctrl_order`` on two lanes
     - pass. +651.1 ps at placement; every routed path meets setup at SS (+20.4 ps worst, run r20); ``ctrl_order``
       passes on two lanes
   * - m
     - Sign-off's mutant run of ``ace2`` (run r20) left one control mutant alive: in lane 1's level 2 packer, the
       select that stops a closing record's second write of the ones bit is stuck, so that entry keeps its old ones
       bit. Sign-off's own proof of it was undecided within its time limit.
     - minor
     - No hardware change. The drain reads the ones bit only for records that are not closing records.
     - ``make mutant-proof`` (k-induction of the packer against the mutant and against a closing record that takes
       the new ones bit, with every output equal), ``tests/queue_records``
     - pass. Both variants are proved equal to the packer at DEPTH 6 by induction at depth 2, for each queue entry.
       The same proof fails on a packer whose entries take the new ones bit on every cycle, with the first byte
       differing at step 6, and ``tests/queue_records`` fails that packer on the bench.

The review also checked the arithmetic ranges, forwarding of identical bytes and of sibling nodes in one word, the
decision loop and macro read budgets, the port budgets and the pin counts of the three edges, and found them sound.
The static IR drop could not be checked from the plan, because the feed pitch was open. The specification now gives
the chip's M8 strap positions and the feed points of the one-lane outline.
