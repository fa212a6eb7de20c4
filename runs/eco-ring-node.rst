eco-ring-node: the ring node ECO of release 1.2
===============================================

Release 1.2 changes both sides of the ring node's crossing by a second
functional ECO on release 1.0's routed database, in the way release 1.1 did
for the ``ring_clk`` side alone (run record eco-ring-link). The RTL and the
layout scripts of release 1.0 stay as they are. The change is the patch
``eco/ring_node.patch``, which replaces ``eco/ring_link.patch`` and keeps its
rules, and the ECO stage starts again from release 1.0's final database.

Why
---

Release 1.1 left the ``clk`` side's hazard of design review row E2 open: with
the clocks at about the same rate, ``rst_n`` asserted twice in quick
succession and a synchronizer resolving late, ``main_down`` could be
released on the echo of the earlier main reset, and a load was then written
after its error answer. The Murphi link model fails on release 1.1's rules
(counterexample L2). A first attempt, which made ``main_down`` wait for a
low echo as ``ring_down`` does, still failed (L3): each echo was cleared by a
reset of its own side, and after such a clear the side raised its echo
again from a stale view of the other side's handshake level.

The change
----------

* ``main_down`` rises only while ``main_echo`` is seen low. An ``rst`` that
  finds the echo of the last handshake still up waits in a new flop,
  ``main_due``, which freezes the ``clk`` side as ``main_down`` would
  (``ring_down`` and ``down_due`` do the same since release 1.1).
* Neither echo is cleared by a reset of its own side. An echo falls only
  when its side sees the handshake level low, or in a reset of both sides,
  so an echo seen while a handshake level is up always answers that
  handshake.
* Each side sees the other side's synchronized reset through a new
  ``sync_2ff`` and takes a reset of both sides when it sees the other's
  reset in four of its own reset cycles in a row (``shared_history``,
  three flops a side). That clears both echoes at power-up as well.
* The specification asks that the two resets either overlap for at least
  twenty cycles of the slower clock or be at least four cycles apart
  (interface specification, section *Resets*).

The link model checks the change at full size in ``make model-full``
(two requests, two ring resets, late synchronizers): it passed with
150,370,514 states in 1,610 s on twelve threads. Without the overlap rule it
fails (L4), and it fails on the rules of releases 1.0 and 1.1 and on each
planted fault (``model/murphi``, section *Ring link model*).

A first version also held the ``RING_DROPPED`` increments during
``main_due``. Its new counter cone came out of synthesis as a 30-gate
ripple chain and missed setup at SS by 639.1 ps on 32 of the counter's
endpoints, where release 1.0's cone of the same counter has 13 levels::

   u_ring.u_server.counter[3][13]$_DFFE_PP_/D -639.1 83.5 173.1 148.7

The model passes with the increments held during ``main_down`` alone, as
released (16 million states with exact synchronizers, 24 million with late
ones and one ring reset), so the counter was left out of the change and out
of the ECO's scope.

Review
------

The change was reviewed by a reviewer who had no part in it (design review,
rows E5 and E6). Row E5: a main reset held back in ``main_due`` lets the ring
side open a phase that a ring reset then drops, and that request gets no
answer and no count. The specification now states that outcome, which the
link model already allowed. Counting it would need the counter cone that
missed timing, so it stays open. Row E6: resets closer than the reset
synchronizers' delay overlap inside the block, so the specification now
asks for four cycles of the slower clock between them unless they overlap
for twenty, and the bench, the ring unit testbench and the four-state reset
check hold overlapping resets for twenty.

The layout ECO
--------------

The stage is release 1.1's (``make eco-layout``), with two changes. The
cones replaced are those of every ``ring_link`` register and of the
``ring_server`` registers that read the reset handshake or the freeze
(``main_down``, ``ring_echo``, ``acknowledge_toggle``, ``load_valid``,
``read_valid``, ``load_queue``, ``load_seq``, ``answer_value``), and each of
the twelve new registers takes the clock leaf, scan enable and place in the
chain of the nearest changed register on its own clock, a synchronizer's
first stage never at a chain's end.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
   * - cells added
     - 1,096: 1,062 cone cells, 12 registers, 22 repair buffers
   * - cells removed
     - 1,092: the old cones and the repair buffers that fed only them
   * - cells moved or resized outside the ECO
     - 0
   * - nets rerouted
     - 720 of the 89,800 kept nets (630 with changed pins, 92 rerouted by
       the router's neighbourhood), 1,096 new, 1,092 removed; sign-off
       counts 2,908
   * - router violations
     - 0
   * - ECO endpoints (306), worst setup at SS / hold at FF, func
     - +258.7 ps / +13.9 ps
   * - ECO endpoints, shift
     - +6,845.4 ps / +13.9 ps
   * - ``ring_clk`` chain
     - 210 flops (205 in release 1.1, 204 in release 1.0)

Sign-off
--------

Run signoff-5 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_LEVELS=eco``
on a clean checkout of commit e5f0b2d with an empty build folder and an
empty HOME. It rebuilt release 1.0's database (final DEF SHA-256
``2b9d3b04…``), applied the ECO (``6913e6eb…``, the same as the working
build's) and failed one check::

   FAIL  crossings    7 of 8 items passed, 435 s
           fail unlisted/func: 215 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring.u_link.shared_history[2] (ring_clk), ring_rst_n (asynchronous) to u_ring.u_sync_ring_rst.first_stage (clk), rst_n (asynchronous) to u_ring.u_server.shared_history[1] (clk) and 1 more.
   SIGNOFF FAIL nvme_tx_digest_eco (not signed off): 29 passed; failed: crossings; not applicable: antenna, levels, faults, record

Synthesis of the patched RTL had merged each reset synchronizer's
``scan_mode`` mux into the new cones, as AO222 gates of the form
``scan_mode & !rst_n | !scan_mode & reset | !rst_n & reset``. The third
term is the consensus of the other two, so with ``scan_mode`` low the gate
gives the synchronized reset, but the raw reset port stays on its input.
Release 1.0's synthesis had built the mux as a gate of its own. The two
``[[crossing]]`` entries of scheme ``other`` list the registers behind those
gates, with that reason, and ``signoff run --only crossings`` on signoff-5's
build then passed (10 of 10). Keeping the mux apart in the ECO's synthesis
would remove the entries, and is left open. Every other check of signoff-5
passed, and so did the project's own checks (the scan shift through all 16
chains, the reset simulation, the SLVT share and the port skew).

