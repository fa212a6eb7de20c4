route-one-lane: the one-lane netlist routed on its own outline
===============================================================

This run took the one-lane netlist (76,488 cells, RTL of commit e54c668) on
the outline of outline-one-lane through every stage of the flow to GDS,
and then through the full sign-off. It is the first routed layout of the
RTL as it stands. A clean checkout of commit 5155bab rebuilt it with the
same figures and signed it off (signoff-2, below), and the figures in the
README come from that run.

Layout
------

The flow ran from synthesis to the GDS in about ten minutes on four
threads (eight for detailed routing). Setup stayed met at every stage
after the tree's repair, and hold repair at the fast corner left no end
below its margin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - SLVT
     - utilization
   * - clock tree, before repair
     - -62.1 (4 ends)
     - -31.6 (2,849 ends)
     - 82,583
     - 10.4%
     - 58.9%
   * - clock tree, after repair
     - +19.9
     - +4.6
     - 88,717
     - 9.9%
     - 60.9%
   * - global route, before repair
     - -21.6 (4 ends)
     - +0.6
     - 89,098
     - 9.9%
     - 61.0%
   * - global route, after repair
     - +16.5
     - +6.7
     - 91,352
     - 4.4%
     - 61.8%
   * - final, extracted
     - +15.0
     - +5.9
     - 91,352
     - 4.4%
     - 61.8%

The repair at global route trades SLVT cells back to LVT where the slack
allows, which is why the SLVT share falls from 9.9% to 4.4%. The four
setup ends that missed before each repair were macro address inputs
(``u_context.g_bank[2].u_framing_low.u_macro/addr_in``), which the resizer
mended in one pass. The worst setup ends after routing are in the locator,
where stage 4's unit choice and carry registers (``u_locator.s5_units``,
``u_locator.carry``) have 15 to 22 ps left.

::

   final: setup at slow WNS 15.0 ps TNS 0.0 ns (0 ends), hold at fast WNS 5.9 ps TNS 0.0 ns (0 ends), 91352 cells, SLVT 4.4%, utilization 61.8%

The global route's own passes brought the overflow down from 53 to 4
tracks, all on edges with free tracks, and detailed routing ended with no
violation. The antenna check found nothing.

Placed cells
------------

The block has 91,352 placed cells, against about 50,000 in the
requirements' estimate. Of the 14,864 cells added after synthesis, the taps,
port buffers and clock tree brought 6,095, the tree's repair 6,134 (5,965
hold buffers at 3,373 ends, and 1,018 setup buffers for 887 removed) and the
repair at global route 2,635. Only ``FOLD_LANES`` could move the count within the specification, and one lane
is the least it allows.

Sign-off (signoff-1)
--------------------

The full sign-off run read the routed DEF, the GDS and the synthesized
netlist of this run, with the testbench as it stood in the working tree
while it was being changed, and took about 50 minutes. Its verdict:

::

   PASS  size, structure, placement, design, grid, equiv, macros, parasitics,
         electrical, mutants, slack (36 of 36), corners, lvs, gatesim (24 of 24),
         power, drc, routing, ir, rtl, exceptions, clocks, constrained, sdc
   FAIL  bench        0 of 12 items passed
         fail run/test=workload: BENCH FAIL, after: MISMATCH cycle 38: s_axis_tready
         still low 7 cycles after rst_n ended (the same in every run)
   ERROR coverage     1 of 2 items passed (the same testbench failure)
   FAIL  crossings    8 of 9 items passed
         fail other/rst_n: ring_rst_n: matches no crossing that an earlier entry
         has not taken
   ERROR goals        0 of 2 items passed (no bench figures)
   ERROR record       0 of 1 items passed (no recorded run)
   figures: synth_cells=76476 core_area_um2=30707 cell_area_um2=13200
            power_mw=110.95 setup_slack_ns=0.024143 hold_slack_ns=0.004736
   SIGNOFF FAIL nvme_tx_digest (not signed off): 24 passed; failed: bench,
            coverage, crossings, goals, record

Setup slack at SS was +24.1 ps in the functional mode, and hold slack at FF
+5.7 ps in the functional mode and +4.7 ps in the shift mode. The static
drop was 0.51% (3.6 mV) over the M9 pins, at 111 mW, of which the twelve
macros take 70 mW. DRC found no violation in the 72 windows that it drew,
beyond 84,886 markers in the 14 rules that stock blocks break too.

The testbench failure came from a change in progress in the working tree,
and the committed testbench is judged again in the next run. The crossings
entry named the reset ports for the shift mode, which the check does not
search; it was removed, and the check then passed alone (8 of 8). The
project's own checks passed on the routed block: scan shift through every
chain, the four-state reset simulation, the SLVT share and the clock skew at
the port registers (spread 10.9 ps on ``clk`` at FF against a bar of 50 ps)
and macros.

Sign-off (signoff-2)
--------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
5155bab rebuilt every stage from synthesis to GDS, with the same final
figures as above, and ran the whole sign-off and the project's own checks
in about 80 minutes:

::

   PASS  lock, size, placement, structure, design, grid, bench (16 of 16),
         macros, crossings (8 of 8), coverage, equiv, parasitics, electrical,
         slack (36 of 36), corners, lvs, gatesim (24 of 24), mutants, power,
         drc, rtl, routing, ir, exceptions, constrained, clocks, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record (16 figures written)
   figures: bench_latency_cycles=10 bench_full_rate_pct=100 bench_cycles=8499
            synth_cells=76476 core_area_um2=30707 cell_area_um2=13200
            power_mw=110.95 setup_slack_ns=0.024143 hold_slack_ns=0.004736
   SIGNOFF PASS nvme_tx_digest: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
   PASS scan_shift, reset_x, slvt_share, clock_skew (own checks)

Mutants reached 28 of 30 and 18 of 20 in control logic, and coverage
99.3% of the lines and 98.3% of the branches. The figures went into
``runs/signoff.csv``, which later runs are compared with.

The DRC check draws 72 of the die's 357 windows. Two more runs of that
check alone on the same layout, with ``--seed 2`` and ``--seed 3``, drew
other windows and passed as well (81,973 and 81,723 markers in the rules
that stock blocks break too). The windows of the three draws may overlap,
so the die is not covered in full.
