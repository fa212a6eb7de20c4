power-grid-drop: the flow's own drop against the sign-off drop
==============================================================

The final stage of the layout flow runs a static drop analysis of its own
after fill. On the layout of run signoff-2 it gives 8.62% on VDD and 7.53%
on VSS, while the sign-off command gives 0.51% and 0.49% on the same layout
(the same final DEF). Run record route-first-pass had quoted 8.2% and 8.8%
from the same stage on the two-lane layout. Scaled by supply current, the two
analyses of signoff-2 still differ about six times, so we compared what each
one was given. Only the sign-off figure is held to the specification's 3%.
The flow writes its figure to the stage's log and compares it with nothing.

.. list-table::
   :header-rows: 1

   * - drop quoted for the block
     - layout
     - power
     - VDD
     - VSS
   * - flow, final stage (run route-first-pass)
     - two lanes, 112,832 cells
     - 374 mW at SS
     - 8.2%
     - 8.8%
   * - flow, final stage (build of run signoff-2)
     - one lane, 91,352 cells
     - 237 mW at SS
     - 8.62% (54.3 mV)
     - 7.53% (47.4 mV)
   * - sign-off (run signoff-2)
     - one lane, 91,352 cells
     - 111 mW at TT
     - 0.51% (3.56 mV)
     - 0.49% (3.42 mV)

What each analysis used
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - flow, final stage
     - sign-off, ``ir`` check
   * - limit
     - none
     - 3% (``ir_drop_pct`` in the specification's limits, tighter than the
       command's own 5%)
   * - corner of the cell power
     - slow (SS libraries)
     - typical (TT libraries)
   * - supply
     - 0.63 V, from the first library read. The macro's Liberty gives
       0.70 V, which the analysis sets aside with a warning.
     - 0.70 V
   * - activity
     - none given, so the tool's defaults: 0.1 transitions a cycle at each
       input and two on each clock, propagated through the logic.
       ``scan_en`` is left free in the layout and toggles like the other
       inputs.
     - the sustained workload (``test=workload``) on the final netlist,
       ``clk`` at 1 ns and ``ring_clk`` at 5 ns, all 353,548 pins annotated
   * - twelve macros
     - 33.9 mW, from their Liberty alone
     - 69.9 mW, their own 33.9 mW from the workload plus 3 mW each
   * - total power
     - 237 mW, of which 178 mW combinational
     - 111 mW, of which 13.6 mW combinational
   * - feed points
     - ``-source_type STRAPS`` at the default pitch of 10 tracks. The
       tool's help does not say exactly where this puts the sources.
     - every M9 pin shape (14 on VDD, 15 on VSS, each 1.6 by 196 um) held
       at the supply over its whole area
   * - M1 to M7 and vias
     - the platform's per-length values (``setRC.tcl``), as far as we can
       tell
     - the kit's sheet values, whatever ``set_layer_rc`` said (M7
       0.401 Ω/sq, vias 17.2 to 6.3 Ω)
   * - M8 and M9
     - 8.4e-3 and 8.9e-3 kΩ/um, set in the stage because the platform gives
       none
     - 0.401 Ω/sq each
   * - worst drop on VDD
     - 54.3 mV at a cell of the residue loop, (85.4, 153.6) um
     - 3.56 mV at the pin of ``u_context.g_bank[0].u_framing_low.u_macro``,
       (10.5, 177.3) um
   * - average drop on VDD
     - 3.52 mV
     - 0.81 mV

The sign-off command printed, in run signoff-2:

::

   power  total      111 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD   0.50843 % (at most 3), 3.56 mV at u_context.g_bank[0].u_framing_low.u_macro (10.52, 177.312)
   ir     drop/VSS   0.48871 % (at most 3), 3.42 mV at u_context.g_bank[0].u_framing_high.u_macro (46.018, 176.928)
   note   static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 15 pin shapes on M9

Macro power
-----------

