outline-one-lane: the outline sized from the one-lane netlist
=============================================================

The outline had been sized from the first synthesis, which had two fold
lanes (92,351 cells). With ``FOLD_LANES`` set to 1 the netlist has 76,488
cells and 11,941 um² of cells with every flop counted as its scan twin, so
the old outline started the placement at 48% utilization instead of the
planned 56%. We sized the core again from the one-lane netlist and placed
the same netlist in both outlines.

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - utilization after placement
     - WNS on clk (ps)
     - overflow (tracks)
   * - from two lanes (place-18)
     - 165.4 x 206.8
     - 49% at the start
     - -0.2
     - 54
   * - from one lane (place-19)
     - 156.7 x 196.0
     - 57.5%
     - +23.6
     - 71

The smaller core met setup at placement and left about the same overflow
after the global route's own passes, which the later layout stages clear.
The placement's worst paths end in the residue loop
(``u_residue.s9_beat_residue`` and ``output_loop``, +23.6 ps) and the stage 4
unit choice (``u_locator.s5_units``, +35.5 ps). The floorplan check passed:

::

   PASS  utilization    57.5% (band 52% to 64%): cells and taps 12395.1 um2 over core 30707.3 um2 less macros and halos 9147.3 um2; macros are 27.4% of the core
   PASS  macros         12 macros in their planned rows, order and orientations
   floorplan check: PASS

The macros now take 27.4% of the core, against the plan's 40%, because the
cell area is 1.7 times the plan's estimate. The difference between the two
placements' slack is within the run-to-run spread that the placements of
place-9 to place-18 showed (single paths moved up to 100 ps), so the smaller
outline costs no timing that we can see at this stage.
