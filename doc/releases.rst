NVMe/TCP transmit digest engine: release history
================================================

The digest engine has had eight releases. Release 1.0 is the block laid out
from the frozen RTL. Releases 1.1 and 1.2 change the ring node's crossing by
functional ECOs on release 1.0's routed database, and every cell outside the
ring node keeps the place it has in release 1.0. Release 1.3 recovers power
and cells on release 1.2's routed database and keeps its function, pins and
outline. Release 1.4 changes the ring node again by a functional ECO on
release 1.3's routed database, so that every request it takes is answered
or counted. Release 2.0 is the block with two fold lanes, with release 1.4's
function, laid out from its own synthesis on an outline of its own.
Releases 1.5 and 2.1 mend the locator for headers with HLEN below 24 in the
one-lane and the two-lane block, each laid out anew from its own synthesis
and recovered as release 1.3 was. They are the released blocks, and the
earlier releases are built and signed off from their own commits.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - run that recorded the figures
     - routed database, SHA-256
     - sign-off configuration
   * - 1.0
     - 29d3ec1
     - release-1.0
     - signoff-3
     - ``2b9d3b04…``
     - ``signoff/nvme_tx_digest.toml``
   * - 1.1
     - bbec50e
     - release-1.1
     - signoff-4
     - ``326f9bfb…``
     - ``signoff/nvme_tx_digest_eco.toml``
   * - 1.2
     - d3f54e6
     - release-1.2
     - signoff-7
     - ``6913e6eb…``
     - ``signoff/nvme_tx_digest_eco.toml``
   * - 1.3
     - 8ccd25e
     - release-1.3
     - signoff-9
     - ``c6ff40a5…``
     - ``signoff/nvme_tx_digest_recovery.toml``
   * - 1.4
     - 23d5500
     - release-1.4
     - signoff-10
     - ``bd905008…``
     - ``signoff/nvme_tx_digest_ring_reset.toml``
   * - 2.0
     - 5e4c8ef
     - release-2.0
     - two-lane-closure
     - ``893a4552…``
     - ``signoff/nvme_tx_digest_two_lane.toml``
   * - 1.5
     - 2d58e3e
     - release-2.1
     - header-length
     - ``c4be8614…``
     - ``signoff/nvme_tx_digest_header_length.toml``
   * - 2.1
     - 2d58e3e
     - release-2.1
     - header-length
     - ``4fc7555b…``
     - ``signoff/nvme_tx_digest_two_lane.toml``

Every release run started from a clean checkout of its commit with an empty
HOME and ended in SIGNOFF PASS with the release bars. The sign-off command
compares a release run with the figures recorded in ``runs/signoff.csv`` and
will not record in the same run, so each release had its figures recorded
first by a run of its own. The main figures of the release runs of the
one-lane block up to release 1.4 are below, and those of releases 2.0, 1.5
and 2.1 in their own sections.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - release-1.1
     - release-1.2
     - release-1.3
     - release-1.4
   * - sign-off checks passed
     - 29
     - 31
     - 31
     - 30
     - 30
   * - setup slack at SS, func / shift
     - +28.7 ps / +7.19 ns
     - +28.7 ps / +6.75 ns
     - +9.5 ps / +6.87 ns
     - +15.5 ps / +6.69 ns
     - +23.3 ps / +6.71 ns
   * - hold slack at FF, func / shift
     - +6.6 ps / +2.5 ps
     - +6.6 ps / +6.0 ps
     - +6.6 ps / +4.2 ps
     - +7.2 ps / +7.2 ps
     - +7.2 ps / +7.2 ps
   * - power on the workload at TT
     - 109.9 mW
     - 109.9 mW
     - 110.0 mW
     - 109.4 mW
     - 109.4 mW
   * - placed cells
     - 86,287
     - 86,326
     - 86,291
     - 84,261
     - 84,256
   * - ECO cells added / removed
     - none
     - 878 / 839
     - 1,096 / 1,092
     - 14 / 2,044, and 33,351 resized
     - 1,307 / 1,312
   * - nets rerouted, by the sign-off's count
     - none
     - 2,192
     - 2,908
     - 28,712
     - 3,212
   * - mutants killed, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30, and one more proved equivalent / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - run time
     - 54 minutes, after 12 minutes of layout
     - 51 minutes
     - 27 minutes
     - 29 minutes, layout included
     - 41 minutes, layout included

