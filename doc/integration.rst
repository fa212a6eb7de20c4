NVMe/TCP transmit digest engine: integration notes
==================================================

The NIC carries two instances of ``nvme_tx_digest``, one in the transmit path
of each 400 Gb/s port. Each instance takes its port's stream from the transmit
DMA engine on its west edge and passes it to the TCP checksum and MAC pipeline
on its east edge. What the block does at its ports is specified in the
interface specification, and these notes cover what the chip needs to place,
connect and time it.

Figures that depend on the layout name the run they come from, and unless a
section says otherwise they are from run release-2.1, which signs off
release 1.5, the one-lane block (``nvme_tx_digest_header_length`` in the
project's sign-off), and release 2.1, the two-lane block, from a clean
checkout. Both releases mend the locator, so that a header with HLEN below
24 gets no header digest (interface specification, section *Digests*), and
both are laid out anew from their own synthesis of the mended RTL, then
recovered for power (run record header-length). Release 1.5 keeps release
1.4's ports, outline and pins, which are release 1.0's, but every cell is
placed and routed again, so its netlist, GDS, timing, parasitic and power
views are new. Where a figure of release 1.4 differs, it is given too.

Release 2.1: the two-lane block
-------------------------------

Release 2.1 is the two-lane block, ``nvme_tx_digest_two_lane`` in the
project's sign-off (top module ``nvme_tx_digest``). It has release 1.5's
ports, function, clocks, resets, ring node, scan ports, pin edges and
constraints, with two fold lanes, so a beat that ends two digests and leaves
a data region open moves in one cycle (interface specification, lane count).
It is laid out from its own synthesis on release 2.0's outline, and the rest
of these notes hold for it where this section gives nothing else. The NIC
places two instances, one for each port, as with release 1.5, and each
instance's figures below are its own.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 2.1
   * - die
     - 160.974 x 200.34 um (32,249.5 um²)
     - 166.590 x 207.360 um (34,544.1 um²)
   * - placed cells, taps aside
     - 84,574
     - 94,463
   * - macros
     - twelve ``fakeram_256x64``
     - twelve, in the same slots and orientations
   * - power on the workload at TT
     - 109.19 mW
     - 111.67 mW
   * - cell thresholds
     - LVT, SLVT (2.54%), RVT
     - LVT, SLVT (4.39%), RVT

Pins stay on the same edges and layers, in the same order and at the same
pitch, and the spans grow with the outline. Positions are in um from the
lower left corner of the die, read from the signed-off block's DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span along the edge
   * - west
     - ``s_axis_*``
     - 622 (M4 311, M6 311)
     - y 45.18 to 162.19, the sideband at y 93.33 to 114.06
   * - east
     - ``m_axis_*``
     - 622 (M4 311, M6 311)
     - y 45.18 to 162.19
   * - south
     - ``ring_*``
     - 138 (M5 69, M7 69)
     - x 42.77 to 123.80
   * - north
     - ``clk``, ``rst_n``, ``scan_*``
     - 36 (M5 18, M7 18)
     - x 2.17 to 164.41, ``clk``, ``rst_n``, ``scan_en`` and ``scan_mode``
       at x 78.42 to 89.72

The block's supply pins are again its M9 straps, 1.6 um wide every 10.8 um,
15 of ``VDD`` at x 10.16 to 161.36 um and 15 of ``VSS`` at x 7.56 to
158.76 um, each from y 2.151 to 205.209 um. The drop inside the block at the
workload's 111.67 mW is 3.31 mV (0.47%) on ``VDD`` and 3.23 mV (0.46%) on
``VSS``, 16% and 15% of the specification's 3%, so a chip that holds every
cell to 3% can let its own grid drop by up to 17.7 mV on ``VDD`` and
17.8 mV on ``VSS`` at the block's pins. The macros take 69.9 mW of the
power, as in release 1.5, since the specification's 3 mW a macro dominates.
Two instances draw 223.3 mW on the workload.

The scan ports and chain count stay, and the chains are longer: 15 chains
on ``clk`` of 948 or 949 registers and one on ``ring_clk`` of 214 registers
(14,444 in all). Chains 0, 3, 6, 9 and 12 hold 948 registers and deliver
the bits as they were shifted in, and the other ten ``clk`` chains hold 949
and deliver their complement (section *Scan*).

For the chip, moving from release 1.5 to release 2.1 changes the footprint
by 5.62 um in x and 7.02 um in y, moves the pins as the table above gives,
and changes the timing, parasitic and power views, the netlist and the GDS.
The ports, their budgets, the modes, the reset rules and the ring protocol
do not change. Release 2.1 keeps release 2.0's outline, pin spans and supply
straps, and its netlist, GDS, timing, parasitic and power views are new.
Release 2.1's hand-off views are listed in the section *Hand-off views*.

Outline and pins
----------------

The die is 160.974 x 200.34 um and holds twelve macros and 84,574 placed
cells (release-2.1, against 84,256 in release 1.4). Signal pins sit on the
die edge, each 0.192 um long, and along each edge the pins alternate between
the edge's two layers. Positions are in um from the lower left corner of the
die. Every pin of release 1.5, the supply pins included, lies where release
1.4 and release 1.0 have it.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 14 17 36

   * - edge
     - ports
     - pins
     - layers
     - span along the edge
     - order along the edge
   * - west
     - ``s_axis_*``
     - 622
     - M4 (311), M6 (311)
     - y 45.18 to 155.15
     - from the south: ``s_axis_tdata[255:0]``, the sideband (y 90.59 to
       109.74, ``s_axis_tready`` included), ``s_axis_tdata[511:256]``
   * - east
     - ``m_axis_*``
     - 622
     - M4 (311), M6 (311)
     - y 45.18 to 155.15
     - as on the west edge, with ``m_axis_tready`` in the sideband
   * - south
     - ``ring_*``
     - 138
     - M5 (69), M7 (69)
     - x 41.34 to 119.63
     - from the west: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_node_id``, ``ring_out_valid``,
       ``ring_out_data``
   * - north
     - ``clk``, ``rst_n``, ``scan_*``
     - 36
     - M5 (18), M7 (18)
     - x 2.17 to 158.80
     - each chain's ``scan_in`` and ``scan_out`` above the strip of the core
       it is stitched in, chain 0 at the west. ``clk``, ``rst_n``,
       ``scan_en`` and ``scan_mode`` sit in the middle (x 75.8 to 85.2).

The stream pins are spread over the middle band of the west and east edges,
between the two macro rows. The DMA engine should sit against the west edge,
since the input budget assumes an adjacent neighbour. Signals use M1 to M7
inside the block, and M8 and M9 carry only its power grid, so chip signals
should not be routed over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - note
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - main clock, the port's datapath clock
   * - ``ring_clk``
     - 200 MHz
     - 100 MHz
     - the chip register ring's clock, asynchronous to ``clk``
   * - ``rst_n``
     - async, active low
     -
     - resets the ``clk`` domain, synchronized inside
   * - ``ring_rst_n``
     - async, active low
     -
     - resets the ring node's ``ring_clk`` side, synchronized inside

Either reset can be asserted at any time, alone or with the other, and
released in any order. ``rst_n`` must stay asserted for four cycles of the
slower clock, and ``ring_rst_n`` for two ``ring_clk`` cycles, since its
synchronizer can miss a pulse of one cycle. The two resets either overlap or
are at least four cycles of the slower clock apart, from the release of one
to the assertion of the other, and when they overlap (a chip reset that
drives both, or one reset coming while the other is still asserted) both
must stay asserted together for at least twenty cycles of the slower clock.
A reset controller that holds every reset of the chip for that long and
keeps single resets of the two that far apart meets the rule.

Every clock-domain crossing is inside the block, so the chip needs no
constraint between ``clk`` and ``ring_clk`` beyond declaring them
asynchronous. The memories keep their contents through ``rst_n``. Beats
held in the block's buffers and pipeline at the reset are lost, and the rest
of a segment cut by the reset leaves with ``m_axis_error``, so the driver
replays the queues concerned. The interface specification, section *Resets*,
gives the exact behaviour.

In functional mode ``rst_n`` and ``ring_rst_n`` reach only their
synchronizers. Each synchronizer's scan bypass, which passes the reset port
straight through while ``scan_mode`` is high, is built from two kit cells (a
NAND2 and an OA21), because synthesis can otherwise merge it into a gate
that lets the raw port through while ``scan_mode`` is low.

Register ring
-------------

The block is one node of the chip's register ring. ``ring_in_valid`` and
``ring_in_data`` come from the previous node, and ``ring_out_valid`` and
``ring_out_data`` are registered outputs to the next. A word that is not a
request for this node leaves one ``ring_clk`` cycle after it arrives. The word
format, the counters and the order of answers are in the interface
specification, section *Ring node*.

The driver loads each queue's context with a ring context load at connection
set-up. The load pauses the instance's input for about a dozen cycles, so
loads should not be issued in a tight loop on a port that carries traffic.

Release 1.1 changes the ring node's ``ring_clk`` side by an ECO, so that the
crossing holds at any ratio of ``clk`` to ``ring_clk``. In release 1.0, with
``clk`` about as fast as ``ring_clk`` or slower (during bring-up or test), a
short ``ring_rst_n`` right after an earlier ring reset could let a second
request rewrite the held request word while the ``clk`` side was capturing
the first, and a load could then be written with the wrong queue. Release
1.1 writes the request word only while no request is open, and holds back a
ring reset that comes while the echo of the last one is still seen. At the
specified clocks nothing changes at the ports, except that a ring reset that
follows another within about three ``ring_clk`` cycles freezes the node up to
three cycles longer, and a request that arrives while a dropped request is
still open gets an error answer at once. ``rst_n`` must now stay asserted
for four cycles of the slower clock, which at the specified clocks is the
same four ``ring_clk`` cycles as before. Ports, pins, outline and every cell
outside the ring node are those of release 1.0.

Release 1.2 closes the hazard of the same kind that releases 1.0 and 1.1
kept on the ``clk`` side. With the clocks at about the same rate, ``rst_n``
asserted twice in quick succession and a synchronizer resolving late, a load
could be written after its error answer. The ``clk`` side now holds back a
main reset that comes while the ring side still answers the last one, and
neither side clears its answer to the other's reset in a reset of its own,
only in a reset of both. For that each side sees the other's synchronized
reset through two new synchronizers, and the block needs the overlap rule
above. At the specified clocks nothing else changes at the ports, except
that an ``rst_n`` that follows another within about three ``ring_clk``
cycles gets its error answers up to four cycles later. Ports, pins, outline
and every cell outside the ring node are those of release 1.0.

Release 1.4 counts every request that the node takes and does not answer. A
request that ``ring_rst_n`` drops, held by the node or with its answer
waiting for the output slot, is counted once in ``RING_DROPPED`` unless it is
a load that was written. Releases 1.2 and 1.3 let such a drop go uncounted
when ``rst_n`` had come shortly before it (design review, row E5), and never
counted an answer lost in the slot. A ring master that repeats its
unanswered loads after a ring reset can now compare their number with the
count. At the specified clocks nothing else changes at the ports, except
that a request that arrives while the node waits to learn whether a dropped
load was written, at most until the two sides agree on the ring reset, gets
an error answer, and that each count lands a few cycles after its drop
(interface specification, section *Resets*). Releases 1.5 and 2.1 keep
release 1.4's ring node as it is.

Node address
~~~~~~~~~~~~

``ring_node_id[5:0]`` is the node address, which the block compares with
bits 63..58 of each ring word. It is strapped at chip level, to tie cells or
to the supplies, and must never change while the ring runs. The two
instances need different addresses, and neither may equal the address of
another node on the ring. Its six pins lie on the south edge between
``ring_in_data`` and ``ring_out_data`` (x 78.8 to 82.4 um in release 1.5).

The block's constraints take the address as static. Its paths into the block
are bounded by one ``ring_clk`` period (5 ns) and have no hold check, so the
strap needs no timing at chip level.

Port timing
-----------

Port budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers. Every stream and ring port goes
straight to or from a register inside.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - outside delay, inputs and outputs
     - driver and load assumed
   * - input stream
     - ``s_axis_*``, including ``s_axis_tready`` (out)
     - 400 ps
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - output stream
     - ``m_axis_*``, including ``m_axis_tready`` (in)
     - 500 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ring
     - ``ring_*``
     - 2.2 ns on ``ring_clk``
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - clock, reset and test
     - ``clk``, ``rst_n``, ``scan_*``
     - 0.5 ns in ``func``, 2.0 ns in ``shift``
     - ``BUFx4_ASAP7_75t_L``, 10 fF

The chip balances its clocks to the mean arrival at the port registers, so
the insertion delay there is the one figure of the block's clock that it
must match. Both releases are laid out anew, so the figure has to be matched
again when a chip moves from release 1.4 or 2.0. Arrivals are in ps, midway
between early and late, on extracted wires (release-2.1).

.. list-table::
   :header-rows: 1

   * - release, corner
     - ``clk`` registers, mean insertion
     - input stream registers, mean (furthest from the mean)
     - output stream registers, mean (furthest)
     - ``ring_clk`` registers, mean
   * - 1.5, SS
     - 244.3
     - 240.3 (9.1)
     - 245.2 (8.5)
     - 95.6
   * - 1.5, FF
     - 149.9
     - 148.9 (6.0)
     - 152.1 (7.1)
     - 58.1
   * - 2.1, SS
     - 254.9
     - 249.7 (22.2)
     - 254.6 (9.8)
     - 85.2
   * - 2.1, FF
     - 156.6
     - 152.1 (16.6)
     - 158.2 (6.5)
     - 52.1

The sign-off command allows 50 ps between a port register and the mean. In
release 2.1 the input stream's registers spread furthest, because the 1,911
of them span the west third of a taller band. In release 1.5 no port
register lies more than 9.1 ps from the mean.

Power
-----

The block's supply pins are its M9 straps, which run from south to north
over the whole core. Release 1.5 has release 1.4's straps.

.. list-table::
   :header-rows: 1

   * - net
     - straps on M9
     - width
     - strap centres
     - extent
   * - ``VDD``
     - 14
     - 1.6 um
     - x 10.16 to 150.56 um, every 10.8 um
     - y 2.151 to 198.189 um
   * - ``VSS``
     - 15
     - 1.6 um
     - x 7.56 to 158.76 um, every 10.8 um
     - y 2.151 to 198.189 um

The specification holds the static drop inside the block to 3% of the
supply on each rail (21 mV at 0.70 V), measured from the M9 pins at the
typical corner by the sign-off command. The chip's own drop up to those pins
adds to it.

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the block, from the M9 pins (release-2.1)
     - share of the 3%
   * - ``VDD``
     - 3.57 mV, 0.51%
     - 17%
   * - ``VSS``
     - 3.41 mV, 0.49%
     - 16%

For example, a chip that holds every cell to 3% of the supply can let its
own grid drop by up to 17.4 mV on ``VDD`` and 17.6 mV on ``VSS`` at the
block's pins. The analysis holds every strap at the supply over its whole
length, so the chip's grid must reach each strap along its length and not
only at one end.

The drop comes from 109.19 mW (release-2.1, against 109.4 mW in release
1.4), the power of the sustained workload on the final netlist at the
typical corner. The twelve macros count 69.9 mW of it, because the
specification's limits add 3 mW to each macro on top of its own power from
the workload. The macros' Liberty is typical only, so the power and the drop
are estimates. The layout flow reports a drop of its own from another corner
and activity, and that figure is not the block's drop (run record
power-grid-drop).

