# nvme_tx_digest: NVMe/TCP transmit digest engine

`nvme_tx_digest` fills in the header and data digests (CRC32C) of NVMe/TCP
PDUs on the transmit path of one 400 Gb/s port of a storage NIC. The host
driver builds each PDU with its digest fields reserved, the DMA engine
streams the TCP segments in as 512-bit AXI4-Stream beats with the queue,
sequence number and replay flag on a sideband, and the engine writes each
digest into its reserved bytes before the beats go on to the TCP checksum
block. It keeps the framing state of 1,024 queues in twelve 256x64 SRAMs, so
PDUs can be cut into segments anywhere and segments of different queues can
interleave. A node on the chip's register ring loads queue context and reads
error counters on its own clock. The block is one flat level on ASAP7 at
1.0 GHz, and the NIC carries two instances.

The current releases are **1.5**, the one-lane block, and **2.1**, the
block with two CRC fold lanes, which moves a beat that ends two digests and
leaves a data region open in one cycle, as the specification's cost rule
gives for two lanes. Both mend a fault of releases 1.4 and 2.0, which wrote
a header digest over the header's own bytes when a header with HLEN below
24 was cut before its byte 7, and both are laid out anew from their own
synthesis.

<img src="doc/pictures/two_lane_routed_cells.png" width="300" alt="Routed block of release 2.1: six macros along the north edge and six along the south edge, in pairs facing their pin channels, with the standard cells in the band between them">

The picture shows the routed block of release 2.1, with the macro pairs
along the north and south edges and the datapath between them.

## Targets and results

Releases 1.5 and 2.1 are **signed off** by run release-2.1, `make signoff
SIGNOFF_ARGS=--release` and `make release-defs-check` on a clean checkout of
commit 2d58e3e with an empty build folder and HOME (run record
header-length): SIGNOFF PASS with 30 checks passed at both levels, goals
and recorded figures within their bars, own checks and floorplan checks
passed, the four routed DEFs as signed off, in 45 minutes. The commits after
2d58e3e change documents, run records and the name of release 1.5's
hand-off self-test gate. Figures resting on the macro's typical-only Liberty are
estimates.

| target | required | release 2.1 | release 1.5 | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +29.7 ps | +28.3 ps | met |
| hold, 8 ps uncertainty | met at every corner, FF included | +10.0 ps (FF, func and shift) | +11.9 ps | met |
| ring clock | 200 MHz, asynchronous to the main clock | every crossing synchronized or held, raw resets at their synchronizers only | the same | met |
| scan shift | 100 MHz | setup slack +6.33 ns | +6.16 ns | met |
| port budgets | 400 ps input stream, 500 ps output stream, 2.2 ns ring | met, port registers within 22.2 ps of the mean clock arrival at SS (bar 50 ps) | within 9.1 ps | met |
| latency, beat in to beat out | at most 10 cycles, as the pre-release reference model | 10 cycles, as the model | 10 cycles | met |
| throughput, segments of two beats or more | one beat per cycle, as the reference model | 100%, as the model | 100% | met |
| throughput at small PDUs | one beat per cycle with at most two digest ends in a beat | 100% on beats that end two digests with a region open (`charged_rate_pct`, goal 100), as the model | 50% (one lane, as the cost rule gives) | met at two lanes |
| placed cells | about 50,000 (estimate), at most 100,000 | 94,463 (synthesized 85,439) | 84,574 (76,362) | within the limit, over the estimate (plan, section *Two-lane derivative*) |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | the same | met |
| SLVT share | at most 35% of cells | 4.39% | 2.54% | met |
| utilization at the start | 56% of the core less macros and halos | 57.6% after placement | 57.7% | met |
| outline | 1.25 times as tall as wide, fixed at RTL freeze | core 162.270 x 203.040 um (1.251), die 34,544.1 um² (goal at most 34,545) | core 156.654 x 196.020 um, die 160.974 x 200.340 um | met |
| edges | input stream west, output stream east, ring south | as required | as required | met |
| layers | signals on M1 to M7, power on M8 and M9 | as required | as required | met |
| static IR drop | at most 3% on each rail | 0.47% (3.31 mV) VDD at 111.67 mW | 0.51% (3.57 mV) at 109.19 mW | met |
| DRC | no class of error beyond a stock block's | 0 violations on the 72 of 357 windows drawn | the same | met on the windows drawn |
| LVS | clean | clean, metal traced to the cell pins | the same | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 | 27 of 30 and 18 of 20 | met |
| coverage | 90% of lines and of branches | 99.3% of lines, 98.3% of branches | the same | met |
| recovery goals | set from each routed block before its recovery (run record header-length) | 111.67 mW (at most 111.9), 94,463 cells (at most 96,485), 2,049 hold cells removed, 0 moved | 109.19 mW (at most 109.3), 84,574 cells (at most 85,957), 1,470 removed, 0 moved | met |

## State

Closed:
- The fault of releases 1.4 and 2.0 for headers with HLEN below 24: the locator ends a header region only with HLEN of at least 24, and the bench run `short_headers` fails on releases 1.4 and 2.0 and passes on 1.5 and 2.1 (`make header-length-bench-before-after`, on a clean checkout of 017c6cc, run record header-length).
- Releases 1.5 and 2.1 signed off by run release-2.1 at commit 2d58e3e, after record runs in the working build, with their own checks (scan shift through all 16 chains, four-state reset, SLVT share, port register arrivals) and floorplan checks passed, and their routed DEFs as signed off (`make release-defs-check`).
- Hand-off views of both releases, built by `make header-length-handoff` and `make two-lane-handoff` and read back by the matching `-check` targets, with the supply pins open in the abstracts; the rebank and integration notes of both.
- The list of open items that the sign-off command reads, which is empty.

