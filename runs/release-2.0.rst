release-2.0: the release run of release 2.0, with release 1.4 signed off again
===========================================================================

Run release-2.0 ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make
release-defs-check`` on a clean checkout of commit 5e4c8ef, with an empty
build folder and an empty HOME. ``make signoff`` signs off release 1.4 and
release 2.0 by default. It rebuilt release 1.0 from synthesis, the ring node
ECO of release 1.2, the recovery of release 1.3 and the ring reset ECO of
release 1.4, signed off release 1.4 with the release bars and its own checks,
then built the two-lane block from its synthesis through its power recovery
and signed it off likewise, with its own checks and the floorplan check.
The figures of release 2.0 were recorded by run two-lane-closure on the same
layout scripts. The whole run took 51 minutes.

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_ring_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SLVT 2.55% of 84256 cells, limit 35%
   own checks passed

   PASS  frozen       6 of 6 items passed, 347 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_two_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SLVT 4.06% of 94456 cells, limit 35%
   own checks passed
   floorplan check: PASS
   make signoff exit 0 seconds 3061

   build/flow/final.def: OK
   build/eco/flow/final.def: OK
   build/recovery/flow/final.def: OK
   build/ring_reset/flow/final.def: OK
   build/two_lane/flow/final.def: OK
   build/two_lane/recovery/final.def: OK

Every routed DEF came out with the SHA-256 it was signed off with:
``2b9d3b04…`` (release 1.0), ``6913e6eb…`` (1.2), ``c6ff40a5…`` (1.3),
``bd905008…`` (1.4), and for release 2.0 ``66b66f74…`` before the power
recovery and ``893a4552…`` after it, the same as in the working build of
run two-lane-closure. Release 2.0's figures equal those of two-lane-closure:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release-2.0
   * - setup at SS, func / shift
     - +33.0 ps / +6.89 ns
     - +32.988 ps / +6.885 ns
   * - hold at FF, func / shift
     - +8.7 ps / +8.7 ps
     - +8.725 ps / +8.725 ps
   * - power on the workload at TT
     - 111.65 mW
     - 111.652 mW
   * - placed cells, removed by the recovery, moved
     - 94,456, 1,549, 0
     - 94,456, 1,549, 0
   * - die area (goal at most 34,545 um²)
     - 34,544.1 um²
     - 34,544.1 um²
   * - IR drop
     - 0.47%
     - 0.471%
   * - DRC violations on the windows drawn
     - 0
     - 0
   * - ``charged_rate_pct``, latency, full rate
     - 100, 10 cycles, 100%
     - 100, 10 cycles, 100%
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.33% / 98.34%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 93.3% / 90.0%
   * - SLVT share (own check)
     - 4.06%
     - 4.06%
   * - port registers from the mean at SS, worst (own check)
     - 32.5 ps
     - 32.5 ps (input stream)

Release 1.4's figures equal those of its release run release-1.4 (record 21
of 21), with setup +23.3 ps, 109.4 mW and 84,256 cells.

The first attempt, on a clean checkout of 2f6a122, signed release 1.4 off
but stopped before release 2.0's sign-off: the routed picture of the
derivative's flow had its stamp read ``reports/route_congestion.rpt``, which
the router does not write when its first routes end with no overflow, as
they now do. The working build still held that report from the first pass,
which had hidden the fault. Commit 5e4c8ef takes the report as an input
only where it exists, and the picture then highlights no gcell. CI
(``.ci/run``) on a clean checkout of 5e4c8ef with an empty HOME, beside the
release run's layout, passed all twelve steps in 476 s.
