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

<img src="doc/pictures/routed_cells.png" width="300" alt="Routed block: six macros along the north edge and six along the south edge, in pairs facing their pin channels, with the standard cells in the band between them">

The picture shows the routed block of release 1.4, with the macros along the
north and south edges and the datapath between them. Its signal wires are in
[doc/pictures/routed_wires.png](doc/pictures/routed_wires.png).

## Targets and results

The block is **signed off** at **release 1.4**, commit 23d5500. Release 1.4
is release 1.3's routed block with a functional ECO of the ring node, which
now counts every request that it takes and does not answer, and whose raw
reset ports reach only their synchronizers again (run record
eco-ring-reset). Figures come from its release run release-1.4 unless the
table says otherwise, and those resting on the macro's typical-only Liberty
are estimates (see the [release history](doc/releases.rst)). The commits
after 23d5500 add documents, run records, the unguided hand-off netlist
check of release 1.4, the proof of survivor 109 and a shared harness of two
unit testbenches, and change no layout script, configuration or check that
the run used.

| target | required | measured | run | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +23.3 ps | release-1.4 | met |
| hold, 8 ps uncertainty | met at every corner, FF included | +7.2 ps (FF, func), +7.2 ps (FF, shift) | release-1.4 | met |
| ring clock | 200 MHz, asynchronous to the main clock | met, every crossing synchronized or held, raw resets at their synchronizers only | release-1.4 | met |
| scan shift | 100 MHz | setup slack +6.71 ns | release-1.4 | met |
| port budgets | 400 ps input stream, 500 ps output stream, 2.2 ns ring | met, port registers within 19.9 ps of the mean clock arrival (bar 50 ps) | release-1.4 | met |
| latency, beat in to beat out | at most 10 cycles, as the pre-release reference model | 10 cycles, as the model | release-1.4, testbench workload run | met |
| throughput, segments of two beats or more | one beat per cycle, as the reference model | 100%, as the model | release-1.4, testbench workload run | met |
| throughput at small PDUs, one fold lane | one extra cycle for each digest end beyond the lanes | 50% on beats that end two digests | release-1.4, testbench small_pdus run | as the cost rule gives for one lane |
| placed cells | about 50,000 (estimate), at most 100,000 | 84,256 | release-1.4 | within the limit, over the estimate (plan, section *Size*) |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | release-1.4 | met |
| SLVT share | at most 35% of cells | 2.55% | release-1.4, own check | met |
| utilization at the start | 56% of the core less macros and halos | 57.5% after placement | outline-one-lane | met |
| outline | 1.25 times as tall as wide, fixed at RTL freeze | core 156.7 x 196.0 um (1.251), die 160.97 x 200.34 um, 32,249.5 um² (goal at most 32,250) | release-1.4 | met |
| edges | input stream west, output stream east, ring south | as required, unchanged from release 1.0 (`[frozen]`) | release-1.4, hand-off read-back | met |
| layers | signals on M1 to M7, power on M8 and M9 | as required | release-1.4 | met |
| static IR drop | at most 3% on each rail | 0.51% (3.56 mV) VDD, 0.49% (3.42 mV) VSS at 109.4 mW | release-1.4 | met |
| DRC | no class of error beyond a stock block's | 0 violations on the 72 of 357 windows drawn | release-1.4, drc-coverage for release 1.0 | met on the windows drawn |
| LVS | clean | clean, metal traced to the cell pins | release-1.4 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20; survivors 14, 30 and 109 proved to differ only inside the block, 90 killed by the four-state reset check | release-1.4, region-checks, load-queue-proof | met |
| coverage | 90% of lines and of branches | 99.3% of lines, 98.4% of branches | release-1.4 | met |
| power and cells, kept from release 1.3 | at most 109.5 mW and 85,091 cells | 109.40 mW, 84,256 cells | release-1.4 | met |
| ring reset ECO | every request that the ring node takes gets an answer, a count, or for a load a write; `[frozen]` ports, pins, outline, clock tree and logic outside the ECO's scope; setup at least +15.5 ps | link model passes at full size, bench run of design review row E5 fails on release 1.3 and passes; 1,307 cells in, 1,312 out, none moved | release-1.4, run record eco-ring-reset | met |

## Two-lane derivative

The derivative `nvme_tx_digest_two_lane` carries release 1.4's function with
two fold lanes, which takes a beat that ends two digests and leaves a data
region open in one cycle, on an outline of its own (plan, section *Two-lane
derivative*; release history, section *The two-lane derivative*). It is
built by `make two-lane-layout` and signed off by `make signoff-two-lane`.
It has been through its first full pass and its RTL is frozen, but it is not
signed off as a release: its limits do not hold its outline yet. Its figures
come from run two-lane-pass3, `make signoff SIGNOFF_LEVELS=two-lane` on a
clean checkout of commit 9c5a0b3 (SIGNOFF PASS, 29 passed, own checks
passed); the commits after it change documents only.