Scan
----

Every register is on a scan chain, and no chain crosses a clock domain. The
chains are stitched by location after placement and ordered again by the
leaves of the clock tree once it is built, so that neighbours in a chain
share a leaf. Their lengths can change whenever the layout is rebuilt, and
the table below is the one place where release 1.5's are kept.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops (release 1.5)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 931
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 931
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 931
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 932
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 931
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 931
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 931
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 932
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 931
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 931
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``clk``
     - 931
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``clk``
     - 932
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``clk``
     - 931
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``clk``
     - 931
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk``
     - 932
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 214
   * - all
     -
     -
     - 14,183

The kit's scan flops shift through their inverting output, so a chain of odd
length delivers the complement of the bits shifted into it. In release 1.5
the eleven ``clk`` chains of 931 flops do so, and chains 3, 7, 11 and 14
(932 flops) and the ``ring_clk`` chain deliver the bits as shifted in, as
the project's scan shift check traced through every chain (release-2.1).
The chains were stitched anew with the layout, so release 1.4's patterns do
not apply to release 1.5.

``scan_en`` selects shift and also opens every clock gate inside, and
``scan_mode`` is static and makes each internal reset follow its reset port.
Both are high in the ``shift`` mode, where both clocks run at 100 MHz, and
low in functional mode.

