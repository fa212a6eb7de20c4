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

The picture shows the routed block of release 1.2: the twelve macros in
pairs facing their pin channels along the north and south edges, and the
datapath in the band between them, flowing from the input stream on the west
edge to the output stream on the east edge. Release 1.2 differs from release
1.0 only in the ring node's logic near the south edge.
[doc/pictures/routed_wires.png](doc/pictures/routed_wires.png) shows its
signal wires.

## Targets and results

This is **release 1.2**, at commit d3f54e6, and the block is **signed
off**. Release 1.2 is release 1.0's routed database with a functional ECO of
both sides of the ring node's crossing (run records eco-ring-link and
eco-ring-node): the patches in eco/ change the ring node's RTL and the
testbench in a copy of the sources, and a layout stage replaces the changed
logic on release 1.0's database while every other cell keeps its place. The
release run release-1.2 ran `make signoff SIGNOFF_ARGS=--release
SIGNOFF_LEVELS=eco` from a clean checkout of that commit with an empty HOME:
it rebuilt release 1.0's database from synthesis, applied the ECO, and
signed off the ECO's configuration (signoff/nvme_tx_digest_eco.toml, with
the locked limits unchanged) with SIGNOFF PASS, 31 checks passed with the
release bars (the record check 21 of 21) and nothing open, and the
project's own checks passed with it, in 27 minutes. Every figure below
comes from that run unless the table says otherwise. The run signoff-7, on a clean checkout of
commit b9e9f9b, recorded the figures in runs/signoff.csv (SIGNOFF PASS, 30
passed), and release-1.2 held to them.

| target | required | measured | run | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +9.5 ps | release-1.2 | met |
| hold, 8 ps uncertainty | met at every corner, FF included | +6.6 ps (FF, func), +4.2 ps (FF, shift) | release-1.2 | met |
| ring clock | 200 MHz, asynchronous to the main clock | met; every crossing through a two-flop synchronizer or held data | release-1.2 | met |
| scan shift | 100 MHz | setup slack +6.87 ns | release-1.2 | met |
| port budgets | 400 ps input stream, 500 ps output stream, 2.2 ns ring | met at every corner, port registers within 19.9 ps of the mean clock arrival (22.4 ps in the shift mode), against a bar of 50 ps | release-1.2 | met |
| latency, beat in to beat out | at most 10 cycles, as the pre-release reference model | 10 cycles on the RTL and both netlists; the model's own figure on the same workload is 10 | release-1.2, testbench workload run | met |
| throughput, segments of two beats or more | one beat per cycle, as the reference model | 100% on the RTL and both netlists; the model's own figure is 100% | release-1.2, testbench workload run | met |
| throughput at small PDUs, one fold lane | one extra cycle for each digest end beyond the lanes | 50% on beats that end two digests while a third region stays open, against 100% in the full-rate phase | release-1.2, testbench small_pdus run | as the cost rule gives for one lane |
| placed cells | about 50,000 (estimate), at most 100,000 | 86,291 placed; 76,584 in the ECO's synthesized netlist by the sign-off command's count, which leaves out the twelve macros | release-1.2 | within the limit, over the estimate (plan, section *Size*) |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | release-1.2 | met |
| SLVT share | at most 35% of cells | 3.9% | release-1.2, own check | met |
| utilization at the start | 56% of the core less macros and halos | 57.5% after placement | outline-one-lane | met |
| outline | 1.25 times as tall as wide, fixed at RTL freeze | core 156.7 x 196.0 um (1.251), die 160.97 x 200.34 um, 32,249.5 um² (goal at most 32,250) | release-1.2 | met |
| edges | input stream west, output stream east, ring south | as required, and unchanged from release 1.0 (`[frozen]`) | release-1.2, hand-off read-back | met |
| layers | signals on M1 to M7, power on M8 and M9 | as required | release-1.2 | met |
| static IR drop | at most 3% on each rail | 0.51% (3.56 mV) VDD and 0.49% (3.42 mV) VSS at 110 mW, of which the twelve macros count 70 mW (3 mW each added to their own 2.8 mW from the workload) | release-1.2 | met |
| DRC | no class of error beyond a stock block's | 0 violations on the 72 of 357 windows drawn | release-1.2, drc-coverage for release 1.0 | met on the windows drawn |
| LVS | clean | clean (ASAP7 has no LVS deck: metal traced to the cell pins) | release-1.2 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 (one more proved equivalent by the command) and 19 of 20; survivors 14, 30 and 90 are listed below | release-1.2 | met |
| coverage | 90% of lines and of branches | 99.3% of lines, 98.3% of branches | release-1.2 | met |
| ECO | ports, pins, outline and every cell outside the ring node as in release 1.0 | `[frozen]` held; 1,096 cells added, 1,092 removed, none moved or resized, 2,908 nets rerouted by the sign-off's count | release-1.2 | met |

