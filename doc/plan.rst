NVMe/TCP transmit digest engine: plan
=====================================

The engine fills in the NVMe/TCP digests on the transmit path of one
400 Gb/s port of the storage NIC. The host driver builds every PDU with its
header digest (HDGST) and data digest (DDGST) fields reserved. The engine
follows the byte stream of each of 1,024 queues, computes each CRC32C and
writes it into those fields, and passes every other byte through. It sits
between the transmit DMA engine and the TCP checksum and MAC pipeline, and the
NIC carries two instances, one per port.

The block is ``nvme_tx_digest``, laid out flat on ASAP7 at 1.0 GHz with twelve
``fakeram_256x64`` macros. The frozen RTL synthesizes flat to 76,488 cells,
and the signed-off layout has 86,287 placed cells (run signoff-3), within the
specification's limit of 100,000. The requirements estimated about 50,000
cells before the RTL was written. The synthesized block is larger mainly
because of the locator's header table (about 15,000 cells) and because one
fold lane is the fewest the specification allows. The clock tree, port
buffers, taps and repair then add 9,799 cells, among them 3,223 hold cells
(section *Size*).

Everything seen at the ports (stream format, PDU rules, segment outcomes, the
cost rule, the ring words and the resets) is specified exactly in the
interface specification. This plan describes the structure behind it, the
floorplan, clocking and budgets, and how we verify the block.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - input stage
     - takes ``s_axis`` beats through a two-entry buffer, applies the
       single-beat charge and the pause for a context load, and issues the
       context read
   * - segment tracker
     - compares a segment's sequence number and replay flag with its queue's
       context, decides the outcome and pulses the error counters
   * - PDU boundary locator
     - finds every PDU start in a beat, parses the common header and produces
       the region masks and digest byte positions, also where a header or a
       digest is cut by a segment break
   * - fold lanes
     - ``FOLD_LANES`` lanes (two planned, one to three allowed, one built), each folding
       one CRC region that ends in the beat, with any first and last byte
   * - beat fold
     - the same fold for the region still open at the end of the beat
   * - residue loop
     - carries each open CRC from beat to beat and combines each ending region
       with its residue
   * - digest writer
     - writes the HDGST and DDGST bytes, including bytes left over from an
       earlier segment of the queue
   * - context store
     - framing and residue memories in four banks, a one-entry write buffer per
       bank, and forwarding
   * - ring node
     - the block's node on the chip register ring, on ``ring_clk``, serving
       context loads and counter reads
   * - output stage
     - output register, two-entry output buffer and ``m_axis``

A CRC region is the run of bytes that one digest covers, either the header or
the data. Padding and the digest fields themselves belong to no region. The
locator follows each PDU's own HDGSTF and DDGSTF flags, so a queue that sends
no digests is still tracked and passes through unchanged.

Pipeline and latency
--------------------

The pipeline has ten stages and advances as one. A beat taken on ``s_axis`` at
clock edge *t* is taken on ``m_axis`` at edge *t* + 10 when nothing stalls or
charges it. That is the product's fixed latency, and the design had the same
before the memory release. The pipeline chapter describes each stage in
detail.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - stage
     - name
     - work
   * - 1
     - accept
     - input register, bank address to the macros
   * - 2
     - read
     - macro access, and a header table for every byte position, composed so
       that each entry gives the first PDU start beyond the beat
   * - 3
     - context
     - read registers, bank select, forwarding, segment tracker
   * - 4
     - locate
     - one table lookup gives every PDU start in the beat (at most three,
       since the shortest PDU is 24 bytes) and the position carried on, with
       masks and phases after it
   * - 5, 6
     - fold
     - fold lanes and beat fold, two stages of XOR tree
   * - 7
     - residue
     - residue loop, and ending regions combined with their residue
   * - 8
     - finish
     - end alignment and final XOR, giving the digest values
   * - 9
     - write
     - digest writer, and context write-back at a segment's last beat
   * - 10
     - output
     - output register and two-entry buffer

The context read keeps the latency it had with the withdrawn 256x128 macros.
The address leaves the stage 1 register, the macros are read in stage 2 and
the data is captured in the read register in stage 3.

Two loops must close in one cycle, because consecutive beats of one queue can
follow each other directly, also across a segment boundary. They are the
locator's position in stage 4 and the residue in stage 7. The chaining of PDU
starts within a beat depends only on the beat's own bytes, so it is done in
stages 2 and 3 and the stage 4 loop makes a single lookup. The residue loop is
a 32 by 32 XOR matrix, the beat's fold and the forwarding mux.

