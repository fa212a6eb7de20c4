two-lane-closure: the derivative closed on its frozen outline
=============================================================

The derivative's first pass (run two-lane-pass3) signed off with two things
left for the closing work: its macros could be clocked up to 45 ps after
the registers, where release 1.x allows 20 (design review, row T2), and
release 1.3's power recovery had not been applied to it. These runs fixed
the clock tree at its cause, laid the block out again from the tree on,
recovered power and cells on the routed block by a stage of the
derivative's own flow, and signed the result off with its frozen outline in
the limits.

The late macro
--------------

The first tree put bank 0's residue macro 39.2 ps after the registers' mean
arrival and bank 3's low framing macro 20.9 ps after it. Tracing the
residue macro's clock back through the tree (cts stage database) showed
where the time went:

::

   clkbuf_4_0_0_clk   at ( 80.9, 182.8)  out 180.0 ps
   clkbuf_5_2_0_clk   at ( 36.6, 186.6)  out 210.6 ps
   clkbuf_6_2__f_clk  at ( 37.0, 204.9)  out 237.8 ps, net 73.2 x 0.8 um, 4 loads
   clkbuf_leaf_14_clk at ( 74.5, 204.7)  in  272.9 ps, out 317.3 ps
   macro clk pin                                  319.9 ps (+39.2 from the mean)

The macros' clock pins sit at their top corners, along the north edge of
the die, far from every register. The tree builder gathered the west
macros' pins into one branch: from the node below the residue pair's
channel (x 80.9 um) it went 44 um west, and one buffer there drove a 73 um
wire along the north edge to the leaves of bank 0's three macros and to
bank 1's residue macro. The residue macro's leaf, at the far end of that
wire, got its input 35 ps after its siblings (272.9 ps against 239.1 and
241.2 ps). The macro itself was not at fault, and bypassing its leaf would
have clocked it 37 ps earlier with 3 ps of input setup left on the tree,
under the flow's margin of 10 ps.

The closing notes' way of hanging a macro on the register tree does not
serve here: the eight register leaves nearest the residue macro's pin are
all behind clock gates. The clock tree stage now takes a macro that is
later than the window, keeps its leaf buffer, and moves the buffer's input
to the nearest ungated net of the tree that puts the macro inside the
window with 10 ps of input setup, directly or through one or two new
buffers beside the leaf. Release 1.0's tree has no late macro, and its
clock tree stage gave the same database as before. On the derivative:

::

   macro u_context.g_bank\[0\].u_residue.u_macro: +39.2 ps from the mean from clknet_6_2__f_clk, -21.5 ps from clknet_4_0_0_clk through 2 new buffers (driver 29.1 um from its leaf buffer), setup 21.8 ps
   macro u_context.g_bank\[3\].u_framing_low.u_macro: +20.9 ps from the mean from clknet_6_6__f_clk, -29.5 ps from clknet_5_5_0_clk through 0 new buffers (driver 6.2 um from its leaf buffer), setup 25.1 ps

For the residue macro, clknet_4_0_0_clk alone gave -55.4 ps with -7.9 ps of
setup and through one buffer -38.2 ps with 7.1 ps. The derivative's
settings no longer widen the window, so every macro lies within -120 and
+20 ps of the mean, as in release 1.x. The layout was then rebuilt from the
tree on (run two-lane-layout-3). Its global route ended with 1 track of
overflow and the router with 0 violations, and the flow read +27.3 ps of
setup at SS and +7.9 ps of hold at FF on the routed block.

The hold cells in front of macro inputs (``make two-lane-macro-paths``,
which now counts them) show what the late leaf had cost:

.. list-table::
   :header-rows: 1

   * - macro inputs
     - two-lane-pass3
     - two-lane-layout-3
     - closed block
   * - bank 0 residue: hold cells, input setup at SS
     - 126, 72.0 ps
     - 23, 52.2 ps
     - 0, 44.2 ps
   * - bank 3 low framing: hold cells, input setup at SS
     - 13, 65.8 ps
     - 0, 35.2 ps
     - 0, 51.5 ps
   * - all twelve macros: hold cells, worst input setup
     - 380, 36.6 ps
     - 266, 31.0 ps
     - 169, 44.2 ps

Where the power goes
--------------------

