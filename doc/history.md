# Release history

The releases of `ace` up to 1.1.1 and the first pass of `ace2`, as the project's README described them at the time.
Paths name the run records in `runs/`. The figures of release 2.0 are in the README; its changes are below.

## Release 2.0

Release 2.0 is commit 4e89a1a, built clean for both levels by runs r29 (`ace2`) and r30 (`ace`)
(`runs/r29-r30-release-2.0.rst`). Changes from 1.1.1, and why:

- The two-lane level `ace2` from the same RTL: the lane count is the define `ACE_LANES` (default 1), with its own
  flow configuration, outline, sign-off configuration, LEF view and pin table (`runs/r19-lane-define.rst`,
  `runs/r20-ace2-first-pass.rst`). The netlist of `ace` is unchanged by the define.
- The release queue holds six records instead of four (`runs/r21-release-queue.rst`). With four, a lane of `ace2`
  stalled on the workload and the coded rate missed 1,800 MB/s. The change adds cells inside the outlines fixed
  before it, so the utilization at the floorplan is now 56.09% (`ace`) and 56.23% (`ace2`).
- The floorplan check holds each level to its frozen outline and prints the utilization as a figure.
- The scan stage ranks lane 1's clock branches apart, so crossings between lanes get lock-up latches.
- The `cfg_clk` delay chain is built from BUFx12f hops along a row below the macros, solved for SS and FF together
  (`runs/r22-ace2-trial.rst`).
- The ECO adds a 13% slew margin, checks slew again on its own extraction, and repairs only with masters placed at
  least 20 times, so every new cell takes its pin access from a placed twin.
- A formal proof that the surviving packer mutant of `ace2` cannot change an output (`make mutant-proof`), and a
  test that kills its every-cycle variant (`tests/queue_records`).
- The self-test of the random-start runs uses `pending_stall` for the overfilling packer and asks one of two starts to
  catch the ungated copy (`runs/r28-random-init-selftest.rst`).
- `make signoff` gives the sign-off command two thirds of `THREADS` and the own checks the rest.

## Releases 1.0 to 1.1.1

| Release | Commit | Signed off by | Verdict |
| --- | --- | --- | --- |
| 1.1.1 | 3f99c79 | run r18 (`runs/r18-release-1.1.1.rst`): `make signoff SIGNOFF_FLAGS=--record` on a clean clone with an empty build folder, then `signoff run signoff/ace.toml --release` | SIGNOFF PASS (29 checks), release SIGNOFF PASS (30 checks, the record among them), every own check passes; `make signoff` exit status 0 |
| 1.1 | aea7ab7 | run r16 (`runs/r16-release-1.1.rst`): the same commands | SIGNOFF PASS (29 checks), release SIGNOFF PASS (30 checks); own checks: the chain tracer and floorplan check fail on one cause, listed in `signoff/pending` at that commit |
| 1.0 | b8707d9 | run r10 (`runs/r09-clean-rebuild.rst`): the same command on a clean clone | SIGNOFF PASS, release SIGNOFF PASS, every own check passes |

Changes from 1.1 to 1.1.1, and why:

- Lock-up latches beside their launching flop (`runs/r17-latch-placement.rst`). In 1.1 the scan stage placed each
  latch beside the first flop of the next clock branch. The clock tree builder then gave one latch a copy of the
  level 0 clock gate of its own, so that latch was not clocked from the gate of its launching flop, and the chain
  tracer and the floorplan check failed. The scan stage now places each latch at its launching flop. In run r18 the
  tree builder made no copy, and every own check passes. The RTL, constraints, pin map and LEF are those of 1.1.

Changes from 1.0 to 1.1, and why:

- Fixed pin map (`runs/r11-pin-map.rst`). The pin placer ordered each edge's bits for wire length and moved pins
  from build to build. Every signal pin now has a slot computed from its interface and bit index; the streams cross
  the north and south windows in bit order at a pitch of 10 M5 tracks, the west edge holds scan, the AXI4-Lite
  channels in channel order and the clock pair with its resets. The LEF view is committed as the contract with the
  chip (`views/ace.lef`), and sign-off fails when a build writes another.
- The LEF obstructions cover the whole die on M1 to M7 apart from the pins' own shapes; in 1.0 the east 2.16 um
  were open. `scripts/check_lef.py` reads the LEF back.