The specification's limits set ``macro_mw.fakeram_256x64 = 3.0`` under
``[power]``. The sign-off command adds these 3 mW to each macro's own power
from the workload, both in the power figure and in the currents of the drop
analysis, where every macro draws 5.82 to 5.83 mW. The 3 mW are therefore not
the macro's whole power, and the twelve macros count 70 mW rather than
36 mW.

.. list-table::
   :header-rows: 1

   * - macro power in run signoff-2
     - each
     - twelve
   * - internal power from the workload, mostly at the clock pin
     - 2.69 mW
     - 32.3 mW
   * - leakage
     - 0.13 mW
     - 1.5 mW
   * - switching at the macro's pins
     - under 0.01 mW
     - 0.1 mW
   * - own power from the workload
     - 2.82 mW
     - 33.9 mW
   * - added by the limits
     - 3.00 mW
     - 36.0 mW
   * - counted in the power and the drop
     - 5.82 mW
     - 69.9 mW

The flow's analysis has the same 33.9 mW of macro Liberty power and no
addition, because the clock pin dominates it under either activity.

Where the difference comes from
-------------------------------

The flow's power goes mostly into one spot. We read the layout and
parasitics of signoff-2's build with the flow's slow and fast libraries and
functional constraints, with no activity and ``scan_en`` left free as in the
stage, and the power report gave the same 237 mW. The default activities
add up in XOR trees. Outputs of the residue loop's XOR matrix, which feeds
``u_residue.output_loop``, ``s9_beat_residue`` and ``s9_digests``, come out
at 70 to 115 transitions a cycle (up to 1.1e11 per second), which no circuit
does.
A window of 40 by 30 um in the middle third of the band, against the north
macro row (x 60 to 100 um, y 130 to 160 um), holds 78 mW of the flow's power and 1.1 mW of the
workload's. The flow's worst pins all lie in that window, and sign-off gives
0.52 mV at the flow's worst pin.

Away from that window the two analyses agree in shape. Over the pins outside
x 60 to 100 um and y 130 to 180 um, the flow's drop at a pin is about 2.0
times sign-off's at the median, on VDD and on VSS. That is close to the
ratio of the supply currents (376 mA at 0.63 V against 159 mA at 0.70 V,
2.4). We read this as the feed points and resistances giving similar
results, and the sixfold gap after scaling as the flow's activity piling its
power into the residue loop. Sign-off's worst pins are macro pins, because
the macros carry 70 of its 111 mW. The flow gives 2.1 mV at the same pin.

The lower supply of the flow makes the same millivolts 11% more of the
supply, and the same power 11% more current. The sign-off command sets
every layer's resistance itself, so the stage's ``set_layer_rc`` lines do
not reach it. Its sheet values for M1 to M7 equal the platform's per-length
values times each layer's minimum width (M7: 12.53 Ω/um times 0.032 um),
and M8 and M9 take M7's value. If the layout tool scales the stage's M8 and
M9 values by the minimum width in the same way, they come to 0.34 and
0.36 Ω/sq, a little below sign-off's. That is a guess, because the tool's
help does not say how it does this.

Outcome
-------

Nothing in the design or the grid changes. The drop that the limit judges is
sign-off's 0.51%, about a sixth of the budget. The flow's figure shows that
the grid is connected and can be solved, and is not the block's drop. The plan (section *Power grid
and IR drop*) and the integration notes (section *Power*) now say so. To make
the stage's figure comparable, it would need the workload's activity, the
typical corner, the supply given as 0.70 V and the 3 mW a macro. That change
to the flow is left open.

Not checked
-----------

* Neither analysis was rerun with the other's settings. The split between
  activity, feed points and resistance above is our reading of the two
  voltage maps and the power report, not a measurement.
* Where the layout tool puts its sources under ``STRAPS``, and how it turns
  a per-length resistance into a strap's resistance, are guesses.
* The macros' power rests on their typical-only Liberty and the 3 mW of the
  limits, and the workload's activity leaves out glitches, so both power
  figures and both drops are estimates.
* Current density is not judged by the sign-off command. The largest wire
  current in its analysis was 1.06 mA on VDD and 1.27 mA on VSS, which no
  limit was compared with.
