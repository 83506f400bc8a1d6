# wasat-ace

`ace` is an adaptive binary arithmetic encoder for a compression offload chip, implemented on ASAP7 for 900 MHz at
the SS corner (0.63 V, 100 C). A lane takes one byte per cycle from a 64-bit AXI4-Stream input, codes it as eight
binary decisions, one per level of the byte tree, and sends each level's coded bytes as its own substream on a 64-bit
AXI4-Stream output. Levels 0 to 3 keep their probabilities in flops and levels 4 to 7 in register-file macros. The
RTL builds at two lane counts from one source, and both builds name their cell `ace`:

| Level | Lanes | Coders | Macros | Rate | Die | Built by |
| --- | --- | --- | --- | --- | --- | --- |
| `ace2` | 2 (`ACE_LANES` = 2) | 16 | 8 | 1.8 GB/s | 308.394 x 80.190 um | `make ace2-signoff`, release 2.0 |
| `ace` | 1 (default) | 8 | 4 | 900 MB/s | 222.804 x 58.320 um | `make signoff`, releases 1.0 to 2.0 |

![routed ace2](doc/ace2_route.png)

The routed `ace2` of run r35 (built from commit 8fcaea3, after the ECO), drawn by `make ace2-final-picture` (`flow/picture.py`) with the cells coloured by unit along the data flow (input stage brown, lane control gold,
level 0-3 coders blue, level 4-7 coders cyan beside their register files, packers green, merges red and orange,
configuration purple, clock tree black).

## State at this commit

The design is not signed off. One miss stands in `tb/pending`: one byte per cycle per lane (`coded_rate`). While a
level's coding interval straddles the carry boundary its completed bytes are 0xFF and wait for a possible carry, and
periodic data holds a level there for a whole block. The run then leaves at the flush through the 64-bit output that
all substreams share, while the next block's records on that level fill the queue of six and stall the lane. After a
65,536-byte head block and four random blocks, the lane loses at the coders (run r38):

| Head block | Longest run | `ace` | `ace2`, each lane |
| --- | --- | --- | --- |
| float32 1.0 | 6,108 bytes | 735 cycles, 891.2 MB/s | 1,504 cycles, 882.1 MB/s |
| one RGB colour | 678 bytes | 424, 894.9 MB/s | 883, 889.4 MB/s |
| 0x00 and 0xFF alternating | 509 bytes | 405, 895.2 MB/s | 853, 889.8 MB/s |
| UTF-16 lowercase letters | 508 bytes | 34, 899.7 MB/s | 102, 898.8 MB/s |
| 16,384 bytes chosen against the coder's state | 368 bytes | 32, 898.9 MB/s | 99, 896.5 MB/s |

These are the best figures. Three changes made for the rate (the six-record queue of r21, the drain at eight bytes
per cycle of r32, the settled release of r35) leave these losses, and no further one was built. Stall-free queues would have
to hold the records made behind a run while it leaves, up to 251 records on one coder for these blocks
(`tests/queue_model`, r38) and more for longer runs, far beyond the staging flops (`runs/r38-periodic-data.rst`).

A pending run of 0xFF bytes leaves as soon as no carry can reach it (runs r35 to r37,
`runs/r35-r37-settled-release.rst`), so head blocks of 0xFF bytes, DNA bases and lowercase letters followed by random
blocks lose no cycle on either level. Both levels were laid out from clean clones of commit 8fcaea3, the RTL of this
commit, and the sign-off command ran at commit f667c15, whose later changes are tests, their sign-off runs and
documents (no stage stamp changed): r35 (`ace2`) and r36 (`ace`) each gave SIGNOFF PASS (28 checks; the lock check is
not applicable in a clone without the lock beside it), and every own check passed. The release bars (`signoff run
--release`) gave SIGNOFF PASS on r36 (29 checks, record 21 of 21); on r35 they were started and their verdict is not
part of this commit. No release number was given to these builds.

## Targets and results

Each figure names its run: r35 (`ace2`) and r36 (`ace`) are the layout runs of the settled release, r37 the tests of it,
r38 the tests of periodic data on the same RTL.