- Hold without the port driver (`runs/r14-hold-without-driver.rst`). The timing views of 1.0 showed -2.5 ps of hold
  at FF without the clock ports' driving cell. The view sessions now read the wires before the constraints, both
  clock ports drive the same BUFx12f port buffer, and the flow repairs hold without any driver.
- Scan chains in clock branch order with a lock-up latch at each crossing between gate branches
  (`runs/r12-scan-branches.rst`). In 1.0 the chains changed branch 256 times with one latch, and the clock tree
  stage needed 888 hold buffers.
- The packer's assertion holds only once the core reset has been seen, and the bench starts two runs from random
  register values (`runs/r13-random-init.rst`). In 1.0 the assertion fired at the first clock edge before reset. The
  synthesized netlist is unchanged.

## Targets and results of releases 1.0 to 1.1.1

Figures of release 1.1.1 come from run r18 on commit 3f99c79 (`runs/r18-release-1.1.1.rst`); the 1.1 column is run
r16 on commit aea7ab7 (`runs/r16-release-1.1.rst`) and the 1.0 column run r10 on commit b8707d9
(`runs/r09-clean-rebuild.rst`). Run r18 ran `make signoff SIGNOFF_FLAGS=--record` on a clean clone with an empty
build folder and an empty HOME at 8 threads, from synthesis through the ECO stage, GDS and views to sign-off and the
project's own checks, in 2 h 46 min 23 s, and ended with exit status 0. `signoff run signoff/ace.toml` gives
SIGNOFF PASS (29 checks passed, none failed), `signoff run signoff/ace.toml --release` SIGNOFF PASS (30 checks, the
record among them), and every own check passes. Run r16 gave the same verdicts with one own-check miss, and run r10
the same verdicts with every own check passing.

