place-fold-lane-cap: density of the fold lanes
==============================================

In place-first-synthesis the middle third of the band was quiet and the
congestion sat in the locator's area in the west third. We placed the same
netlist six more times, from the same floorplan and pins, changing only the
density cap on the middle third and the target density of global placement,
and judged each by its global route.

.. list-table::
   :header-rows: 1

   * - run
     - cap on the middle third
     - target density
     - overflow (tracks)
     - die over capacity
     - tightest gcell
     - WNS (ps)
     - TNS (ns)
   * - place-1
     - 45%
     - 0.62
     - 213
     - 0.7%
     - west third (31.9, 136.8)
     - -199.1
     - -109.0
   * - place-2
     - none
     - 0.62
     - 181
     - 0.5%
     - west third (38.8, 123.1)
     - -200.8
     - -88.4
   * - place-3
     - none
     - 0.58
     - 370
     - 0.9%
     - middle third (79.8, 96.9)
     - -171.4
     - -79.6
   * - place-4
     - none
     - uniform
     - 240
     - 0.5%
     - middle third (88.9, 95.8)
     - -164.9
     - -96.4
   * - place-5
     - none
     - 0.70
     - 314
     - 1.2%
     - middle third (69.5, 107.2)
     - -182.8
     - -59.4
   * - place-6
     - 50%
     - 0.62
     - 129
     - 0.4%
     - west third (36.5, 108.3)
     - -234.6
     - -109.1
   * - place-7
     - 55%
     - 0.62
     - 67
     - 0.4%
     - west third (25.1, 103.7)
     - -243.8
     - -111.4

Without a cap the fold lanes did become the tightest spot at three of the
four densities, so the plan is right that they need one. At 45% the cap
pushed their cells out into the west third, where the locator already
crowds. At 55% the overflow fell to 67 tracks, a third of
place-1's, and the settings now hold that value (place-7).

The slack moves by about 80 ps between these runs with no pattern that
follows the cap. It is set by the logic depth of the residue alignment and
the locator, and a placement change won't recover it. The hold figures are
from ideal clocks and say nothing yet.
