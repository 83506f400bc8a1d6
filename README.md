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

The routed `ace2` of release 2.0 (run r29, commit 4e89a1a, after the ECO; the same picture as run r26), drawn by `flow/picture.py` with the cells coloured by unit along the data flow (input stage brown, lane control gold,
level 0-3 coders blue, level 4-7 coders cyan beside their register files, packers green, merges red and orange,
configuration purple, clock tree black).

## State at this commit

Release 2.0 is `ace2` and `ace` signed off from one commit, 4e89a1a. Runs r29 (`ace2`) and r30 (`ace`) built both
levels from clean clones with empty build folders (`runs/r29-r30-release-2.0.rst`): `make ace2-signoff` and `make
signoff` with `SIGNOFF_FLAGS=--record` exited 0 with SIGNOFF PASS (29 checks) and every own check passing, and
`signoff run --release` gave SIGNOFF PASS (30 checks) on each. `tb/pending` is empty. Commits after 4e89a1a change
documents and run records, and one test script: the mutant proof now runs `sby` outside make's jobserver, because
under `make ci`'s `-j2` its self-test waited for a slot until its time-out (commit b8f60ce). The release runs ran it
outside any jobserver, where it passed.

## Targets and results

Each figure names its run: r29 (`ace2`) and r30 (`ace`) are the release runs of commit 4e89a1a.

| Target | Specification | `ace2` | `ace` | Source |
| --- | --- | --- | --- | --- |
| Verdict | SIGNOFF PASS, release PASS | SIGNOFF PASS, 29 checks; release SIGNOFF PASS, 30 checks (r29) | SIGNOFF PASS, 29 checks; release SIGNOFF PASS, 30 checks (r30) | sign-off |
| Setup | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +23.5 ps (r29) | +36.5 ps (r30) | sign-off slack |
| Hold | non-negative at SS, TT and FF | +4.3 ps at FF (r29) | +4.9 ps at FF (r30) | sign-off slack |
| Decision loops | non-negative at SS, every coder | 16 of 16, worst +0.046 ns (r29) | 8 of 8, worst +0.061 ns (r30) | `make loops-routed` |
| Throughput | 1,800 MB/s (`ace2`), 900 MB/s (`ace`); no block-change loss | 1,803 MB/s at the bench, 1,800.1 MB/s at the coders, 0 cycles lost (r29) | 901 MB/s, 0 cycles lost (r30) | sign-off goals, `tests/coded_rate` |
| Size | 84,000 (`ace2`) and 50,000 (`ace`) placed cells | 85,465 at synthesis, 85,664 placed, 2.0% over the estimate (r29) | 43,555 at synthesis, 44,101 placed (r30) | sign-off size |
| Outline | 4:1 at 53% starting utilization, fixed | die 24,730 um2, 4.008:1; sized at 52.99% (r20), 56.23% today (r29) | die 12,994 um2, 4.05:1; sized at 53.14% (r18), 56.09% today (r30) | sign-off goals, floorplan check |
| `clk` against `cfg_clk` | within 10 ps at SS, TT and FF | 3.5, 2.7 and 2.1 ps (r29) | 18.5, 14.6 and 12.7 ps, `cfg_clk` early (r30), open | routed clock report |
| Power | estimate on the workload | 88.3 mW (r29) | 44.6 mW (r30) | sign-off power |
| SLVT share | at most 25% | 0.23% (r29) | 0.29% (r30) | `make vt-share` |
| Scan | eight chains, a lock-up latch at each crossing | 8 chains, 19 latches, tracer and shift pass (r29) | 8 chains, 10 latches, tracer and shift pass (r30) | own checks |

The utilization at the floorplan is over 53% on both levels because of the release queue of six records (run r21),
a recorded RTL change made after the freeze for the coded rate. The 53% sized each outline, and the outlines stay
fixed because their LEF views are the chip's contract. Nothing here meets 53% today.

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
  one commit (r29, r30), with the views of `ace2` (the view slack passes at SS, TT and FF) and its integration notes.
- A clean `ace2` run with its release bars took 2 h 43 min at 11 threads (r29), inside the 4 h 30 min asked.
- The floorplan check holds each level to its frozen outline and prints the utilization as a figure.
- The surviving control mutant of `ace2` (run r20) is proved unable to change an output (`make mutant-proof`).
- The ECO takes every new cell's pin access from a placed twin, so its router runs no pin access (r29, r30).
- Own checks, each seen to fail on a bad input: floorplan and outline, chain tracer and shift simulation,
  four-state reset, Vt share, loop report, view slack, LEF coverage, pin slots, random-start runs, coded rate,
  queue model and records, mutant proof.

Open:

- On `ace`, random start 2 leaves every packer check true before the first reset, so the gating of those checks is
  exercised from start 1 only; the self-test requires one of the two starts to catch the ungated copy (r28).
- `ace`'s `cfg_clk` arrives 12.7 to 18.5 ps before `clk` on its extracted layout (r30), over the 10 ps asked. The
  clock tree stage overestimates the capacitance of long clock wires, and `cfg_clk`'s delay chain has more of them
  than `ace`'s `clk` tree (`runs/r24-cfg-clk-gap.rst`). Hold between the clocks keeps +18.4 ps at FF (r30). A trial
  solving the balance on extracted clock RC cut the routed gap to 11.9 ps at SS only, and was not adopted (r31).
- The ECO's router walks every routing window of the block in each iteration, so it takes 18.7 min on `ace2` at 11
  threads for 110 new cells (r29).
- Timing and power through the register files rest on their typical-only Liberty and stated power, so they are
  estimates. The GDS has no layout for the register files; DRC and LVS take them as their LEF pins.

## Tools

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, a C compiler, GNU make and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs `ace` on CPUs 0-6 and `ace2` on CPUs 7-14 side by side:
the bench, mutants and coverage of `ace`, the bench, coded rate, queue tests and mutant proof of `ace2`, and for each
the flow through global placement, early sign-off, the floorplan check and the self-tests. `.ci/run` on a clean clone of commit 305f3f7 passed in 23 min 55 s with an empty HOME, beside no other run (later commits change only documents and run records).

| Command | What it does |
| --- | --- |
| `make signoff`, `make ace2-signoff` | every stage to GDS, ECO and views, then `signoff run signoff/LEVEL.toml` beside the own checks; `THREADS` and `CPUS` pin the run, `SIGNOFF_FLAGS=--record` records the figures |
| `make own-checks` | the project's own checks on the final design |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode in `build/LEVEL/views/` |
| `make ace2-TARGET` | any target for `ace2` in `build/ace2/` |
| `make loops-routed` | worst setup slack of each decision loop at SS on the extracted layout |
| `make mutant-proof` | formal proof that the packer's surviving mutant cannot change an output |
| `make -C model test` | the C reference model's round-trip test |

`build/` holds every result and is never committed. The documents are `doc/spec.rst` (specification, floorplan,
clocking and budgets), `doc/interface.rst` (ports and registers), `doc/integration.rst` (placing either level in the
chip), `doc/design_review.rst` (review findings and their tests) and `doc/history.md`.