Hand-off views
--------------

``make header-length-handoff`` builds every view of release 1.5 from a clean
checkout into ``build/header_length/handoff/``, from the block that signs off
(the power recovery's database in ``build/header_length/recovery``). ``make
two-lane-handoff`` writes release 2.1's views into ``build/two_lane/handoff/``
with the same file names, from ``build/two_lane/recovery``. Each corner's
timing view is written in a session of its own, so that no corner's delays
leak into another's, and from constraints without the ``set_driving_cell``
lines, so that the chip's own drivers count. The Liberty and SPEF views rest
on the macros' typical-only Liberty with sign-off's 10% derate, so their
timing through macro pins is an estimate. One set of extraction rules serves
all three corners. Both releases use RVT cells besides LVT and SLVT, so a
chip that reads their netlist or GDS needs the kit's RVT views too.

The timing views count from the ``clk`` and ``ring_clk`` pins and include
the block's insertion delay. Their setup and hold checks already hold the
block's 5% derate, while their delays take the chip's own. ``make
two-lane-handoff-check`` reads release 2.1's views back (run record
header-length). The abstract is 166.590 x 207.360 um, with its 1,418 signal
pins and 30 supply straps as in the DEF and the supply pins open. Every
port of the timing views lies within 0.66 ps of the routed block at SS, TT
and FF. Each corner's SPEF holds every routed net of the DEF (96,937) with
its pins, the constraints of both modes read as on the routed block, the
GDS matches the abstract's outline and the DEF's cells, and the netlist is
proved equal to release 2.1's RTL without a guide. ``make
header-length-handoff-check`` reads release 1.5's views back in the same
way (run record header-length): the abstract is 160.974 x 200.340 um with
its 1,418 signal pins and 29 supply straps, every port of the timing views
lies within 0.64 ps of the routed block, each SPEF holds every routed net of
the DEF (87,043), and the netlist is proved equal to release 1.5's RTL with
the proof guided by release 1.5's own synthesis.