| Target | Specification | `ace2` | `ace` | Source |
| --- | --- | --- | --- | --- |
| Verdict | SIGNOFF PASS at every level and every own script passing, no listed miss | not signed off: one byte per cycle is a listed miss (r38); sign-off command SIGNOFF PASS, 28 checks (r35); release bars not recorded | not signed off: one byte per cycle is a listed miss (r38); sign-off command SIGNOFF PASS, 28 checks; release SIGNOFF PASS, 29 checks (r36) | sign-off, `tb/pending` |
| Setup | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +15.2 ps (r35) | +21.4 ps (r36) | sign-off slack |
| Hold | non-negative at SS, TT and FF | +4.2 ps at FF (r35) | +2.7 ps at FF (r36) | sign-off slack |
| Decision loops | non-negative at SS, every coder | 16 of 16, worst +0.044 ns (r35) | 8 of 8, worst +0.040 ns (r36) | `make loops-routed` |
| Throughput | 1,800 MB/s (`ace2`), 900 MB/s (`ace`), one byte per cycle per lane; no block-change loss | 1,803 MB/s at the bench, 0 cycles lost per block change (r35); 1,800.1 MB/s at the coders on the workload; no cycle lost behind blocks of 0xFF bytes, DNA bases or letters (r37); 99 to 1,504 cycles lost per lane behind periodic blocks and a block chosen against the coder's state, down to 882.1 MB/s per lane, a listed miss (r38) | 901 MB/s, 0 cycles lost per block change (r36); no cycle lost behind blocks of 0xFF bytes, DNA bases or letters (r37); 32 to 735 cycles lost behind periodic blocks and a block chosen against the coder's state, down to 891.2 MB/s, a listed miss (r38) | sign-off goals, `tests/coded_rate` |
| Size | 84,000 (`ace2`) and 50,000 (`ace`) placed cells | 87,818 at synthesis (4.5% over the estimate), 88,333 placed at sign-off, 82,263 without buffers and ties (r35) | 45,230 at synthesis, 45,902 placed at sign-off, 42,413 without buffers and ties (r36) | sign-off size |
| Outline | 4:1 at 53% starting utilization, fixed | die 24,730 um2, 4.008:1; sized at 52.99% (r20), 57.48% today (r35) | die 12,994 um2, 4.05:1; sized at 53.14% (r18), 57.42% today (r36) | sign-off goals, floorplan check |
| `clk` against `cfg_clk` | within 10 ps at SS, TT and FF | 2.9, 1.5 and 0.9 ps (r35) | 16.1, 12.5 and 10.4 ps, `cfg_clk` early (r36), open | routed clock report |
| Power | estimate on the workload | 89.0 mW (r35) | 44.9 mW (r36) | sign-off power |
| SLVT share | at most 25% | 0.22% (r35) | 0.46% (r36) | `make vt-share` |
| Scan | eight chains, a lock-up latch at each crossing | 8 chains, 19 latches, tracer and shift pass (r35) | 8 chains, 10 latches, tracer and shift pass (r36) | own checks |

The utilization at the floorplan is over 53% on both levels because of the release queue of six records (run r21),
its drain registers (r32) and the settled release (r35), recorded RTL changes made after the freeze. The 53% sized each outline, and the
outlines stay fixed because their LEF views are the chip's contract. Nothing here meets 53% today.

## Releases

| Release | Commit | Runs | Verdict |
| --- | --- | --- | --- |
| 2.0 | 4e89a1a | r29 (`ace2`), r30 (`ace`), clean clones | both levels: SIGNOFF PASS (29 checks), release SIGNOFF PASS (30), every own check passes |
| 1.1.1 | 3f99c79 | r18 | `ace`: SIGNOFF PASS (29 checks), release SIGNOFF PASS (30), every own check passes |
| 1.1 | aea7ab7 | r16 | `ace`: SIGNOFF PASS, release SIGNOFF PASS; one own check failed, listed |
| 1.0 | b8707d9 | r10 | `ace`: SIGNOFF PASS, release SIGNOFF PASS, every own check passes |

The changes of each release, 2.0 among them, and the figures of releases 1.0 to 1.1.1 and of `ace2`'s first pass
are in `doc/history.md`. The run records are in `runs/`, with the run table in `runs/table.rst` and the stage times in
`runs/stage-times.rst`.

## Closed and open

Closed:

- RTL of both levels from one source, C reference model, bench, constraints for the `func` and `shift` modes, the
  flow from synthesis to GDS, ECO and hand-off views, and the sign-off configuration of each level.
- Releases 1.0 to 1.1.1 of `ace`, each signed off by a clean run, and release 2.0 of both levels from clean runs of
  one commit (r29, r30).
- The settled release of r35 to r37: head blocks of 16,384 and 65,536 bytes of 0xFF, 65,536 DNA bases and 65,536
  lowercase letters, each followed by random blocks, lose no cycle on either level (`tests/coded_rate`, r37). The
  sign-off bench runs the 16,384-byte case and fails on any cycle lost over the whole case.
- The port repairs of r32 to r34, each with a test that fails on the release 2.0 RTL and passes now: TKEEP = 0 TLAST
  beats cost no cycle (`tests/coded_rate`: 0 lost on every such case, 299 lost on `tlast_empty` before), a block
  accepted after the config reset takes effect uses order-0 (`tests/config_reset`), and the pending runs drain at up
  to eight bytes per cycle.
- Liberty views of the shift mode at SS, TT and FF (`ace_shift_<corner>.lib`) beside the func ones; a view session
  fails when a shift view lacks the scan arcs (r32: 17 scan pins, no arc missing at any corner).
