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

The routed `ace2` of run r20, cells coloured by unit along the data flow (input stage brown, lane control gold,
level 0-3 coders blue, level 4-7 coders cyan beside their register files, packers green, merges red and orange,
configuration purple, clock tree black).

## State at this commit

STATE_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

## Releases

| Release | Commit | Runs | Verdict |
| --- | --- | --- | --- |
RELEASES_PLACEHOLDER
| 1.1.1 | 3f99c79 | r18 | `ace`: SIGNOFF PASS (29 checks), release SIGNOFF PASS (30), every own check passes |
| 1.1 | aea7ab7 | r16 | `ace`: SIGNOFF PASS, release SIGNOFF PASS; one own check failed, listed |
| 1.0 | b8707d9 | r10 | `ace`: SIGNOFF PASS, release SIGNOFF PASS, every own check passes |

The changes of each release and the figures of releases 1.0 to 1.1.1 and of `ace2`'s first pass are in
`doc/history.md`. The run records are in `runs/`, with the run table in `runs/table.rst` and the stage times in
`runs/stage-times.rst`.

## Closed and open

CLOSED_PLACEHOLDER

## Tools

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, a C compiler, GNU make and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs `ace` on CPUs 0-6 and `ace2` on CPUs 7-14 side by side:
the bench, mutants and coverage of `ace`, the bench, coded rate, queue tests and mutant proof of `ace2`, and for each
the flow through global placement, early sign-off, the floorplan check and the self-tests. CI_PLACEHOLDER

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