Release 1.0
-----------

Release 1.0 is the full layout of the RTL frozen at commit a513bca, with the
testbench and layout scripts of that release. Its layout is the one of run
hold-b. Run signoff-3 recorded its figures on a clean checkout of commit
eccfe38, and the release run release-1.0 signed it off at commit 29d3ec1
under its own configuration (``signoff/nvme_tx_digest.toml``). Both runs
rebuilt the same routed database, with SHA-256 ``2b9d3b04…`` (run record
release-1.0).

The RTL, testbench and layout scripts of release 1.0 have not changed
since. Every later release rebuilds this database from synthesis as the
start of its ECO, and each release run so far got the same SHA-256 for it.

Release 1.1
-----------

Release 1.1 is the first ECO of the ring node and changes only its
``ring_clk`` side, ``ring_link`` (run record eco-ring-link). With ``clk``
about as fast as ``ring_clk`` or slower, a short ``ring_rst_n`` after an
earlier ring reset could let the ring side end its reset handshake on a
stale echo, and a load could be answered without being written. Release 1.1
raises ``ring_down`` only while the echo is seen low, and a ring reset that
finds the last echo still up waits in a new flop, ``down_due``. The request
word is written only while no request is open. With these rules the ring
side of the crossing holds at any clock ratio.

The ``clk`` side kept a hazard of the same kind. When ``rst_n`` came twice
in quick succession with the clocks near 1:1 and a synchronizer resolving
late, the ``clk`` side could end its reset handshake on the ring side's
answer to the earlier main reset, and a load could then be written after its
error answer (design review, row E2). Release 1.2 closes it.

Run signoff-4 recorded the figures on a clean checkout of commit b396c00.
The release run release-1.1 ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_LEVELS=eco`` on a clean checkout of commit bbec50e and ended in
SIGNOFF PASS, 31 checks passed (record 21 of 21), with the project's own
checks passed after it. It did not sign off release 1.0's configuration
again, because its start database had the same SHA-256 as release-1.0's.
Its ECO database has SHA-256 ``326f9bfb…``, the same as signoff-4's.

Release 1.2
-----------

The change
~~~~~~~~~~

Release 1.2 is release 1.0's routed database with a functional ECO of both
sides of the ring node's crossing (run records eco-ring-link and
eco-ring-node). It takes over the ring side's rules of release 1.1 and adds
these on the ``clk`` side:

* ``main_down`` is raised only while the ring side's answer is seen to have
  ended, and a main reset that finds it still up waits in a new flop,
  ``main_due``.
* Neither side clears its answer in a reset of its own side, only in a
  reset of both. Each side tells a reset of both from a synchronized copy of
  the other side's reset.
* Resets that overlap must stay asserted together for twenty cycles of the
  slower clock, and other resets must be four cycles apart (interface
  specification, section *Resets*).

The Murphi link model passes with these rules at full size (150 million
states) and fails on the rules of releases 1.0 and 1.1. The design review
covers the change in rows E5 and E6. The hand-off views were built again
from the ECO's database.

The patches in ``eco/`` change the ring node's RTL and the testbench in a
copy of the sources. A layout stage then replaces the changed logic on
release 1.0's database while every other cell keeps its place. Release 1.2
therefore differs from release 1.0 only in the ring node's logic near the
south edge.

Sign-off
~~~~~~~~

Run signoff-7, on a clean checkout of commit b9e9f9b, recorded the figures
in ``runs/signoff.csv`` with SIGNOFF PASS, 30 passed. The release run
release-1.2 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_LEVELS=eco``
on a clean checkout of commit d3f54e6 with an empty HOME. It rebuilt release
1.0's database from synthesis, applied the ECO, and signed off the ECO's
configuration (``signoff/nvme_tx_digest_eco.toml``, with the locked limits
unchanged). The result was SIGNOFF PASS, 31 checks passed with the release
bars (the record check 21 of 21) and nothing open, and the project's own
checks passed with it, in 27 minutes. The release run held to the figures
that signoff-7 recorded.

The routed database (``build/eco/flow/final.def``, SHA-256 ``6913e6eb…``)
was the same in signoff-5, signoff-6, signoff-7 and release-1.2. The release
run did not sign off release 1.0's configuration again, because the database
that it rebuilt as the ECO's start has the same SHA-256 as release-1.0's.
The list of open items that the sign-off command reads (``tb/pending``) is
empty.