A later segment of a queue can be read while an earlier one is still in the
pipeline or in the write buffer, 1 to about 9 cycles behind it. Each piece of
state is therefore forwarded where it is used (framing in stage 4, residue in
stage 7, cut digest bytes in the writer), from the youngest of the later
stages, the bank's write buffer or the bank's last committed write for that
queue. The queue-match selects are registered a stage ahead, so each loop
gains one mux level. A write that commits to the address held in a bank's read
register also loads that register, whether or not the pipeline is stalled.

Only a segment's last beat can be partial. The fold weights each byte by its
position in the beat, so a partial beat leaves the open residue shifted by the
number of empty bytes. The residue therefore carries a misalignment count *p*
(0 to 63). The fold output is multiplied by x\ :sup:`8p` off the loop, and the
residue is aligned before write-back and at each digest end.

Back-pressure is taken at the east edge. ``m_axis_tready`` is registered
there, and the registered stall gates the stage clocks through ``clock_gate``
instances. The two-entry output buffer holds the beat that moves while the
stall takes effect. The read registers still capture the macro output in the
cycle after the read, because the wrapper does not promise that the output is
held.

Throughput and the cost rule
----------------------------

The engine takes one beat per cycle while segments span two beats or more and
no beat holds more digest ends than its capacity. The exact rule, with the
flow control around it, is in the interface specification, section *Costs and
latency*. In short, the charges are these.

* A beat costs one cycle.
* A segment of one beat costs one more, because its bank is read at its first
  beat and written at its last, and each macro has a single port.
* Each digest end beyond the capacity costs one more. The capacity is
  ``FOLD_LANES``, plus one when no region is open at the end of the beat,
  because the beat fold then has nothing to carry and takes an ending region.

The single-beat charge is known when the beat arrives, so the input takes no
beat in the next cycle. The number of ends is known only in stage 4, after the
context read, so that charge holds stages 1 to 4 and sends a bubble into
stage 5. Beats behind a charged beat leave one cycle later for each charge.

For example, take a beat that holds the last data byte of one PDU, then a
response PDU (24-byte header and HDGST), then the header and HDGST of a data
PDU whose data starts in the same beat and runs on. It has three ends and an
open region, so with two lanes it costs two cycles. Without the response in
the middle it has two ends and costs one.

The reference model applies the same rule cycle by cycle. The sustained
workload of the testbench prints ``FIGURE latency_cycles`` and ``FIGURE
full_rate_pct``, and the sign-off goals hold them at 10 and 100.

Segments, replay and context loads
----------------------------------

Each queue's context says whether the queue is in step, which sequence number
comes next, where the stream is inside the current PDU, the header bytes seen
so far and the open CRCs. The tracker decides every segment at its first beat
from the context that all earlier segments of the queue left. The outcomes are
tabulated in the interface specification, section *Queue context*. The rules
that decide the harder cases are these.

* A replay segment whose sequence number the in-step queue expects continues
  the current PDU. Any other replay segment restarts the framing at a PDU start
  at its own sequence number. A driver can therefore replay a PDU's earlier
  bytes in as many segments as it likes.
* A retransmission leaves the queue's expected number at the end of the
  retransmitted segment. Before new data, the driver brings the queue back to
  the stream head with replay segments, either the bytes that follow the
  retransmitted segment or the open PDU from its first byte.
* Termination requests (H2CTermReq and C2HTermReq) have a header rule of their
  own and carry no digests, so they pass through unchanged.
* After ``rst_n``, the beats up to and including the first ``tlast`` are taken
  as the remainder of a segment cut by the reset. They leave unchanged with
  ``m_axis_error`` (all are dropped when the first is a replay beat) and
  change no context, and the driver replays the queue.
* A ring context load stops stage 1 at the end of the segment in progress.
  When stages 1 to 9 and the write buffers are empty, the load writes all
  three macros of its bank, and stage 1 resumes in the next cycle. A load
  costs about a dozen cycles of input, which is negligible at connection
  set-up rates, and it can neither wait for ever nor be overwritten by a
  segment already in flight.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 30

   * - content
     - per queue
     - macros
     - arrangement
   * - framing
     - 128 bits: expected sequence number, PDU position and phase, header
       fields still needed, header or digest bytes cut by a segment break
     - 8
     - 4 banks, each a width pair (bits 63:0 and 127:64)
   * - residues
     - 64 bits: partial header CRC and partial data CRC
     - 4
     - 4 banks

The bank is ``queue[9:8]`` and the address inside it ``queue[7:0]``. The three
macros of a bank share address, chip enable and write enable, and are always
read and written together. Every macro sits inside an ``sram_256x64`` wrapper
(instance ``u_macro``). Each bank has a one-entry write buffer. A write waits
while its bank is being read and drains in the next cycle in which the bank is
idle.