<img src="doc/pictures/two_lane_routed_cells.png" width="240" alt="Routed two-lane derivative, with the same macro rows and a band of standard cells between them">

| figure | measured | run |
|---|---|---|
| beats that end two digests and leave a region open | 100% (`charged_rate_pct`), as the model | two-lane-pass3, testbench small_pdus run |
| latency, full rate | 10 cycles, 100% | two-lane-pass3 |
| setup at SS, func / shift | +34.3 ps / +7.21 ns | two-lane-pass3 |
| hold at FF, func / shift | +9.3 ps / +3.9 ps | two-lane-pass3 |
| placed cells (synthesized) | 96,418 (85,038), limit 100,000 | two-lane-pass3 |
| core, die | 162.270 x 203.040 um, 166.590 x 207.360 um (34,544.1 um²) | two-lane-pass3 |
| utilization after placement | 57.7% of the core less macros and halos | two-lane-pass3, floorplan check |
| power at TT on the workload, IR drop | 113.05 mW, 0.47% (3.3 mV) | two-lane-pass3 |
| DRC, LVS | 0 violations, clean | two-lane-pass3 |
| coverage, mutants | 99.3% / 98.3%, 28 of 30 and 18 of 20; survivors 14, 30 and 108 proved to differ only inside the block, 90 killed by the four-state reset check | two-lane-pass2, two-lane-function, two-lane-region-checks, two-lane-load-queue-proof |
| own checks | scan shift through all 16 chains, no unknown control output after reset, SLVT 10.11%, port registers within 30.4 ps of the mean | two-lane-pass3 |

## State

Closed:
- Release 1.4, signed off by run release-1.4 at commit 23d5500, after record run signoff-10.
- Releases 1.0 to 1.3, signed off by runs release-1.0 to release-1.3.
- The list of open items that the sign-off command reads, which is empty.
- The two-lane derivative's first full pass: SIGNOFF PASS under its own configuration, own checks and floorplan check passed (run two-lane-pass2 on commit 6b93bee, which recorded its figures, and run two-lane-pass3 from a clean checkout of commit 9c5a0b3, 29 passed), and its RTL freeze at commit 19cfc45 with its outline (plan, section *Two-lane derivative*).