signoff-6 ran the same command on a clean checkout of commit b9e9f9b,
which holds those two entries. It ended with exit status 0 and the project's
own checks passed, but the machine was replaced before its verdict line was
read, and its log went with the build folder. Its figures file survived and
is the same, figure for figure, as that of signoff-7.

signoff-7 repeated the command on a clean checkout of b9e9f9b on the new
machine, with an empty build folder and an empty HOME. It rebuilt release
1.0's database with the same SHA-256 (``2b9d3b04…``), applied the ECO with
the same result (``6913e6eb…``) and signed off in 22 minutes::

   PASS  crossings    10 of 10 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 697 s
   SIGNOFF PASS nvme_tx_digest_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures went into ``runs/signoff.csv`` at commit d3f54e6. The release
run release-1.2 then ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_LEVELS=eco`` on a clean checkout of d3f54e6 with an empty build
folder and an empty HOME, in 27 minutes, with the same two databases::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_eco: 31 passed; not applicable: antenna, levels, faults

and the project's own checks passed with it (the scan shift through all 16
chains, the four-state reset check, the SLVT share of 3.89% and the clock
arrivals at the port registers). The table gives release-1.2's figures
beside those of release 1.1's release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1 (release 1.1)
     - release-1.2 (release 1.2)
   * - setup slack at SS, func / shift
     - +28.7 ps / +6.75 ns
     - +9.5 ps / +6.87 ns
   * - hold slack at FF, func / shift
     - +6.6 ps / +6.0 ps
     - +6.6 ps / +4.2 ps
   * - hold slack at SS, func / shift
     - +24.6 ps / +11.3 ps
     - +24.6 ps / +17.4 ps
   * - port registers from the mean clock arrival, func at SS
     - 19.8 ps (``ring_clk`` 4.3 ps)
     - 19.9 ps (``ring_clk`` 3.9 ps)
   * - electrical (slew, capacitance)
     - clean, worst slew 0.278 ns at SS on an ECO cell (limit 0.32)
     - clean, worst slew 0.283 ns at SS on an ECO cell (limit 0.32)
   * - static IR drop, VDD / VSS
     - 0.51% (3.56 mV) / 0.49% (3.42 mV)
     - 0.51% (3.56 mV) / 0.49% (3.42 mV)
   * - power at TT on the workload
     - 109.9 mW
     - 110.0 mW
   * - placed cells / cell area
     - 86,326 / 12,889 um²
     - 86,291 / 12,894 um²
   * - wire length
     - 809,506 um
     - 814,287 um
   * - DRC, 72 of 357 windows
     - 0 violations
     - 0 violations
   * - LVS
     - clean
     - clean
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 28 of 30 (and one proved equivalent) / 19 of 20
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - latency, full rate
     - 10, 100%
     - 10, 100%