Documents, run records, two mutant cases for the equivalence checker and a
correction of the hand-off constraints read-back followed in later commits.
None of them changes the patches, the layout scripts, the configurations or
the project's own checks that the run used.

Figures in detail
~~~~~~~~~~~~~~~~~

The README, section *Targets and results*, gives the targets and the
figures of release-1.2 in short. The entries that carry more than the figure
read in full as follows.

.. list-table::
   :header-rows: 1

   * - target
     - figure, from release-1.2
   * - ring clock
     - met, every crossing through a two-flop synchronizer or held data
   * - port budgets
     - met at every corner, port registers within 19.9 ps of the mean clock
       arrival (22.4 ps in the shift mode), against a bar of 50 ps
   * - latency, beat in to beat out
     - 10 cycles on the RTL and both netlists, and the reference model's own
       figure on the same workload is 10 (testbench workload run)
   * - throughput, segments of two beats or more
     - 100% on the RTL and both netlists, and the model's own figure is 100%
       (testbench workload run)
   * - throughput at small PDUs, one fold lane
     - 50% on beats that end two digests while a third region stays open,
       against 100% in the full-rate phase (testbench small_pdus run)
   * - placed cells
     - 86,291 placed, and 76,584 in the ECO's synthesized netlist by the
       sign-off command's count, which leaves out the twelve macros
   * - static IR drop
     - 0.51% (3.56 mV) VDD and 0.49% (3.42 mV) VSS at 110 mW, of which the
       twelve macros count 70 mW (3 mW each added to their own 2.8 mW from
       the workload)
   * - DRC
     - 0 violations on the 72 of 357 windows drawn, and none in the further
       draws of run record drc-coverage, which were made on release 1.0
   * - LVS
     - clean, with the metal traced to the cell pins because ASAP7 has no
       LVS deck
   * - mutants
     - 28 of 30, with one more proved equivalent by the command, and 19 of
       20 in control logic, with survivors 14, 30 and 90
   * - ECO
     - ``[frozen]`` held, 1,096 cells added, 1,092 removed, none moved or
       resized, 2,908 nets rerouted by the sign-off's count

Figures that rest on the macro's typical-only Liberty are estimates. That
covers every path through a macro pin, the macros' power and so the IR
drop. The block is one level, so there is no timing across a hierarchy to
check.

Equivalence and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``equiv`` check proves every register of the routed netlist equal to
the ECO's synthesized netlist, and the equivalence checker proves that
netlist equal to the patched RTL (``make eco-equivalence-patched``).

The ``rtl`` check, which compares the routed netlist with the RTL, rests
166 of its 44,118 compare points on 20,000 random cycles rather than a
proof, as in release 1.1. These are fold lane 1's ``fold_high``, which the
ECO does not touch. Runs signoff-5 and signoff-6 used the same routed database
on the machine that has since been replaced, and left 545 points to random
cycles (375 registers of the residue loop, 64 each of fold lane 1 and the
beat fold, 33 of the locator and 9 of the input stage). The cause of the
difference was not looked into.

The ``crossings`` check takes two entries on their reason alone. The raw
reset ports reach the ring node's new logic through the consensus term of
reset muxes that synthesis merged into it (run record eco-ring-node).

Open points
~~~~~~~~~~~

None of these fails a sign-off check.

* A request that a ring reset drops while the ``clk`` side runs the
  handshake of its own reset gets neither an answer nor a ``RING_DROPPED``
  count (design review, row E5). The specification states this outcome.
  Counting it needs a change of the counter's logic, whose new cone missed
  timing by 639 ps in a first ECO, so it was left out.
* Synthesis merged the reset synchronizers' ``scan_mode`` muxes into the
  ring node's new cones with a consensus term, so the raw reset ports reach
  about 200 of its registers structurally. Two ``[[crossing]]`` entries of
  scheme ``other`` list them with the reason. Keeping the mux apart in the
  ECO's synthesis would remove them.
