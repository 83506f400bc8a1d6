# wasat-ace

`ace` is an adaptive binary arithmetic encoder for a compression offload chip, implemented on ASAP7 for 900 MHz at
the SS corner (0.63 V, 100 C). A lane takes one byte per cycle from a 64-bit AXI4-Stream input, codes it as eight
binary decisions, one per level of the byte tree, and sends each level's coded bytes as its own substream on a 64-bit
AXI4-Stream output. Levels 0 to 3 keep their 12-bit probabilities in flops and levels 4 to 7 in four register-file
macros. The context order (order-0, or the previous byte's top two bits) is set per lane over AXI4-Lite. The block is
built with one lane (`LANES` = 1); two lanes remain a legal build.

![routed layout](doc/route.png)

The picture is the routed design of run r10 (`runs/r09-clean-rebuild.rst`), drawn by `flow/picture.py` with
the cells coloured by unit in the order of the data flow: input stage (brown) under the stream input pins, feed and
lane control (gold), level 0-3 coders (blue), level 4-7 coders (cyan) beside their register files (dark grey), the
eight packers (green) and staging buffers (light green), the lane merge (red), the output merge (orange) over the
stream output pins, configuration registers and reset synchronizers (purple) at the west edge, clock tree (black)
and fill (pale grey).

## Targets and results

Figures come from run r10 (`runs/r09-clean-rebuild.rst`): `make signoff SIGNOFF_FLAGS=--record` on a clean clone
of commit b8707d9 with an empty build folder, from synthesis through the ECO stage, GDS and views to sign-off and the
project's own checks, in one run of 2 h 22 min at 8 threads that ended with exit status 0. `signoff run
signoff/ace.toml` gives SIGNOFF PASS (28 checks passed, none failed), `signoff run --release` on the same build gives
SIGNOFF PASS with 29, and every one of the project's own checks passes. All eight decision loops close with positive
slack. Run r9, the same command on commit 3df7c8c, built a byte-identical final DEF and netlist with the same sign-off
figures; there only the floorplan check's chain trace failed, because it did not yet pass the new scan output gates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +13.5 ps at SS; +187.8 ps at TT; shift mode +1,599 ps | r10, sign-off slack |
| Hold | non-negative at SS, TT and FF, 8 ps uncertainty | +4.3 ps at FF, +8.3 ps at TT, +13.4 ps at SS, both modes | r10, sign-off slack |
| Decision loops | non-negative setup slack at SS, no exception | +0.041 ns (level 5) to +0.256 ns (level 0), all eight | r10, `make loops-routed` |
| Throughput | one byte per cycle on the built lane, at least 900 MB/s | 901 MB/s with one lane; 1,803 MB/s with two lanes | r10, bench workload; `tests/lanes2/run.sh` |
| Size | about 50,000 placed cells (synthesis at most 75,000) | 41,977 placed, 40,843 at synthesis, `LANES` = 1 | r10, sign-off |
| Outline | 4:1 at 53% starting utilization; die at most 12,994 um2 | die 222.804 x 58.320 um (12,994 um2), core 4.05:1, 53.14% at the floorplan | r10, sign-off goals, `check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 0.35% | r10, `make vt-share` |
| Layers | signals on M1 to M7, nothing on M8 or M9 | wires on M2 to M7 only | r10, sign-off routing |
| Static IR drop | at most 3% per rail | 2.64% (18.5 mV) at 43.9 mW | r10, sign-off ir |
| DRC and LVS | clean | 0 violations in the 36 of 138 windows that sign-off's deck ran on (its sample), markers only in the 14 rules a stock block breaks too; LVS clean (metal and vias traced to cell pins, the register files as black boxes) | r10, sign-off drc, lvs |
| Clock slew | at most 60 ps at TT | 37.0 ps | r10, sign-off clocks |
| Signal slew and load | Liberty's limits | met, worst 318.9 ps at SS against 320 ps | r10, sign-off electrical |
| Bench | every run passes, RTL and netlists | 12 of 12 on RTL; gatesim 24 of 24 | r10, sign-off bench, gatesim |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | r10, sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% | r10, sign-off coverage |
| Scan | eight chains, shift at 100 MHz | 8 chains of 693 and 692 flops, 17 passed, 0 failed | r10, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output after reset | RTL 17 passed; final netlist 17 passed, 0 failed | r10, `make xprop`, `scripts/xprop.sh` |

## RTL freeze

The RTL is frozen, with the outline it gave at 53% starting utilization. The floorplan script sets this outline as
a constant.

| Item | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| die | 222.804 | 58.320 | 12,994 |
| core | 218.484 | 54.000 | 11,798 |

From here an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. None was
made since the freeze.

## Closed and open

Closed:

- Specification, interface specification, integration notes and design review table (`doc/`).
- C reference model with its round-trip test (`make -C model test`).
- RTL of the whole block at full size, with `LANES` = 1 as built, and the self-checking bench against the model. The
  bench catches every drawn mutant.
- Constraints for the `func` and `shift` modes, the sign-off configuration, and the flow from synthesis to GDS, ECO
  and hand-off views, with `make signoff` run end to end from a clean clone of one commit (runs r9 and r10).
- `signoff run` gives SIGNOFF PASS on run r10, and `signoff run --release` too, and every own check passes. Setup, hold, clock slew and the `rtl`
  check, which failed in r3, pass, and so does the signal slew that r5 missed.
- `scan_out` is 0 whenever `scan_en` is low: each chain end passes an AND gate with `scan_en`, so the four-state
  reset simulation of the final netlist finds every output known after reset.
- Own checks, each seen to fail on a bad input: floorplan and scan targets, outline, four-state reset simulation, Vt
  share, scan shift simulation, loop report (a renamed loop and a multicycle loop).

Open:

- The flow repeats at a fixed thread count as far as it was tried: r9 and r10, at 8 threads, gave the same final DEF,
  netlist and sign-off figures; other thread counts were not tried.
- Scan chains cross between gated clk branches without lock-up latches; only the cfg_clk to clk change has one.
  Hold repair with the scan enable left free covers these crossings, and sign-off hold passes in shift mode.
- Paths and power through the register files rest on their typical-only Liberty and the stated macro power, so those
  figures are estimates.
- An RTL assertion in the packer (`count_next <= DEPTH`) was seen to fire at the first clock edge, before reset,
  when the bench started from random register values (`+verilator+rand+reset+2`, seeds 1 and 2); the sign-off runs
  start from zeros or ones and do not show it.
- The LEF view obstructs the core on M1 to M7 and leaves the 2.16 um margin at the east edge open (read on the
  views of run r3).

## Tools

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, a C compiler, GNU make and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. `.ci/run` on a clean clone of commit 585fe29 with an empty HOME
took 19 min 12 s at 8 threads and passed, alone on the machine; `make ci` on commit 3df7c8c took 17 min 3 s at 4
threads while run r9 shared the machine.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, coverage, C model test, flow through global placement, early sign-off, floorplan, four-state and self-tests |
| `make place` | synthesis through detailed placement into `build/ace/` |
| `make signoff` | every stage to GDS, ECO and views, then `signoff run signoff/ace.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make views` | the hand-off views in `build/ace/views/` (GDS in `build/ace/final.gds`, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode) and the C model |
| `make loops-routed` | the worst setup slack of each decision loop at SS on the extracted layout |
| `make -C model test` | the C reference model's round-trip test |
| `tests/lanes1/run.sh`, `tests/lanes2/run.sh` | the bench on one-lane and two-lane builds outside sign-off |

`build/` holds every result and is never committed. The documents are `doc/spec.rst` (the specification, with the
floorplan, clocking and derived budgets), `doc/interface.rst` (ports and registers), `doc/integration.rst` (notes
for placing the block in the chip), `doc/design_review.rst` (review findings and the tests that cover them) and
`runs/` (run table and records).
