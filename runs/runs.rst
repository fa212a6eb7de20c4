Runs
====

Every layout run of the block, newest last. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints, from the placement
estimate with ideal clocks, so hold is only indicative until the clock tree
is built. Overflow is the global route's total, in tracks, with 25% of every
layer held back. Area is the standard cells and taps.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC count
     - area (um²)
     - record
   * - place-1
     - first synthesis
     - detailed placement, global route
     - -199.1
     - -109.0
     - -9.0
     - 213
     - not routed
     - 14,721
     - `place-first-synthesis`_
   * - place-2
     - first synthesis
     - detailed placement, global route
     - -200.8
     - -88.4
     - -5.7
     - 181
     - not routed
     - 14,675
     - `place-fold-lane-cap`_
   * - place-3
     - first synthesis
     - detailed placement, global route
     - -171.4
     - -79.6
     - -9.0
     - 370
     - not routed
     - 14,702
     - `place-fold-lane-cap`_
   * - place-4
     - first synthesis
     - detailed placement, global route
     - -164.9
     - -96.4
     - -9.9
     - 240
     - not routed
     - 14,714
     - `place-fold-lane-cap`_
   * - place-5
     - first synthesis
     - detailed placement, global route
     - -182.8
     - -59.4
     - -5.3
     - 314
     - not routed
     - 14,614
     - `place-fold-lane-cap`_
   * - place-6
     - first synthesis
     - detailed placement, global route
     - -234.6
     - -109.1
     - -10.3
     - 129
     - not routed
     - 14,733
     - `place-fold-lane-cap`_
   * - place-7
     - first synthesis
     - detailed placement, global route
     - -243.8
     - -111.4
     - -8.9
     - 67
     - not routed
     - 14,716
     - `place-fold-lane-cap`_
   * - place-8
     - RTL with stages 4, 6, 7 and 8 shortened (86,397 cells)
     - detailed placement, global route
     - -28.5
     - -0.4
     - -9.1
     - 129
     - not routed
     - 13,773
     - none: the frozen outline holds it at 55.0%; the worst paths end in the residue loop (``u_residue.s9_beat_residue``, ``output_loop``)

.. _place-first-synthesis: place-first-synthesis.rst
.. _place-fold-lane-cap: place-fold-lane-cap.rst