The memory release withdrew the ``fakeram_256x128``. Each bank's framing word
moves from one such macro to a width pair of ``fakeram_256x64``, which has the
same read timing in its Liberty (218 ps from clock to output), so the read
latency is unchanged. The rebank note lists the mapping. The macro Liberty is
typical only, so sign-off derates the macro instances by 10% and every slack
through a macro pin is an estimate.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``ring_clk`` period
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 1.0 ns
     - 5.0 ns, asynchronous to ``clk``
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Setup is timed at the SS corner (0.63 V, 100 C) with 30 ps of uncertainty, and
hold with 8 ps at every corner, FF included.

Each clock has its own reset port (``rst_n``, ``ring_rst_n``). A
``reset_sync`` instance in the top turns each into a synchronous active-high
reset (``rst``, ``ring_rst``), because ASAP7's scan flops have no asynchronous
reset. With ``scan_mode`` high each reset follows its port directly. Either
reset can be asserted alone, and the interface specification, section
*Resets*, says what each does.

Ring requests cross into ``clk`` by a handshake through ``sync_2ff``
instances, and the request word is captured in ``clk``-domain registers when
the request is seen. Each domain also takes the other's reset through a
synchronizer and holds its side of the handshake idle while either reset is
asserted. A request caught by a reset is then dropped, never executed and
never executed twice. The crossing may not rely on the ratio of the two
clocks, because ``clk`` can run slow during bring-up. Release 1.1 therefore
writes the request word only while no request is open, and raises the ring
side's reset handshake only once the echo of the last one is seen low (run
record eco-ring-link). Release 1.2 does the same on the ``clk`` side, clears
each side's echo only in a reset of both sides, which each side tells from a
synchronized copy of the other side's reset, and asks that overlapping resets
stay asserted together for twenty cycles of the slower clock (run record
eco-ring-node).

Every register is on a scan chain. There are 15 chains on ``clk`` and one on
``ring_clk`` (bit 15 of ``scan_in`` and ``scan_out``), so no chain crosses a
domain. The chains are stitched by location after placement, and ordered again by
the clock tree's leaves once it is built, so that neighbours in a chain share
a leaf and their shift paths need few hold cells. ``scan_out`` is tied low in
the RTL until the first stitch. Clock gates are the kit's
``ICGx1_ASAP7_75t_L`` inside the ``clock_gate`` wrapper, with the test enable
driven by ``scan_en`` so that every gate is open during shift.

Floorplan
---------

The core is a rectangle 1.25 times as tall as it is wide, sized from the first
synthesis and fixed at RTL freeze. We define utilization as the area of
standard cells and taps over the core area left after the macros and their
halos, and start at 56%. The sign-off command's own utilization figure counts
the macros, so a script of the project reports ours. The core area follows
from

   *A* = *M* + *H* + *C* / 0.56, *W* = √(*A* / 1.25), height = 1.25 *W*

with *M* the macro area, *H* the halos and *C* the cell and tap area.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - one macro, 16.72 x 42.0 um
     - 702 um²
   * - twelve macros, *M*
     - 8,427 um²
   * - halos, 1 um on the side facing the band (*H*)
     - 200 um²
   * - cells and taps, *C* (planning figure)
     - 7,000 um²
   * - standard-cell region, *C* / 0.56
     - 12,500 um²
   * - core area, *A*
     - 21,130 um²
   * - core, *W* by height
     - 130 x 162.5 um
   * - macro share of the core
     - 40%

Each 1,000 um² of cells beyond the planning figure adds about 1,790 um² of
core, or about 5 um of width. The size estimate below comes to about
8,300 um², which would give about 137 x 171 um and a macro share of 36%. The
first synthesis decides.

The data flows from west to east through a band across the middle of the core.
The twelve macros stand in two rows, six along the north edge and six along
the south edge, which leaves a band about 78 um high between them. A macro has
all its pins on its west edge (M4), so the macros go in pairs, one mirrored
(``MY``) and one not (``R0``), facing a common pin channel. The mirrored macro
is the west one of each pair.

.. list-table::
   :header-rows: 1

   * - row
     - west pair
     - middle pair
     - east pair
   * - north
     - bank 0 framing (63:0, 127:64)
     - residues of banks 0 and 1
     - bank 1 framing (63:0, 127:64)
   * - south
     - bank 2 framing (63:0, 127:64)
     - residues of banks 2 and 3
     - bank 3 framing (63:0, 127:64)

Six macros take 100.3 um of the 130 um width, which leaves 29.7 um for three
channels, so in this example a channel can be at most 9.9 um wide. Its width
is set by the pin escape. Each channel takes the 278 signal pins of two
macros, on M4 at 0.288 um pitch. Those nets leave the channel vertically on
M3, M5 and M7, which give about 64 tracks per micron. Allowing for the cells in the channel, the M5
straps and about 70% usable capacity leaves about 32 tracks per micron, so a
channel needs about 9 um. The exact width is settled at global route, and
whatever is left goes into the gaps between pairs.

