power-recovery: power and cells recovered on release 1.2's routed block
=========================================================================

Release 1.2 closed timing with cells that nothing took back: hold cells put
in on the global routes against a 5 ps margin, repair buffers and upsized
gates on paths that now have slack to spare, and an ECO gate that loads
``u_pipe.s8_valid`` from 28 um away. Release 1.3 recovers them by a
post-route stage on release 1.2's routed database that changes only sizes,
threshold voltages and buffers. This record gives where the power and cells
of release 1.2 go, the targets set from that before the stage first ran, and
what the stage did.

Where the power goes
--------------------

The breakdown takes the per-cell power table of run release-1.2's power
check (TT, the sustained workload's activity, sign-off's own parasitics) and
sorts the cells of the routed database by class (``make power-breakdown
POWER_RUN=... POWER_DB=build/eco/flow/final.odb``, script
``flow/power_breakdown.tcl``). Every cell of the table has a row, and the
classes add up to the table's 74.0 mW. Sign-off's figure of 110.0 mW adds the
specification's 3 mW for each of the twelve macros at full access rate.

.. list-table:: Power at TT by class, release-1.2 (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - registers
     - 14,177
     - 16.934
     - 3.011
     - 0.039
     - 19.984
   * - clock tree buffers
     - 686
     - 2.850
     - 4.318
     - 0.003
     - 7.172
   * - clock gates
     - 17
     - 0.025
     - 0.035
     - 0.000
     - 0.060
   * - logic from synthesis
     - 59,381
     - 3.968
     - 5.944
     - 0.080
     - 9.993
   * - logic rebuilt by repair
     - 1,568
     - 0.124
     - 0.170
     - 0.007
     - 0.301
   * - ring ECO logic
     - 1,062
     - 0.020
     - 0.037
     - 0.002
     - 0.059
   * - repair buffers
     - 4,718
     - 0.193
     - 1.005
     - 0.011
     - 1.209
   * - port buffers and input delay cells
     - 1,411
     - 0.208
     - 0.810
     - 0.001
     - 1.019
   * - hold cells, flop to flop
     - 2,503
     - 0.149
     - 0.100
     - 0.001
     - 0.250
   * - hold cells, scan inputs
     - 294
     - 0.006
     - 0.004
     - 0.000
     - 0.010
   * - hold cells, macro inputs
     - 244
     - 0.000
     - 0.001
     - 0.000
     - 0.002
   * - hold cells, input ports
     - 182
     - 0.021
     - 0.014
     - 0.000
     - 0.035
   * - ties
     - 48
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - macros (workload)
     - 12
     - 32.292
     - 0.065
     - 1.547
     - 33.904
   * - total
     - 86,303
     - 56.791
     - 15.516
     - 1.691
     - 73.998

The total counts the twelve macros, so it is sign-off's 86,291 placed cells
plus 12. Taps, end caps and fill (308,306 instances) draw no power.

The breakdown stops when the table and the database do not belong together:
release 1.2's table against release 1.3's database ends with 14 cells
without a row and 9,807 rows without a cell (the 2,044 removed hold cells and
fill cells placed anew).

Most of the block's power is where this stage may not go. The registers'
19.98 mW is mostly the internal power of their clock pins, and with the tree
(7.17 mW) the clock network takes 27 mW, which only fewer clocked registers
or more clock gating would lower, both changes of function. The macros are
fixed. What a change of sizes, threshold voltages and buffers can reach is
the logic, the repair buffers, the hold cells and the ECO logic, 11.8 mW,
and within it leakage is only 0.10 mW at TT: the logic is LVT (56,973 of
59,381 cells) and SLVT (2,408), and an RVT cell leaks about a tenth of an
LVT one. The gain from slower cells is therefore mostly in their smaller
input capacitance and internal power, a few percent of the logic's power.

Cells by class
--------------

.. list-table:: Cells of release 1.2 (release-1.2)
   :header-rows: 1

   * - class
     - cells
     - SLVT
     - resized from synthesis
   * - registers
     - 14,177
     - 0
     - 697 (666 upsized scan flops among them)
   * - logic from synthesis
     - 59,381
     - 2,408
     - 4,252
   * - logic rebuilt by repair, repair buffers
     - 6,286
     - 841
     - new
   * - hold cells (flop to flop, scan, macro, input port)
     - 3,223 (2,503, 294, 244, 182)
     - 0
     - new
   * - clock tree buffers and gates
     - 703
     - 0
     - new (gates resized 17)
   * - port buffers and input delay cells
     - 1,411
     - 0
     - new
   * - taps and end caps
     - 3,956
     - 
     - 

Slack to spare
--------------

``make recovery-slack`` times release 1.2's routed block with the flow's
extraction and sign-off's uncertainty and derates (``flow/recovery_slack.tcl``).
It reads the worst path on the block 10 ps worse than sign-off does
(-0.4 ps against +9.5 ps), and the worst hold at FF 0.5 ps better
(+7.1 ps against +6.6 ps).

.. list-table:: Cells by the worst setup slack at SS through them
   :header-rows: 1

   * - slack (ps)
     - SLVT
     - LVT
   * - under 30
     - 251
     - 326
   * - 30 to 50
     - 1,215
     - 1,688
   * - 50 to 100
     - 950
     - 10,607
   * - 100 to 200
     - 639
     - 15,868
   * - 200 and more
     - 300
     - 53,376

.. list-table:: Hold cells by the hold slack at FF through them, less their own delay
   :header-rows: 1

   * - slack (ps)
     - cells
   * - under 5
     - 250
   * - 5 to 10
     - 841
   * - 10 to 20
     - 1,534
   * - 20 and more
     - 598

Almost every cell has far more setup slack than it needs. The SLVT cells sit
where repair put them, on the paths between 30 and 75 ps. A hold cell whose
path keeps more than release 1.2's worst hold plus a margin without it can
go: 2,132 of the 3,223 would each keep 10 ps, but cells in one chain share
their path, so fewer can go together.

Targets
-------

The targets were set from these tables before the stage first ran.

- Hold cells: keep the 182 on input ports, and remove at least 1,200 of the
  other 3,041, each only where hold at FF stays at or above release 1.2's
  worst in both modes (+6.6 ps functional, +4.2 ps shift) with 2 ps kept for
  the new wires.
- Thresholds and sizes: only cells whose paths keep 40 ps of setup at SS
  (in the flow's timing) change, and only down to 30 ps, about three times
  the flow's difference from sign-off on the worst path, so that sign-off's
  worst setup cannot fall below +9.5 ps. SLVT cells first, then LVT to RVT,
  then one drive step down.
- ``u_pipe.s8_valid`` drives its near loads only, and the worst setup at SS
  moves back towards release 1.0's +28.7 ps.
- Power at most 109.5 mW in sign-off's figure (0.5 mW recovered: about
  0.15 mW of hold cells, the rest from the smaller capacitance and internal
  power of slower and smaller cells).
- Placed cells at most 85,091 (release 1.2's 86,291 less 1,200), and at
  least 1,200 cells removed.

The stage
---------

``make recovery-layout`` runs the stage on release 1.2's routed database as
make rebuilds it (``flow/recover.tcl``, settings in
``flow/recovery_settings.tcl``). It times the block on the flow's extracted
wires with the functional constraints, sign-off's uncertainty and 5%
derates, at SS for setup and FF for hold, and makes four kinds of change in
this order.

1. *The far load of* ``u_pipe.s8_valid``. The flop's output net had one load
   of the ring ECO, ``eco_cell_57/B``, 28 um away at the ring node. A BUFx2 at
   the flop now takes that load, so the flop drives its near loads only, as
   in release 1.0. The flow's setup through the flop went from -0.4 to
   +28.2 ps.
2. *Threshold voltage.* Every cell of logic, rebuilt logic, ECO logic and
   repair buffers whose worst path keeps 40 ps of setup at SS gets its
   slower twin, SLVT to LVT first and then LVT to RVT, in one batch each.
   After a batch, every changed cell on a path that fell under 30 ps (or
   under its old slack, if lower), on a hold path that fell under the hold
   floor, or with an output slew over 200 ps, goes back, and this repeats
   until nothing falls (7 rounds for SLVT, 18 for LVT). The kit has RVT views
   at every corner, but the fast views of XOR2 and XNOR2 have arcs that the
   slow ones lack and the timer passes by, so those cells stay LVT.
   Registers, the clock tree, clock gates, port cells and hold cells are not
   changed.
3. *Drive strength.* The same cells, in the same way, move one drive step
   down to the next allowed size of the same function and flavor. A smaller
   cell keeps its lower left corner, so it lies inside its old footprint and
   no cell moves, and its nets are routed again.
4. *Hold cells.* From the cell with most slack to spare, each hold cell is
   cut out, its loads joined to its input net, and it goes if every end that
   it served keeps hold at FF of release 1.2's worst plus 4 ps (+10.6 ps in
   the functional constraints) and its driver keeps setup and slew. Hold
   cells that serve input ports, and the ports' delay cells, stay: the port
   budget needs them.

Then the touched nets are routed again incrementally, each mode is timed on
extracted wires in a session of its own (``flow/recover_timing.tcl``), and
every end under release 1.2's worst hold plus 2.5 ps gets delay cells
(``flow/recover_repair.tcl``) before fill, the final views and the GDS.

Runs
----

*recovery-1.* The first stage judged each change alone, with a timing
update after each. SLVT took under two minutes, but LVT went at about 20 ms
a cell and would have taken half an hour for 53,000 cells, so it was
stopped, and the batches with take-back replaced it: the whole stage now
takes about 1.5 minutes.

*recovery-2.* The batches ran, but the final DEF showed 688 moved cells: a
mirrored cell (orientation S or FN) keeps its right edge when its master is
swapped, so a smaller one moved right by a site. Each cell now gets its old
lower left corner back. The fill stage also stopped, finding no fill cell
for the RVT implant, and RVT fill was added.

*recovery-3* (sign-off run signoff-8, ``make signoff`` on a working checkout
of f34781f). The stage removed 2,444 hold cells against a floor of release
1.2's worst plus 2 ps, and the routed check put back one delay cell. Every
sign-off check passed but the goals and the record (no recorded figures
yet): hold at FF came out +6.39 ps functional and +4.01 ps shift, under
release 1.2's +6.6 and +4.2.

.. code-block:: text

   slack hold/func/FF pass 0.006386 ns (at least 0), u_writer.s9_pass[253]$_DFFE_PP_/QN to u_output.spare_beat[21]$_DFF_P_/D
   slack hold/shift/FF pass 0.004008 ns (at least 0), ring_rst_n to u_reset_ring.u_sync.first_stage$_DFF_P_/D
   goals hold_slack_func_FF_ns fail 0.006386 (at least 0.0066)
   goals hold_slack_shift_FF_ns fail 0.004008 (at least 0.0042)

The flow read those ends 1.9 to 2.3 ps better than sign-off (+8.3 ps at
``u_output.spare_beat[21]``, +8.7 ps at bank 2's residue macro input, both
+6.4 ps in sign-off), where on release 1.2 it had read the worst end only
0.5 ps better. The shift end is release 1.2's own worst, a raw reset port
into its synchronizer, which the reroute around it moved by 0.14 ps. The
removal floor went up to release 1.2's worst plus 4 ps, the routed check to
plus 2.5 ps, and an end that only the shift mode times gets a delay cell
too.

*recovery-4* (commit 14228a5). 2,044 hold cells go (1,872 flop to flop, 102
scan inputs, 70 macro inputs), 13 delay cells come back, and the flow reads
+9.3 ps of hold at FF in both modes and +3.9 ps of setup at SS (-0.4 ps on
release 1.2).

Before and after
----------------

Release 1.2 is run release-1.2; release 1.3 is run signoff-9 (``make
signoff SIGNOFF_ARGS=--record`` on a clean checkout of 14228a5 with an empty
HOME, SIGNOFF PASS with 29 checks passed and the own checks passed). The
release run release-1.3 (``SIGNOFF_ARGS=--release`` on a clean checkout of
8ccd25e, SIGNOFF PASS, 30 passed, record 21 of 21, own checks passed, 29
minutes) rebuilt the same databases (release 1.0 ``2b9d3b04…``, release 1.2
``6913e6eb…``, release 1.3 ``c6ff40a5…``) and gave the same figures. Power is
sign-off's, at TT on the sustained workload, and the classes come from ``make
power-breakdown`` on each run's power table.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
     - change
   * - logic from synthesis
     - 9.993
     - 9.683
     - -0.310
   * - hold cells, all classes
     - 0.297
     - 0.100
     - -0.197
   * - repair buffers
     - 1.209
     - 1.151
     - -0.058
   * - registers
     - 19.984
     - 19.944
     - -0.040
   * - logic rebuilt by repair, ring ECO logic
     - 0.360
     - 0.351
     - -0.009
   * - port buffers and input delay cells
     - 1.019
     - 1.016
     - -0.003
   * - clock tree and clock gates
     - 7.232
     - 7.234
     - +0.002
   * - macros (workload)
     - 33.904
     - 33.903
     - -0.001
   * - simulated total (internal, switching, leakage)
     - 73.998 (56.791, 15.516, 1.691)
     - 73.383 (56.377, 15.348, 1.658)
     - -0.615
   * - sign-off's figure, with 3 mW for each macro
     - 110.00
     - 109.38
     - -0.61 (target at most 109.5)

.. list-table:: Cells by class
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - hold cells: flop to flop, scan, macro, input port
     - 3,223: 2,503, 294, 244, 182
     - 1,192: 631, 197, 177, 187
   * - logic, rebuilt logic, ECO logic, repair buffers
     - 66,729
     - 66,730 (the s8_valid buffer)
   * - by flavor: SLVT, LVT, RVT
     - 3,357, 63,372, 0
     - 2,019, 32,713, 31,998
   * - drive one step smaller than release 1.2's
     - 
     - 1,808
   * - registers, clock tree and gates, ties, port cells
     - 16,339
     - 16,339
   * - placed cells (target at most 85,091)
     - 86,291
     - 84,261
   * - cell area (um²)
     - 12,893.9
     - 12,735.5

.. list-table:: Timing, clocks, drop and decks
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, functional (worst path)
     - +9.5 ps (``u_pipe.s8_valid`` to the locator)
     - +15.5 ps (``u_pipe.s6_valid`` to the locator)
   * - setup at SS, shift
     - +6.87 ns
     - +6.69 ns
   * - hold at FF, functional
     - +6.6 ps
     - +7.2 ps (``u_writer.s9_pass[255]`` to ``u_output.spare_beat[23]``)
   * - hold at FF, shift
     - +4.2 ps (``ring_rst_n`` to its synchronizer)
     - +7.2 ps (the same path as functional)
   * - hold at SS, functional
     - +24.6 ps
     - +22.3 ps
   * - port registers from the mean clock arrival at SS, ``clk`` func / shift, ``ring_clk``
     - 19.9 / 22.4 / 3.9 ps
     - 19.8 / 22.2 / 3.7 ps
   * - static IR drop, VDD and VSS
     - 0.51%, 0.49%
     - 0.51%, 0.49%
   * - DRC on the 72 windows drawn, LVS
     - 0, clean
     - 0, clean
   * - ``[frozen]`` logic, ports, pins, pin order, outline, clock tree
     - 
     - held; 14 cells added, 2,044 removed, 33,351 resized, none moved

The threshold and size changes bring the logic 0.31 mW, mostly internal
power of slower and smaller cells; leakage, at 0.10 mW of the logic before,
fell by 0.03 mW. The hold cells gave 0.20 mW, more than the 0.15 mW aimed at,
and 2,044 cells against the 1,200 aimed at. The registers' power fell by 0.04 mW,
through the smaller input capacitance of the logic that they drive. The
clock tree and the macros are unchanged. Each figure meets its target.

Of the 2,503 flop-to-flop hold cells 1,872 went. The other 631 stay because
without them an end that they serve would read under release 1.2's worst
hold plus 4 ps in the flow, mostly pass-through registers on different
leaves, where the hold cell makes up the skew between them (run record
hold-by-class). After the stage, 1,116 of the 1,192 hold cells keep under
10 ps more than their own delay (``make recovery-slack
RECOVERY_SLACK_DIR=build/recovery/flow``), so the rest are needed.

Not done or not checked
-----------------------

- Registers stay LVT and at their size, although the kit has RVT flops and
  666 of them are upsized: a register is a sink of the clock tree, which
  ``[frozen]`` holds, and its clock pin's power (most of the registers'
  19.9 mW) hardly depends on its threshold. The clock tree was not touched,
  because the breakdown puts no recoverable power there without new gating.
- 19,681 LVT cells with 200 ps or more of setup stay LVT: they are
  registers, hold cells, port cells, and XOR2 and XNOR2 gates, whose RVT
  views are inconsistent.
- The flow reads hold at FF up to 2.3 ps better than sign-off; the stage
  allows for that with fixed margins, not by reading sign-off's timing.
- The hand-off views were rebuilt from the recovery's database and read
  back (``make recovery-handoff recovery-handoff-check``): abstract, GDS,
  constraints of both modes at SS and FF, and the timing views of every
  port within 0.62 ps at SS, TT and FF all pass. The proof of the hand-off
  netlist against the patched RTL ended undecided after about 15 minutes,
  as it did for release 1.2. Sign-off's ``equiv`` and
  ``rtl`` checks passed on the netlist that they write from the same DEF.