Figures that rest on the macro's typical-only Liberty (every path through a
macro pin, the macros' power and so the IR drop) are estimates. The block is
one level, so there is no timing across a hierarchy to check. The `rtl`
check, which compares the routed netlist with the RTL, rests 166 of its
44,118 compare points (fold lane 1's `fold_high`, which the ECO does not
touch) on 20,000 random cycles rather than a proof, as in release 1.1.
signoff-5 and signoff-6, on the same routed database on the machine that
was replaced since, left 545 points to random cycles (375 registers of the
residue loop, 64 each of fold lane 1 and the beat fold, 33 of the locator
and 9 of the input stage); the cause of the difference was not looked into.
The `equiv` check proves every register of the routed netlist equal to the
ECO's synthesized netlist, and the equivalence checker proves that netlist equal to the patched RTL (`make
eco-equivalence-patched`). The `crossings` check takes two entries on their
reason alone: the raw reset ports reach the ring node's new logic through
the consensus term of reset muxes that synthesis merged into it (run record
eco-ring-node).

## State

Release 1.2 at commit d3f54e6, signed off by run release-1.2. Its
routed database (`build/eco/flow/final.def`, SHA-256 `6913e6eb…`) was the
same in signoff-5, signoff-6, signoff-7 and release-1.2. Documents, run
records, two mutant cases for the equivalence checker and a correction of
the hand-off constraints read-back followed in later commits. None of them
changes the patches, the layout scripts, the configurations or the own
checks that the run used. Release 1.0's RTL (frozen at
commit a513bca), testbench and layout scripts are unchanged, so `make
layout` still rebuilds its routed database (`2b9d3b04…`), and `make signoff
SIGNOFF_LEVELS=release-1.0` signs it off under its own configuration
(signoff/nvme_tx_digest.toml). Release 1.0 was signed off by run
release-1.0 at commit 29d3ec1, release 1.1 by run release-1.1 at commit
bbec50e. The release run of 1.2 did not run release 1.0's configuration
again, because the database that it rebuilt as the ECO's start has the same
SHA-256 as release-1.0's. tb/pending, the one list of open items that the
sign-off command reads, is empty.

What changed from release 1.1: release 1.1 had made the ring side of the
crossing hold at any clock ratio, but the `clk` side could still end its
reset handshake on the ring side's answer to an earlier main reset, when
`rst_n` came twice in quick succession with the clocks near 1:1 and a
synchronizer resolving late; a load could then be written after its error
answer. Release 1.2 raises `main_down` only while that answer is seen to
have ended (a new flop, `main_due`), clears neither side's answer in a reset
of its own side, only in a reset of both, which each side tells from a
synchronized copy of the other's reset, and asks that resets that overlap
stay asserted together for twenty cycles of the slower clock and that
others be four cycles apart (interface specification, section *Resets*).
The Murphi link model passes with these rules at full size (150 million
states) and fails on the rules of releases 1.0 and 1.1; the change was
reviewed (design review, rows E5 and E6), and the hand-off views were built
again from the ECO's database.

Open points, none of which fails a sign-off check:

- A request that a ring reset drops while the `clk` side runs the handshake
  of its own reset gets neither an answer nor a `RING_DROPPED` count (design
  review, row E5). The specification states this outcome. Counting it needs
  a change of the counter's logic, whose new cone missed timing by 639 ps in
  a first ECO, so it was left out.
- Synthesis merged the reset synchronizers' `scan_mode` muxes into the
  ring node's new cones with a consensus term, so the raw reset ports reach
  about 200 of its registers structurally, and two `[[crossing]]` entries
  of scheme `other` list them with the reason. Keeping the mux apart in
  the ECO's synthesis would remove them.
- Three mutants survive: 14 (lane 1's ends flag, as in every release), 30
  (the digest writer's byte select without its live and active terms) and
  90 (the `clk` side's shared-reset history never built). 90 changes only
  whether a reset of both sides clears `ring_echo`, which neither the bench
  nor the four-state reset check observes. The equivalence checker
  compared 30 and 90 with the RTL and found neither a difference nor a
  proof (run record eco-ring-node), and no test kills them.
- The project's own read-back of the hand-off views (`make
  eco-handoff-check`) fails on one check: the proof of the hand-off netlist
  against the patched RTL ends undecided, as in release 1.1. The sign-off's
  `equiv` and `rtl` checks compare the netlist that they write from the
  same DEF. Every other read-back check passes, the constraints check after
  a correction of its allowance (run record eco-ring-node).
- The worst setup path at SS, from `u_pipe.s8_valid` into the locator,
  lost 19 ps against release 1.1, to +9.5 ps, because a new gate of the
  ECO, 28 um away, loads that flop's output directly (run record
  eco-ring-node). It is met, and no buffer was added for it.
- No testbench run reaches the `clk`-side case of release 1.1 (design
  review, row E2); the link model covers it.
- The block has 86,291 placed cells against the requirements' estimate of
  about 50,000. One fold lane is the least the specification allows, and
  the locator's header table alone is about 15,000 cells (plan, section
  *Size*).
- Pass-through pipeline registers whose bits sit on different clock leaves
  still take 2,503 hold cells, added by the repair on the global routes
  (run record hold-by-class).
- The sign-off DRC draws 72 of the die's 357 windows. Further draws on
  release 1.0's layout found nothing, but none drew a window that lies wholly
  over the macros, so the four back-to-back macro abutments are unchecked
  except for 6 um of each south one (run record drc-coverage).
- The abstract obstructs every layer, M8 and M9 included, over the whole
  block, so no chip wire can cross it and the chip's grid joins it only at
  its M9 pins (run record handoff-readback).

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, mutant and coverage
checks on release 1.2 (the patched copy that make builds from eco/), its
lock, design and testbench checks on release 1.0, the unit tests (the ring
node's on both releases' ring link), the flow through placement, the
equivalence of the placed netlist with the RTL, the sign-off command's early
checks on the placed design, and the floorplan check, and prints how many
passed. On a clean checkout of commit 0b39c45 with an empty HOME, alone on
the idle machine, it passed all seven steps in 4 minutes 45 seconds; the
function checks of release 1.2, whose mutant check repeats the testbench
with its 4 MiB PDU, took 219 s of them, beside the layout steps.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, with cell counts by module |
| `make place` | floorplan, scan swap, macros, grid, pins, placement and scan stitching, with a timing report and a picture |
| `make layout` | every stage of release 1.0 to the filled, routed block and its GDS, with pictures |
| `make eco-layout` | release 1.2: the patched sources, their synthesis, and the ECO stage on release 1.0's routed database, to GDS |
| `make signoff` | the whole sign-off run and the project's own checks of release 1.2 and release 1.0, from a clean checkout to GDS (`SIGNOFF_LEVELS=eco` or `release-1.0` for one of them) |
| `make eco-bench-on-release` | the release 1.2 testbench's `ring_ratio` runs on release 1.0's RTL, which fail |
| `make handoff`, `make eco-handoff` | the hand-off views of release 1.0 or 1.2: GDS, abstract LEF, Liberty and SPEF per corner, SDC per mode, netlist |
| `make handoff-check`, `make eco-handoff-check` | reads every hand-off view back and compares it with the routed block (`make handoff-check-selftest` shows each check failing on a bad copy) |
| `make macro-paths`, `make eco-macro-paths` | each macro's read and input slack on the routed block |
| `make hold-classes` | hold ends before repair and the routed block's hold cells, by class |
| `make equivalence`, `make eco-equivalence-patched` | proves the synthesized netlist of release 1.0, or release 1.2's patched one, equal to its RTL |
| `make mutant-equivalence` | compares each surviving mutant with the RTL by the equivalence checker (`MUTANT_BASE_PATCHES=eco/ring_node.patch` for release 1.2) |
| `make model`, `make model-full` | the Murphi models of the replay and ordering rules and of the ring crossing, and the ring crossing's model at full size (outside CI; needs Debian's `rumur`) |

The build folder `build/` may be a link to a folder elsewhere. Stages rerun
when the content of their inputs changes.

## Tools

The sign-off is the machine's `signoff` command, configured in signoff/; only
its SIGNOFF PASS counts as signed off. tools/ names the synthesis, layout,
simulation and equivalence tools, their versions and which one runs each
step. The rest are open tools: OpenROAD and KLayout for pictures and the GDS
merge, Verilator, ImageMagick's `convert` for the small pictures, Debian's
`rumur` for the Murphi models, and the ASAP7 kit with its `fakeram_256x64`
macro.

## Contents

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the cycle-by-cycle reference model, and the Murphi models in model/murphi |
| tb/ | the self-checking testbench of release 1.0, its test plan, and tb/pending, the list of open items |
| eco/ | release 1.2: the patches to the RTL and the testbench, the make rules that apply them to a copy, and the writer of the ECO's `[frozen]` exceptions |
| tests/ | unit tests, inputs of the own checks (tests/cases) |
| constraints/ | constraints of the `func` and `shift` modes |
| flow/ | the layout scripts by stage, settings and pictures, and the ECO stage (`eco_*`) |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of release 1.0 and of release 1.2 (the ECO), and the locked limits |
| doc/ | the plan (specification, floorplan, clocking), the interface specification, the micro-architecture, the design review table, integration notes and the rebank note |
| runs/ | the table of layout runs and a record of each run that decided something |
