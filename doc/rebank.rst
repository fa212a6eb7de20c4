NVMe/TCP transmit digest engine: rebank note
============================================

The note covers both released blocks. The mapping section gives the slacks of
release 1.4, the one-lane block, and the section *Release 2.0* those of the
two-lane block, which has the same banks, pairs and slots on an outline of its
own. Every slack is an estimate.

The slacks of release 1.4 come from its routed layout (``make
ring-reset-macro-paths`` on the ECO's database with SHA-256 ``bd905008…``, the
one that the record run signoff-10 rebuilt). Release 1.4
changes only the ring node and keeps every macro, read register and the
cells in front of them, so the slacks are release 1.3's to within 5.0 ps on
the read paths and 0.3 ps on the inputs. Release 1.3's recovery had moved
cells in front of the inputs to RVT or a smaller drive, which cost them 3.9
to 11.7 ps against release 1.2 (run record power-recovery).

The memory release withdrew the ``fakeram_256x128`` macro. The block used four
of them to hold the 128-bit framing word of each queue, one per bank, with the
bank given by ``queue[9:8]``. Each is replaced by a width pair of
``fakeram_256x64``, one macro for bits 63:0 and one for bits 127:64. The two
macros of a pair share address, chip enable and write enable with each other
and with the bank's residue macro, so a bank is still read and written as one
word. The four residue macros were ``fakeram_256x64`` before the release and
are unchanged.

The pair covers the same area as the macro it replaces (two of 16.72 x 42.0 um
against one of 16.72 x 84.0 um), and its Liberty gives the same 218 ps from
clock to read data. The address still leaves the stage 1 register and the data
is still captured in the stage 3 read register, so the read latency and the
ten-cycle latency of the block are unchanged.

Mapping
-------

The read path runs from the macro's clock pin through ``rd_out`` to the read
register at the mouth of the pair's channel. Its slack is the worst setup
slack at the SS corner over the 64 bits of the macro. The input slack is the
worst over the address, data and enable pins. Both come from the routed block
of release 1.4 (``make ring-reset-macro-paths``), on the flow's extracted wires with
the 5% derate and the macros' 10%, and both are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 8 36 18 12 12

   * - withdrawn ``fakeram_256x128``
     - bits
     - replacement ``fakeram_256x64``
     - place (row, pair, orientation)
     - read path slack (ps)
     - input slack (ps)
   * - bank 0 framing
     - 63:0
     - ``u_context.g_bank[0].u_framing_low.u_macro``
     - north, west pair, ``MY``
     - 571.3
     - 41.9
   * -
     - 127:64
     - ``u_context.g_bank[0].u_framing_high.u_macro``
     - north, west pair, ``R0``
     - 522.9
     - 55.1
   * - bank 1 framing
     - 63:0
     - ``u_context.g_bank[1].u_framing_low.u_macro``
     - north, east pair, ``MY``
     - 491.7
     - 45.7
   * -
     - 127:64
     - ``u_context.g_bank[1].u_framing_high.u_macro``
     - north, east pair, ``R0``
     - 532.4
     - 44.4
   * - bank 2 framing
     - 63:0
     - ``u_context.g_bank[2].u_framing_low.u_macro``
     - south, west pair, ``MY``
     - 566.9
     - 46.5
   * -
     - 127:64
     - ``u_context.g_bank[2].u_framing_high.u_macro``
     - south, west pair, ``R0``
     - 544.0
     - 48.3
   * - bank 3 framing
     - 63:0
     - ``u_context.g_bank[3].u_framing_low.u_macro``
     - south, east pair, ``MY``
     - 537.4
     - 44.8
   * -
     - 127:64
     - ``u_context.g_bank[3].u_framing_high.u_macro``
     - south, east pair, ``R0``
     - 571.5
     - 47.1

The residue macros of banks 0 and 1 form the middle pair of the north row,
and those of banks 2 and 3 the middle pair of the south row. Their read
paths have 646.3 and 645.9 ps (north) and 575.2 and 574.9 ps (south), and
their inputs 38.4, 48.8, 45.7 and 35.4 ps.