| Target | Specification | 1.1.1, run r18 | 1.1, run r16 | 1.0, run r10 | Source |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +32.8 ps at SS; +237.7 ps at TT; shift mode +1,598 ps | +37.2 ps at SS; +238.2 ps at TT; shift +1,611 ps | +13.5 ps at SS; +187.8 ps at TT; shift +1,599 ps | sign-off slack |
| Hold | non-negative at SS, TT and FF, 8 ps uncertainty | +5.1 ps at FF, +11.1 ps at TT, +22.6 ps at SS, both modes; without the port driver +5.0, +11.1 and +22.6 ps | +4.9 ps at FF, +11.3 ps at TT, +18.0 ps at SS; without the driver +4.5, +11.3 and +17.5 ps | +4.3 ps at FF, +8.3 ps at TT, +13.4 ps at SS; without the driver -2.5 ps at FF | sign-off slack; view sessions |
| Decision loops | non-negative setup slack at SS, no exception | +0.036 ns (level 5) to +0.240 ns (level 0), all eight | +0.043 ns to +0.243 ns | +0.041 ns to +0.256 ns | `make loops-routed` |
| Throughput | one byte per cycle on the built lane, at least 900 MB/s | 901 MB/s with one lane | 901 MB/s | 901 MB/s; 1,803 MB/s with two lanes | bench workload; `tests/lanes2/run.sh` (1.0 only) |
| Size | about 50,000 placed cells (synthesis at most 75,000) | 41,665 placed, 40,843 at synthesis, `LANES` = 1 | 41,695 placed, 40,843 at synthesis | 41,977 placed, 40,843 at synthesis | sign-off |
| Outline | 4:1 at 53% starting utilization; die at most 12,994 um2 | die 222.804 x 58.320 um (12,994 um2), core 4.05:1, 53.14% at the floorplan | the same | the same | sign-off goals, `check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 0.36% | 0.35% | 0.35% | `make vt-share` |
| Layers | signals on M1 to M7, nothing on M8 or M9 | wires on M2 to M7 only | the same | the same | sign-off routing |
| Static IR drop | at most 3% per rail | 2.65% (18.5 mV) at 43.7 mW | 2.65% (18.5 mV) at 43.8 mW | 2.64% (18.5 mV) at 43.9 mW | sign-off ir |
| DRC and LVS | clean | 0 violations in the 36 of 138 windows that sign-off's deck ran on (its sample), markers only in the 14 rules a stock block breaks too; LVS clean (metal and vias traced to cell pins, the register files as black boxes) | the same | the same | sign-off drc, lvs |
| Clock slew | at most 60 ps at TT | 30.0 ps (at a lock-up latch) | 51.9 ps | 37.0 ps | sign-off clocks |
| Signal slew and load | Liberty's limits | met, worst 303.1 ps at FF (294.4 ps at SS) against 320 ps | met, worst 286.2 ps at SS | met, worst 318.9 ps | sign-off electrical |
| Bench | every run passes, RTL and netlists | 12 of 12 on RTL; gatesim 24 of 24; 24 of 24 from random start values | the same | 12 of 12; gatesim 24 of 24 | sign-off bench, gatesim; `make random-init` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | the same | the same | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% | the same | the same | sign-off coverage |
| Scan | eight chains, shift at 100 MHz | 8 chains of 693 and 692 flops, 10 lock-up latches; the chain tracer and the shift simulation pass all 8 chains | the same chains; the chain tracer failed chain 0 | 8 chains, 1 lock-up latch, 17 of 17 passed | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output after reset | RTL 17 passed; final netlist 17 passed | the same | the same | `make xprop`, `scripts/xprop.sh` |
| Pins | fixed positions | every signal pin at a scripted slot; the built LEF equals the committed `views/ace.lef` | the same | placed by the pin placer, moving between builds | sign-off rebuilt |

## First pass of `ace2` (run r20)

`ace2` is the block the chip needs for 14.4 GB/s with eight engines: the same RTL with `ACE_LANES` = 2, its own
design description (`designs/ace2.json`), flow configuration (`flow/ace2.mk`), sign-off configuration
(`signoff/ace2.toml` with the locked `signoff/ace2.limits.toml`), build folder (`build/ace2`) and targets
(`make ace2-TARGET` for any target, e.g. `make ace2-signoff`). Its outline was fixed at its first floorplan: core
304.074 x 75.870 um (281 rows, 4.008:1, 53% starting utilization), die 308.394 x 80.190 um (24,730 um2), high enough
for the chip's `VSS` straps at y = 0 and 80 um to feed it. Run r20 (`runs/r20-ace2-first-pass.rst`) took it once
from synthesis to GDS, views and `signoff run signoff/ace2.toml`; it is not signed off, and every miss stands in
`tb/pending`. Its routed layout was drawn as `doc/ace2_route.png`, which now shows run r26,
and the drop map of its estimate before routing `doc/ace2_drop.png`.

Figures of run r20 (flow scripts of commits e282953 to 3e541fb; `signoff run signoff/ace2.toml --record`, 29 min 31 s at
10 processes, with the own checks beside it):

| Target | Specification | `ace2`, run r20 | Source |
| --- | --- | --- | --- |
| Verdict | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, electrical fails (11 pins over the slew limit); with `tb/pending` the verdict is OPEN | sign-off |
| Core clock, setup | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +20.4 ps at SS, +179.2 ps at TT, +244.5 ps at FF; shift +1,567 ps | sign-off slack |
| Hold | non-negative at SS, TT and FF | +21.2 ps at SS, +10.5 ps at TT, +4.9 ps at FF, both modes | sign-off slack |
| Placement timing | within 56 ps of the period at SS | +31.8 ps at detailed placement | flow |
| Decision loops | non-negative setup slack at SS, all sixteen coders | +0.038 ns (lane 0 level 6) to +0.265 ns (lane 0 level 0), all sixteen; +0.086 ns worst at placement | `make ace2-loops-routed` |
| CTRL to order sample | one core period, no stage of its own | +651.1 ps at placement; within the routed setup slack (+20.4 ps worst of all paths) | `make ace2-order-path`, sign-off |
| Throughput | at least 1,800 MB/s, no block-change loss | 1,803 MB/s at the bench, 0 cycles lost; 1,799.8 MB/s counted at the coders (open) | sign-off goals, `tests/coded_rate/run.sh` |
| Size | 84,000 placed cells (synthesis at most 126,000) | 79,647 at synthesis, 80,550 placed (74,769 logic cells, buffers and ties aside) | sign-off size, placement |
| Outline | 4:1 at 53% starting utilization | die 308.394 x 80.190 um (24,730 um2), core 4.008:1, 52.99% at the floorplan | sign-off, `check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 0.33% (266 of 80,550 cells) | `make vt-share` |
| Static IR drop | at most 3% per rail | 1.96% (13.8 mV) on VSS, 1.74% (12.2 mV) on VDD at 86.3 mW; estimate before routing 15.3 mV | sign-off ir, `make ace2-drop-map` |
| Clock slew and ports | 60 ps at TT; port registers within 5% | 26.6 ps; port skew 25.8 ps (`clk`), 2.2 ps (`cfg_clk`) | sign-off clocks |
| `clk` against `cfg_clk` | balanced on the extracted layout | mean arrival 325.1 and 354.9 ps at SS (29.8 ps apart; 13.0 ps at TT, 1.3 ps at FF); 0.3 ps apart at the clock tree stage (open) | sign-off clocks |
| Signal slew | Liberty's limits | 11 pins over 320 ps at SS, worst 323.5 ps (open) | sign-off electrical |
| DRC and LVS | clean | 0 violations in sign-off's sample, markers only in rules a stock block breaks too; LVS clean | sign-off drc, lvs |
| Bench, gates, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | 12 of 12 runs; gatesim 24 of 24; 30 of 30 and 19 of 20; 100% and 100% | sign-off |
| Scan | eight chains, a lock-up latch at each crossing | 8 chains of 1,331 and 1,332 flops; shift simulation passes all 8; the chain tracer fails 5 chains, with 21 crossings between the lanes' gates without a latch (open, scan stage fixed) | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | RTL 17 passed, final netlist 17 passed | `scripts/xprop.sh` |
| Pins and LEF | fixed slots, committed LEF | built LEF equals `views/ace2.lef` | sign-off rebuilt |

