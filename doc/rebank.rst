NVMe/TCP transmit digest engine: rebank note
============================================

The note covers both released blocks. The mapping section gives the slacks of
release 1.5, the one-lane block, and the section *Release 2.1* those of the
two-lane block, which has the same banks, pairs and slots on an outline of its
own. Every slack is an estimate.

Release 1.5 is laid out anew from its own synthesis of the mended RTL, on
release 1.0's outline and with the macros in the slots and orientations that
every one-lane release has used (run record header-length). Its slacks come
from the routed block after the power recovery, the database that signs off
(``make header-length-macro-paths`` on ``build/header_length/recovery``).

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
of release 1.5 (``make header-length-macro-paths``), on the flow's extracted
wires with the 5% derate and the macros' 10%, and both are estimates. The
last column counts the hold cells in front of the macro's inputs.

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
     - 556.5
     - 43.3
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[0].u_framing_high.u_macro``
     - north, west pair, ``R0``
     - 569.4
     - 43.9
     - 0
   * - bank 1 framing
     - 63:0
     - ``u_context.g_bank[1].u_framing_low.u_macro``
     - north, east pair, ``MY``
     - 500.1
     - 48.6
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[1].u_framing_high.u_macro``
     - north, east pair, ``R0``
     - 534.1
     - 47.8
     - 0
   * - bank 2 framing
     - 63:0
     - ``u_context.g_bank[2].u_framing_low.u_macro``
     - south, west pair, ``MY``
     - 594.9
     - 39.3
     - 57
   * -
     - 127:64
     - ``u_context.g_bank[2].u_framing_high.u_macro``
     - south, west pair, ``R0``
     - 559.6
     - 38.6
     - 19
   * - bank 3 framing
     - 63:0
     - ``u_context.g_bank[3].u_framing_low.u_macro``
     - south, east pair, ``MY``
     - 573.0
     - 48.0
     - 10
   * -
     - 127:64
     - ``u_context.g_bank[3].u_framing_high.u_macro``
     - south, east pair, ``R0``
     - 603.5
     - 47.3
     - 31

The residue macros of banks 0 and 1 form the middle pair of the north row,
and those of banks 2 and 3 the middle pair of the south row. Their read
paths have 635.2 and 620.2 ps (north) and 582.7 and 609.8 ps (south), their
inputs 51.9, 55.4, 55.3 and 44.6 ps, and 36, 45, 30 and 26 hold cells stand
in front of them.

The read paths keep 500.1 to 635.2 ps, about half the period, because each
read register sits at the mouth of its channel. The input paths are the
tight side of every macro, with 38.6 to 55.4 ps. The clock tree stage holds
every macro within -120 and +20 ps of the registers' mean arrival (design
review, row T2), and bypasses a macro's own leaf buffer where its inputs
miss hold on the built tree with setup to spare. In release 1.5 it bypassed
none, so at SS the macros are clocked between 7.7 ps after and 1.9 ps
before their input registers. The inputs therefore carry the delay that the
macro's 50 ps hold requirement asks for at the fast corner, 254 hold cells
in all, and the north row's framing macros need none. The block's worst
setup slack at sign-off's SS corner lies off the macro paths.

Release 2.1
-----------

The two-lane block places the same twelve macros in the same slots and
orientations, on its die of 166.590 x 207.360 um, so each withdrawn macro maps
to the same pair as in release 1.5. The slacks come from release 2.1's
routed block after the power recovery, the database that signs off (``make
two-lane-macro-paths`` on ``build/two_lane/recovery``), at SS on the flow's
extracted wires with the 5% derate and the macros' 10%, and are estimates.
The last column counts the hold cells in front of the macro's inputs.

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
     - 570.3
     - 54.2
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[0].u_framing_high.u_macro``
     - north, west pair, ``R0``
     - 554.4
     - 55.9
     - 0
   * - bank 1 framing
     - 63:0
     - ``u_context.g_bank[1].u_framing_low.u_macro``
     - north, east pair, ``MY``
     - 497.1
     - 46.7
     - 0
   * -
     - 127:64
     - ``u_context.g_bank[1].u_framing_high.u_macro``
     - north, east pair, ``R0``
     - 530.2
     - 45.7
     - 0
   * - bank 2 framing
     - 63:0
     - ``u_context.g_bank[2].u_framing_low.u_macro``
     - south, west pair, ``MY``
     - 613.2
     - 54.3
     - 39
   * -
     - 127:64
     - ``u_context.g_bank[2].u_framing_high.u_macro``
     - south, west pair, ``R0``
     - 604.9
     - 65.8
     - 26
   * - bank 3 framing
     - 63:0
     - ``u_context.g_bank[3].u_framing_low.u_macro``
     - south, east pair, ``MY``
     - 563.6
     - 57.5
     - 6
   * -
     - 127:64
     - ``u_context.g_bank[3].u_framing_high.u_macro``
     - south, east pair, ``R0``
     - 566.7
     - 62.9
     - 6

The residue macros have 651.2 and 640.4 ps on their read paths (north, banks 0
and 1) and 584.8 and 573.4 ps (south, banks 2 and 3), with 57.7, 51.6, 78.9
and 68.7 ps on their inputs and 52, 20, 2 and 6 hold cells.

The read paths keep 497.1 to 651.2 ps, against 500.1 to 635.2 ps in release
1.5, and the inputs 45.7 to 78.9 ps, against 38.6 to 55.4 ps. The taller die
adds wire between the rows and the lanes in the middle, but each read
register still sits at its channel's mouth. Here the clock tree stage
bypassed the leaf buffers of bank 2's low framing macro and residue macro,
which are clocked 13.6 and 14.8 ps before their input registers at SS.
Every other macro lies between 0.7 ps after and 7.7 ps before them. In all,
157 hold cells stand in front of macro inputs, against 254 in release 1.5.

Estimates
---------

The ``fakeram_256x64`` Liberty exists for the typical corner only. Sign-off
times the macro instances with that view at every corner and derates them by
10%, so every slack in the tables is an estimate, and so is any margin
quoted from it. The plan derives about 665 ps of wire and buffer budget on
the read path from the same figures.
