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

The picture shows the routed block (run route-one-lane): the twelve macros
in pairs facing their pin channels along the north and south edges, and the
datapath in the band between them, flowing from the input stream on the west
edge to the output stream on the east edge.
[doc/pictures/routed_wires.png](doc/pictures/routed_wires.png) shows its
signal wires.

## Targets and results

The block is **signed off**: the full sign-off run signoff-2 ended with
SIGNOFF PASS (28 checks passed, the rest not applicable), and the project's
own checks passed with it. signoff-2 ran `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 5155bab, which rebuilt every stage from
synthesis to GDS. Its layout is the routed run route-one-lane, rebuilt with
the same figures. runs/ has the records, and runs/signoff.csv the recorded
figures.

| target | required | measured | run | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +24.1 ps | signoff-2 | met |
| hold, 8 ps uncertainty | met at every corner, FF included | +5.7 ps (FF, func), +4.7 ps (FF, shift) | signoff-2 | met |
| ring clock | 200 MHz, asynchronous to the main clock | met; every crossing through a two-flop synchronizer or held data | signoff-2 | met |
| scan shift | 100 MHz | setup slack +7.2 ns, hold +4.7 ps | signoff-2 | met |
| port budgets | 400 ps input stream, 500 ps output stream, 2.2 ns ring | met at every corner, port registers within 10.3 ps of the mean clock arrival | signoff-2 | met |
| latency, beat in to beat out | at most 10 cycles | 10 cycles | signoff-2, testbench workload run | met |
| throughput, segments of two beats or more | one beat per cycle | 100% | signoff-2, testbench workload run | met |
| placed cells | about 50,000 (estimate), at most 100,000 | 91,352 | signoff-2 | within the limit, over the estimate (plan, section *Size*) |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | signoff-2 | met |
| SLVT share | at most 35% of cells | 4.4% | signoff-2, own check | met |
| utilization at the start | 56% of the core less macros and halos | 57.5% after placement | outline-one-lane | met |
| outline | 1.25 times as tall as wide | core 156.7 x 196.0 um (1.251) | signoff-2 | met |
| edges | input stream west, output stream east, ring south | as required | floorplan check | met |
| layers | signals on M1 to M7, power on M8 and M9 | as required | signoff-2 | met |
| static IR drop | at most 3% on each rail | 0.51% (3.6 mV), at 111 mW with 3 mW a macro | signoff-2 | met |
| DRC | no class of error beyond a stock block's | 0 violations | signoff-2 | met |
| LVS | clean | clean (ASAP7 has no LVS deck: metal traced to the cell pins) | signoff-2 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 93% and 90% | signoff-2 | met |
| coverage | 90% of lines and of branches | 99.3% of lines, 98.3% of branches | signoff-2 | met |

Figures that rest on the macro's typical-only Liberty (every path through a
macro pin, the macros' power and so the IR drop) are estimates. The block is
one level, so there is no timing across a hierarchy to check.

## State

Signed off at commit 5155bab. tb/pending, the one list of open items that
the sign-off command reads, is empty. The RTL is frozen at commit a513bca, with a core outline of 156.7 x 196.0 um
(the plan, section *Size*). Later commits changed documents, the placement
report's check of the constraints, the self-check of the Murphi models and a
comment in a unit test, none of which the layout or the sign-off reads.

Open points, none of which fails a check:

- The block has 91,352 placed cells against the requirements' estimate of
  about 50,000. One fold lane is the least the specification allows, and
  the locator's header table alone is about 15,000 cells (plan, section
  *Size*). The clock tree's repair added 5,965 hold buffers (run
  route-one-lane).
- DRC ran on 72 of the die's 357 windows, as the sign-off command draws
  them. Two more draws (seeds 2 and 3) also passed, which still leaves part
  of the die unchecked (run route-one-lane).
- Three mutants survive that no port can observe, and one needs a 4 MiB PDU
  (test plan, section *Not checked*).

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, mutant and coverage checks,
the unit tests, the flow through placement, the equivalence of the placed
netlist with the RTL, the sign-off command's early checks on the placed
design, and the floorplan check, and prints how many passed. On a clean
checkout of commit 1882d97 with an empty HOME it passed all six steps in
16 minutes.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, with cell counts by module |
| `make place` | floorplan, scan swap, macros, grid, pins, placement and scan stitching, with a timing report and a picture |
| `make layout` | every stage to the filled, routed block and its GDS, with pictures |
| `make signoff` | the whole sign-off run and the project's own checks, from a clean checkout to GDS |
| `make handoff` | the hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, SDC per mode, netlist |
| `make macro-paths` | each macro's read and input slack on the routed block |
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
