eco-ring-link: the ring node ECO of release 1.1
===============================================

Release 1.1 changes the ``ring_clk`` side of the ring node (``ring_link``)
by a functional ECO on release 1.0's routed database. The RTL and the
layout scripts of release 1.0 stay as they are, so ``make layout`` still
rebuilds its database, and the ECO is a set of patches in ``eco/`` and a
layout stage that starts from that database (``make eco-layout``).

Why
---

The equivalence run of survivor 109 (run record mutant-equivalence) showed a
trace in which, with ``clk`` about as fast as ``ring_clk``, a request B
rewrote the held request word while the ``clk`` side was capturing request
A. A ``ring_rst_n`` that comes while the echo of the last ring reset
handshake is still seen let ``ring_down`` rise and fall at once, and the
``accept`` rule took that stale echo as proof that the ``clk`` side was
frozen. The specification gives no ratio between the two clocks, and
``clk`` may run far below its signed-off rate during bring-up or test.

Failing first
-------------

The release 1.1 bench (``eco/bench.patch``) adds ``ring_ratio``, which
drives that sequence with ``clk`` at 5, 1 and 0.5 times the frequency of
``ring_clk``, and ``ring_reset_answer`` (test plan, section *Release 1.1
runs*). ``make eco-bench-on-release`` runs ``ring_ratio`` on release 1.0's
RTL::

  ring_ratio, clk period 1.0 ns: 0 mismatches, BENCH PASS
  ring_ratio, clk period 5.0 ns: 2 mismatches, BENCH FAIL
  MISMATCH cycle 6384: ring_rst_n, A at 3, ring_rst_n for 3 from 2 after A, B 3 after it: load B was served but not written
  MISMATCH cycle 7992: ring_rst_n, A at 3, ring_rst_n for 2 from 3 after A, B 3 after it: load B was served but not written
  ring_ratio, clk period 10.0 ns: 1 mismatches, BENCH FAIL
  MISMATCH cycle 13321: ring_rst_n, A at 3, ring_rst_n for 3 from 8 after A, B 4 after it: load B was served but not written

The Murphi link model (``model/murphi/ring_link.m``, ``make model``) fails
on release 1.0's rules too: a one-edge ``ring_rst`` after a finished
handshake releases ``ring_down`` on the old echo, and a load is answered
with a response without being written (counterexample L1).

The change
----------

``eco/ring_link.patch`` changes two rules of ``ring_link``:

* ``ring_down`` rises only while the echo is seen low. A ring reset that
  comes while the echo of the last handshake is still seen waits in a new
  flop, ``down_due``, which also keeps the node frozen.
* A request is taken into hold, and the request word written, only while
  the phase is idle (``request_toggle`` equal to the synchronized
  acknowledge), whatever the reset handshakes show.

With the change, ``ring_ratio`` passes at all three ratios, and the ring
node's unit testbench passes on the patched copy at its eight clock pairs
with on-time and late synchronizers, in the event simulator and in the
Verilator build from random and all-ones starts (34 runs, which CI now
runs as well). The model still fails. On the ``clk`` side,
``main_down`` can be released on the echo of an earlier main reset when
``rst_n`` comes twice in quick succession with the clocks near 1:1
(counterexample L2), and release 1.0 has the same hole. The change was
reviewed by a reviewer who had no part in it, who found no failing case on
the ring side and the same ``clk``-side case by simulation with late
synchronizers (design review, rows E1 to E4). A ``ring_server`` change that
mirrors the ring side passes the model only with exact two-edge
synchronizers, failed the unit testbench, and was not taken. So the issue
of the crossing at any clock ratio is closed on the ring side only.

The layout ECO
--------------