* Three mutants survive. Survivor 14 is lane 1's ends flag, as in every
  release. Survivor 30 is the digest writer's byte select without its live
  and active terms. Survivor 90 is the ``clk`` side's shared-reset history
  never built, which changes only whether a reset of both sides clears
  ``ring_echo``, and neither the bench nor the four-state reset check
  observes that. The equivalence checker compared 30 and 90 with the RTL
  and found neither a difference nor a proof (run record eco-ring-node), and
  no test kills them.
* The project's own read-back of the hand-off views (``make
  eco-handoff-check``) fails on one check. The proof of the hand-off netlist
  against the patched RTL ends undecided, as in release 1.1. The sign-off's
  ``equiv`` and ``rtl`` checks compare the netlist that they write from the
  same DEF. Every other read-back check passes, the constraints check after
  a correction of its allowance (run record eco-ring-node).
* The worst setup path at SS, from ``u_pipe.s8_valid`` into the locator,
  lost 19 ps against release 1.1, to +9.5 ps. A new gate of the ECO, 28 um
  away, loads that flop's output directly (run record eco-ring-node). The
  path is met, and no buffer was added for it.
* No testbench run reaches the ``clk``-side case of release 1.1 (design
  review, row E2). The link model covers it.
* The block has 86,291 placed cells against the requirements' estimate of
  about 50,000. One fold lane is the least the specification allows, and
  the locator's header table alone is about 15,000 cells (plan, section
  *Size*).
* Pass-through pipeline registers whose bits sit on different clock leaves
  still take 2,503 hold cells, added by the repair on the global routes
  (run record hold-by-class).
* The sign-off DRC draws 72 of the die's 357 windows. Further draws on
  release 1.0's layout found nothing, but none drew a window that lies
  wholly over the macros. The four back-to-back macro abutments are
  therefore unchecked except for 6 um of each south one (run record
  drc-coverage).
* The abstract obstructs every layer over the whole block, M8 and M9
  included. No chip wire can cross the block, and the chip's grid joins it
  only at its M9 pins (run record handoff-readback).

Release 1.3
-----------

Release 1.3 is a post-route recovery on release 1.2's routed database, as
make rebuilds it: a stage changes sizes, threshold voltages and buffers only,
so that the function, the pins and the outline are release 1.2's, and its
own sign-off configuration holds them with a ``[frozen]`` table (logic,
ports, pins, pin order, outline and clock tree). A breakdown of release
1.2's power and cells by class came first and set the targets: the clock
network and the registers draw 27 of the 74 mW that the workload simulates,
and the logic, repair buffers, hold cells and ECO logic that the stage can
reach draw 11.8 mW (run record power-recovery).

The stage buffers the ring ECO's far load of ``u_pipe.s8_valid``, moves cells
with 40 ps of setup to spare at SS from SLVT to LVT, from LVT to RVT and one
drive down as long as their paths keep 30 ps, removes hold cells wherever
hold at FF stays at release 1.2's worst plus a margin, and puts delay cells
back at the 13 ends that the routed check finds short. It removed 2,044 hold
cells (1,872 of the 2,503 on pass-through registers), moved 1,338 SLVT cells
to LVT and 31,998 LVT cells to RVT, and took 1,808 cells one drive down.

Run signoff-9 on a clean checkout of 14228a5 recorded the figures (SIGNOFF
PASS, 29 passed, own checks passed, 32 minutes), and run release-1.3 on a
clean checkout of 8ccd25e signed the release off with the release bars. The
power fell from 110.0 to 109.4 mW and the placed cells from 86,291 to
84,261, against targets of at most 109.5 mW and 85,091 cells. Setup at SS
rose from +9.5 to +15.5 ps, because ``u_pipe.s8_valid`` drives its near loads
only again, and the worst path now starts at ``u_pipe.s6_valid``. Hold at FF
is +7.2 ps in both modes. The first sign-off of the stage, signoff-8, had
read +6.39 ps and +4.01 ps, under release 1.2's worst, because the flow read
hold up to 2.3 ps better than sign-off, and the stage's margins were raised
for that. The hand-off views were built again from the recovery's database
and read back: every check passes but the proof of the netlist, which ends
undecided as in release 1.2.

Release 1.4
-----------

