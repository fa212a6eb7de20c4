NVMe/TCP transmit digest engine: integration notes
==================================================

The NIC carries two instances of ``nvme_tx_digest``, one in the transmit path
of each 400 Gb/s port. Each instance takes its port's stream from the transmit
DMA engine on its west edge and passes it to the TCP checksum and MAC pipeline
on its east edge. What the block does at
its ports is specified in the interface specification, and these notes cover
what the chip needs to place, connect and time it.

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

Both resets can be asserted and released in any order and either one alone.
Every clock-domain crossing is inside the block, so the chip needs no
constraint between ``clk`` and ``ring_clk`` beyond declaring them
asynchronous. The memories keep their contents through ``rst_n``. Beats
held in the block's buffers and pipeline at the reset are lost, and the rest
of a segment cut by the reset leaves with ``m_axis_error``, so the driver
replays the queues concerned. The interface specification, section *Resets*,
gives the exact behaviour.

Register ring
-------------

The block is one node of the chip's register ring. ``ring_in_valid`` and
``ring_in_data`` come from the previous node, and ``ring_out_valid`` and
``ring_out_data`` are registered outputs to the next. A word that is not a
request for this node leaves one ``ring_clk`` cycle after it arrives. The word
format, the counters and the order of answers are in the interface
specification, section *Ring node*.

``ring_node_id`` is the node address, strapped at chip level and never changed
while the ring runs. The two instances need different addresses, and neither
may equal the address of another node on the ring. The driver loads each
queue's context with a ring context load at connection set-up. The load
pauses the instance's input for about a dozen cycles, so loads should not be
issued in a tight loop on a port that carries traffic.

Port timing and placement
-------------------------

Port budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers. Every stream and ring port goes
straight to or from a register inside.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layers
     - outside delay, inputs and outputs
     - driver and load assumed
   * - input stream
     - ``s_axis_*``, including ``s_axis_tready`` (out)
     - west
     - M4, M6
     - 400 ps
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - output stream
     - ``m_axis_*``, including ``m_axis_tready`` (in)
     - east
     - M4, M6
     - 500 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ring
     - ``ring_*``
     - south
     - M5, M7
     - 2.2 ns on ``ring_clk``
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - clock, reset and test
     - ``clk``, ``rst_n``, ``scan_*``
     - north
     - M5, M7
     - 0.5 ns in ``func``, 2.0 ns in ``shift``
     - ``BUFx4_ASAP7_75t_L``, 10 fF

The stream pins are spread over the middle band of the west and east edges,
between the two macro rows. The DMA engine should sit against the west edge,
since the input budget assumes an adjacent neighbour. Signals use M1 to M7
inside the block, and M8 and M9 carry only its power grid, so chip signals
should not be routed over the block.

Power
-----

The block's supply pins are its M9 straps (``VDD`` and ``VSS``). Inside the
block the static IR drop is held to 3% of the supply on each rail, measured
from those pins at the typical corner. That budget belongs to the block alone,
so the drop of the chip's grid up to the M9 pins must be budgeted at chip
level on top of it. The analysis takes 3 mW for each of the twelve macros at
full access rate, and the logic power comes from the sustained workload.

Scan
----

Every register is on a scan chain. There are 16 chains, stitched by location
after placement.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``

``scan_en`` selects shift and also opens every clock gate inside, and
``scan_mode`` is static and makes each internal reset follow its reset port.
Both are low in functional mode. In the signed-off layout the 15 chains on
``clk`` hold 930 or 931 flops each and the chain on ``ring_clk`` holds 204.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, through the routed block. Each corner's timing view is
written in a session of its own, so that no corner's delays leak into
another's, and from constraints without the ``set_driving_cell`` lines, so
that the chip's own drivers count. The Liberty and SPEF views rest on the
macros' typical-only Liberty with sign-off's 10% derate, so their timing
through macro pins is an estimate. One set of extraction rules serves all
three corners.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - file in ``build/handoff/``
   * - layout (GDS)
     -
     - ``nvme_tx_digest.gds``
   * - abstract (LEF), 160.974 x 200.34 um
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
