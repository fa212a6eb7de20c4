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

The current release is **2.0**, the block with two CRC fold lanes, which
moves a beat that ends two digests and leaves a data region open in one
cycle, as the specification's cost rule gives for two lanes. Release 1.4,
the one-lane block, stays signed off and buildable.

<img src="doc/pictures/two_lane_routed_cells.png" width="300" alt="Routed block of release 2.0: six macros along the north edge and six along the south edge, in pairs facing their pin channels, with the standard cells in the band between them">

The picture shows the routed block of release 2.0, with the macro pairs
along the north and south edges and the datapath between them.

## Targets and results

Release 2.0 is **signed off** by run release-2.0, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 5e4c8ef with an empty
build folder and HOME (run record release-2.0): SIGNOFF PASS with 30 checks
passed at both levels, release 2.0 and release 1.4, own checks passed, in
51 minutes. Figures resting on the macro's typical-only Liberty are
estimates. The commits after 5e4c8ef add documents and run records only.

| target | required | measured | run | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +33.0 ps | release-2.0 | met |
| hold, 8 ps uncertainty | met at every corner, FF included | +8.7 ps (FF, func), +8.7 ps (FF, shift) | release-2.0 | met |
| ring clock | 200 MHz, asynchronous to the main clock | met, every crossing synchronized or held, raw resets at their synchronizers only | release-2.0 | met |
| scan shift | 100 MHz | setup slack +6.89 ns | release-2.0 | met |
| port budgets | 400 ps input stream, 500 ps output stream, 2.2 ns ring | met, port registers within 32.5 ps of the mean clock arrival (bar 50 ps) | release-2.0 | met |
| latency, beat in to beat out | at most 10 cycles, as the pre-release reference model | 10 cycles, as the model | release-2.0, workload run | met |
| throughput, segments of two beats or more | one beat per cycle, as the reference model | 100%, as the model | release-2.0, workload run | met |
| throughput at small PDUs, two lanes | one beat per cycle with at most two digest ends in a beat | 100% on beats that end two digests with a region open (`charged_rate_pct`, goal 100), as the model | release-2.0, small_pdus run | met |
| placed cells | about 50,000 (estimate), at most 100,000 | 94,456 (synthesized 85,038) | release-2.0 | within the limit, over the estimate (plan, section *Two-lane derivative*) |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | release-2.0 | met |
| SLVT share | at most 35% of cells | 4.06% | release-2.0, own check | met |
| utilization at the start | 56% of the core less macros and halos | 57.7% after placement | release-2.0, floorplan check | met |
| outline | 1.25 times as tall as wide, fixed at RTL freeze | core 162.270 x 203.040 um (1.251), die 166.590 x 207.360 um, 34,544.1 um² (goal at most 34,545) | release-2.0 | met |
| edges | input stream west, output stream east, ring south | as required, and as release 1.4 in order and layers | release-2.0, floorplan check | met |
| layers | signals on M1 to M7, power on M8 and M9 | as required | release-2.0 | met |
| static IR drop | at most 3% on each rail | 0.47% (3.30 mV) VDD, 0.46% (3.19 mV) VSS at 111.65 mW | release-2.0 | met |
| DRC | no class of error beyond a stock block's | 0 violations on the 72 of 357 windows drawn | release-2.0 | met on the windows drawn |
| LVS | clean | clean, metal traced to the cell pins | release-2.0 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20; survivors 14, 30 and 108 proved to differ only inside the block | release-2.0, two-lane-region-checks, two-lane-load-queue-proof | met |
| coverage | 90% of lines and of branches | 99.3% of lines, 98.3% of branches | release-2.0 | met |
| closing goals | power at most 112.6 mW, no cell over the 96,000 it starts from, at least 1,200 hold cells removed, none moved, setup at least +15 ps, hold at least the start's | 111.65 mW, 94,456 cells, 1,549 removed, 0 moved | release-2.0, run record two-lane-closure | met |

## Release 1.4, the one-lane block

Release 1.4 has one fold lane, so a beat that ends two digests with a
region open takes two cycles (50% on those beats), on a die of 160.974 x
200.34 um with 84,256 placed cells and 109.4 mW on the workload. Release 2.0's
run rebuilt it from a clean checkout through releases 1.0 to 1.3 to the
same routed DEF (SHA-256 `bd905008…`) and signed it off again with the
release bars. Its figures, and those of releases 1.0 to 1.3, are in the
[release history](doc/releases.rst).