Each pair's address registers (copies of the stage 1 queue register), write
buffer and read registers sit at the mouth of its channel, so every macro is
next to its read register. Hold buffers for the macro inputs are placed in the
channels. The channel rows are shorter than 14 um,
where the standard tap insertion leaves rows without taps, so the floorplan
script places the taps in the channels itself.

Stages 1 to 4 occupy the west third of the band, the fold lanes the middle
and stages 7 to 10 the east third. The fold lanes are where we expect
congestion, so their placement density is held down and their layout is
judged at global route before any detailed route.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``s_axis_*`` (622)
     - west, spread over the band
     - M4 and M6
   * - ``m_axis_*`` (622)
     - east, spread over the band
     - M4 and M6
   * - ``ring_*`` (138)
     - south
     - M5 and M7
   * - ``clk``, ``rst_n``, ``scan_*`` (36)
     - north
     - M5 and M7

The macros block only M1 to M4, so the ring and test pins reach the band over
them on M5 to M7. Signals use M1 to M7, and M8 and M9 carry only power.

Power grid and IR drop
----------------------

The grid has followpin rails on M1 and M2 and straps on M5 and M6, which also
reach the macros' M4 supply pins. Above them come M7, M8 and M9, and the
block's supply pins are its M9 straps. The static drop is at most 3% of the
supply on each rail (21 mV at the typical 0.70 V), measured from those pins.
The budget covers the block from those pins, and the chip's own drop up to
the pins comes on top of it (integration notes, section *Power*).

The sign-off command takes the power from the sustained workload, run on the
final netlist at the typical corner. The specification's limits then add
3 mW to each macro on top of the macro's own power from that run, which is
about 2.8 mW and mostly its clock pin's internal power in Liberty. The
twelve macros therefore count 70 mW in the analysis, not 36 mW. In run
signoff-2 the block drew 111 mW, of which the macros 70 mW, and the drop was
0.51% (3.6 mV) on VDD and 0.49% (3.4 mV) on VSS. The macros' Liberty is
typical only, so these figures are estimates.

The layout flow reports a drop of its own after fill, about 8% on the same
layout. It uses the slow corner at 0.63 V and the tool's default activity,
which piles its power into the residue loop, so it is not the block's drop
and no limit applies to it. The run record power-grid-drop compares the two
analyses.

Size
----

The estimate below was made before the RTL. The last column is the first
synthesis of the RTL as it stands, with ``FOLD_LANES`` set to 1, counted by
module from a hierarchical run of the same script (76,515 cells, against
76,488 for the flat netlist, which merges a few cells across modules). Flops
are counted before the scan swap.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
     - modules at first synthesis
     - cells (flops) at first synthesis
   * - fold lanes and beat fold
     - 22,500 (two lanes)
     - ``fold_lane``, ``beat_fold``
     - 10,264 (170)
   * - end alignment, residue loop and finish
     - 8,000 (two lanes)
     - ``residue_loop``
     - 9,967 (650)
   * - pipeline registers
     - 6,500
     - ``pass_pipe``
     - 5,087 (2,421)
   * - read registers, write buffers, input and output buffers, context to
       write-back
     - 4,000
     - ``context_store``, ``input_stage``, ``output_stage``
     - 13,980 (4,701)
   * - locator, tracker and writer
     - 7,000
     - ``pdu_locator`` (of which ``header_table`` 14,880), ``digest_writer``
     - 34,991 (5,800)
   * - ring node and crossing
     - 1,500
     - ``ring_node``
     - 2,113 (419)
   * - clock gates, reset synchronizers and top level
     - 1,000
     - ``clock_gate``, ``reset_sync``, top
     - 126 (4)
   * - total
     - 50,500
     - 
     - 76,515 (14,165)

The estimate fell short in the locator. Its header table keeps, for each of
the 64 byte positions, where the next PDU would start, and the composed table
that stage 3 builds from it, so that the stage 4 loop makes a single lookup
(review row R5). That costs about 30,000 cells where the estimate had 7,000
for the locator, tracker, writer and context logic together. The stages also
carry more side state than the 620-bit estimate (14,165 flops against about
10,500).

``FOLD_LANES`` moves the size by about 5,100 cells a lane plus its end
alignment. The first synthesis of the whole RTL had two lanes and 92,351
cells (``runs/``, place-first-synthesis). With one lane the netlist has
76,488 cells, the smallest that the allowed range of one to three lanes
gives, so ``FOLD_LANES`` is 1. Nothing was cut from any unit to come nearer
the requirements' estimate of about 50,000 cells, and the synthesized block
exceeds that estimate by about half again.

