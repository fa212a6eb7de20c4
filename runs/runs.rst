Runs
====

Every layout run of the block, newest last. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints, from the placement
estimate with ideal clocks, so hold is only indicative until the clock tree
is built. Overflow is the global route's total, in tracks, with 25% of every
layer held back. Area is the standard cells and taps.

Routed runs give setup at SS and hold at FF (0.77 V, 0 C) on extracted
wires with the tree's clocks, and the overflow after repair on the global
routes. Their DRC count is the router's checker on the filled block.

``runs/signoff.csv`` holds the figures of the last recorded sign-off run. It
is written by the sign-off command, through
``make signoff SIGNOFF_ARGS=--record``, and is not edited by hand.

Records of runs that read or checked a layout without building one:
`power-grid-drop`_ (the flow's and sign-off's drop side by side),
`handoff-readback`_ (every hand-off view read back), `drc-coverage`_
(further DRC draws over the macro abutments and channel mouths) and
`mutant-equivalence`_ (the mutant survivors against the RTL).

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
   * - route-1
     - first synthesis
     - filled and routed
     - -159.5
     - -40.8
     - 4.5
     - 12
     - 0
     - 15,678
     - `route-first-pass`_
   * - place-9
     - RTL with ``FOLD_LANES`` 1 (76,818 cells)
     - detailed placement, global route
     - -17.1
     - -0.04
     - -5.4
     - 36
     - not routed
     - 12,294
     - `place-one-lane-paths`_
   * - place-10
     - sequence sum with a carry select (76,680 cells)
     - detailed placement, global route
     - -11.2
     - -0.02
     - -5.1
     - 27
     - not routed
     - 12,299
     - `place-one-lane-paths`_
   * - place-11
     - residue copies from the write-back (76,075 cells)
     - detailed placement, global route
     - -3.6
     - -0.004
     - -5.5
     - 63
     - not routed
     - 12,205
     - `place-one-lane-paths`_
   * - place-12
     - moved fold held twice (76,513 cells)
     - detailed placement, global route
     - -50.7
     - -1.5
     - -9.6
     - 180
     - not routed
     - 12,321
     - `place-one-lane-paths`_
   * - place-13
     - sequence sum in stage 2 (76,593 cells)
     - detailed placement, global route
     - -60.9
     - -1.8
     - -8.2
     - 25
     - not routed
     - 12,268
     - `place-one-lane-paths`_
   * - place-14
     - stage 8 one-hot selects (77,182 cells)
     - detailed placement, global route
     - -36.3
     - -0.07
     - -5.2
     - 65
     - not routed
     - 12,351
     - `place-one-lane-paths`_
   * - place-15
     - chain cost table (79,426 cells)
     - detailed placement, global route
     - -23.9
     - -0.15
     - -5.5
     - 115
     - not routed
     - 12,694
     - `place-one-lane-paths`_
   * - place-16
     - type-only flag, no stage 7 buffer lookup (77,562 cells)
     - detailed placement, global route
     - -36.7
     - -0.34
     - -7.9
     - 47
     - not routed
     - 12,435
     - `place-one-lane-paths`_
   * - place-17
     - start table scan in stage 2 (76,236 cells)
     - detailed placement, global route
     - -3.0
     - -0.003
     - -5.3
     - 11
     - not routed
     - 12,369
     - `place-one-lane-paths`_
   * - place-18
     - moved fold held four times (76,488 cells)
     - detailed placement, global route
     - -0.2
     - -0.0002
     - -7.5
     - 54
     - not routed
     - 12,396
     - `place-one-lane-paths`_
   * - place-19
     - RTL with ``FOLD_LANES`` 1 (76,488 cells), outline from one lane
     - detailed placement, global route
     - +23.6
     - 0.0
     - not judged
     - 71
     - not routed
     - 12,395
     - `outline-one-lane`_
   * - route-one-lane
     - RTL with ``FOLD_LANES`` 1 (76,488 cells), commit e54c668
     - filled and routed, GDS, full sign-off (signoff-1, and signoff-2 on a clean checkout: SIGNOFF PASS)
     - +15.0 (sign-off +24.1)
     - 0.0
     - +5.9 (sign-off +4.7)
     - 4
     - 0
     - 13,200
     - `route-one-lane`_
   * - hold-a
     - frozen RTL, scan chains ordered by the tree's leaves, three macros clocked early
     - filled and routed, GDS
     - +24.1
     - 0.0
     - +6.8
     - 4
     - 0
     - 12,922
     - `hold-by-class`_
   * - hold-b
     - as hold-a, with delay cells as the input port buffers
     - filled and routed, GDS
     - +19.4
     - 0.0
     - +7.1
     - 5
     - 0
     - 12,880
     - `hold-by-class`_
   * - signoff-3, release-1.0
     - as hold-b, clean checkouts of eccfe38 and 29d3ec1
     - filled and routed, GDS, full sign-off (signoff-3 with --record, release-1.0 with --release: SIGNOFF PASS)
     - +19.4 (sign-off +28.7)
     - 0.0
     - +7.1 (sign-off +2.5)
     - 5
     - 0
     - 12,890
     - `release-1.0`_
   * - eco-1
     - release 1.0's layout with the ring link ECO, before electrical repair of the ECO's nets
     - filled and routed, GDS, full sign-off (first attempt, stopped: electrical failed, 128 registers undecided in equiv)
     - +19.4 (sign-off +28.7)
     - 0.0
     - +7.1
     - not judged
     - 0
     - 12,889
     - `eco-ring-link`_
   * - signoff-4, release-1.1
     - release 1.1: the ECO with electrical repair on its nets, clean checkouts of b396c00 and bbec50e
     - filled and routed, GDS, full sign-off of the ECO's configuration (signoff-4 with --record and release-1.1 with --release: SIGNOFF PASS)
     - +19.4 (sign-off +28.7)
     - 0.0
     - +7.1 (sign-off +6.0)
     - not judged
     - 0
     - 12,889
     - `eco-ring-link`_

   * - eco-2
     - release 1.0's layout with the ring node ECO of release 1.2, the ``RING_DROPPED`` counter's cone included
     - ECO stage to GDS, stopped: 32 counter endpoints missed setup
     - -639.1 on the ECO's endpoints (flow)
     - not judged
     - +16.7 on the ECO's endpoints
     - not judged
     - 0
     - not judged
     - `eco-ring-node`_
   * - signoff-5
     - release 1.2 without the counter's cone, clean checkout of e5f0b2d
     - filled and routed, GDS, full sign-off of the ECO's configuration with --record (SIGNOFF FAIL: crossings)
     - -0.4 (sign-off +9.5)
     - 0.0
     - +7.1 (sign-off +4.2)
     - not judged
     - 0
     - 12,894
     - `eco-ring-node`_
   * - signoff-6
     - release 1.2, clean checkout of b9e9f9b
     - filled and routed, GDS, full sign-off of the ECO's configuration with --record; its log was lost with the machine before its verdict was read, and its figures file equals signoff-7's
     - -0.4 (sign-off +9.5)
     - 0.0
     - +7.1 (sign-off +4.2)
     - not judged
     - 0
     - 12,894
     - `eco-ring-node`_
   * - signoff-7
     - release 1.2, clean checkout of b9e9f9b
     - filled and routed, GDS, full sign-off of the ECO's configuration with --record (SIGNOFF PASS)
     - -0.4 (sign-off +9.5)
     - 0.0
     - +7.1 (sign-off +4.2)
     - not judged
     - 0
     - 12,894
     - `eco-ring-node`_
   * - release-1.2
     - release 1.2, clean checkout of d3f54e6
     - filled and routed, GDS, full sign-off of the ECO's configuration with --release (SIGNOFF PASS)
     - -0.4 (sign-off +9.5)
     - 0.0
     - +7.1 (sign-off +4.2)
     - not judged
     - 0
     - 12,894
     - `eco-ring-node`_
   * - recovery-1
     - release 1.2's routed database, each change timed alone
     - recovery stage, stopped in the LVT pass, which would have taken about 30 minutes
     - +2.8 after the SLVT pass (flow)
     - not judged
     - +7.1
     - not judged
     - not routed
     - not judged
     - `power-recovery`_
   * - recovery-2
     - release 1.2's routed database, changes in batches
     - recovery to GDS, summary failed: 688 resized mirrored cells moved by a site
     - +4.1
     - 0.0
     - +6.6
     - not judged
     - 0
     - not judged
     - `power-recovery`_
   * - signoff-8
     - release 1.3's first stage (hold floor release 1.2's worst plus 2 ps), working checkout of f34781f
     - filled and routed, GDS, full sign-off of the recovery's configuration (SIGNOFF FAIL: goals, hold at FF +6.39 ps func and +4.01 ps shift, and record, no recorded figures)
     - +4.1 (sign-off +15.7)
     - 0.0
     - +6.6 (sign-off +4.0)
     - not judged
     - 0
     - 12,711
     - `power-recovery`_
   * - signoff-9
     - release 1.3, clean checkout of 14228a5
     - filled and routed, GDS, full sign-off of the recovery's configuration with --record (SIGNOFF PASS)
     - +3.9 (sign-off +15.5)
     - 0.0
     - +9.3 (sign-off +7.2)
     - not judged
     - 0
     - 12,735
     - `power-recovery`_
   * - release-1.3
     - release 1.3, clean checkout of 8ccd25e
     - filled and routed, GDS, full sign-off of the recovery's configuration with --release (SIGNOFF PASS, record 21 of 21)
     - +3.9 (sign-off +15.5)
     - 0.0
     - +9.3 (sign-off +7.2)
     - not judged
     - 0
     - 12,735
     - `power-recovery`_
   * - ring-reset-1
     - release 1.4's first patch, on release 1.3's routed database, working tree
     - ECO stage: patch, incremental route, repair, fill, GDS; full sign-off on the working tree (SIGNOFF FAIL: frozen, one exception matching nothing, and goals, setup +9.1 ps at SS against +15.5)
     - +92.4 at the ECO's endpoints (sign-off +9.1)
     - 0.0
     - +18.5 at the ECO's endpoints (sign-off +7.2)
     - not judged
     - 0
     - 12,737
     - `eco-ring-reset`_
   * - ring-reset-2
     - release 1.4 with the toggles cleared in a reset of both sides, row F1's fix and buffers on the new loads of six critical registers, working tree
     - ECO stage; sign-off's slack, frozen and electrical checks (all passed)
     - +180.6 at the ECO's endpoints (sign-off +23.3)
     - 0.0
     - +17.8 at the ECO's endpoints (sign-off +7.2)
     - not judged
     - 0
     - 12,737
     - `eco-ring-reset`_
   * - signoff-10
     - release 1.4, clean checkout of 84cdc6d
     - filled and routed, GDS, full sign-off of the ring reset ECO's configuration with --record (SIGNOFF PASS)
     - sign-off +23.3
     - 0.0
     - sign-off +7.2
     - not judged
     - 0
     - 12,737
     - `eco-ring-reset`_
   * - release-1.4
     - release 1.4, clean checkout of 23d5500
     - filled and routed, GDS, full sign-off of the ring reset ECO's configuration with --release (SIGNOFF PASS, record 21 of 21)
     - sign-off +23.3
     - 0.0
     - sign-off +7.2
     - not judged
     - 0
     - 12,737
     - `eco-ring-reset`_
   * - two-lane-place-1
     - two-lane derivative, ``FOLD_LANES`` 2 (85,050 cells), its own outline
     - detailed placement, global route
     - +15.2
     - 0.0
     - -10.4
     - 52
     - not routed
     - 13,742
     - `two-lane-first-pass`_
   * - two-lane-layout-1
     - the same
     - clock tree (stopped: two macros clocked over 20 ps after the registers' mean)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - `two-lane-first-pass`_
   * - two-lane-layout-2
     - the same, macros allowed 45 ps late
     - filled and routed, GDS
     - +28.4
     - 0.0
     - +9.1
     - 167
     - 0
     - 14,260
     - `two-lane-first-pass`_
   * - two-lane-pass1
     - the same layout, release 1.4's bench with the one-lane model
     - full sign-off of the derivative's configuration (SIGNOFF FAIL: bench, gatesim, coverage, mutants, goals, record)
     - sign-off +34.3
     - 0.0
     - sign-off +9.3
     - not judged
     - 0
     - 14,260
     - `two-lane-first-pass`_
   * - two-lane-pass2
     - the same layout, the derivative's bench
     - full sign-off with --record (SIGNOFF PASS), own checks and floorplan check passed
     - sign-off +34.3
     - 0.0
     - sign-off +9.3
     - not judged
     - 0
     - 14,260
     - `two-lane-first-pass`_
   * - two-lane-pass3
     - clean checkout of 9c5a0b3, empty build folder and HOME
     - synthesis to GDS, full sign-off (SIGNOFF PASS, 29 passed), own checks and floorplan check passed; DEF as the working build's
     - sign-off +34.3
     - 0.0
     - sign-off +9.3
     - not judged
     - 0
     - 14,260
     - `two-lane-first-pass`_

   * - two-lane-layout-3
     - the derivative's synthesis, tree stage moving late macros
     - clock tree to GDS (every macro within 20 ps), global route, filled and routed
     - +27.3
     - 0.0
     - +7.9
     - 1
     - 0
     - not read
     - `two-lane-closure`_
   * - two-lane-start-slack
     - two-lane-layout-3's block
     - sign-off slack and electrical checks only
     - sign-off +37.0
     - 0.0
     - sign-off +4.2 (shift), +7.5 (func)
     - not judged
     - not run
     - not read
     - `two-lane-closure`_
   * - two-lane-start-power
     - two-lane-layout-3's block
     - sign-off power check only (112.29 mW) and the power breakdown
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not read
     - `two-lane-closure`_
   * - two-lane-recovery-1
     - two-lane-layout-3's block
     - power recovery stage to GDS (1,549 hold cells removed, 36,209 resized)
     - +25.3
     - 0.0
     - +10.0
     - not judged
     - 0
     - 14,091
     - `two-lane-closure`_
   * - two-lane-closure
     - two-lane-recovery-1's block, commit b73268d
     - full sign-off with --record (SIGNOFF PASS, 29 passed, goals 12 of 12), own checks and floorplan check passed
     - sign-off +33.0
     - 0.0
     - sign-off +8.7
     - not judged
     - 0
     - 14,091
     - `two-lane-closure`_

   * - release-2.0, first attempt
     - clean checkout of 2f6a122, empty build folder and HOME
     - release 1.4 signed off (SIGNOFF PASS, 30 passed); stopped at release 2.0's routed picture (missing congestion report)
     - sign-off +23.3 (release 1.4)
     - 0.0
     - sign-off +7.2
     - not judged
     - 0
     - not read
     - `release-2.0`_
   * - release-2.0
     - clean checkout of 5e4c8ef, empty build folder and HOME
     - releases 1.0 to 2.0 from synthesis; release 1.4 and release 2.0 SIGNOFF PASS with the release bars (30 passed each), own checks and floorplan check passed, all six DEFs as signed off
     - sign-off +33.0
     - 0.0
     - sign-off +8.7
     - not judged
     - 0
     - 14,091
     - `release-2.0`_

   * - header-length-eco-reuse
     - release 1.4's netlist with the mended locator cones, reading release 1.4's nets of the same function
     - ECO on release 1.4's database (283 cells in, 279 out), routed
     - -241.4 (ECO endpoints)
     - not read
     - +26.4
     - not read
     - 0
     - not read
     - `header-length`_
   * - header-length-eco-timed
     - the same, reading only nets that arrive in time
     - ECO (3,478 cells in, 920 out), stopped at detailed route
     - not read
     - not read
     - not read
     - not read
     - 187,230
     - not read
     - `header-length`_
   * - header-length-1.5-pass1
     - release 1.5's synthesis, reset synchronizers as release 1.4's RTL
     - routed, recovered, sign-off: crossings and hold goals failed
     - sign-off +15.2
     - 0.0
     - sign-off +5.8
     - not judged
     - 0
     - 12,882
     - `header-length`_
   * - header-length-1.5
     - release 1.5's synthesis with the scan bypass of kit cells
     - routed (sign-off before the recovery +33.5 / +9.0), recovered, SIGNOFF PASS with its own checks and floorplan check
     - sign-off +28.3
     - 0.0
     - sign-off +11.9
     - not judged
     - 0
     - 12,757
     - `header-length`_
   * - header-length-2.1
     - the derivative's synthesis with the header length patches
     - routed (sign-off before the recovery +30.7 / +8.8), recovered, SIGNOFF PASS with its own checks and floorplan check
     - sign-off +29.7
     - 0.0
     - sign-off +10.0
     - not judged
     - 0
     - 14,086
     - `header-length`_

   * - release-2.1
     - clean checkout of 2d58e3e, empty build folder and HOME
     - releases 1.5 and 2.1 from synthesis; SIGNOFF PASS with the release bars (30 passed each), own checks and floorplan checks passed, all four DEFs as signed off
     - sign-off +29.7 (2.1), +28.3 (1.5)
     - 0.0
     - sign-off +10.0 (2.1), +11.9 (1.5)
     - not judged
     - 0
     - 14,086 and 12,757
     - `header-length`_

.. _place-first-synthesis: place-first-synthesis.rst
.. _place-fold-lane-cap: place-fold-lane-cap.rst
.. _route-first-pass: route-first-pass.rst
.. _place-one-lane-paths: place-one-lane-paths.rst
.. _outline-one-lane: outline-one-lane.rst
.. _route-one-lane: route-one-lane.rst
.. _hold-by-class: hold-by-class.rst
.. _release-1.0: release-1.0.rst
.. _power-grid-drop: power-grid-drop.rst
.. _handoff-readback: handoff-readback.rst
.. _drc-coverage: drc-coverage.rst
.. _mutant-equivalence: mutant-equivalence.rst
.. _eco-ring-link: eco-ring-link.rst
.. _eco-ring-node: eco-ring-node.rst
.. _power-recovery: power-recovery.rst
.. _eco-ring-reset: eco-ring-reset.rst
.. _two-lane-synthesis: two-lane-synthesis.rst
.. _two-lane-first-pass: two-lane-first-pass.rst
.. _two-lane-closure: two-lane-closure.rst
.. _release-2.0: release-2.0.rst
.. _header-length: header-length.rst