Release 1.4 is a functional ECO on release 1.3's routed database, as make
rebuilds it, in the way of release 1.2 (run record eco-ring-reset). It makes
the ring node count every request that it takes and does not answer, except
a load that was written: a request that ``ring_rst_n`` drops while the
``clk`` side runs its own reset handshake (design review, row E5), an answer
lost in the output slot (row E3), and a counter read executed before the ring
reset. ``RING_DROPPED``'s increment is registered, and the ring node's cones
have 267.2 ps of setup to spare at SS after synthesis. The ECO's synthesis
keeps the reset synchronizers, and its cones stop at the synchronized
resets, which join release 1.0's reset mux (a copy of it for the ring
reset), so the raw reset ports reach only their synchronizers and the two
``[[crossing]]`` entries of scheme ``other`` are gone. An independent review
of the change found one fault in the RTL (row F1, fixed) and four in the
specification's text (rows F2 to F5), among them that ``ring_rst_n`` needs
two ``ring_clk`` cycles.

The Murphi link model with the strict outcome rule fails on release 1.2's
rules (trace L5) and passes on release 1.4's at full size, 208,656,321
states. A new bench run reaches row E5 at ``clk`` 5.0 ns and fails on release
1.3, and the ring node's unit testbench now reaches rows E2 and F1 with
synchronizers that resolve late. Survivor 90 fails the four-state reset
check, which now sends a counter read after both resets, and survivors 14
and 30 are proved to differ only inside the block (``make region-checks``),
and so is survivor 109, new in this release's mutant run (``make
load-queue-proof``).
The hand-off netlist's proof is decided for every release, guided by the
stages of its own RTL's synthesis.

The stage changed 1,307 cells in and 1,312 out, moved none, and buffered the
new loads of six pipeline valid flags whose paths are near critical. The
scripts of the earlier ECO stages now share their timing preamble and
routing ending, and releases 1.2 and 1.3 rebuild to the same DEFs.

Run signoff-10 on a clean checkout of 84cdc6d recorded the figures (SIGNOFF
PASS, 29 passed, own checks passed), and run release-1.4 on a clean checkout
of 23d5500 signed the release off with the release bars (SIGNOFF PASS, 30
passed, record 21 of 21, own checks passed) in 41 minutes, with the same four
DEFs (``2b9d3b04…``, ``6913e6eb…``, ``c6ff40a5…`` and ``bd905008…``). Setup at
SS rose from +15.5 to +23.3 ps, and power and cells stayed at release 1.3's
(109.4 mW, 84,256 cells). The hand-off views were built again from release
1.4's database and read back, and every check passes, the netlist's proof
included, which runs without a guide for this release (run record
eco-ring-reset).

Open points of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a sign-off check.

* Sign-off survivor 109, the ring server's ``load_queue`` taking the request
  word outside the capture, survives the bench; it is proved to differ only
  inside the block (run record eco-ring-reset), as 14 and 30 are.
* Row E5 is reached by the bench only near ``clk`` 5.0 ns, with one cycle of
  margin, and rows E2 and F1 only by the ring node's unit testbench, whose
  synchronizers can resolve late.
* The benches pulse ``ring_rst_n`` for one ``ring_clk`` cycle in places,
  where the specification now asks for two (row F5); their synchronizers
  resolve at the first edge, so the pulses are seen.
* Survivors 14 and 30 are proved to differ only inside the block, but the
  sign-off still counts them, because its design check refuses the checker
  bound into the digest writer that the proof rests on in the bench.
* The block has 84,256 placed cells against the requirements' estimate of
  about 50,000 (plan, section *Size*), and 1,192 hold cells remain (run
  records hold-by-class and power-recovery).
* The sign-off DRC draws 72 of the die's 357 windows (run record
  drc-coverage).
* The abstract of release 1.4's first hand-off obstructs every layer over
  the block, M9's supply pins included (run record handoff-readback). The
  abstract writer now leaves those pins open, and ``make
  ring-reset-handoff`` writes release 1.4's abstract that way, with only
  M9's obstruction changed (run record two-lane-closure).

Release 2.0
-----------

Release 2.0 is the two-lane block, level ``nvme_tx_digest_two_lane``. It
carries release 1.4's function with ``FOLD_LANES`` 2, which gives the cost
rule's full rate at beats that end two digests and leave a data region open,
and it is laid out from its own synthesis on an outline of its own (plan,
section *Two-lane derivative*). Its limits are the specification's, with a
goal of 100 for ``bench_charged_rate_pct`` and the outline fixed at its RTL
freeze, ``die_area_um2`` at most 34,545.