Open, none failing a sign-off check (release history, section *Open points of releases 1.5 and 2.1*):
- The mutant check counts survivors 14, 21, 30, 90 and 108 of release 1.5 and 14, 30, 90 and 108 of release 2.1. Survivors 14, 30 and 108 are proved and checked on both releases and survivor 21 fails the wrappers' unit test, but those checks cannot join the sign-off's bench. Survivor 90 fails the four-state reset check on both releases (run by hand on a patched copy, run record header-length).
- 94,463 and 84,574 placed cells against the requirements' estimate of about 50,000.
- DRC draws 72 of 357 windows; the `rtl` check rests the fold lanes' `fold_high` compare points on random cycles.
- Row E5 is reached only near `clk` 5.0 ns, and rows E2 and F1 only in the ring node's unit testbench; release 1.x's benches still pulse `ring_rst_n` for one cycle in places (row F5).
- No chip top was built, so a chip strap landing on the opened supply pins is untried.
- The hand-off constraints check compares only whole-block worst slacks, so on release 2.1 its self-test `budget_changed` is not seen (listed miss of `make two-lane-handoff-check-selftest`; its other nine cases, and all ten on release 1.5, fail as they must).
- The simulator notes, on the two-lane testbench only, that the ring side's block at the falling edge of `ring_clk` writes by blocking assignment what logic reads at the same edge. The six ring bench runs of release 2.1 gave the same logs with and without the simulator's option that holds such nets (by hand at 017c6cc), and the testbench is unchanged.
- Releases 1.0 to 1.4 and 2.0 are built and signed off at commit 5e4c8ef; their ECO stages stay in this tree outside the default sign-off and CI.

## Use

The test command, which CI runs from a clean checkout, is `make ci`. It runs
the sign-off command's lock, design, testbench, mutant and coverage checks
on releases 1.5 and 2.1, the lock, design and testbench checks on release
1.0, the unit tests, the flow through placement of both blocks, their placed
netlists' equivalence with the RTL, the sign-off command's early checks and
the floorplan check, in three groups side by side. On a clean checkout of
3f56d58 with an empty HOME it passed all twelve steps in 435 s.

| command | what it does |
|---|---|
| `make signoff SIGNOFF_ARGS=--release`, `make release-defs-check` | both released levels from synthesis to sign-off, and their routed DEFs against the signed-off ones |
| `make header-length-layout`, `make signoff-header-length` | release 1.5 to GDS with its power recovery, and its sign-off with the own checks and the floorplan check |
| `make two-lane-layout`, `make signoff-two-lane` | the same for release 2.1 |
| `make header-length-handoff`, `make two-lane-handoff` | the hand-off views, and with `-check` their read-back (`-check-selftest` for the bad copies) |
| `make header-length-bench-before-after` | the `short_headers` run on releases 1.4, 1.5, 2.0 and 2.1 |
| `make header-length-macro-paths`, `make two-lane-macro-paths`, `make power-breakdown` | each macro's read and input slack and hold cells, and power and cells by class from a sign-off run |
| `make header-length-region-checks`, `make header-length-load-queue-proof`, `make header-length-bypass-mutant`, `make two-lane-region-checks`, `make two-lane-load-queue-proof` | the survivors, proved and checked on each release |
| `make equivalence`, `make mutant-equivalence` | synthesized netlists, and surviving mutants, against their RTL |
| `make model`, `make model-full` | the Murphi models (outside CI; installs Debian's `rumur` where it is missing) |

Releases are built and signed off as the release history's section
*Building a release* gives: `make signoff` signs off releases 1.5 and 2.1,
and `SIGNOFF_LEVELS` picks others.

## Tools

The sign-off is the machine's `signoff` command, configured in signoff/; only
its SIGNOFF PASS counts as signed off. tools/ names the synthesis, layout,
simulation and equivalence tools, their versions and which one runs each
step. The rest are open tools: OpenROAD and KLayout for pictures and the GDS
merge, Verilator, ImageMagick's `convert` for the small pictures, Debian's
`rumur` for the Murphi models, Yosys with sby and Yices for the proof of the
region rules, and the ASAP7 kit with its `fakeram_256x64` macro.

## Contents

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL of release 1.0, one module per file |
| model/ | the cycle-by-cycle reference model, and the Murphi models in model/murphi |
| tb/ | the self-checking testbench of release 1.0, its test plan, and tb/pending, the list of open items |
| eco/ | releases 1.2 to 1.5: the patches to the RTL and the testbench, and the make rules that apply them to a copy |
| two_lane/ | the derivative's patches over the one-lane RTL and testbench |
| tests/ | unit tests, inputs of the own checks (tests/cases) |
| constraints/ | constraints of the `func` and `shift` modes |
| flow/ | the layout scripts by stage and their settings (the derivative's in `two_lane*`, release 1.5's in `header_length*`), the ECO stages and the power recovery |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of every release and the locked limits |
| doc/ | the plan (specification, floorplan, clocking), the interface specification, the micro-architecture, the design review table, integration notes, the rebank note and the release history |
| runs/ | the table of layout runs, a record of each run that decided something, and the signed-off DEFs' hashes |