- The loop report fails on any negative loop slack, and its self-test shows it failing at a 400 ps clock.
- The floorplan check holds each level to its frozen outline and prints the utilization as a figure.
- The ECO takes every new cell's pin access from a placed twin, so its router runs no pin access.
- Mutants: `ace2` 30 of 30 and 19 of 20 in control logic (r35), `ace` 30 of 30 and 18 of 20 (r36), both over the
  bars of 26 and 14.
- Own checks, each seen to fail on a bad input: floorplan and outline, chain tracer and shift simulation,
  four-state reset, Vt share, loop report, view slack, LEF coverage, pin slots, random-start runs, coded rate,
  queue model and records, mutant proof.

Open:

- One byte per cycle per lane, the listed miss above (`tb/pending`, `coded_rate`). The ACE encoder interface,
  section Throughput, gives the cases, and the specification, section Release queues, the queue they would need.
- `ace2`'s control mutant 101 survives (r35): a packer that spends an idle drain cycle after each record without a
  run. It changes only the cycle of beats on `m_axis` (1,518 to 2,874 beats moved on four rate cases in a copy with
  the change in all packers, r34), and no bench checks the cycle of each output beat against a model.
- `ace`'s control mutants 98 and 106 survive (r36), with no better test written. Mutant 98 writes every queue entry
  but the pushed one with the pushed record's ones bit in every cycle (lane 0, level 7); it shows only when a carry
  record with a run waits in the queue, which the sign-off bench does not reach there, and the case of
  `tests/queue_records` does not catch it on one lane. Mutant 106 changes the staging fill that a run past the end
  of its beat leaves (lane 0, level 3); it is neither caught nor proved.
- `ace2`'s short-block figure at the bench is 964 MB/s (r35) against 991 MB/s in r29; the goal of that figure is
  not set, and the cause was not traced.
- `ace`'s `cfg_clk` arrives 16.1, 12.5 and 10.4 ps before `clk` at SS, TT and FF on its extracted layout (r36), over
  the 10 ps asked at every corner. The clock tree stage overestimates the capacitance of long clock wires, and
  `cfg_clk`'s delay chain has more of them than `ace`'s `clk` tree (`runs/r24-cfg-clk-gap.rst`). Paths from
  `cfg_clk` to `clk` keep +5.6 ps of hold at FF (r36). A trial solving the balance on extracted clock RC cut the
  routed gap to 11.9 ps at SS only, and was not adopted (r31).
- `ace2`'s setup slack is +15.2 ps (r35) against +23.0 ps in r32, now on a level 6 coder path; it is met, and the
  cause was not traced beyond the new placement.
- On `ace`, random start 2 leaves every packer check true before the first reset, so the gating of those checks is
  exercised from start 1 only; the self-test requires one of the two starts to catch the ungated copy (r28).
- The ECO's router walks every routing window of the block in each iteration (60.4 min for `ace2`'s ECO stage at 10
  threads, r35).
- Timing and power through the register files rest on their typical-only Liberty and stated power, so they are
  estimates. The GDS has no layout for the register files; DRC and LVS take them as their LEF pins.

## Tools

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts, and the design is signed off only when, besides, no miss stands in `tb/pending`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, a C compiler, GNU make and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs `ace` on CPUs 0-6 and `ace2` on CPUs 7-14 side by side:
the bench, mutants and coverage of `ace`, the bench, coded rate, queue tests and mutant proof of `ace2`, and for each
the flow through global placement, early sign-off, the floorplan check and the self-tests. `.ci/run` on a clean clone of commit 5ffe84f passed in 33 min 16 s with an empty HOME, beside no other run; on commit 305f3f7 it took 23 min 55 s.

| Command | What it does |
| --- | --- |
| `make signoff`, `make ace2-signoff` | every stage to GDS, ECO and views, then `signoff run signoff/LEVEL.toml` beside the own checks; `THREADS` and `CPUS` pin the run, `SIGNOFF_FLAGS=--record` records the figures |
| `make own-checks` | the project's own checks on the final design |
| `make views` | GDS, LEF, Liberty of the func and shift modes at SS, TT and FF, netlist, SPEF and SDC per mode in `build/LEVEL/views/` |
| `make ace2-TARGET` | any target for `ace2` in `build/ace2/` |
| `make loops-routed` | worst setup slack of each decision loop at SS on the extracted layout; fails on a negative one |
| `make mutant-proof` | formal proof that the packer's surviving mutant cannot change an output |
| `make -C model test` | the C reference model's round-trip test |

`build/` holds every result and is never committed. The documents are `doc/spec.rst` (specification, floorplan,
clocking and budgets), `doc/interface.rst` (ports and registers), `doc/integration.rst` (placing either level in the
chip), `doc/design_review.rst` (review findings and their tests) and `doc/history.md`.