Its RTL is kept as a patch, ``two_lane/rtl.patch``, that make applies after
release 1.4's patches to a copy in the build folder (``make
two-lane-source``), as the ECOs keep theirs, and its testbench likewise as
``two_lane/bench.patch`` after release 1.4's bench patches. The RTL of
releases 1.0 to 1.4 and their patches then stay as they are, so make still
rebuilds each release's database to the same DEF, and the block's whole
difference from release 1.4 can be read in two files: the top's default
``FOLD_LANES`` and the reset synchronizer's scan bypass built from kit
cells (run record two-lane-synthesis). The patches can be folded into
``rtl/`` and ``tb/`` once the one-lane releases no longer need rebuilding
from this tree.

Its stages are the release flow's scripts, evaluated a second time by
``flow/two_lane.mk`` for ``build/two_lane/flow`` with the settings of
``flow/two_lane_settings.tcl`` read over ``flow/settings.tcl``, followed by
release 1.3's power recovery, evaluated for ``build/two_lane/recovery`` with
``flow/two_lane_recovery_settings.tcl``. ``make two-lane-layout`` builds it
to GDS, and ``make signoff-two-lane`` (or ``make signoff
SIGNOFF_LEVELS=two-lane``) runs the sign-off command under its
configuration, then the project's own checks and the floorplan check. The
configuration holds the recovered block to the routed block before the
recovery by ``[frozen]`` (logic, ports, pins, outline and clock tree) and
sets the recovery's goals. After each shared script changed, releases 1.0
to 1.4 were built again and gave the same DEFs.

The first full pass (run record two-lane-first-pass) left a macro clocked
39 ps late and the power recovery undone. The clock tree stage now moves the
leaf of a macro later than the window onto the nearest ungated net of the
tree that brings it inside, so release 2.0 keeps release 1.x's window of
20 ps, and the recovery took 2,824 cells from SLVT to LVT, 33,579 from LVT to
RVT, 2,067 one drive down and 1,549 hold cells out (run record
two-lane-closure, design review row T2). Run two-lane-closure recorded the
figures (SIGNOFF PASS, 29 passed, goals 12 of 12, own checks and floorplan
check passed).

Run release-2.0 is ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 5e4c8ef with an empty build folder and HOME, which signs off
release 1.4 and release 2.0, followed by ``make release-defs-check`` (run
record release-2.0). Both levels ended in SIGNOFF PASS with 30 checks
passed and every recorded figure within the bars (21 of 21 for release 1.4,
22 of 22 for release 2.0), their own checks passed, release 2.0's floorplan
check passed, and all six routed DEFs came out as signed off, in 51 minutes.
A first attempt on 2f6a122 stopped at release 2.0's routed picture, whose
stamp read a congestion report that the router does not write when nothing
overflows.

.. list-table::
   :header-rows: 1

   * - figure
     - two-lane-pass3 (first pass)
     - release-2.0
   * - sign-off checks passed
     - 29
     - 30
   * - setup slack at SS, func / shift
     - +34.3 ps / +7.21 ns
     - +33.0 ps / +6.89 ns
   * - hold slack at FF, func / shift
     - +9.3 ps / +3.9 ps
     - +8.7 ps / +8.7 ps
   * - power on the workload at TT
     - 113.05 mW
     - 111.65 mW
   * - placed cells
     - 96,418
     - 94,456
   * - SLVT share
     - 10.11%
     - 4.06%
   * - macros clocked from the registers' mean on the built tree
     - -20.2 to +39.2 ps
     - -29.5 to +9.5 ps
   * - hold cells, of them in front of macros
     - 3,678, 380
     - 1,729, 169
   * - IR drop, VDD / VSS
     - 0.47% / 0.46%
     - 0.47% / 0.46%
   * - mutants killed, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

Release 2.0's hand-off views come from its signed-off block (``make
two-lane-handoff``) and are read back by ``make two-lane-handoff-check``
(run record two-lane-closure). Its abstract leaves the M9 supply pins open,
with 1.0 um on either side, while M1 to M8 stay obstructed, and release 1.4's
abstract, written again by the same script, changes only there.

Releases 1.5 and 2.1
--------------------

