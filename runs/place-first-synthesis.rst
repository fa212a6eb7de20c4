place-first-synthesis: outline and first placement
==================================================

This run took the first synthesis of the full RTL (92,351 cells, 13,886
flops, ``FOLD_LANES`` 2) through the layout flow up to detailed placement,
with one global route for congestion. It fixed the outline.

Outline
-------

The core is sized from the cell area with every flop already counted as its
scan twin, because the swap comes after the floorplan and adds 25% to each
flop (1.080 to 1.350 um wide).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells with scan flops, *C*
     - 13,901 um²
   * - taps, estimated from the rows
     - 125 um²
   * - free area, (*C* + taps) / 0.56
     - 25,046 um²
   * - twelve macros, *M*
     - 8,427 um²
   * - halos inside the core, 1 um on the band side and on both sides of each channel, *H*
     - 717 um²
   * - core, *M* + *H* + free area
     - 34,208 um², 165.402 x 206.820 um
   * - die, with 2.16 um margins
     - 169.722 x 211.140 um
   * - macro share of the core
     - 24.6%
   * - pin channel width, (165.402 - 6 x 16.72) / 3
     - 21.7 um

The plan assumed 7,000 um² of cells and a 130 x 162 um core. The first
synthesis has twice that, so the core is 27% wider and the channels have
room for the read registers and the hold buffers. The halo area differs from
the plan's 200 um² because the halos also run down both sides of each
channel, which keeps cells off the macro pins on M4.

Results
-------

The floorplan check passed: utilization 58.7% after repair (cells and taps
14,721 um² over 25,061 um²), halos on all macros, the twelve macros in their
slots, all 1,418 pins on their edges and layers, and 16 chains of 912 or 913
flops on ``clk`` and 204 on ``ring_clk``. The ``scan_en`` tree has 397
buffers with at most 67 loads a net.

The main clock misses by 199 ps, with 1,821 failing endpoints and a TNS of
-109 ns. The ring clock has 2.2 ns to spare. The worst paths end at
``u_residue.s8_aligned_end`` (stage 8 end alignment, about 20 cells deep with
two full adders) and ``u_locator.s5_pass``:

::

   u_residue.s8_aligned_end[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  947.7 1146.8 -199.1 (VIOLATED)
   u_locator.s5_pass[131]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        941.1 1134.8 -193.7 (VIOLATED)

Synthesis already estimated these paths 443 ps short before any repair, so
the logic depth is at fault, not the placement.

Global route left 213 tracks of overflow, and 0.7% of the die is over
capacity. The congested gcells lie in the west third of the band, and the
nets through them belong to the locator (``u_locator.s2_data`` to
``s4_data``, ``s4_next_pos`` and ``s4_fast_pos``), not to the fold lanes in
the middle third, which the 45% density cap kept sparse.

The check was also run on a copy of the placed DEF with bank 0's low framing
macro turned to ``S`` (R180). It failed as it should, and exited with 1:

::

   FAIL  macros         u_context.g_bank\[0\].u_framing_low.u_macro is R180, planned MY
   floorplan check: FAIL (macros)

Not checked here: the clock tree and hold, detailed routing and DRC, and IR
drop, which need the later stages.