Before the recovery, the breakdown of run two-lane-pass3 sorted the cells of
its routed block by class with the per-cell power table of its sign-off
(``make power-breakdown POWER_RUN=... POWER_DB=...``, TT, the sustained
workload's activity). Sign-off's 113.05 mW is the table's 77.05 mW plus the
specification's 3 mW for each macro.

.. list-table:: Power at TT by class, two-lane-pass3 (mW)
   :header-rows: 1

   * - class
     - cells
     - total
     - SLVT cells
   * - macros (own power from the workload)
     - 12
     - 33.90
     - 0
   * - registers
     - 14,444
     - 20.69
     - 0
   * - clock tree buffers and gates
     - 691
     - 7.45
     - 0
   * - logic, synthesized and rebuilt by repair, and ties
     - 70,103
     - 11.72
     - 8,120
   * - repair buffers
     - 6,090
     - 1.90
     - 1,597
   * - port buffers
     - 1,412
     - 1.02
     - 33
   * - hold cells (2,491 flop to flop, 344 scan, 380 macro, 463 input port)
     - 3,678
     - 0.36
     - 2

Half of the power is the macros, and the registers and clock tree, which the
recovery does not touch, take another 28 mW. What the recovery can reach is
the logic, repair buffers and hold cells, 14 mW. Release 1.3's recovery
took 0.62 mW of 110.0 from the same classes, so the targets were set at
0.45 mW (at most 112.6 mW), at least 1,200 of the 3,215 hold cells that do
not serve an input port, no more cells than the layout it starts from, and
setup at SS at least +15 ps, release 1.3's margin after its recovery. They
stand as goals in the derivative's sign-off configuration. The relaid block
then started at 112.29 mW, under the power target already, because its
tree change and new hold repair left 405 fewer hold cells and 0.49 mW less
in logic and repair buffers than the first pass's route had.

The recovery stage
------------------

Release 1.3's recovery stage now runs for either block: its make rules are
one define that ``flow/recovery.mk`` evaluates for release 1.3 and
``flow/two_lane.mk`` for the derivative, into ``build/two_lane/recovery``
from the derivative's routed database. Release 1.3's recovery ran again
after the change and gave the same DEF (``c6ff40a5…``). The derivative's
stage reads ``flow/two_lane_recovery_settings.tcl`` over release 1.3's
settings. Its hold floor is sign-off's worst hold at FF on the routed block
before the change, from a slack run of its own (run two-lane-start-slack:
+7.5 ps func, +4.2 ps shift, setup +37.0 ps), and it has no far-load
buffer, since the block is synthesized whole.

::

   threshold voltage SL: 2824 of 6282 cells moved to L (2 s); setup at SS 27.3 ps, hold at FF 7.9 ps, 96000 cells, 3835 SLVT
   threshold voltage L: 33579 of 58514 cells moved to R (12 s); setup at SS 23.7 ps, hold at FF 7.9 ps, 96000 cells, 3835 SLVT
   drive strength: 2067 of 3818 cells one size down (13 s); setup at SS 25.5 ps, hold at FF 7.9 ps, 96000 cells, 3835 SLVT
   hold cells removed by class: hold_flop_to_flop 1348 hold_scan_input 102 hold_macro_input 99
   hold cells kept after the first pass, by class and the check that kept them: {input port} 761 {hold_flop_to_flop: hold} 587 {hold_scan_input: hold} 209 {hold_macro_input: hold} 167
   cells added 5, removed 1549, resized 36209, moved 0
   detailed route violations 0

The five added cells are delay cells at ends that fell under the kept hold
plus the check's allowance on extracted wires. The incremental route
rerouted 30,077 of the 99,994 kept nets, almost all of them only because
their neighbours' pins moved with the smaller cells.

Sign-off
--------

Run two-lane-closure is ``make signoff-two-lane SIGNOFF_ARGS=--record`` on
commit b73268d, in the working build: the sign-off command under the
derivative's configuration, with the outline goal of the limits and the
recovery's goals, then the own checks and the floorplan check. It took
22 minutes.

::

   PASS  frozen       6 of 6 items passed, 374 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nvme_tx_digest_two_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SLVT 4.06% of 94456 cells, limit 35%
   own checks passed
   floorplan check: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - two-lane-pass3
     - before the recovery
     - two-lane-closure
   * - power on the workload at TT (simulated part)
     - 113.05 mW (77.05)
     - 112.29 mW (76.29)
     - 111.65 mW (75.65)
   * - logic, repair buffers, hold cells
     - 11.72, 1.90, 0.36 mW
     - 11.45, 1.68, 0.34 mW
     - 11.07, 1.59, 0.21 mW
   * - SLVT share of placed cells
     - 10.11%
     - 6.94%
     - 4.06%
   * - placed cells (limit 100,000)
     - 96,418
     - 96,000
     - 94,456
   * - logic (synthesized, rebuilt, ties, clock gates)
     - 70,120
     - 70,036
     - 70,036
   * - flops
     - 14,444
     - 14,444
     - 14,444
   * - clock tree buffers
     - 674
     - 676
     - 676
   * - repair buffers
     - 6,090
     - 6,159
     - 6,159
   * - hold cells
     - 3,678
     - 3,273
     - 1,729
   * - port buffers
     - 1,412
     - 1,412
     - 1,412
   * - taps (not counted as placed cells)
     - 4,086
     - 4,086
     - 4,086
   * - setup at SS, func / shift
     - +34.3 ps / +7.21 ns
     - +37.0 ps / +7.19 ns
     - +33.0 ps / +6.89 ns
   * - hold at FF, func / shift
     - +9.3 ps / +3.9 ps
     - +7.5 ps / +4.2 ps
     - +8.7 ps / +8.7 ps
   * - IR drop, VDD
     - 0.47%
     - not run
     - 0.47% (3.30 mV)
   * - port registers from the mean at SS, worst
     - 30.4 ps
     - not run
     - 32.5 ps (input stream)

Power, SLVT, hold and cell counts of the middle column come from the power
check alone on the relaid block (run two-lane-start-power) and the
breakdown of its table, and its slacks from run two-lane-start-slack. The
recovery itself took 0.64 mW, 2,824 SLVT cells and 1,544 cells net. Hold
at FF in the shift mode rose from +4.2 to +8.7 ps. Which ends bound it
before and after was not traced.

Hand-off views
--------------

``make two-lane-handoff`` wrote release 2.0's views from the closed block,
each corner's timing view in a session of its own from constraints without
``set_driving_cell``, and ``make two-lane-handoff-check`` read them back in
21 minutes, most of it the netlist's proof:

::

   PASS  supply-open  30 supply pin shapes on M9 free of obstructions, with 1.000 um on either side and through to the block's edges
   PASS  obstruction  whole block obstructed on M1, M2, M3, M4, M5, M6, M7, M8, and on M9 but for the supply pins
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
   PASS  spef fast    build/two_lane/handoff/nvme_tx_digest_fast.spef: 96940 nets, every DEF net with wires, each with the DEF's 374710 pins in all
   PASS  slow     ring outputs      late     65 ports: flat   330.63 ps, view   331.18 ps, difference +0.55, largest at a port +0.55 (ring_out_data[57])
   hand-off checks passed

The abstract used to obstruct M9 over the whole block, the supply straps
included, so a chip strap laid over a pin met the obstruction (run record
handoff-readback). The abstract writer now opens each supply pin on its
layer with 1.0 um on either side, the largest M9 spacing in the kit's
technology LEF, out to the north and south edges, since M8 stays
obstructed. Release 1.4's abstract, written again from its routed block by
the same script, changes only in M9's obstruction (16 rectangles in place
of one). Its functional constraints came out byte for byte the same, and
its read-back passed, but its other views were not compared with the
earlier ones. In the working build, ``make ring-reset-handoff`` then wrote
release 1.4's views with the new script and ``make ring-reset-handoff-check
HANDOFF_CHECKS="files abstract timing parasitics constraints gds"`` passed
(29 supply pin shapes open on M9, 74 s); its netlist proof was not run
again, since the netlist comes from the same routed DEF. The abstract check now fails on
a covered supply pin and on a gap in the obstruction, and a new check holds
each corner's SPEF to the routed DEF's nets. ``make
two-lane-handoff-check-selftest`` showed all ten bad copies failing as they
must, among them the old abstract's covered pins and a SPEF with one routed
net left out. No chip top was built, so a chip strap landing on the pins is
untried.

Left open
---------

- The registers (20.6 mW) stay LVT at their size, as in release 1.3, and
  the clock tree is as the tree stage built it.
- 1,729 hold cells remain, 761 of them the input ports' delay cells and 587
  flop to flop where hold needs them.
- The flow reads setup 8 to 10 ps worse than sign-off and the recovery
  allows for the difference by fixed margins, not by sign-off's timing.
- The power target was met before the recovery ran, by the relaid block.
