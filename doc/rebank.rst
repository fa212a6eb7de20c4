NVMe/TCP transmit digest engine: rebank note
============================================

The slacks come from the routed layout that signed off (run route-one-lane,
sign-off run signoff-2), and are estimates.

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
worst over the address, data and enable pins. Both come from the routed run route-one-lane
(``make macro-paths``), on the flow's extracted wires with the 5% derate
and the macros' 10%, and both are estimates.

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
     - 563.4
     - 46.0
   * -
     - 127:64
     - ``u_context.g_bank[0].u_framing_high.u_macro``
     - north, west pair, ``R0``
     - 513.2
     - 46.5
   * - bank 1 framing
     - 63:0
     - ``u_context.g_bank[1].u_framing_low.u_macro``
     - north, east pair, ``MY``
     - 476.7
     - 47.4
   * -
     - 127:64
     - ``u_context.g_bank[1].u_framing_high.u_macro``
     - north, east pair, ``R0``
     - 537.3
     - 46.3
   * - bank 2 framing
     - 63:0
     - ``u_context.g_bank[2].u_framing_low.u_macro``
     - south, west pair, ``MY``
     - 582.0
     - 30.6
   * -
     - 127:64
     - ``u_context.g_bank[2].u_framing_high.u_macro``
     - south, west pair, ``R0``
     - 551.7
     - 32.0
   * - bank 3 framing
     - 63:0
     - ``u_context.g_bank[3].u_framing_low.u_macro``
     - south, east pair, ``MY``
     - 592.4
     - 38.3
   * -
     - 127:64
     - ``u_context.g_bank[3].u_framing_high.u_macro``
     - south, east pair, ``R0``
     - 589.3
     - 48.3

The residue macros of banks 0 and 1 form the middle pair of the north row,
and those of banks 2 and 3 the middle pair of the south row. Their read
paths have 629.5 and 641.2 ps (north) and 586.5 and 587.3 ps (south).

The read paths keep about half the period in hand, because each read
register sits at the mouth of its channel. The input paths are the tight
side of every macro, with 31 to 57 ps. The macros are clocked within 8 ps
of the registers' mean arrival, so each input carries the delay that the
macro's 50 ps hold requirement asks for at the fast corner. The block's worst setup slack at sign-off's
SS corner, +24.1 ps, lies in the locator and not on a macro path.

Estimates
---------

The ``fakeram_256x64`` Liberty exists for the typical corner only. Sign-off
times the macro instances with that view at every corner and derates them by
10%, so every slack in the table will be an estimate, and so will any margin
quoted from it. The plan derives about 665 ps of wire and buffer budget on
the read path from the same figures.
