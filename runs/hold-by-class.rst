hold-by-class: hold repair broken down by class and fixed at its cause
======================================================================

The layout of run signoff-2 carried 8,649 hold cells, a tenth of its
91,352 placed cells. The figure of 5,965 in route-one-lane counted only the
repair on the tree; the shift-mode repair and the repair on the global
routes added the rest. ``make hold-classes`` (``flow/hold_classes.tcl``)
now splits hold at FF into four classes: scan inputs (SI), functional flop
to flop, macro inputs and input ports. It times the tree's database before
repair in each mode, and follows each hold cell of the routed block to the
pin that it serves.

Before repair
-------------

The tree of signoff-2, before any repair, with placement parasitics, at FF
in the functional mode (the shift mode gives the same ends, because a scan
flop's SI check does not depend on ``scan_en``):

.. list-table::
   :header-rows: 1

   * - class
     - ends below 0
     - WNS (ps)
     - TNS (ns)
     - ends below 5 ps
     - hold cells after routing
   * - scan inputs
     - 1,155
     - -31.6
     - -3.32
     - 2,828
     - 5,100 at 4,133 ends
   * - flop to flop
     - 10
     - -1.2
     - -0.00
     - 363
     - 2,138 at 1,905 ends
   * - macro inputs
     - 110
     - -17.4
     - -0.67
     - 185
     - 287 at 282 ends
   * - input ports
     - 1,574
     - -27.7
     - -19.53
     - 1,787
     - 1,124 at 1,010 ends

Causes and fixes
----------------

*Scan inputs.* The chains were stitched by location after global
placement, before the tree existed. Neighbours then often hung on
different leaves, and an SI fed straight from the previous flop's QN
missed hold by the skew between the leaves plus the derates. A new stage
after the tree (``flow/scan_order.tcl``) restitches each chain leaf by leaf:
leaves are dealt west to east into 15 strips of equal flop count, each
strip runs down its west half and up its east half so that both of its
ports stay on the north edge, and the flops of a leaf are walked from the
one nearest the chain's last flop. 96.4% of the links now join two flops
of one leaf. No chain crosses a domain, synchronizer pairs stay together,
and the lengths are 930 or 931 on ``clk`` and 204 on ``ring_clk``. Scan
inputs that miss hold before repair fell from 1,155 to 40, and their hold
cells from 5,100 to 278.

*Input ports.* Each input's minimum delay of 0 counts from the registers'
mean arrival, and with 8 ps of uncertainty and the 5% derates the port
registers miss hold by up to 28 ps at FF. That is a property of the port
budget, not of the layout, so every input needs about that much delay. The
buffer that sign-off asks for at each port is now that delay: the tree stage
puts an HB4xp67 (about 18 ps slower than BUFx2 at FF) on each input, and a
hold cell behind it is needed only where more is missing. Input-port ends
that miss hold before repair fell from 1,574 to 0, and their hold cells
from 1,124 to 182. Sign-off's electrical check takes the delay cells as the
ports' buffers (runs signoff-3 and release-1.0).

*Macro inputs.* Each macro has a leaf buffer of its own. Where a macro
misses hold at FF on its inputs and its input setup at SS keeps 10 ps after
the bypass, the tree stage moves its clock pin to that buffer's input net and
removes the buffer. The placement estimate put the gain at 31 to 34 ps at
SS, but the parent net's wire to the macro is long, so after routing the
three residue macros that qualified (banks 0, 2 and 3) are clocked only 10
to 17 ps before their input registers at SS. The other macros lie between
8 ps after and 7 ps before theirs (own clock-skew check of signoff-3). The read paths keep 492 to 646 ps and the macro
inputs 39.8 to 61.4 ps of setup at SS (flow timing on the typical-only macro
model, so an estimate). Macro hold cells fell only from 287 to 244. A finer
step, a leaf buffer of its own for each macro placed at the pin channel and
fed from higher up the tree, is left open.

*Flop to flop.* This class grew from 2,138 to 2,503 cells and is now the
largest. Before repair it has almost no misses (1 end, 75 ends below 5 ps);
its cells come from the repair on the global routes, whose 5 ps margin the
tree's 2 ps repair leaves unmet, after setup repair has sped up the short
paths. The ends are the pipeline's pass-through registers (``s2_data`` from
``s1_data`` with 492 cells, ``s1_data`` from the skid entries with 392,
``s9_data``, ``s6_pass``, ``s5_pass``), where the next stage's copy of a bit
sits on another leaf. The tree builder clusters sinks by location only, so
the fix at the cause, leaves by pipeline bit, is not made here. The margins
of 2 ps on the tree and 5 ps on the global routes are kept.

Before and after
----------------

Flow figures are from the final stage's own timing (``final.figures``) and
``make hold-classes``. Run hold-a had the chain order and the macro bypass
only; run hold-b added the input delay cells and is the flow as committed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - hold-a
     - hold-b
   * - placed cells
     - 91,352
     - 87,337
     - 86,287
   * - hold cells (scan, flop, macro, port)
     - 8,649 (5,100, 2,138, 287, 1,124)
     - 4,716 (278, 2,803, 272, 1,363)
     - 3,223 (294, 2,503, 244, 182)
   * - setup WNS at SS, flow (ps)
     - +15.0
     - +24.1
     - +19.4
   * - hold WNS at FF, flow (ps)
     - +5.9
     - +6.8
     - +7.1
   * - utilization
     - 61.8%
     - 60.5%
     - 60.3%
   * - SLVT share
     - 4.4%
     - 3.7%
     - 3.8%

The sign-off figures of the committed flow, in both modes at SS and FF, are
in the table of ``runs/runs.rst`` under signoff-3.