With one lane, a beat takes two digest ends without a charge (one in the
lane, one in the beat fold when no region stays open), and each further end
costs a cycle. The sustained workload's full-rate phase (segments of two
beats or more, no beat with more ends than one lane takes) still runs at one
beat per cycle. Runs of PDUs shorter than a beat, such as 28-byte responses,
pay a charge in most beats.

Registers take much of the area, because every one of the 14,165 flops
becomes a scan flop (0.36 um² each). SLVT cells are at most 35% of the
total, and LVT is the base. From release 1.3, logic with setup to spare
is RVT, which the power recovery on the routed block chose (run record
power-recovery).

The layout adds 9,799 cells to the synthesized netlist. The scan swap adds
none, because each flop is replaced by its scan twin. Hold repair adds most
of the rest: the input ports need about 25 ps at FF because their minimum
delay of 0 counts from the registers' mean arrival, and pass-through
pipeline registers on different leaves need a few ps each. The chains are
ordered by the tree's leaves, so a scan input fed straight from the previous
flop seldom needs a hold cell, and the input ports' own buffers are delay
cells (run record hold-by-class). The steps below are those of run
signoff-3.

.. list-table::
   :header-rows: 1

   * - step
     - cells added
     - cells after the step
   * - synthesis, one fold lane
     -
     - 76,488
   * - taps, port buffers and clock tree
     - 6,099
     - 82,587
   * - repair on the clock tree, of which 712 hold cells
     - 1,204
     - 83,791
   * - hold repair in the shift mode
     - 308
     - 84,099
   * - repair at global route, of which 2,204 hold cells
     - 2,188
     - 86,287

The signed-off block has 86,287 placed cells against the specification's
limit of 100,000, and about 1.7 times the requirements' estimate. Before the
chains were ordered by the tree (run signoff-2) it had 91,352, of which
8,649 hold cells.

Outline
~~~~~~~

The outline follows the formula of the floorplan section with the one-lane
netlist's cell area, 11,941 um² with every flop counted as its scan twin,
in place of the planning figure of 7,000 um².

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells and taps, *C*
     - 11,941 um²
   * - core, *W* by height
     - 156.7 x 196.0 um
   * - utilization after placement, as defined above
     - 57.5%
   * - macro share of the core
     - 27.4%

The macros take 27% of the core rather than the planned 40%, because the
cell area is 1.7 times the planning figure. Each pair's channel keeps the
width that the pin escape sets, and the extra width goes into the gaps
between pairs.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit a513bca, the last change to ``rtl/``, once the
testbench reached 99.3% of the lines and 98.3% of the branches of the RTL
across its twelve runs (sign-off coverage check). The outline is fixed with
it: a core of 156.7 x 196.0 um (die 161.0 x 200.3 um), 1.25 times as tall as
it is wide, sized from 11,941 um² of cells at 56% utilization. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, given in its commit.

Timing budgets
--------------

At the SS corner a scan flop of the kit has about 80 ps from clock to output
at a moderate load and about 30 ps of setup. The macro gives its read data
218 ps after the clock and needs 50 ps of setup and hold on its inputs, typical
only. Sign-off adds 5% OCV early and late on cells and nets, and 10% on the
macros, which makes these 240 ps and 55 ps. Port budgets count from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - path
     - arithmetic (ps)
     - left for logic and wire
   * - register to register
     - 1000 − 30 − 80 − 30 = 860
     - about 820 ps
   * - ``s_axis`` inputs to the input register (400 ps outside)
     - 1000 − 400 − 30 − 30 = 540
     - about 515 ps
   * - ``s_axis_tready`` (400 ps outside)
     - 1000 − 400 − 30 − 80 = 490
     - about 465 ps
   * - ``m_axis`` outputs (500 ps outside)
     - 1000 − 500 − 30 − 80 = 390
     - about 370 ps
   * - ``m_axis_tready`` (500 ps outside)
     - 1000 − 500 − 30 − 30 = 440
     - about 420 ps
   * - ring inputs (2.2 ns on 5.0 ns)
     - 5000 − 2200 − 30 − 30 = 2740
     - about 2,600 ps
   * - ring outputs
     - 5000 − 2200 − 30 − 80 = 2690
     - about 2,560 ps
   * - scan ports in ``shift`` (2.0 ns on 10 ns)
     - 10000 − 2000 − 30 − 30 = 7940
     - about 7,560 ps
   * - macro read, clock to read register
     - 1000 − 30 − 240 − 30 = 700
     - about 665 ps (estimate)
   * - register to macro input
     - 1000 − 30 − 80 − 55 = 835
     - about 795 ps (estimate)

