eco-ring-reset: the ring reset ECO of release 1.4
=================================================

Release 1.4 changes the ring node once more, as a functional ECO on release
1.3's routed database, so that every request that the node takes gets an
answer, a ``RING_DROPPED`` count, or for a load a write without an answer.
It also gives the reset synchronizers back the scan mux that release 1.0's
netlist has, so the raw reset ports reach nothing but the synchronizers.
The RTL of releases 1.0 to 1.3 and their layout scripts are unchanged, and
make rebuilds all four databases.

Why
---

Release 1.2 left two outcomes without a count. A request that ``ring_rst_n``
dropped while the ``clk`` side ran its own reset handshake got nothing
(design review, row E5), because ``ring_server`` held its increments while
``main_down`` was high and the ring side withdrew its report of a drop when
it saw the main reset. An answer that ``ring_rst_n`` found waiting for the
output slot was lost without a count (row E3), and so was a counter read
that the ``clk`` side had executed. The counter that would count them had
missed setup by 639 ps in release 1.2's first attempt.

Failing first on release 1.3
----------------------------

All three were written against release 1.3's function before the change:

* The Murphi link model with the strict outcome rule (``STRICT``: only a
  reset of both sides may leave a drop uncounted) fails on release 1.2's
  rules with one request and one ring reset, with the trace of row E5
  (counterexample L5)::

    ring-link-release-1.2-strict: PASS, fails as expected: a dropped request (3,671,260 states, 73 s)

* The sign-off testbench's new run ``ring_drop_handshake`` reaches the case at
  ``clk`` 5.0 ns, within the reset rules of the interface specification, and
  release 1.3 reads ``RING_DROPPED`` 0 where 1 is due::

    MISMATCH cycle 46895: rst_n high 1, A at 6, ring_rst_n 0 late: RING_DROPPED reads 0, expected 1

  Release 1.3 fails four of the twelve bench runs with 17 mismatches
  (``ring_drop_handshake``, ``ring_drop_slot`` and the tightened
  ``ring_race``).
* The ring node unit testbench under release 1.4's counting rule fails 32 of
  its 34 runs on release 1.2's ring node.

The change
----------

``eco/ring_reset/ring_reset.patch`` changes ``ring_link`` and
``ring_server``:

* ``ring_link`` keeps the drops that it owes a count in ``drops_owed`` (a held
  request not yet opened, a held counter read, and an answer lost in the
  output slot unless it is a load's response) and reports them one at a
  time on ``ring_dropped``. ``answer_counted`` marks an answer in the slot
  that would be counted.
* A load dropped with its phase open is the ``clk`` side's to count: it
  counts it as it echoes the ring reset if the phase is still open. During
  its own reset handshake the ``clk`` side now leaves that phase open, and
  ``ring_link`` counts the load when it echoes the main reset
  (``open_load_dropped``).
* ``dropped_echo`` holds through ``rst`` instead of clearing, so a report
  that meets a main reset is counted once, after the counters' reset.
* ``RING_DROPPED``'s increment is registered (``dropped_increment``), so the
  counter's cone is as short as the other counters'.
* A reset of both sides clears ``drops_owed``, ``open_load_dropped``,
  ``ring_dropped``, ``dropped_echo`` and both toggles. That defines them at
  power-up, and such a reset clears the counters anyway.

The last point came from the four-state reset check. Its testbench now
sends a counter read after both resets, and the first version of the change
failed there on its synthesized netlist, though not on its RTL: the
acknowledge toggle, left alone during the ``clk`` side's own handshake, was
still unknown when the release of ``main_down`` read it, and the gates kept
``main_down`` unknown where the RTL's ``if`` took its else branch::

  problem: synthesis: the counter read after the resets got no answer within 40 ring_clk cycles
  problem: synthesis: ring_out_valid is unknown in 41 of 98 samples from 305.300 ns

The link model passes with release 1.4's rules at one request and one ring
reset (4,395,701 states, 91 s) and at full size (section *Models*).

Synthesis of the cones
----------------------

The synthesis of release 1.2's patched RTL missed the clock by 158 ps on a
path from ``rst_n`` through the reset mux that it had merged into the ring
node's logic (``FLOW-042``: it then aims at what is in reach, and other paths
may miss by as much), which is where its slow counter came from. Release
1.4's synthesis keeps the two reset synchronizers as written
(``SYNTH_KEEP_CELLS``) and still reports a path from ``rst_n``, because it
builds their mux with the consensus term as well. The ring node's cones meet
1 GHz with room all the same, in the synthesized netlist timed as written
at SS (``make ring-reset-cone-slack``)::

  Endpoint u_ring.u_server.counter[3][30]$_DFFE_PP_/D, slack 267.2172
  Endpoint u_ring.u_server.dropped_increment[0]$_DFF_P_/D, slack 678.4973
  Endpoint u_ring.u_server.acknowledge_toggle$_DFFE_PP_/D, slack 368.0515
  Endpoint u_ring.u_link.answer_counted$_DFFE_PP_/D, slack 1800.7568