The read paths keep about half the period in hand, because each read
register sits at the mouth of its channel. The input paths are the tight
side of every macro, with 35.4 to 55.1 ps. The framing macros are clocked
between 8 ps after and 7 ps before their input registers at SS, so each
input carries the delay that the macro's 50 ps hold requirement asks for at
the fast corner. The residue macros of banks 0, 2 and 3 missed hold on the
built tree with setup to spare, so their own leaf buffers were bypassed and
they are clocked 10 to 17 ps before their input registers, which spends a
little of the read slack on hold. The bank 1 residue macro stays on its leaf
(run record hold-by-class). The block's worst setup slack at sign-off's SS
corner lies off the macro paths.

Release 2.0
-----------

The two-lane block places the same twelve macros in the same slots and
orientations, on its die of 166.590 x 207.360 um, so each withdrawn macro maps
to the same pair as in release 1.4. The slacks come from the block that run
two-lane-closure signed off (``make two-lane-macro-paths`` on the power
recovery's database, DEF SHA-256 ``893a4552…``, which run release-2.0
rebuilt and signed off unchanged), at SS on the flow's extracted
wires with the 5% derate and the macros' 10%, and are estimates. The last
column counts the hold cells in front of the macro's inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 8 34 18 10 10 6

   * - withdrawn ``fakeram_256x128``
     - bits
     - replacement ``fakeram_256x64``
     - place (row, pair, orientation)
     - read path slack (ps)
     - input slack (ps)
     - hold cells
   * - bank 0 framing
     - 63:0
     - ``u_context.g_bank[0].u_framing_low.u_macro``
     - north, west pair, ``MY``
     - 514.8
     - 60.2
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[0].u_framing_high.u_macro``
     - north, west pair, ``R0``
     - 559.2
     - 60.3
     - 0
   * - bank 1 framing
     - 63:0
     - ``u_context.g_bank[1].u_framing_low.u_macro``
     - north, east pair, ``MY``
     - 484.6
     - 68.3
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[1].u_framing_high.u_macro``
     - north, east pair, ``R0``
     - 537.2
     - 62.1
     - 0
   * - bank 2 framing
     - 63:0
     - ``u_context.g_bank[2].u_framing_low.u_macro``
     - south, west pair, ``MY``
     - 574.1
     - 54.0
     - 52
   * -
     - 127:64
     - ``u_context.g_bank[2].u_framing_high.u_macro``
     - south, west pair, ``R0``
     - 596.0
     - 55.2
     - 35
   * - bank 3 framing
     - 63:0
     - ``u_context.g_bank[3].u_framing_low.u_macro``
     - south, east pair, ``MY``
     - 616.4
     - 51.5
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[3].u_framing_high.u_macro``
     - south, east pair, ``R0``
     - 574.3
     - 78.5
     - 0

The residue macros have 651.5 and 660.6 ps on their read paths (north, banks 0
and 1) and 591.3 and 653.0 ps (south, banks 2 and 3), with 44.2, 51.1, 48.8
and 63.7 ps on their inputs and 0, 36, 22 and 24 hold cells.

The read paths keep 484.6 to 660.6 ps, against 491.7 to 646.3 ps in release
1.4, and the inputs 44.2 to 78.5 ps, against 35.4 to 55.1 ps. The taller die
adds wire between the rows and the lanes in the middle, but each read
register still sits at its channel's mouth. The clock tree stage holds every macro within
-120 and +20 ps of the registers' mean arrival. It moved bank 0's residue
macro from +39.2 to -21.5 ps and bank 3's low framing macro from +20.9 to
-29.5 ps (design review, row T2). That took the hold cells in front of their
inputs from 126 and 13 to 23 and none, and the power recovery removed the
last 23. In all, 169 hold cells stand in front of
macro inputs, against 380 on the first pass (run two-lane-pass3).

Estimates
---------

The ``fakeram_256x64`` Liberty exists for the typical corner only. Sign-off
times the macro instances with that view at every corner and derates them by
10%, so every slack in the table will be an estimate, and so will any margin
quoted from it. The plan derives about 665 ps of wire and buffer budget on
the read path from the same figures.