The functional constraints' reference pin is chosen at the slow corner, so
at the fast corner the port budgets count from a ``clk`` arrival that
differs a little from the one the project's constraints take there, by
2.86 ps in release 2.1 and 1.00 ps in release 1.5. Port slacks at that
corner can then read up to that much high or low. The GDS holds
the SRAM macro as the empty cell ``fakeram_256x64``, since the kit has no
layout for it.

The abstract obstructs M1 to M8 over the whole block, and M9 everywhere but
along the supply pins, so the chip routes no wire across the block and joins
its supply with M9 straps laid over the pins. Each ``VDD`` and ``VSS`` strap
is left open with 1.0 um on either side, the M9 spacing that the kit's
technology LEF asks of a wire 1.0 um wide or wider along a run of 1.8 um or
more. The opening runs out to the north and south edges, where a chip strap
on M9 comes in, since M8 below stays obstructed. Every ``VDD`` strap lies
1.0 um east of a ``VSS`` strap, so each such pair shares one opening of
6.2 um, and no chip wire fits there beside the straps under the same rule.
Both releases' abstracts leave the supply pins open in this way. Release
1.4's first abstract, and those of earlier releases, obstruct M9 over the
pins as well.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - file in ``build/header_length/handoff/`` (release 1.5) and ``build/two_lane/handoff/`` (release 2.1)
   * - layout (GDS)
     -
     - ``nvme_tx_digest.gds``
   * - abstract (LEF), 160.974 x 200.34 um (release 1.5) or 166.590 x 207.360 um (release 2.1)
     -
     - ``nvme_tx_digest.lef``
   * - timing model (Liberty)
     - slow (SS), typical (TT), fast (FF)
     - ``nvme_tx_digest_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - gate-level netlist, fill and taps left out
     -
     - ``nvme_tx_digest.v``
   * - parasitics (SPEF)
     - slow, typical, fast
     - ``nvme_tx_digest_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - constraints (SDC) as they stand on the routed block
     - ``func``, ``shift``
     - ``nvme_tx_digest_func.sdc``, ``nvme_tx_digest_shift.sdc``