``make eco-layout`` synthesizes the patched RTL with release 1.0's script
and constraints, takes the fan-in cones of every ``ring_link`` register and
of the new register from that netlist (``flow/eco_cones.py``), and patches
them into release 1.0's final database (``flow/eco_patch.tcl``). The old
cones and the repair buffers that fed only them are swept, fill over the
ring node is removed, and the new cells take the places that the removed
ones left, legalized with every other cell locked. ``down_due`` becomes a
scan flop on the ``ring_clk`` leaf of its nearest ``ring_link`` register and
joins the ``ring_clk`` chain after it. The touched nets are routed again by
incremental global and detailed routing. The repair stage then buffers the
ECO's nets against slew and capacitance on extracted wires, with every
other net and cell held, and checks hold on the ECO's endpoints at FF in
both modes. Fill and GDS follow.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
   * - cells added
     - 878: 844 cone cells, ``down_due``, 33 repair buffers
   * - cells removed
     - 839: the old cones and the repair buffers that fed only them
   * - cells moved or resized outside the ECO
     - 0
   * - nets rerouted
     - 478 of the 90,053 kept nets (430 with changed pins, 51 rerouted by
       the router's neighbourhood), 878 new, 839 removed
   * - router violations
     - 0
   * - ECO endpoints (197), worst setup at SS / hold at FF, func
     - +1,733.7 ps / +19.1 ps
   * - ECO endpoints, shift
     - +6,734.9 ps / +19.1 ps
   * - ``ring_clk`` chain
     - 205 flops (204 before)

The first sign-off of the ECO failed ``electrical``: 650 pins over the slew
limit at SS (worst ``eco_cell_720/A1`` 0.524 ns against 0.32 ns), because
the synthesized cones come unbuffered and hang on the ring port buffers
directly, and two of those buffers over their capacitance limit. A repair
on the placement estimate still left 368 ps on the routed wires, so the
electrical repair moved to the repair stage, on extracted wires. The same
run left 128 registers of fold lane 1 undecided in ``equiv``, because a full
synthesis of the patched RTL shares no gates with release 1.0's layout. The
ECO's synthesized netlist is therefore release 1.0's synthesis with the new
cones (``make eco-synth-patched``), which the equivalence checker proves
equal to the patched RTL (``make eco-equivalence-patched``, EQUIVALENT).

Sign-off
--------

Run signoff-4 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_LEVELS=eco``
on a clean checkout of commit b396c00, with an empty build folder and an
empty HOME. It rebuilt release 1.0's database, applied the ECO and signed
off the ECO's configuration (``signoff/nvme_tx_digest_eco.toml``, release
1.0's locked limits included unchanged): SIGNOFF PASS, 30 checks passed
(antenna, levels, faults and record not applicable), and the project's own
checks passed after it (``scan_shift`` through all 16 chains with 205 flops
on the ``ring_clk`` chain, ``reset_x``, ``slvt_share``, ``clock_skew``). It
took 54 minutes. Its verdict lines::

   PASS  equiv        6 of 6 items passed, 531 s
   PASS  electrical   13 of 13 items passed, 707 s
   PASS  slack        36 of 36 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  frozen       6 of 6 items passed, 797 s
           note: placement: frozen.except allows 839 changes
   PASS  lvs          7 of 7 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  rtl          7 of 7 items passed, 1944 s
   SIGNOFF PASS nvme_tx_digest_eco: 30 passed; not applicable: antenna, levels, faults, record

The release run release-1.1 ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_LEVELS=eco`` on a clean checkout of commit bbec50e (the bench with
``next_header`` added), with an empty build folder and an empty HOME, in 51
minutes. It ended in SIGNOFF PASS with the release bars, 31 checks passed
(record 21 of 21 within 2% of signoff-4's figures; antenna, levels and
faults not applicable), and the project's own checks passed after it. Its
start database and its ECO database had the same SHA-256 as signoff-4's
(``2b9d3b04…`` and ``326f9bfb…``), and its figures are those in the table
below, but for the control mutants: 19 of 20, because ``next_header`` kills
survivor 104::

   PASS  mutants      2 of 2 items passed, 716 s
           note: survivor 14 (all): .../eco/source/rtl/fold_lane.sv:55: g_lane[1].u_lane.stage_unit[6] stuck at 1
           note: survivor 109 (control): .../eco/source/rtl/ring_server.sv:78: u_ring.u_server.capture inverted as the condition of 'if (capture) begin', in the logic of u_ring.u_server.load_queue
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_eco: 31 passed; not applicable: antenna, levels, faults

Release 1.0's configuration was not signed off again in that run: its
database is the release run release-1.0's to the byte.

The ``[frozen]`` table held ports, pins, pin order, outline and the place of
every cell of release 1.0 but the 839 that the ECO removed, which
``eco/frozen_except.py`` writes from the ECO stage's summary and the
``rebuilt`` check holds to the committed list. The goals on the ECO's size
passed: 878 cells added (at most 1,000), 839 removed (at most 1,000), none
moved or resized, and 2,192 nets rerouted by the sign-off's count (at most
2,500), which counts new and removed nets as well.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - signoff-4 (release 1.1)
   * - setup slack at SS, func / shift
     - +28.7 ps / +7.19 ns
     - +28.7 ps / +6.75 ns
   * - hold slack at FF, func / shift
     - +6.6 ps / +2.5 ps
     - +6.6 ps / +6.0 ps
   * - hold slack at SS, func / shift
     - not recorded
     - +24.6 ps / +11.3 ps
   * - port registers from the mean clock arrival, func at SS
     - 19.8 ps
     - 19.8 ps (``ring_clk`` 4.3 ps)
   * - electrical (slew, capacitance)
     - clean
     - clean, worst slew 0.278 ns at SS on an ECO cell (limit 0.32)
   * - static IR drop, VDD / VSS
     - 0.51% / 0.49%
     - 0.51% (3.56 mV) / 0.49% (3.42 mV)
   * - power at TT on the workload, of which macros
     - 109.9 mW / 69.9 mW
     - 109.9 mW / 69.9 mW
   * - placed cells / cell area
     - 86,287 / 12,890 um²
     - 86,326 / 12,889 um²
   * - wire length
     - 794,447 um
     - 809,506 um
   * - DRC, 72 of 357 windows
     - 0 violations
     - 0 violations
   * - LVS
     - clean
     - clean, 0 of 90,933 nets open, 0 shorts
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20 (survivor 101 of release 1.0 killed)
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - latency, full rate
     - 10, 100%
     - 10, 100%

