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
Both are low in functional mode. Chain lengths are known only after stitching
and are recorded with the signed-off run.

Hand-off views
--------------

``make`` builds every view from a clean checkout. The Liberty and SPEF views
rest on the macros' typical-only Liberty with sign-off's 10% derate, so their
timing through macro pins is an estimate.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - make target
     - path
   * - layout (GDS)
     -
     - to be confirmed
     - to be confirmed
   * - abstract (LEF)
     -
     - to be confirmed
     - to be confirmed
   * - timing model (Liberty)
     - SS, TT, FF
     - to be confirmed
     - to be confirmed
   * - gate-level netlist
     -
     - to be confirmed
     - to be confirmed
   * - parasitics (SPEF)
     -
     - to be confirmed
     - to be confirmed
   * - constraints (SDC)
     - ``func``, ``shift``
     - to be confirmed
     - to be confirmed