<img src="doc/pictures/routed_cells.png" width="200" alt="Routed block of release 1.4">

## State

Closed:
- Release 2.0, signed off by run release-2.0 at commit 5e4c8ef after record run two-lane-closure, with its own checks (scan shift through all 16 chains, four-state reset, SLVT share, port register arrivals) and floorplan check passed.
- Release 1.4, signed off again in the same run; releases 1.0 to 1.4 rebuilt to the DEFs they were signed off with (`make release-defs-check`).
- The macro clock window of 20 ps for release 2.0 (design review, row T2), and the power recovery as a stage of its flow (run record two-lane-closure).
- Release 2.0's hand-off views, built by `make two-lane-handoff` and read back by `make two-lane-handoff-check`, with the supply pins open in the abstract; its rebank and integration notes.
- The list of open items that the sign-off command reads, which is empty.

Open, none failing a sign-off check (release history, section *Open points of release 2.0*):
- Survivors 14, 30 and 108 are counted by the mutant check, though each is proved to differ only inside the block at two lanes; their checkers cannot join the sign-off's bench.
- 94,456 placed cells against the requirements' estimate of about 50,000, 5,544 under the ceiling.
- The registers (20.6 mW) stay LVT at their size, and 1,729 hold cells remain, 761 of them the input ports' delay cells.
- DRC draws 72 of 357 windows; the `rtl` check rests 264 of 44,919 compare points on random cycles.
- Row E5 is reached only near `clk` 5.0 ns, and rows E2 and F1 only in the ring node's unit testbench; release 1.x's benches still pulse `ring_rst_n` for one cycle in places (row F5).
- No chip top was built, so a chip strap landing on the opened supply pins is untried.

## Use

The test command, which CI runs from a clean checkout, is `make ci`. It runs
the sign-off command's lock, design, testbench, mutant and coverage checks
on release 1.4 and on release 2.0, the lock, design and testbench checks on
release 1.0, the unit tests, the flow through placement of both blocks, their
placed netlists' equivalence with the RTL, the sign-off command's early
checks and the floorplan check, in three groups side by side. On a clean
checkout of 5e4c8ef with an empty HOME it passed all twelve steps in
476 s, beside the release run's layout.

| command | what it does |
|---|---|
| `make signoff SIGNOFF_ARGS=--release`, `make release-defs-check` | every level from synthesis to sign-off (release 1.4 and release 2.0, releases 1.0 to 1.3 on the way), and the routed DEFs against the signed-off ones |
| `make two-lane-layout`, `make signoff-two-lane` | release 2.0 to GDS with its power recovery, and its sign-off with the own checks and the floorplan check |
| `make two-lane-handoff`, `make two-lane-handoff-check` | release 2.0's hand-off views and their read-back (`two-lane-handoff-check-selftest` for the bad copies) |
| `make two-lane-macro-paths`, `make power-breakdown` | each macro's read and input slack and hold cells, and power and cells by class from a sign-off run |
| `make two-lane-region-checks`, `make two-lane-load-queue-proof` | release 2.0's survivors 14, 30 and 108, proved and checked at two lanes |
| `make ring-reset-layout`, `make ring-reset-handoff`, `make ring-reset-handoff-check` | release 1.4 to GDS, its hand-off views and their read-back |
| `make equivalence`, `make mutant-equivalence` | synthesized netlists, and surviving mutants, against their RTL |
| `make model`, `make model-full` | the Murphi models (outside CI; installs Debian's `rumur` where it is missing) |

Releases are built and signed off as the release history's section
*Building a release* gives: `make signoff` signs off releases 1.4 and 2.0,
and `SIGNOFF_LEVELS` picks others (`two-lane`, `ring-reset`, `recovery`,
`eco`, `release-1.0`).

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
| eco/ | releases 1.2 to 1.4: the patches to the RTL and the testbench, and the make rules that apply them to a copy |
| two_lane/ | release 2.0's patches over release 1.4's RTL and testbench |
| tests/ | unit tests, inputs of the own checks (tests/cases) |
| constraints/ | constraints of the `func` and `shift` modes |
| flow/ | the layout scripts by stage and their settings (release 2.0's in `two_lane*`), the ECO stages and the power recovery |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of every release and the locked limits |
| doc/ | the plan (specification, floorplan, clocking), the interface specification, the micro-architecture, the design review table, integration notes, the rebank note and the release history |
| runs/ | the table of layout runs, a record of each run that decided something, and the signed-off DEFs' hashes |