Open, none failing a sign-off check (release history, section *Open points*):
- Sign-off survivors 14, 30 and 109 are counted by the mutant check, though each is proved to differ only inside the block; their checkers cannot join the sign-off's bench (test plan, section *Release 1.4 runs*).
- Row E5 is reached only near `clk` 5.0 ns, with a margin of one cycle (test plan, section *Release 1.4 runs*); rows E2 and F1 only in the ring node's unit testbench, whose synchronizers can resolve late.
- The benches pulse `ring_rst_n` for one cycle in places, where the specification now asks for two (design review, row F5).
- 84,256 placed cells against an estimate of about 50,000 (plan, section *Size*).
- About 1,190 hold cells remain from release 1.3, 631 of them on pass-through pipeline registers on different clock leaves (run records hold-by-class and power-recovery).
- The registers, which draw 19.9 of the 109.4 mW, and the clock tree are as release 1.0 left them (run record power-recovery).
- DRC draws 72 of 357 windows, and the four macro abutments are unchecked but for 6 um of each south one (run record drc-coverage).
- The abstract obstructs every layer over the block, M8 and M9 included (run record handoff-readback).
- The `rtl` check rests 166 of 44,136 compare points (fold lane 1's `fold_high`) on random cycles.

Open for the two-lane derivative (run record two-lane-first-pass):
- Its limits do not hold its outline yet, so its pass is not a release; its die is 166.590 x 207.360 um (34,544.1 um²).
- Its survivors 14, 30 and 108 are counted by the mutant check, though each is proved to differ only inside the block at two lanes.
- Release 1.3's power recovery (RVT where setup has room) is not applied; SLVT is 10.1% and power 113.05 mW on the workload.
- Its macros may be clocked up to 45 ps after the registers' mean, where release 1.x allows 20 (design review, row T2).
- 96,418 placed cells against the specification's ceiling of 100,000 and an estimate of about 50,000.
- DRC draws 72 of 357 windows; the `rtl` check rests 264 of 44,919 compare points (both lanes' `fold_high`) on random cycles.
- Its hand-off views (abstract, Liberty, SPEF, SDC) and rebank note are not built yet.

## Use

The test command, which CI runs from a clean checkout, is `make ci`. It runs
the sign-off command's lock, design, testbench, mutant and coverage checks
on release 1.4 (the patched copy that make builds from eco/ and
eco/ring_reset), the lock, design and testbench checks on release 1.0,
the unit tests (the ring node's on releases 1.0, 1.2 and 1.4, the
pipeline's at one lane and on the two-lane derivative at two), the flow
through placement, the placed netlist's equivalence with the RTL, the
sign-off command's early checks and the floorplan check, and the same
function, placement, equivalence, early and floorplan steps for the two-lane
derivative, in three groups side by side. No step of release 1.x moved out
to make room. On a clean checkout of commit 6ba6457 with an empty HOME,
alone on the machine, it passed all twelve steps in 8 minutes 42 seconds,
of which the function checks of release 1.4 took 323 s and those of the
derivative 305 s.

| command | what it does |
|---|---|
| `make synth`, `make place` | synthesis at the slow corner, and the flow through placement and scan stitching |
| `make eco-bench-on-release`, `make eco-stale-echo-on-releases`, `make ring-reset-drop-report-before-after` | testbench and unit runs of design review cases E1, E2 and F1 on the releases that fail them and those that pass |
| `make ring-reset-handoff`, `make ring-reset-handoff-check` | the hand-off views of release 1.4 and their read-back (`recovery-handoff`, `eco-handoff` and `handoff` with their checks for releases 1.3, 1.2 and 1.0) |
| `make ring-reset-cone-slack` | slack at SS into the ring node's changed registers after synthesis, before the layout |
| `make power-breakdown`, `make recovery-slack` | power and cells by class from a sign-off run's power table, and slack histograms of a routed block |
| `make ring-reset-macro-paths`, `make hold-classes` | each macro's slack on release 1.4 (`recovery-macro-paths`, `eco-macro-paths`, `macro-paths` for the earlier releases), and hold ends and hold cells by class |
| `make equivalence`, `make eco-equivalence-patched`, `make mutant-equivalence` | synthesized netlists, and surviving mutants, against their RTL |
| `make two-lane-layout`, `make signoff-two-lane`, `make two-lane-macro-paths` | the two-lane derivative to GDS, its sign-off with the own checks and the floorplan check, and its macros' slack |
| `make two-lane-region-checks`, `make two-lane-load-queue-proof` | the derivative's survivors 14, 30 and 108, proved and checked at two lanes |
| `make model`, `make model-full` | the Murphi models, the ring crossing's at full size (outside CI; installs Debian's `rumur` where it is missing) |
| `make region-checks` | the digest writer's region rules, under which mutants 14 and 30 equal the RTL, proved on the RTL and checked in every bench run, with each check's self-test |
| `make load-queue-proof`, `make load-queue-bench` | survivor 109 of release 1.4, whose `load_queue` equals the ring server's at every read, proved on the ring node from power-up and checked in every bench run (`-selftest` targets for the bad inputs) |

To build and sign off a release (release history, section *Building a release*):

- release 1.0: `make layout`, then `make signoff SIGNOFF_LEVELS=release-1.0`
- release 1.1: on a checkout of bbec50e, `make eco-layout`, then `make signoff SIGNOFF_LEVELS=eco`
- release 1.2: `make eco-layout`, then `make signoff SIGNOFF_LEVELS=eco`
- release 1.3: `make recovery-layout`, then `make signoff SIGNOFF_LEVELS=recovery`
- release 1.4: `make ring-reset-layout`, then `make signoff`, whose default level is release 1.4
- the two-lane derivative: `make two-lane-layout`, then `make signoff SIGNOFF_LEVELS=two-lane`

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
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the cycle-by-cycle reference model, and the Murphi models in model/murphi |
| tb/ | the self-checking testbench of release 1.0, its test plan, and tb/pending, the list of open items |
| eco/ | releases 1.2 to 1.4: the patches to the RTL and the testbench (release 1.4's in eco/ring_reset), the make rules that apply them to a copy, and the writer of the ring ECO's `[frozen]` exceptions |
| two_lane/ | the two-lane derivative's patches to release 1.4's RTL and testbench (its make rules and layout settings are flow/two_lane.mk and flow/two_lane_settings.tcl) |
| tests/ | unit tests, inputs of the own checks (tests/cases) |
| constraints/ | constraints of the `func` and `shift` modes |
| flow/ | the layout scripts by stage, settings and pictures, the ECO stages (`eco_*`, which releases 1.2 and 1.4 run) and the power recovery's (`recover*`, `recovery*`, `power_breakdown.tcl`) |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of release 1.0, release 1.2 (the ring node ECO), release 1.3 (the power recovery), release 1.4 (the ring reset ECO) and the two-lane derivative, and the locked limits |
| doc/ | the plan (specification, floorplan, clocking), the interface specification, the micro-architecture, the design review table, integration notes, the rebank note and the release history |
| runs/ | the table of layout runs and a record of each run that decided something |
