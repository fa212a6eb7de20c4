two-lane-synthesis: first synthesis of the two-lane derivative
==============================================================

The derivative's RTL is release 1.4's with ``FOLD_LANES`` 2. Its first
synthesis, with the release script and constraints and the reset
synchronizers kept as written (as release 1.4's synthesis does), counted
84,454 cells and 14,444 flops, and missed the clock by 167 ps by the layout
estimate of synthesis. The whole synthesis was then aimed at what it could
reach, so every path got weaker, and the worst path ran from the ``rst_n``
port into the ring counters:

::

   Note: [FLOW-040] 84454 cells, 14444 of them registers, area 20312.6; the clock of 1000 ps is missed by 167 ps
   Path from rst_n to u_ring.u_server.counter[0][23]$_DFFE_PP_/D: ... slack -166.844

Cause
-----

The reset synchronizer's scan bypass (``rst = scan_mode ? ~rst_n :
~rst_n_synced``) was built as one AO222 whose third term is ``rst_n`` and
the synchronized reset together:

::

   AO222x2_ASAP7_75t_SL _090155_ (.A1(scan_mode), .A2(rst_n), .B1(..), .B2(synced), .C1(rst_n), .C2(synced))

That term is redundant in logic but not blocked by ``scan_mode``, so with
``scan_mode`` held low the timer still sees the raw port in front of every
synchronous reset, and the 500 ps input delay of ``rst_n`` left too little
for the reset's fan-out tree. The crossings check would also see the raw port
reach registers other than the synchronizer. Release 1.0's synthesis had
built the same bypass as a NAND2 and an OA21, which has no such term, and
release 1.4's own synthesis had built the AO222 too (an open item of release
1.4, whose layout keeps release 1.0's cells).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - estimate against 1,000 ps
     - worst path
   * - synth-a
     - none (first synthesis)
     - 84,454
     - missed by 167 ps
     - ``rst_n`` to ``u_ring.u_server.counter[0]``
   * - synth-b
     - synthesis told not to copy gates for late signals
     - 84,197
     - missed by 154 ps
     - ``rst_n`` to ``u_input.segment_seq``
   * - synth-c
     - bypass from kit cells (NAND2x1, OA21x2) in ``reset_sync``, 4 threads
     - 85,203
     - met, 18 ps to spare
     - ``u_context.buffer_valid`` to ``u_locator.s4_context_near``
   * - two-lane-synth
     - the same RTL through ``make two-lane-synth``, 8 threads
     - 85,050
     - met, 3 ps to spare
     - ``u_locator.s4_context`` to ``u_locator.carry_pos``

Synth-b kept the AO222 and showed that the term does not come from copying
gates for the late port. The bypass is therefore built from kit cells in the
derivative's RTL (``two_lane/rtl.patch``), like the clock gate, which
synthesis keeps as placed. The netlists of synth-c and two-lane-synth differ
only by the thread count of synthesis. The flow and sign-off use
two-lane-synth.

Size
----

Counted by module in a hierarchical run of the same script (86,664 cells),
the second lane adds about 8,300 cells to the CRC units (lanes, beat fold,
end alignment and residue loop: 28,557 against 20,231) and 1,800 to the
locator and writer. The plan's section *Two-lane derivative* has the table
and the outline sized from this netlist: 13,183.6 um² of cells with scan
flops, a core of 162.270 x 203.040 um.

Not run here: the placement and routing of synth-a to synth-c, which were
judged by the synthesis estimate alone.