Open for `ace2`, each also in `tb/pending` where a check fails:

- Signal slew: 11 pins in lane 1's level 2 staging exceed 320 ps at SS by up to 3.5 ps on the extracted layout. The
  ECO stage's own extraction showed no miss, so a second ECO round on the routed database is the next step.
- Scan: in run r20 the scan stage ranked both lanes' gates of one level alike, so 21 chain crossings between them have
  no lock-up latch and the chain tracer fails chains 0, 1, 2, 4 and 5. The scan stage now ranks lane 1 apart; on
  r20's placement it leaves no crossing without a latch (19 latches) and was taken through the clock tree stage
  (983 hold buffers, setup +20.6 ps, hold +4.4 ps), but not through routing.
- Coded rate: 1,799.8 MB/s at the coders against 1,800, from three stall cycles of lane 0's level 1 release queue.
- `clk` and `cfg_clk` are 29.8 ps apart at SS on the extracted layout, where the clock tree stage matched them to
  0.3 ps on estimated wires; hold passes with it.
- Stage times: a clean `make ace2-signoff` at one pinned thread count was not run. Run r20's stages add up to
  3 h 20 min to the views with synthesis to placement at 8 threads and the rest at 12, and 4 h 11 min with the own
  checks run beside sign-off. In sequence, as `make ace2-signoff` runs them, they add up to 4 h 41 min, over the
  4 h 30 min allowed (`runs/stage-times.rst`).
- Timing and power through the register files rest on their typical-only Liberty and the stated macro power, so those
  figures are estimates, as for `ace`.

## RTL freeze

The RTL is frozen, with the outline it gave at 53% starting utilization. The floorplan script sets this outline as
a constant.

| Item | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| die | 222.804 | 58.320 | 12,994 |
| core | 218.484 | 54.000 | 11,798 |

From here an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. One was made
since the freeze: the default of `LANES` is the define `ACE_LANES`, itself 1 by default, because the locked bench
instantiates the top without a parameter override (`runs/r19-lane-define.rst`). The synthesized netlist of `ace`
equals that of release 1.1.1 but for 18 source-line attributes, and its floorplan, grid and global placement equal
run r18's byte for byte.

## CI times before release 2.0

`.ci/run` on a clean clone of commit 3e541fb with an empty HOME passed in 30 min 41 s, with the own checks of run r20
on CPUs 10-14 for its first 24 minutes; on commit 03ff5e1 it passed in 56 min 33 s at the lowest priority beside the
12-thread detailed route of run r20. Before `ace2` joined CI, `.ci/run` on a clean clone of commit 8be3a7c with an
empty HOME took 15 min 15 s at 8 threads, alone, and passed. `make ci` on a clean clone of commit 3f99c79 took 15 min 47 s at 6
threads and passed, while run r18 shared the machine; `.ci/run` on commit d9986f2 took 7 min 48 s at 6 threads beside
run r17, and on commit 585fe29 19 min 12 s at 8 threads, alone.