The worst shift-mode hold path at FF moved from the scan path of release
1.0 to ``ring_rst_n`` into its reset synchronizer (+6.0 ps), and the worst
shift-mode setup path is now ``ring_rst_n`` into the ring link's new logic
(+6.75 ns). The sign-off's wire length grew by 15,059 um (1.9%), more than
the ECO's own nets would suggest; the cause was not looked into.

The mutant run of signoff-4 left three survivors: 14 (lane 1's ends flag,
as in release 1.0), 109 (the ring server's ``load_queue`` outside the
capture) and a new one, 104, in the locator's chain from lane 31. The
release 1.1 bench then gained ``next_header``, which kills 104 (test plan,
section *Release 1.1 runs*). Survivor 109 was compared again with release
1.1's RTL (``make mutant-equivalence MUTANT_BASE_PATCHES=eco/ring_link.patch``):
the ring view, in which release 1.0 differed after 33 s, found no difference
and no proof within 1,345 s, and the paced view none within 868 s. The
visible control mutant was found different in both views (3 s and 84 s).

Hand-off views
--------------

``make eco-handoff`` wrote release 1.1's views from the ECO database, each
corner's timing view in a session of its own, and ``make eco-handoff-check``
read them back. The abstract (size, 1,418 pins on their edges and layers,
supply straps, obstructions), the timing views against the flat routed block
(every port within 0.6 ps at SS, TT and FF), the SPEF, both modes'
constraints at the slow and fast corners, and the GDS all passed. The proof
of the hand-off netlist against the patched RTL ended undecided::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same netlist, written by the sign-off command from the DEF, passed
``equiv`` against the patched synthesized netlist and ``rtl`` against the
patched RTL. Release 1.0's hand-off netlist was proved with the same hints
(run record handoff-readback). The cause of the undecided run was not looked into. A first read-back, on the ECO database before its
electrical repair, failed the fast corner's constraint check by 1.39 ps
against an allowance of 0.66 ps; on the repaired database it passed, and
the allowance was not changed.

Not checked
-----------

No testbench run reaches the ``clk``-side case L2, because the top-level
testbench's synchronizers resolve at their first edge. The model leaves out
the timing windows of the Resets section, and its other limits are listed
in its README.