The worst setup path at SS runs from ``u_pipe.s8_valid`` into the locator's
``s4_context_near`` and lost 19 ps against release 1.1. We timed release
1.0's database, as the release run had rebuilt it, with ``signoff run
signoff/nvme_tx_digest.toml --only slack`` in a folder of its own: the endpoint's
worst path there starts at ``u_pipe.s6_valid`` with +37.6 ps, and from the
gate ``_118523_`` on, both paths are the same cells with the same delays.
The cells between ``s8_valid`` and that gate are unchanged too, but the
flop's output net ``_014065_`` has a fourth sink in release 1.2: the new
``eco_cell_57`` (an AND4x1 of the ring server's new cones, which reads the
pipeline's valid flags), placed 28 um away. The patched synthesis reads
``s8_valid`` straight from the flop's QN, where release 1.0's netlist reads
it only through the inverter ``_082739_`` and its buffers. The weak SDFHx1 output now drives 6.8 fF with a
slew of 77 ps::

   4    6.8124    0.0772    0.0965    0.3950 v u_pipe.s8_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   2    3.0188    0.0363    0.0550    0.4499 v _103590_/Y (OR3x1_ASAP7_75t_L)
   ...
                                        0.0095   slack (MET)

A buffer on the ECO's branch of that net would give the time back. The path
is met, so the released database has none.

The worst shift-mode hold path at FF is still ``ring_rst_n`` into its
reset synchronizer, now with +4.2 ps, and the timing exceptions cover 1,676
endpoints against 1,232. Both fit the new cones reading the raw reset ports
through the merged muxes, but neither was traced.

The mutant run left three survivors: 14, as in every release; 30, the
digest writer's byte select without its live and active terms, drawn for the
first time; and 90, the ``clk`` side's shared-reset history never built. 90
leaves ``ring_echo`` uncleared in a reset of both sides, which neither the
bench nor the four-state reset check observes: the check passed on the
mutant's RTL and on its synthesized netlist (run by hand from a copy of the
patched sources).

After the release run we wrote both as cases for ``make
mutant-equivalence`` (``writer_covers`` and ``server_shared_history`` in
``tests/cases/mutants``) and compared each with release 1.2's RTL, with
``eco/ring_node.patch`` as the base on both sides, on eight and four
threads. Each mutant's netlist was first proved equal to its own RTL. The
comparison with the RTL found no difference and no proof in any view:

.. list-table::
   :header-rows: 1

   * - mutant
     - view
     - result
     - time (s)
   * - 30, ``writer_covers``
     - chip
     - undecided, the search used up its budget
     - 1,320
   * - 90, ``server_shared_history``
     - ring
     - undecided, no run found in which the designs part
     - 565
   * - 90, ``server_shared_history``
     - paced
     - undecided, no run found in which the designs part
     - 324

The ring views ask only that ``rst_n`` stay low for four ``ring_clk``
cycles, as in release 1.1. They do not hold the two resets to the new rule
(twenty cycles together or four apart), so they allow more than the
specification does. Both survivors stay listed, and neither has a
test that kills it. For 30, the locator sets a unit's ``ends`` only where it
also sets ``active`` (``rtl/pdu_locator.sv``, the unit selection of stage
4), so the mutant can differ only where a beat that is not live carries an
ending region; whether any such beat reaches the writer was not checked::

  make mutant-equivalence MUTANTS=writer_covers MUTANT_SCOPES=chip MUTANT_BASE_PATCHES=eco/ring_node.patch MUTANT_THREADS=8
  make mutant-equivalence MUTANTS=server_shared_history MUTANT_SCOPES="ring paced" MUTANT_BASE_PATCHES=eco/ring_node.patch MUTANT_THREADS=4

Hand-off views
--------------

``make eco-handoff`` wrote release 1.2's views from the ECO database, each
corner's timing view in a session of its own, and ``make eco-handoff-check``
read them back. The abstract, the timing views against the flat routed block
(every port within 0.6 ps at SS, TT and FF), the SPEF, the shift constraints
at both corners, the functional constraints at the slow corner and the GDS
passed. In the first read-back the functional constraints at the fast
corner failed, with a worst setup slack of 270.90 ps against 273.04 ps
under the project's constraints::

  FAIL  project      under constraints/func.sdc: worst setup slack 273.04 ps, hold 7.08 ps, the same clocks and warnings; differences 2.14 and 0.00 ps, reference pins clk 1.83, ring_clk 0.21 ps off the mean here

The hand-off file names as reference pin the register nearest the mean clock
arrival at the slow corner, while the project's constraints take their own
pin at every corner. A port path starts or ends at the late or the early
arrival of its reference pin, and at the fast corner the late arrivals of
the two pins lie 2.14 ps apart, which is the whole difference. The check
had allowed only the hand-off pin's midpoint against the mean (1.83 ps),
which is not the same where the two pins' early and late arrivals spread
differently. It now allows the larger of the late and the early
difference between the two pins, and passes::

  PASS  project      under constraints/func.sdc: worst setup slack 273.04 ps, hold 7.08 ps, the same clocks and warnings; differences 2.14 and 0.00 ps, reference pins clk 2.14, ring_clk 0.28 ps apart here

A new self-test adds 5 ps to the late input delay of ``m_axis_tready``, the
start of the fast corner's worst path, and the check fails on it with
differences of 7.14 ps (``make handoff-check-selftest``).

The proof of the hand-off netlist against the patched RTL still ends
undecided, as in release 1.1::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Its cause was not looked into. The sign-off's ``equiv`` and ``rtl`` checks
passed on the netlist that they write from the same DEF.

Not checked
-----------

No testbench run reaches the ``clk``-side case L2, because the top-level
testbench's synchronizers resolve at their first edge. Row E5's outcome is
allowed by the specification and checked by no run. The link model leaves
out the timing windows of the Resets section and the synchronizers of the
reset ports, and its other limits are in its README.
