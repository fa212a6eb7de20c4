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

The picture shows the routed block of release 1.0: the twelve macros in
pairs facing their pin channels along the north and south edges, and the
datapath in the band between them, flowing from the input stream on the west
edge to the output stream on the east edge.
[doc/pictures/routed_wires.png](doc/pictures/routed_wires.png) shows its
signal wires.

## Targets and results

This is **release 1.0**, at commit 29d3ec1, and the block is **signed
off**. The release run release-1.0 ran `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of that commit: it rebuilt every stage from synthesis
to GDS, ended in SIGNOFF PASS with the release bars and nothing open, and
the project's own checks passed with it. Every figure below comes from that
run unless the table says otherwise. The run signoff-3, on a clean checkout
of commit eccfe38 with the same RTL and layout scripts, recorded the figures
in runs/signoff.csv, and release-1.0 held to them.

| target | required | measured | run | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +28.7 ps | release-1.0 | met |
| hold, 8 ps uncertainty | met at every corner, FF included | +6.6 ps (FF, func), +2.5 ps (FF, shift) | release-1.0 | met |
| ring clock | 200 MHz, asynchronous to the main clock | met; every crossing through a two-flop synchronizer or held data | release-1.0 | met |
| scan shift | 100 MHz | setup slack +7.19 ns | release-1.0 | met |
| port budgets | 400 ps input stream, 500 ps output stream, 2.2 ns ring | met at every corner, port registers within 19.8 ps of the mean clock arrival (22.1 ps in the shift mode), against a bar of 50 ps | release-1.0 | met |
| latency, beat in to beat out | at most 10 cycles, as the pre-release reference model | 10 cycles on the RTL and both netlists; the model's own figure on the same workload is 10 | release-1.0, testbench workload run | met |
| throughput, segments of two beats or more | one beat per cycle, as the reference model | 100% on the RTL and both netlists; the model's own figure is 100% | release-1.0, testbench workload run | met |
| throughput at small PDUs, one fold lane | one extra cycle for each digest end beyond the lanes | 50% on beats that end two digests while a third region stays open, against 100% in the full-rate phase | release-1.0, testbench small_pdus run | as the cost rule gives for one lane |
| placed cells | about 50,000 (estimate), at most 100,000 | 86,287 (76,488 synthesized) | release-1.0 | within the limit, over the estimate (plan, section *Size*) |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | release-1.0 | met |
| SLVT share | at most 35% of cells | 3.8% | release-1.0, own check | met |
| utilization at the start | 56% of the core less macros and halos | 57.5% after placement | outline-one-lane | met |
| outline | 1.25 times as tall as wide, fixed at RTL freeze | core 156.7 x 196.0 um (1.251), die 160.97 x 200.34 um, 32,249.5 um² (goal at most 32,250) | release-1.0 | met |
| edges | input stream west, output stream east, ring south | as required | floorplan check, hand-off read-back | met |
| layers | signals on M1 to M7, power on M8 and M9 | as required | release-1.0 | met |
| static IR drop | at most 3% on each rail | 0.51% (3.56 mV) at 110 mW, of which the twelve macros count 70 mW (3 mW each added to their own 2.8 mW from the workload) | release-1.0 | met |
| DRC | no class of error beyond a stock block's | 0 violations on the 72 of 357 windows drawn, and 0 in eight further draws, which together checked 243 windows of this layout | release-1.0, drc-coverage | met on the windows drawn |
| LVS | clean | clean (ASAP7 has no LVS deck: metal traced to the cell pins) | release-1.0 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; the survivors were compared with the RTL by the equivalence checker (run record mutant-equivalence) | release-1.0 | met |
| coverage | 90% of lines and of branches | 99.3% of lines, 98.3% of branches | release-1.0 | met |

Figures that rest on the macro's typical-only Liberty (every path through a
macro pin, the macros' power and so the IR drop) are estimates. The block is
one level, so there is no timing across a hierarchy to check.

## State

Release 1.0 at commit 29d3ec1, signed off by run release-1.0. The RTL
is frozen at commit a513bca, with a core outline of 156.7 x 196.0 um (the
plan, section *Size*). tb/pending, the one list of open items that the
sign-off command reads, is empty. Later commits changed documents, run
records, the test plan, the read-back of the hand-off views and the mutant
equivalence step. None of them changes the RTL, the testbench, the
constraints or the layout scripts, but the make include in tools/ is an
input of every layout stage, so a rebuild from a later commit reruns the
layout. signoff-3 and release-1.0, on either side of such a change, rebuilt
the same `final.def`.

Closed since signoff-2: the hold repair was broken down by class and fixed
at its causes (scan chains ordered by the clock tree's leaves, delay cells as
the input port buffers, three macros clocked early), which took the hold
cells from 8,649 to 3,223 and the placed cells from 91,352 to 86,287 (run
record hold-by-class). The flow's own IR figure was reconciled with sign-off's
(run record power-grid-drop). The hand-off views were each read back with
the tool that would use them (run record handoff-readback). A test now
reaches bit 22 of the PDU offset with a PDU of 4 MiB.

Open points, none of which fails a check:

- The block has 86,287 placed cells against the requirements' estimate of
  about 50,000. One fold lane is the least the specification allows, and
  the locator's header table alone is about 15,000 cells (plan, section
  *Size*).
- Pass-through pipeline registers whose bits sit on different clock leaves
  still take 2,503 hold cells, added by the repair on the global routes
  (run record hold-by-class).
- The sign-off DRC draws 72 of the die's 357 windows. Eight further draws
  (seeds 4 to 11) found nothing and checked every channel mouth, but none of
  them drew a window that lies wholly over the macros, so the four
  back-to-back macro abutments are unchecked except for 6 um of each south
  one. The eight draws left 114 windows of this layout unchecked (run record
  drc-coverage).
- Three mutants survive (29 of 30 and 18 of 20 are caught). The
  equivalence checker proved none of them equal to the RTL. One of them,
  `main_echo_raise` raised a cycle late, is observable: a ring request held
  when `rst_n` falls gets its error answer one `ring_clk` cycle later, and
  no run checks that cycle yet, so it is a listed miss of the bench. Another
  differs only with `ring_clk` about as fast as `clk`, outside the
  specification, where the RTL can load the queue of a request that it has
  taken but not yet opened. That case was not looked into further. The
  third stayed undecided (test plan, section *Not checked*, and run record
  mutant-equivalence).
- The abstract obstructs every layer, M8 and M9 included, over the whole
  block, so no chip wire can cross it and the chip's grid joins it only at
  its M9 pins (run record handoff-readback).

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, mutant and coverage checks,
the unit tests, the flow through placement, the equivalence of the placed
netlist with the RTL, the sign-off command's early checks on the placed
design, and the floorplan check, and prints how many passed. On a clean checkout of commit 29d3ec1 with an
empty HOME it passed all six steps in 58 minutes, at low priority beside a
sign-off run on the same machine. The mutant check, which repeats the
testbench with its 4 MiB PDU, took 31 of them.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, with cell counts by module |
| `make place` | floorplan, scan swap, macros, grid, pins, placement and scan stitching, with a timing report and a picture |
| `make layout` | every stage to the filled, routed block and its GDS, with pictures |
| `make signoff` | the whole sign-off run and the project's own checks, from a clean checkout to GDS |
| `make handoff` | the hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, SDC per mode, netlist |
| `make handoff-check` | reads every hand-off view back and compares it with the routed block (`make handoff-check-selftest` shows each check failing on a bad copy) |
| `make macro-paths` | each macro's read and input slack on the routed block |
| `make hold-classes` | hold ends before repair and the routed block's hold cells, by class |
| `make equivalence` | proves the synthesized netlist equal to the RTL |
| `make mutant-equivalence` | compares each surviving mutant with the RTL by the equivalence checker |
| `make model` | the Murphi models of the replay and ordering rules (outside CI; needs Debian's `rumur`) |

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
| tb/ | the self-checking testbench, its test plan, and tb/pending, the list of open items |
| tests/ | unit tests, inputs of the own checks (tests/cases) |
| constraints/ | constraints of the `func` and `shift` modes |
| flow/ | the layout scripts by stage, settings and pictures |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the plan (specification, floorplan, clocking), the interface specification, the micro-architecture, the design review table, integration notes and the rebank note |
| runs/ | the table of layout runs and a record of each run that decided something |