The last column divides by 1.05 for the late derate on the data path, and
leaves out clock skew and the derate on the unshared part of the clock tree.
Every stream and ring port goes straight to or from a register, so the port
budgets are spent on the port buffer and the wire. The longest input path is
the queue number. When the input buffer is empty it goes from the west pins
to the copies of the stage 1 address register at the channel mouths, the far
one about 110 um away, within the 515 ps. We expect the port buffer and its wire
to meet hold at the ports. They do not: with 8 ps of uncertainty and the
derates, an input's register misses hold by up to 28 ps at FF, so the port
buffer on every input is a delay cell (HB4xp67) that gives most of it.

The read path is short in distance because the read register sits at the
channel mouth. We planned to clock the macros early against their input
registers, so that the early clock would cover most of the 55 ps macro
hold. The first routed runs showed that no branch of the gated register
tree arrives early enough for every bank (``runs/``, route-first-pass), and
the macro inputs turned out to be the tight side rather than the read: the
address and enable logic behind the bank select leaves 31 to 57 ps at SS,
against about 500 ps on the read paths. The macros are therefore sinks of
the register tree, balanced with the registers, and their hold is met by
delay cells in the channels. Where a macro's inputs miss hold on the built
tree and its input setup keeps 10 ps, its own leaf buffer is bypassed, which
clocks it earlier. In run signoff-3 that took the three residue macros of
banks 0, 2 and 3 (run record hold-by-class). The flow's
clock tree stage checks that every macro lies within 120 ps before and
20 ps after the registers' mean arrival. Both macro rows of the table rest
on the typical-only Liberty and its derate, so they are estimates.

Verification
------------

The interface specification and a reference model come before the RTL. The
model (``model/``) implements the specification cycle by cycle, including the
cost rule, and computes the digests and the outcome of every segment. The
self-checking testbench (``tb/``) is written from the specification,
independently of the RTL. It compares every output beat and its cycle with
the model, and checks digests against a byte-serial CRC32C of its own rather
than the model's beat arithmetic. The runs are listed in the test plan, and
the design review table names the run that covers each finding.

The replay rules, the write buffer with its forwarding and the ordering of
ring loads against traffic are the protocol of this block. Two small Murphi
models check them before the RTL of the tracker and context store is written.
One covers the messages (segments, replays and loads of two queues in one
bank), in which a message that a state does not expect is an error. The other
follows the pipeline cycle by cycle, with its tables and only the stalls and
bypasses that this plan states. Both check ownership, data, order and
deadlock, at the smallest size at which requests collide. ``make model`` runs
them outside CI, and each must finish within five minutes. What they leave
out is written beside them, and every counterexample becomes a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - where it runs
   * - testbench on the RTL, lock and design checks
     - CI on every landing (``signoff run --only lock,design,bench``), with
       mutants from the first landing whose testbench passes and coverage from
       RTL freeze
   * - flow through global placement, then equivalence of its netlist with
       the RTL
     - CI
   * - constraints and taps on the placed design (``signoff run --early``)
     - CI
   * - floorplan and scan targets on the placed design (utilization as
       defined above, keep-outs, pin sides, macro orientation, chains,
       routing layers)
     - CI, a script of the project
   * - Murphi models
     - ``make model``
   * - full sign-off: function, logic, timing in both modes at SS and FF,
       layout, IR drop, DRC and LVS, goals
     - ``make signoff``
   * - scan shift simulation through every chain
     - ``make signoff``, a script of the project
   * - short four-state simulation, no control output unknown after reset
     - ``make signoff``, a script of the project
   * - SLVT share of at most 35%
     - ``make signoff``, a script of the project

The block is flat, so there is no timing across a hierarchy to check. Until
the design signs off, each miss stands in ``tb/pending``, the one list of
open items that the sign-off command reads, with its figure.

Two-lane derivative
-------------------

Release 1.4 has one fold lane, so a beat that ends two digests and leaves a
data region open costs two cycles. The testbench's ``small_pdus`` run
measures this case: 64-byte PDUs with both digests, each starting at the same
byte of its beat, so that every full beat ends one PDU's data digest and the
next PDU's header digest and leaves that PDU's data open.
``FIGURE charged_rate_pct`` is the number of such beats that leave in a row,
times 100, over the cycles they take, and release 1.4 gives 50. The
derivative, level ``nvme_tx_digest_two_lane``, sets ``FOLD_LANES`` to 2,
which takes such a beat in one cycle, so the figure must be 100. A beat with
three digest ends and a region open at its end still costs a second cycle
with two lanes. Packed 28-byte responses in long segments put three ends into
two beats of every seven, and at most one of the two has a region open at its
end, so by where the PDUs lie in the beat they move at 7 beats in 7 cycles
(100%) or in 8 (87.5%), as the cost rule states. The derivative keeps
release 1.4's function, ports, clocks, modes, macros and pin edges, and gets
an outline of its own, sized from its first synthesis and fixed at its RTL
freeze.

