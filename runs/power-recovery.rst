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
