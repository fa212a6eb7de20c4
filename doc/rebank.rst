NVMe/TCP transmit digest engine: rebank note
============================================

*Draft. The instance names are provisional until the context store RTL is
written, and the slacks come from the signed-off run.*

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
slack at the SS corner over the 64 bits of the macro.

.. list-table::
   :header-rows: 1
   :widths: 16 10 32 16 26

   * - withdrawn ``fakeram_256x128``
     - bits
     - replacement ``fakeram_256x64`` (instance, provisional)
     - place (row, pair, orientation)
     - read path slack
   * - bank 0 framing
     - 63:0
     - ``u_context_store/u_framing_0_low/u_macro``
     - north, west, ``MY``
     - from the signed-off run: not yet measured
   * -
     - 127:64
     - ``u_context_store/u_framing_0_high/u_macro``
     - north, west, ``R0``
     - from the signed-off run: not yet measured
   * - bank 1 framing
     - 63:0
     - ``u_context_store/u_framing_1_low/u_macro``
     - north, east, ``MY``
     - from the signed-off run: not yet measured
   * -
     - 127:64
     - ``u_context_store/u_framing_1_high/u_macro``
     - north, east, ``R0``
     - from the signed-off run: not yet measured
   * - bank 2 framing
     - 63:0
     - ``u_context_store/u_framing_2_low/u_macro``
     - south, west, ``MY``
     - from the signed-off run: not yet measured
   * -
     - 127:64
     - ``u_context_store/u_framing_2_high/u_macro``
     - south, west, ``R0``
     - from the signed-off run: not yet measured
   * - bank 3 framing
     - 63:0
     - ``u_context_store/u_framing_3_low/u_macro``
     - south, east, ``MY``
     - from the signed-off run: not yet measured
   * -
     - 127:64
     - ``u_context_store/u_framing_3_high/u_macro``
     - south, east, ``R0``
     - from the signed-off run: not yet measured

The residue macros of banks 0 and 1 form the middle pair of the north row,
and those of banks 2 and 3 the middle pair of the south row.

Estimates
---------

The ``fakeram_256x64`` Liberty exists for the typical corner only. Sign-off
times the macro instances with that view at every corner and derates them by
10%, so every slack in the table will be an estimate, and so will any margin
quoted from it. The plan derives about 665 ps of wire and buffer budget on
the read path from the same figures.