Whole reset synchronizers
-------------------------

The cones are copied from the new synthesis only up to the synchronized
resets (``flow/eco_cones.py --boundary``). Each reset net joins a net of the
start database with the same inputs and truth table that, with
``scan_mode`` low as the functional mode holds it, depends on no port as
static timing sees it. The main reset joins release 1.0's own mux output
(``_016553_``). Release 1.2 had swept release 1.0's ring reset mux, and the
nets that replaced it carry the consensus term, so the ring reset gets a
copy of release 1.0's two gates (``--reference``)::

  boundary net u_reset_main.rst joins _016553_ of the old netlist (2 cells)
  boundary net u_reset_ring.rst: eco_net_267 has its function, but ring_rst_n reach it under the case values
  boundary net u_reset_ring.rst copies _047173_ of the reference netlist (2 cells)

The sign-off's crossings check then finds the raw reset ports at their
synchronizers only, and the two ``[[crossing]]`` entries of scheme
``other`` are gone from release 1.4's configuration (crossings, 8 of 8).

The layout ECO
--------------

The stage is the ring ECO's scripts, started from release 1.3's final
database (``make ring-reset-layout``). The scripts of both earlier ECO stages
now share their timing preamble and routing ending as procs in
``flow/eco_procs.tcl``, and releases 1.2 and 1.3 rebuilt with them to the
same final DEFs (SHA-256 ``6913e6eb…`` and ``c6ff40a5…``). The scope is the
whole ring link, both synchronizers of the other side's reset, and the ring
server's registers that read a changed signal or a reset that release 1.2's
synthesis had merged with its raw port. Before the stage ran, the edit list
gave its size: 1,279 cone cells and 6 new registers in, 1,289 cells of the
old cones out, which with a tenth for buffers set the goals at 1,420 cells
each way.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
   * - cells added / removed
     - 1,304 / 1,312 (1,285 cone cells and registers added by the patch)
   * - cells moved or resized outside the ECO
     - 0
   * - nets rerouted
     - 578 of the 87,554 kept nets (530 with changed pins, 58 rerouted by the
       router's neighbourhood), 1,306 new, 1,312 removed
   * - router violations
     - 0
   * - ECO endpoints (336), worst setup at SS / hold at FF, func
     - +92.4 ps / +18.5 ps
   * - ECO endpoints, shift
     - +6,768.9 ps / +18.5 ps

The six new registers take the clock leaf, scan enable and place in the
chain of the nearest changed register on their own clock, which puts one of
them ahead of ``u_sync_main_down.first_stage`` in the ``ring_clk`` chain.

The first full sign-off of the stage (on the working tree, before the last
two changes) passed every check but two. ``frozen`` named one exception that
matched no change, and the goals missed setup at SS: +9.1 ps against
+15.5 ps, on release 1.3's worst path, from ``u_pipe.s8_valid`` into the
locator::

   4    7.0885    0.0802    0.0976    0.3958 v u_pipe.s8_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
                                        0.0091   slack (MET)

Release 1.3's buffer on that flop's far ECO load had gone with the old cone
that it fed, and the new cone's gate loaded the flop's output directly again.
The ECO's repair stage now gives a start register that the new cones read,
and that starts a path with less than 40 ps of setup slack on extracted
wires, a buffer next to it for the new loads (``ECO_LEAF_SLACK``), with the
fill within 3 um taken out so that no cell of the start moves. Six pipeline
valid flags got one::

   u_pipe.s8_valid$_DFFE_PP_/QN: setup 4.9 ps, 1 new loads behind eco_leaf14303
   u_pipe.s7_valid$_DFFE_PP_/QN: setup 4.3 ps, 1 new loads behind eco_leaf14306

after which sign-off's slack check read +23.3 ps at SS and +7.2 ps of hold at
FF. Release 1.2 leaves the setting unset and rebuilds to the same DEF.

Survivors
---------

The sign-off's mutant check draws survivors 14, 30 and 90 again from release
1.4's RTL, with the same descriptions as in release 1.2, and adds 109.

* 90, the ``clk`` side's shared-reset history never built, leaves
  ``ring_echo`` and, in release 1.4, ``dropped_echo`` uncleared by a reset of
  both sides. The four-state reset check now sends a counter read after both
  resets and wants a defined response, and the mutant fails it on release
  1.4's RTL (no answer within 40 ``ring_clk`` cycles), where release 1.4
  passes on RTL and netlist. In two states, as the sign-off's mutant check
  runs the bench, a sweep of both resets over a ring reset handshake found
  only a shorter wait for the answer after the reset of both sides, never
  another outcome.
* 14 (lane 1's ends flag stuck at 1) and 30 (the writer's byte select
  without its live and active terms) differ from the RTL only for a written
  beat that breaks one of two region rules: a unit ends a region only in a
  live beat while active, and a region left open runs to the beat's last
  valid byte. ``make region-proof`` proves both rules on the RTL by
  k-induction from reset with every input free (sby, depth 12), and ``make
  region-equivalence`` proves each survivor's writer and output stage equal
  to the RTL's while the rules hold, and different without them. A checker
  bound into the writer tests the rules in all twelve bench runs (``make
  region-bench``), and each of the three has a self-test that fails on
  planted faults (``make region-checks``, 4.5 minutes). The block-level
  comparison of both survivors with the RTL stayed undecided after 1,387 s
  and 1,340 s, which is why the proof is split at the writer. The sign-off
  still counts 14 and 30 as survivors, since its design check refuses a
  checker bound into the block.
* 109 lets ``load_queue`` follow the request word in every cycle without a
  capture. Release 1.3's bench does not kill it either, from zero or all-ones
  starts, so the earlier runs had most likely not drawn it. It can differ
  only if the request word changes between the edge before a capture and the
  read of ``load_queue``, which the ring link's idle-phase write rule
  excludes. ``make load-queue-proof`` proves that on the ring node from
  power-up at any clock ratio under the reset rules (sby, ``abc pdr``,
  656 s, both reads covered), and the same proof fails on release 1.0's ring
  link at step 96. A checker bound into the ring server confirms it in every
  bench run (``make load-queue-bench``: 3,000 loads and 2,117 counter reads)
  and fires on a ring link that rewrites the word. Section *Survivor 109 on
  release 1.4* of run record mutant-equivalence has the details.

Models
------

``make model`` installs ``rumur`` from Debian's packages where it is missing.
Release 1.4's rules under the strict rule:

.. list-table::
   :header-rows: 1

   * - run
     - size
     - result
     - states
     - time
   * - ``ring-link``
     - one request, one ring reset, late synchronizers
     - passes
     - 4,395,701
     - 132 s, four threads
   * - ``ring-link-full``
     - two requests, two ring resets, late synchronizers
     - passes
     - 208,656,321
     - 1,861 s, eight threads
   * - ``ring-link-release-1.2-strict``
     - release 1.2's rules, one request, one ring reset
     - fails (L5: a dropped request is never counted)
     - 3,671,260
     - 73 s, four threads

Sign-off
--------

Run signoff-10 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 84cdc6d with an empty build folder and an empty HOME. It rebuilt
releases 1.0, 1.2 and 1.3 to their DEFs (SHA-256 ``2b9d3b04…``,
``6913e6eb…``, ``c6ff40a5…``), applied the ECO (``bd905008…``, the same as
the working build's) and signed off release 1.4's configuration::

   PASS  frozen       7 of 7 items passed, 395 s
   PASS  crossings    8 of 8 items passed, 294 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_ring_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the project's own checks passed (the scan shift through all 16 chains,
the four-state reset check with its counter read, the SLVT share of 2.55%
and the clock arrivals at the port registers). The timing exceptions cover
1,252 endpoints, against 1,676 in release 1.3 and 1,232 in release 1.0,
since the raw reset ports no longer reach the ring node's logic. The mutant
check draws survivor 109 (the ring server's ``load_queue`` taking the
word outside the capture), which the runs of releases 1.2 and 1.3 did not
list, and counts 28 of 30 and 18 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.3 (release 1.3)
     - signoff-10 (release 1.4)
   * - setup slack at SS, func / shift
     - +15.5 ps / +6.69 ns
     - +23.3 ps / +6.71 ns
   * - hold slack at FF, func / shift
     - +7.2 ps / +7.2 ps
     - +7.2 ps / +7.2 ps
   * - port registers from the mean clock arrival at SS, input stream / output stream / ring
     - 19.9 / 7.3 / 3.3 ps
     - 19.9 / 7.3 / 2.9 ps
   * - electrical (slew, capacitance, fanout)
     - clean
     - clean
   * - static IR drop, VDD / VSS
     - 0.51% (3.56 mV) / 0.49% (3.42 mV)
     - 0.51% (3.56 mV) / 0.49% (3.42 mV)
   * - power at TT on the workload
     - 109.38 mW
     - 109.40 mW
   * - placed cells / cell area
     - 84,261 / 12,735.5 um²
     - 84,256 / 12,737.0 um²
   * - wire length
     - 813,660 um
     - 809,853 um
   * - DRC, 72 of 357 windows / LVS
     - 0 violations / clean
     - 0 violations / clean
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.4%
   * - latency, full rate
     - 10, 100%
     - 10, 100%

The release run release-1.4 then ran ``make signoff SIGNOFF_ARGS=--release``
on a clean checkout of 23d5500 with an empty build folder and an empty HOME,
in 41 minutes, with the same four databases::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nvme_tx_digest_ring_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the project's own checks passed with it. CI (``.ci/run``) on a clean
checkout of the same commit with an empty HOME passed its seven steps in
450 s beside that run.

Hand-off views
--------------

``make ring-reset-handoff`` wrote release 1.4's views from the ECO's
database, each corner's timing view in a session of its own, and ``make
ring-reset-handoff-check`` read them back. The files, the abstract, the
timing views against the flat routed block (every port within 0.4 ps at SS,
TT and FF), the constraints of both modes at both corners and the GDS
passed. The netlist's proof, guided as for releases 1.2 and 1.3 by the
stages of its own RTL's synthesis, ended undecided on 17 points of the
output stage after 960 s, and so did a guide from release 1.2's synthesis::

   diagnosis: points that differ, with registers paired by name or behaviour (17): _31071_[0]:data, _31074_[8]:data, _31074_[55]:data, _31074_[242]:data and 13 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Release 1.4's synthesis keeps the reset synchronizers as written, and its
stages seem not to serve the output stage, whose gates in the layout come
from release 1.0's synthesis; the cause was not traced further. Without a
guide the proof was decided in about 32 minutes beside a sign-off run::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

so release 1.4's read-back runs unguided (``HANDOFF_SYNTH_DIR=none``). The
hand-off netlists of releases 1.2 and 1.3 prove in about 40 s with their own
RTL's synthesis as the guide, where release 1.0's stages had left them
undecided, and a copy of release 1.3's netlist with one AND gate made an OR
fails the check (``make handoff-check-selftest``).

Not checked
-----------

* Survivor 109 is proved unobservable, not killed; the proof's synchronizers
  resolve at their first edge, and it counts the reset rules in rounds of
  both clocks, which can ask one cycle more than the specification.
* Row E5 is reached by the bench only near ``clk`` 5.0 ns, with a margin of
  one cycle; rows E2 and F1 only by the ring node's unit testbench.
* The benches' one-cycle ring resets are shorter than the two cycles that
  the specification now asks for; they are seen only because the benches'
  synchronizers resolve at their first edge.
* The link model does not hold ``ring_rst`` for two cycles and leaves out the
  reset synchronizers, the timing windows of the Resets section and
  ``scan_mode``. Its liveness run was not made.
* The self-test of the hand-off netlist check was run on release 1.3's views,
  not on release 1.4's unguided proof.
