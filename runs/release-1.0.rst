release-1.0: the release run, and the run signoff-3 that recorded its figures
============================================================================

These two runs signed off the layout of run hold-b. The sign-off command
compares a release with the recorded figures and will not record in the same
run, so the figures were recorded first.

signoff-3 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit eccfe38, which rebuilt every stage from synthesis to GDS. It ended in
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable) and wrote runs/signoff.csv, which was then committed.

release-1.0 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 29d3ec1, with an empty build folder and an empty HOME. Between the two
commits only the recorded figures, the pictures, documents and the mutant
equivalence step changed, none of which the layout reads, and the rebuilt
``final.def`` has the same SHA-256 as signoff-3's (``2b9d3b04…``). The run
took 54 minutes after the 12 minutes of layout, and its verdict lines were::

   PASS  lvs          7 of 7 items passed, 859 s
   PASS  electrical   13 of 13 items passed, 887 s
   PASS  slack        36 of 36 items passed, 898 s
   PASS  gatesim      24 of 24 items passed, 1931 s
   PASS  rtl          7 of 7 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 2143 s
   PASS  mutants      2 of 2 items passed, 2164 s
   PASS  ir           2 of 2 items passed, 2562 s
   PASS  clocks       16 of 16 items passed, 3215 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed after it: ``scan_shift`` through all 16
chains, ``reset_x``, ``slvt_share`` (3.78% of 86,287 cells) and
``clock_skew``, whose port register groups read at SS::

   ss group    clock     registers     mean   spread worst off   bar
   ss m_axis   clk             623    253.3     12.2       7.4    50
   ss ring     ring_clk        190     79.0      5.8       3.7   250
   ss s_axis   clk            1911    255.9     23.9      19.7    50
   ss scan     clk              30    255.3     12.4       6.8    50

Figures
-------

Both runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - release-1.0
   * - setup slack at SS, func / shift
     - +24.1 ps / +7.22 ns
     - +28.7 ps / +7.19 ns
   * - hold slack at FF, func / shift
     - +5.7 ps / +4.7 ps
     - +6.6 ps / +2.5 ps
   * - port registers from the mean clock arrival
     - 10.3 ps
     - 19.8 ps (func), 22.1 ps (shift), bar 50 ps
   * - placed cells / synthesized (without the twelve macros)
     - 91,352 / 76,476
     - 86,287 / 76,476
   * - cell area
     - 13,200 um²
     - 12,890 um²
   * - wire length
     - 847,146 um
     - 794,447 um
   * - power at TT on the workload, of which macros
     - 111.0 mW / 70 mW
     - 109.9 mW / 69.9 mW
   * - static IR drop
     - 0.51% (3.6 mV)
     - 0.51% (3.56 mV)
   * - DRC, 72 of 357 windows
     - 0 violations
     - 0 violations
   * - LVS
     - clean
     - clean, 0 of 90,894 nets open, 0 shorts
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - latency, full rate, charged rate at small PDUs
     - 10, 100%, not measured
     - 10, 100%, 50%

The hold slack in the shift mode at FF fell from +4.7 to +2.5 ps, because
the repair on the global routes keeps 5 ps by the flow's own timing and
sign-off's extraction reads a little less. The port registers now lie up to
19.8 ps from the mean arrival in the functional mode, against 10.3 ps
before. The tree was built again on the placement that the new port buffers
gave, and the furthest register is ``u_input.next_first``, which the tree
stage's own check (30 ps) also passed. The cause within the tree was not
looked into. Both figures are within their bars.

Not checked
-----------

DRC draws windows, so the release run checked 72 of the 357 windows. The
further draws and the places they covered are in run record drc-coverage.
Every path through a macro pin rests on the typical-only Liberty, so its
slack is an estimate.

The sign-off command counts 76,476 synthesized cells. Synthesis's own report
counts 76,488, which includes the twelve macros, and the plan and the README
use that count.

The ``rtl`` check, which compares the routed netlist with the RTL, is not a
full proof. Its note reads ``not a full proof: 166 of 44082 compare points rest
on 20000 random cycles (g_lane[1].u_lane.fold_high[0], ...)``. Those points are
the registered high half of the fold in lane 1, which the checker did not
prove, and they rest on 64 random runs of 20,000 cycles with no difference.
The ``equiv`` check proves every register of the routed netlist equal to the
synthesized netlist, and the CI step ``equivalence-placed`` proves the placed
netlist equal to the RTL in the equivalence checker, but no single proof
takes the routed netlist to the RTL.
