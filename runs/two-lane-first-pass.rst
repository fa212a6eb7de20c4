two-lane-first-pass: the derivative from its first synthesis to sign-off
========================================================================

These runs took the two-lane derivative (``make two-lane-layout``) from its
first synthesis (run record two-lane-synthesis) through the release flow's
stages, with the settings of ``flow/two_lane_settings.tcl``, to a routed and
filled block with its GDS, and then through the full sign-off of
``signoff/nvme_tx_digest_two_lane.toml``. Every stage ran at the release
flow's thread counts (4, and 8 for the detailed route).

Placement
---------

The outline is sized from the derivative's own netlist (plan, section
*Two-lane derivative*): a core of 162.270 x 203.040 um, die 166.590 x
207.360 um (34,544.1 um²). Run two-lane-place-1 met setup at placement with
the functional constraints at SS, scan flops, clock gates, 5% OCV and 30 ps
of uncertainty:

::

   u_residue.output_loop[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  946.5  931.3   15.2 (MET)
   u_residue.s9_beat_residue[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  946.5  931.2   15.3 (MET)

Its global route left 52 tracks of overflow (release 1.0's placement left
54). The congestion map puts the tightest gcells just east of the capped
middle third, at x 118 to 122 um and y 115 to 126 um, where the lanes'
results meet the residue loop, each over by two tracks at most. The
floorplan check passed: utilization 57.7% (cells and taps 13,742 um² over
the core less macros and halos), halos, macros, pins on their edges and
layers, signals on M2 to M7, and 16 chains of 948 or 949 flops on ``clk``
and 214 on ``ring_clk``.

The clock tree
--------------

The first tree stopped the flow: bank 0's residue macro lay 39.2 ps after
the registers' mean arrival and bank 3's low framing macro 20.9 ps, where
the flow allowed 20.

::

   macro u_context.g_bank\[0\].u_residue.u_macro: hold -8.1 ps at FF, setup 40.2 ps at SS, bypass gains 36.7 ps: stays on its leaf
   macro u_context.g_bank\[0\].u_residue.u_macro clocked +39.2 ps from the mean
   Error: cts.tcl, 110 2 macros are clocked outside -120 20 ps of the registers

A late macro costs hold cells on its inputs and takes nothing from its read
path, which has several hundred ps. The derivative's settings allow 45 ps
(design review row T2). The layout then ran to the end without another
change.

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - SLVT
   * - repair on the clock tree
     - +13.2
     - +4.9
     - 93,963
     - 12.1%
   * - global route, before repair
     - -5.4
     - -1.6
     - 94,341
     - 12.0%
   * - global route, after repair
     - +23.3
     - +8.3
     - 96,418
     - 10.1%
   * - final, filled
     - +28.4
     - +9.1
     - 96,418
     - 10.1%

The global route started at 1,441 tracks of overflow and ended at 167,
spread in small groups over the middle and east of the band (x 80 to
140 um, y 100 to 140 um), none more than three tracks over capacity. The
router left 0 violations and 0 antenna violations.

Sign-off
--------

Run two-lane-pass1 was ``signoff run signoff/nvme_tx_digest_two_lane.toml``
on this layout, before the derivative's testbench patch existed, so the
testbench was release 1.4's, with the reference model at one lane. It ended
in SIGNOFF FAIL, 23 checks passed, in 26 minutes. Its misses by class:

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - cause
   * - function
     - bench 8 of 16, gatesim 8 of 24, coverage and mutants (their runs
       need a passing bench), goal ``bench_charged_rate_pct`` (not measured)
     - the one-lane model expects a charge where two lanes take none
       (``MISMATCH cycle 482: s_axis_tready expected 0 seen 1``)
   * - record
     - record
     - no recorded figures for the level yet

Every layout, timing, power and physical check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - two-lane-pass1
     - release 1.4
   * - setup at SS, func / shift
     - +34.3 ps / +7.21 ns
     - +23.3 ps / +6.71 ns
   * - hold at FF, func / shift
     - +9.3 ps / +3.9 ps
     - +7.2 ps / +7.2 ps
   * - placed cells (synthesized)
     - 96,418 (85,038)
     - 84,256
   * - power on the workload at TT
     - 111.86 mW, of which macros 69.90 mW
     - 109.40 mW
   * - IR drop
     - 0.47% (3.3 mV)
     - 0.51%
   * - DRC, LVS
     - 0 violations, clean
     - 0, clean
   * - die
     - 166.59 x 207.36 um (34,544 um²)
     - 161.0 x 200.3 um
   * - clock skew, port register skew
     - 37.4 ps, 30.3 ps
     -

The worst setup path at SS in the functional mode runs from the stage 4
context register through the charge count into the enable of the input
stage's clock gate (the hold of stages 1 to 4):

::

   Startpoint: u_locator.s4_context[116]$_DFFE_PP_
   Endpoint: u_input.u_gate_second.u_icg (rising clock gating-check end-point clocked by clk)
   1.0579   data required time
   -1.0236  data arrival time
   0.0343   slack (MET)

The worst hold at FF in the functional mode is a scan input between two
pipeline registers (``u_pipe.s6_data[168]`` to ``u_pipe.s6_data[152]``,
+9.3 ps), and in the shift mode the ``ring_rst_n`` port into its
synchronizer (+3.9 ps). The worst setup in the shift mode is ``rst_n``
through the scan bypass into the ring server (+7.21 ns). Macro paths on the
routed block (``make two-lane-macro-paths``): reads keep 493 to 658 ps and
inputs 36.6 to 72.0 ps at SS, estimates on the macro's typical-only Liberty.

The ``rtl`` check rests 264 of 44,919 compare points (both lanes'
``fold_high``) on 20,000 random cycles, against 166 points of one lane in
release 1.4.

Run two-lane-pass2
------------------

Run two-lane-pass2 was ``make signoff-two-lane SIGNOFF_ARGS=--record`` on
the same layout, with the derivative's testbench patch (model at two lanes,
two-cycle ring resets), which recorded the level's figures in
``runs/signoff.csv``. It ended in SIGNOFF PASS, 28 checks passed, in 28
minutes, with the project's own checks and the floorplan check passed:

::

   PASS  bench        16 of 16 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_two_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan_shift
   PASS reset_x
   SLVT 10.11% of 96418 cells, limit 35%
   own checks passed

The layout figures are those of two-lane-pass1. The bench gave latency 10,
full rate 100 and ``charged_rate_pct`` 100, each as the model, coverage
99.3% of lines and 98.3% of branches, and mutants 28 of 30 and 18 of 20.
The workload now gives a quarter of its connections both digests, so power
on it rose to 113.05 mW and the drop to 0.47% (3.3 mV). The scan shift
traced and shifted all 16 chains (14,444 registers, none off a chain), the
four-state reset check found no unknown control output on the RTL or the
synthesized netlist and a counter read answered after both resets, and the
port registers lie within 30.4 ps of their clock's mean arrival at SS
(``s_axis``, bar 50).

Since the configuration's limits do not hold the outline yet, this pass is
the derivative's first full pass, not its release. The ``record`` check is
not applicable in a run that records.

Run two-lane-function, on the final testbench patch, was ``signoff run
signoff/nvme_tx_digest_two_lane.toml --only
lock,design,bench,mutants,coverage,gatesim,goals,record`` after the directed
phase of beats with three and four digest ends went into the bench patch.
Every check passed (SIGNOFF PARTIAL, the layout checks not run), the
recorded figures within their 2%: ``small_pdus`` printed
``FIGURE charged_rate_pct 100`` (242 beats in 242 cycles, as the model) and
met 1,026 charged beats and charges across 272 stall cycles, and the
mutants left the same four survivors, 14 and 30 in the digest writer and 90
and 108 in the ring server (test plan, section *Two-lane derivative runs*).

Run two-lane-pass3
------------------

Run two-lane-pass3 was ``make signoff SIGNOFF_LEVELS=two-lane`` on a clean
checkout of commit 9c5a0b3, with an empty build folder and an empty HOME. It
rebuilt release 1.0's layout (``final.def`` SHA-256 ``2b9d3b04…``, as
before) and the derivative from its synthesis to GDS (``final.def``
``9287c94e…``, the same as the working build's), and signed it off: SIGNOFF
PASS, 29 passed (the ``record`` check now against the recorded figures),
the project's own checks passed and the floorplan check passed, in 27
minutes in all. Its figures are those of two-lane-pass2, but for the
testbench's final patch, which changes no recorded figure.