Sources
~~~~~~~

The derivative's RTL is release 1.4's patched copy with ``two_lane/rtl.patch``
on top, and then release 1.5's locator patch, which make builds in the build
folder (``make two-lane-source``), so ``rtl/`` and the patches of releases
1.2 to 1.5 stay as they are. ``two_lane/rtl.patch`` changes two files. The top's default
``FOLD_LANES`` becomes 2, and the reset synchronizer's scan bypass is built
from two kit cells (a NAND2 and an OA21). The first synthesis at two lanes
built the bypass as an AO222 with a third term, ``rst_n`` and the
synchronized reset, that ``scan_mode`` does not block. That put the raw port
in front of every synchronous reset, missed the clock by 167 ps on the path
from ``rst_n`` into the ring counters and relaxed the whole synthesis
(its log, FLOW-042). With the kit cells the raw port reaches only the
synchronizer while ``scan_mode`` is low. Release 1.5, the one-lane block laid
out anew, takes the same bypass (``eco/header_length/reset_bypass.patch``).

Size
~~~~

The first synthesis at two lanes has 85,050 cells and 14,444 flops, against
76,488 cells and 14,165 flops for release 1.0's one lane. The table groups
the modules of a hierarchical run of the same script (86,664 cells) as the
size table above does.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate, two lanes)
     - one lane, first synthesis
     - two lanes, first synthesis
   * - fold lanes, beat fold, end alignment, residue loop and finish
     - 30,500
     - 20,231
     - 28,557
   * - pipeline registers
     - 6,500
     - 5,087
     - 5,085
   * - read registers, write buffers, input and output buffers, context to
       write-back
     - 4,000
     - 13,980
     - 14,047
   * - locator, tracker and writer
     - 7,000
     - 34,991
     - 36,795
   * - ring node and crossing
     - 1,500
     - 2,113
     - 2,058
   * - clock gates, reset synchronizers and top level
     - 1,000
     - 126
     - 122
   * - total
     - 50,500
     - 76,515
     - 86,664

The second lane adds about 8,300 cells to the CRC units and 1,800 to the
locator and writer, which carry a third unit of region masks and digest
positions. The block is 1.7 times the requirements' estimate of about
50,000 cells. The layout adds taps, port buffers, the clock tree and repair,
about 9,000 cells at one lane, so the derivative should place about 95,000
cells against the specification's ceiling of 100,000. The ceiling leaves
3,500 to 5,000 cells for hold repair beyond what release 1.4 needed, the
delay cells of a late macro included.

Outline
~~~~~~~

The outline follows the formula of the floorplan section with the
derivative's own cell area, 13,184 um² with every flop counted as its scan
twin.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells with scan flops, *C*
     - 13,184 um²
   * - taps, from the rows
     - 122 um²
   * - free area, (*C* + taps) / 0.56
     - 23,759 um²
   * - macros and halos inside the core, *M* + *H*: 12 macros, and in each
       row a 1 um strip along both sides of each channel and along the band
     - 8,427 + 2 x ((6 x 16.72 + 6) x 43 − 6 x 16.72 x 42) = 9,143 um²
   * - core, *W* by height
     - 162.270 x 203.040 um (32,947 um²)
   * - die, with 2.16 um margins
     - 166.590 x 207.360 um (34,544 um²)
   * - macro share of the core
     - 25.6%
   * - pin channel width between macro edges, (162.270 − 6 x 16.72) / 3
     - 20.65 um (18.65 um between the 1 um halos)

The core is 5.6 um wider and 7.0 um taller than release 1.x's, and the band
between the macro rows is 117.0 um high. The settings of
``flow/two_lane_settings.tcl`` hold the derivative's sizing area over the
release flow's settings, and its stages are the release flow's scripts
(``flow/two_lane.mk``).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The arrangement is release 1.x's. Stages 1 to 4 sit in the west third of the
band, the two lanes and the beat fold in the middle third under the 55%
density cap of run record place-fold-lane-cap, and the residue loop, finish,
writer and output stage in the east third. In the first placement the
locator's stage 2 to 4 registers lie between 17 and 78 um from the core's
west edge, the stage 5 data registers at about 108 um, the lanes' output
registers between 114 and 142 um and the digest registers at about 144 um.
The global route of that placement left 52 tracks of overflow (release 1.0's
placement left 54), and its tightest gcells lie just east of the capped
third, at x 118 to 122 um and y 115 to 126 um, where the lanes' results meet
the residue loop. The second lane does not fit under the cap, so part of it
lies east of the capped third (design review row T1). The first routed pass
on this outline settles whether that routes: its global route ended at 167
tracks of overflow in small groups, none over three tracks, the router left
no violation and sign-off's DRC passed (run record two-lane-first-pass), so
the cap stays where it is.

