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

Every figure comes from the routed run route-one-lane, which was built from
commit e54c668 (RTL, constraints and flow; later commits changed only
documents, the testbench, the picture script and the sign-off
configuration), and from its full sign-off run, signoff-1, unless the row
names another run. runs/ has the records.

| target | required | measured | run | state |
|---|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +24.1 ps | signoff-1 | met |
| hold, 8 ps uncertainty, at every corner | ≥ 0 | +4.7 ps (FF, shift), +5.7 ps (FF, func) | signoff-1 | met |
| ring clock | 200 MHz, asynchronous | met in both modes; crossings through two-flop synchronizers | signoff-1 | met |
| scan shift | 100 MHz | setup slack +7.2 ns, hold +4.7 ps | signoff-1 | met |
| port budgets | 400 ps in, 500 ps out, 2.2 ns ring | met at every corner | signoff-1 | met |
| latency, beat in to beat out | ≤ 10 cycles | 10 cycles | bench, workload run | met |
| throughput, segments of two beats or more | one beat per cycle | 100% | bench, workload run | met |
| placed cells | about 50,000 (estimate), at most 100,000 | 91,352 | route-one-lane | over the estimate, within the limit |
| SRAMs | twelve 256x64 | twelve `fakeram_256x64` | signoff-1 | met |
| SLVT share | ≤ 35% of cells | 4.4% | route-one-lane | met |
| utilization at the start | 56% of the core less macros and halos | 57.5% after placement | outline-one-lane | met |
| outline | 1.25 times as tall as wide | 156.7 x 196.0 um core (1.251) | route-one-lane | met |
| edges | input west, output east, ring south | as required | floorplan check | met |
| layers | signals M1 to M7, power M8 and M9 | as required | signoff-1 | met |
| static IR drop, each rail | ≤ 3% | 0.51% (3.6 mV) at 111 mW | signoff-1 | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS clean (no ASAP7 deck, traced metal) | signoff-1 | met |
| mutants | 26 of 30, 14 of 20 in control | 90%, 85% | signoff-1 | met |
| coverage | 90% of lines and branches | not measured on the committed testbench yet | | open |

## State

The design is **not signed off**. The full sign-off run signoff-1 passed 24
checks, among them timing in both modes at every corner, electrical rules,
equivalence, gate-level simulation, power, IR drop, routing, DRC and LVS. It
failed the testbench, coverage and goals checks, because the testbench was
being changed while it ran, the crossings check, on an entry for the shift
mode that the check does not search (since removed), and the record check,
which needs a recorded run. signoff/pending lists what is still open, with
its figure. The project's own checks (scan shift through every chain,
four-state reset simulation, SLVT share, clock skew at the port registers
and macros) passed on the routed block.

The RTL is not frozen yet.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench and mutant checks,
the unit tests, the flow through placement, the equivalence of the placed
netlist with the RTL, the sign-off command's early checks on the placed
design, and the floorplan check, and prints how many passed.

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
merge, Verilator, and the ASAP7 kit with its `fakeram_256x64` macro.

## Contents

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the cycle-by-cycle reference model, and the Murphi models in model/murphi |
| tb/ | the self-checking testbench, its test plan, and tb/pending |
| tests/ | unit tests, inputs of the own checks (tests/cases) |
| constraints/ | constraints of the `func` and `shift` modes |
| flow/ | the layout scripts by stage, settings and pictures |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and signoff/pending |
| doc/ | the plan (specification, floorplan, clocking), the interface specification, the micro-architecture, the design review table, integration notes and the rebank note |
| runs/ | the table of layout runs and a record of each run that decided something |

The block is one level, so there is no timing across a hierarchy to check.