Releases 1.5 and 2.1 mend a fault of the locator that releases 1.4 and 2.0
share: a header with HLEN below 24 whose byte 7 came in a later beat had
its region ended as soon as HLEN was known, so a header with HDGSTF set and
HLEN 1 to 6 got its digest over its own flags, HLEN, PDO and PLEN bytes, and
one with HLEN 0 behind another PDU got four bytes of zeros, in a beat that
left without error. The locator now ends a header region only with HLEN of
at least 24 (``eco/header_length/locator.patch``), and the bench run
``short_headers`` (``eco/header_length/bench.patch``) sends such headers
cut at every byte, fails on releases 1.4 and 2.0 and passes on both mended
copies (``make header-length-bench-before-after``, run record
header-length).

The change reaches back through the locator's whole stage 4, and an ECO on
release 1.4's database did not serve: the changed cones came to 4,149 cells,
and reading release 1.4's own nets instead either missed setup on the
ECO's endpoints by 241 ps or, kept to nets that arrive in time, took 3,478
cells that the router could not fit (run record header-length). Both blocks
are therefore laid out anew from their own synthesis by the release flow's
stage scripts and recovered by release 1.3's stage.

* Release 1.5, level ``nvme_tx_digest_header_length``, is release 1.4's
  sources with the header length patches, laid out on release 1.0's outline
  by ``flow/header_length.mk`` into ``build/header_length``. Its reset
  synchronizers take the derivative's scan bypass of kit cells
  (``eco/header_length/reset_bypass.patch``), since a fresh synthesis
  otherwise lets the raw reset ports reach the ring node's registers.
* Release 2.1 is the derivative with the same two patches after those of
  ``two_lane/``, laid out again by ``flow/two_lane.mk``.

Each recovery's goals follow release 2.0's rules on sign-off's reading of
its routed block before the recovery: 0.45 mW less power, at least 1,200
hold cells removed, no cell added, setup at SS at least +15 ps and hold at
FF at least the start's worst. The recovery of release 1.5 asks its routed
check for 4.5 ps of hold over the kept value, because the flow read hold at
a residue macro's input 3.7 ps better than sign-off on its first recovered
block.

Run release-2.1 is ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 2d58e3e with an empty build folder and HOME, which signs
off releases 1.5 and 2.1, followed by ``make release-defs-check`` (run
record header-length). Both levels ended in SIGNOFF PASS with 30 checks
passed, their goals met (11 of 11 and 12 of 12) and every recorded figure
within the bars (21 of 21 and 22 of 22), their own checks and floorplan
checks passed, and the four routed DEFs came out as signed off, in 45
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.4
     - release-1.5
     - release-2.0
     - release-2.1
   * - setup slack at SS, func / shift
     - +23.3 ps / +6.71 ns
     - +28.3 ps / +6.16 ns
     - +33.0 ps / +6.89 ns
     - +29.7 ps / +6.33 ns
   * - hold slack at FF, func / shift
     - +7.2 ps / +7.2 ps
     - +11.9 ps / +11.9 ps
     - +8.7 ps / +8.7 ps
     - +10.0 ps / +10.0 ps
   * - power on the workload at TT
     - 109.4 mW
     - 109.19 mW
     - 111.65 mW
     - 111.67 mW
   * - placed cells
     - 84,256
     - 84,574
     - 94,456
     - 94,463
   * - recovery: cells added / removed / resized
     - (release 1.3)
     - 87 / 1,470 / 32,495
     - 5 / 1,549 / 36,209
     - 27 / 2,049 / 36,767
   * - IR drop, VDD
     - 0.51%
     - 0.51%
     - 0.47%
     - 0.47%
   * - mutants killed, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The sign-off's draw for release 1.5 has a new survivor, 21: the ring reset