The macros keep their slots, orientations and halos, each pair facing a
20.65 um channel. The read path has no extra stage. A read leaves the macro
240 ps after its clock with the derate (the macro's Liberty is typical only,
so every read path figure here is an estimate), so 700 ps are left for wire,
the read register's load mux and setup. Placement puts each bank's read
registers where the bank select reads them, not at the channel mouth: the
residue read registers lie within 27 um of their macro's pins, but the
framing read registers of banks 0 and 1, whose macros are in the north row,
lie in the south half of the band near the locator, up to 227 um of
Manhattan distance from their macro's pins. On M4 to M6 with repeaters that
wire costs 57 to 175 ps at SS, and with every macro clocked within 20 ps of
the registers (see below) the read path keeps over 400 ps of slack.

The pins keep release 1.x's edges, layers and order, spread over the band's
height: 622 stream pins on each of the west and east edges (311 a layer on
M4 and M6 over 117 um), the ring on the south edge and the clock and test
pins on the north edge.

Scan, clock tree and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 14,444 flops is scanned, in 15 chains of 948 or 949 flops
on ``clk`` and one of 214 on ``ring_clk``, stitched by location and ordered
by the tree's leaves as in release 1.x (run record hold-by-class). The tree
is release 1.x's: BUFx12f leaves under a BUFx24 root, wires estimated on M5,
port registers within 30 ps of the mean, and every macro within -120 and
+20 ps of the registers' mean arrival, as in release 1.x. The first tree put
bank 0's residue macro 39 ps late. The tree builder had laid one branch
73 um along the north edge for the west macros' clock pins, and that
macro's leaf buffer sat at its far end. Bypassing the leaf would clock the
macro 37 ps earlier and leave 3 ps of input setup, under the flow's 10 ps
margin, and the registers next to the macro are all behind clock gates. So
the tree stage moves the leaf buffer of a macro later than the window to
the nearest ungated net of the tree that puts the macro inside it, through
up to two new buffers beside the leaf where the net alone would leave too
little setup. The residue macro then takes its clock from the branch below
its own pair's channel through two buffers, 21.5 ps before the mean, with
22 ps of setup at SS on the tree (design review, row T2). The
hold margins, the delay cells freed for hold and the delay cells on the input
ports are release 1.x's. LVT is the base and SLVT comes in only where
synthesis and repair need it for setup (12% of the cells after repair on the
first tree). The derivative is synthesized whole, so no gate of an ECO loads a
start register from afar, as one did in release 1.2, and the repair on the
placement buffers long loads. Release 1.3's power recovery then runs on the
routed block as a stage of the derivative's own flow. It takes cells with
setup to spare down to LVT or RVT or one drive smaller and removes hold
cells where hold keeps the routed block's worst in each mode, with setup at
SS kept at +15 ps or more (run record two-lane-closure).

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.4 drew 109.4 mW at TT on the sustained workload. The sign-off
analysis counts each macro at its own power from the run (about 2.8 mW,
mostly its clock pin) plus the specification's 3 mW, 70 mW for the twelve,
which is above the requirements' rule of 3 mW a macro (36 mW), and the logic
at 39.4 mW. Scaled by cell count, the derivative's logic draws about 44 mW,
about 114 mW in all by the sign-off's count. Release 1.4 dropped 0.51% on
VDD and 0.49% on VSS from its M9 pins. The derivative's die is 7.1% larger
with the same strap pitch, so the strap density is the same and the drop
follows the local current density. That falls by 3% on average but rises by
about 26% in the middle third, where the lanes sit, so the drop there could
reach about 0.65%, against the 3% limit, which no other level shares. The
macro power is typical only, so these figures are estimates until the
sign-off run measures them.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 19cfc45, the last change to
``two_lane/rtl.patch``, once its first full pass called for no further RTL
change (run record two-lane-first-pass). Its testbench passes all twelve
runs on it, with coverage of 99.3% of the lines and 98.3% of the branches.
The outline is fixed with it: a core of 162.270 x 203.040 um, 1.25 times as
tall as it is wide, and a die of 166.590 x 207.360 um (34,544.1 um²) with
2.16 um margins, sized from 13,183.6 um² of cells at 56% utilization and
placed by run two-lane-place-1. After the freeze a change to the
derivative's RTL needs a reason from a report, a review or a failing test,
given in its commit.