port held high at the reset synchronizer's scan bypass gate, which only
``scan_mode`` reaches and the sign-off's bench never sets. The wrappers'
unit test, which now runs on release 1.5's RTL in CI, fails on it (``make
header-length-bypass-mutant``). Survivors 14 and 30 of release 1.5 are
release 1.4's and are proved and checked by ``make
header-length-region-checks``, survivor 108 by ``make
header-length-load-queue-proof``. The derivative's survivors 14, 30 and
108 are covered the same way by ``make two-lane-region-checks`` and ``make
two-lane-load-queue-proof``. Survivor 90 of both fails the four-state reset
check, whose counter read after the resets gets no answer on it (run by
hand on a patched copy of each release's RTL, run record header-length).

Open points of releases 1.5 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a sign-off check.

* The mutant check counts survivors 14, 21, 30, 90 and 108 (release 1.5) and
  14, 30, 90 and 108 (release 2.1). The checks above that prove or kill
  them cannot join the sign-off's bench, and survivor 90's run against the
  four-state reset check is by hand, with no make target.
* The blocks have 84,574 and 94,463 placed cells against the requirements'
  estimate of about 50,000.
* The registers stay LVT at their size, and hold cells remain in front of
  the input ports and the macros.
* The sign-off DRC draws 72 of the die's 357 windows, and the ``rtl`` check
  rests the fold lanes' ``fold_high`` compare points on random cycles.
* Row E5 is reached by the bench only near ``clk`` 5.0 ns, and rows E2 and
  F1 only by the ring node's unit testbench. Release 1.x's benches still
  pulse ``ring_rst_n`` for one cycle in places (row F5).
* No chip top was built, so a chip strap landing on the opened supply pins
  is untried.
* The hand-off constraints check compares the clocks, the warnings and the
  worst slacks of the whole block. On release 2.1 its self-test
  ``budget_changed`` (5 ps more on ``m_axis_tready``'s late input delay)
  moves no worst slack at the fast corner, so the check does not see it and
  ``make two-lane-handoff-check-selftest`` fails on that case; its other
  nine cases fail the checks as they must, and all ten do on release 1.5.
  A check port by port reads differences of up to 8 ps at the fast corner
  from the two constraint files' reference pins alone, so it needs a bound
  on that before it can stand in.
* The ECO stages of releases 1.1 to 1.4 stay in the tree (``eco/``,
  ``flow/eco*``, ``flow/recovery.mk``, ``flow/ring_reset.mk``) with their
  make targets, outside the default sign-off and CI; they build and sign
  off releases 1.0 to 1.4 and 2.0 at commit 5e4c8ef.

Building a release
------------------

Stages rerun when the content of their inputs changes, and ``make signoff``
builds whatever its configuration needs from synthesis on. A release run
adds ``SIGNOFF_ARGS=--release``, and a run that records the figures adds
``SIGNOFF_ARGS=--record``.

.. list-table::
   :header-rows: 1

   * - release
     - build
     - sign-off
   * - 1.5
     - ``make header-length-layout``
     - ``make signoff SIGNOFF_LEVELS=header-length``
   * - 2.1
     - ``make two-lane-layout``
     - ``make signoff SIGNOFF_LEVELS=two-lane``
   * - 1.0, 1.2, 1.3, 1.4 and 2.0
     - ``make layout``, ``make eco-layout``, ``make recovery-layout``, ``make
       ring-reset-layout`` and ``make two-lane-layout`` on a checkout of commit
       5e4c8ef
     - ``make signoff SIGNOFF_LEVELS=...`` with ``release-1.0``, ``eco``,
       ``recovery``, ``ring-reset`` or ``two-lane`` on the same checkout
   * - 1.1
     - ``make eco-layout`` on a checkout of commit bbec50e
     - ``make signoff SIGNOFF_LEVELS=eco`` on the same checkout

``make signoff`` without ``SIGNOFF_LEVELS`` signs off releases 1.5 and 2.1.
``make release-defs-check`` then compares their routed DEFs, before and
after each power recovery, with those they were signed off with
(``runs/release_defs.sha256``). At commit 5e4c8ef the same target checks
the DEFs of releases 1.0 to 1.4 and 2.0. The targets of releases 1.0 to
1.4 still work on this tree, but its derivative is release 2.1. The build
folder ``build/`` may be a link to a folder elsewhere.

Each release also has its hand-off views (GDS, abstract LEF, Liberty and
SPEF per corner, SDC per mode, and the netlist). ``make
header-length-handoff`` writes those of release 1.5 and ``make
two-lane-handoff`` those of release 2.1, and the matching ``-check`` target
reads every view back and compares it with the routed block; the
``-check-selftest`` targets show each check failing on a bad copy. To
compare release 1.2's surviving mutants with the RTL, ``make
mutant-equivalence`` takes ``MUTANT_BASE_PATCHES=eco/ring_node.patch``.
