header-length: headers with HLEN below 24, laid out in releases 1.5 and 2.1
==========================================================================

Releases 1.4 and 2.0 wrote a header digest over a header's own bytes. A
header with HDGSTF set and HLEN 1 to 6, cut by a segment break or a beat
boundary before its byte 7, had its digest written at bytes HLEN to HLEN+3,
which are its own flags, HLEN, PDO and PLEN bytes, in a beat that left
without ``m_axis_error``. A header with HLEN 0 that starts inside a beat
behind another PDU got CRC32C of no bytes over its bytes 0 to 3 the same
way. The cause was in the locator's stage 4: the end of the current PDU's
header region, and that of each PDU that starts in the beat, was taken as
soon as HLEN was known, before bytes 0 to 7 were complete and checked. The
mend (``eco/header_length/locator.patch``) ends a header region only with
HLEN of at least 24. The compare needs the HLEN byte alone, so it settles
before the header end sum and adds no level to the stage 4 loop.

The failing run first
---------------------

The bench patch ``eco/header_length/bench.patch`` adds the run
``short_headers``: headers with HDGSTF set and HLEN 0 to 7, with HDGSTF
clear and HLEN 1 to 6, and a valid 24-byte header as a control, each cut
after 1 to 7 bytes at four places (a segment break at the start of a
segment, a segment break behind a PDU that starts in the same beat, and a
beat boundary inside a segment behind a PDU of the same beat or of an
earlier segment). That is 280 cases in 3,414 cycles, every output byte
compared with the model, and the model's BAD_HEADER count checked for the
252 broken headers. ``make header-length-bench-before-after``, on a clean
checkout of 017c6cc with an empty build folder:

::

   release 1.4, short_headers: BENCH FAIL (exit 1), 190 mismatches
   MISMATCH cycle 420: shown: m_axis_tdata of beat 33 of queue 280 seq 4bed70cf (taken at cycle 406), byte 29 expected 09 seen 00
   release 1.5, short_headers: BENCH PASS (exit 0), 0 mismatches
   release 2.0, short_headers: BENCH FAIL (exit 1), 190 mismatches
   MISMATCH cycle 418: shown: m_axis_tdata of beat 33 of queue 280 seq 4bed70cf (taken at cycle 404), byte 29 expected 09 seen 00
   release 2.1, short_headers: BENCH PASS (exit 0), 0 mismatches
   short_headers: releases 1.4 and 2.0 fail and releases 1.5 and 2.1 pass, as expected

The 95 failing beats (each reported when shown and when taken) are 80
cases of HLEN 1 to 6 at all four places and 15 of HLEN 0 behind another
PDU. The two-lane copies fail at the same beats two cycles earlier. Given
a run that passes everywhere (``HEADER_LENGTH_RUN=pdu_types``), the target
prints "not as expected" and exits with an error. All twelve bench runs
pass on both mended copies.

An ECO that did not serve
-------------------------

The change was first tried as an ECO on release 1.4's routed database, the
way releases 1.1 to 1.4 were made. The registers whose next state changes
are the locator's stage 5 fold unit fields (``u_locator.s5_units``) and
the skew handed to the next beat (``u_locator.tail_skew``,
``tail_wrap``), 49 registers. Their cones in a synthesis of the mended RTL
reach back through the whole stage 4 region logic.

* Replacing the cones whole, as the ring ECOs did, takes 4,149 new cells
  for 994 swept. Not laid out.
* Reading every net of release 1.4 whose function, over 65,536 random
  register values, matched a net of the new cones left 283 new cells for
  279 swept. Laid out, the ECO's endpoints missed setup at SS by up to
  241.4 ps (47 of 49). The worst path ran through release 1.4's gates to a
  reused net that arrived at 1,016 ps before the ECO and at 1,204 ps after
  it, since the new loads hung long wires on weak drivers (slews of 171
  and 221 ps), and then through ten new cells. The equivalence checker
  also left that patched netlist undecided (guided by either synthesis, or
  unguided), while the same cones without reuse proved equivalent in a
  minute.
* Reusing only nets that arrive 80 ps ahead of the time at which the new
  synthesis needs them rejected 525 matches and left 3,478 new cells for
  920 swept. The ECO region grew to 36 x 34 um, and the detailed route
  ended with 187,230 violations.
* Gates on release 1.4's own nets for the RTL's header end terms and HLEN
  bits, found through a synthesis that kept those signals, still differed
  from the mended synthesis at 28 registers under random values. Random
  register values almost never reach the fault's condition (a cut header,
  fewer than eight header bytes seen, a small HLEN and an end inside the
  beat), so matching nets by random values cannot decide this change; the
  same values even showed ``tail_skew`` unchanged, which the RTL changes.

Both releases are therefore laid out anew from their own synthesis of the
mended RTL, through the release flow's stages and the power recovery.

Release 1.5
-----------

``flow/header_length.mk`` builds release 1.4's sources with the header
length patches, synthesizes them as release 1.4 was, lays them out with the
release flow's stage scripts and settings into ``build/header_length/flow``
and recovers power into ``build/header_length/recovery``.

The first pass failed sign-off's crossing check: 528 crossings from the raw
reset ports into the ring node's registers, through the term that
synthesis adds to each reset synchronizer's scan bypass (the raw port
passes while ``scan_mode`` is low). Release 1.4 had inherited release
1.0's gate there through its ECOs. The derivative builds the bypass from
kit cells for this reason, and ``eco/header_length/reset_bypass.patch``
takes the same change, with the cells' models for our own simulator runs,
for release 1.5 alone. With it the routed block also closed better (flow
setup +22.7 ps against +10.6 ps, 85,957 cells against 88,211).

The first recovery on that pass also showed the flow reading hold at FF
3.7 ps better than sign-off at bank 1's residue macro input, through an
RVT inverter (+9.5 ps against +5.8 ps), where release 1.3 saw 2.3 ps. The
recovery settings of release 1.5 ask the routed check for 4.5 ps over the
kept hold, and keep 6 ps on every change, so that the check stays under
what the delay cells are placed for.

Release 2.1
-----------

The derivative's sources take the locator and bench patches after
``two_lane/``'s, and make lays it out again as before. Its recovery keeps
hold at the new start's +8.8 ps.

Starts and targets
------------------

Each recovery's targets follow the derivative's rules of release 2.0, on
sign-off's reading of the routed block before the recovery (``signoff run
--only slack`` and ``--only power`` on a configuration that names that
block's DEF): 0.45 mW of power, at least 1,200 hold cells removed, no cell
added, setup at SS at least +15 ps and hold at FF at least the start's
worst in each mode.

.. list-table::
   :header-rows: 1

   * - start
     - setup SS (ps)
     - hold FF func / shift (ps)
     - power (mW)
     - cells
   * - release 1.5, routed
     - +33.5
     - +9.0 / +9.0
     - 109.77
     - 85,957
   * - release 2.1, routed
     - +30.7
     - +8.8 / +8.8
     - 112.37
     - 96,485

Sign-off
--------

Record runs ``make signoff-header-length SIGNOFF_ARGS=--record`` (on
99f984f) and ``make signoff-two-lane SIGNOFF_ARGS=--record`` (on 712b143),
in the working build, recorded the figures in ``runs/signoff.csv``. Both
ended in SIGNOFF PASS with their goals met, their own checks passed and
their floorplan checks passed. The first sign-off of release 1.5, on the
pass without the kit-cell bypass, failed as the section above says:

::

   FAIL  crossings    7 of 8 items passed
           fail unlisted/func: 528 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring.u_link.shared_history[2] (ring_clk), ...
   FAIL  goals        9 of 11 items passed
           fail hold_slack_func_FF_ns: 0.005834 (at least 0.007)
           fail hold_slack_shift_FF_ns: 0.005834 (at least 0.007)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, routed
     - release 1.5, recovered
     - release 2.1, routed
     - release 2.1, recovered
   * - setup slack at SS, func
     - +33.5 ps
     - +28.3 ps (goal +15)
     - +30.7 ps
     - +29.7 ps (goal +15)
   * - hold slack at FF, func / shift
     - +9.0 / +9.0 ps
     - +11.9 / +11.9 ps (goal +9.0)
     - +8.8 / +8.8 ps
     - +10.0 / +10.0 ps (goal +8.8)
   * - power on the workload
     - 109.77 mW
     - 109.19 mW (goal 109.3)
     - 112.37 mW
     - 111.67 mW (goal 111.9)
   * - cells
     - 85,957
     - 84,574 placed
     - 96,485
     - 94,463 placed
   * - recovery: added / removed / resized
     -
     - 87 / 1,470 / 32,495
     -
     - 27 / 2,049 / 36,767

Release 1.5's recovery removed fewer hold cells than release 2.1's (1,470
against 2,049) because its removals keep 6 ps over the kept hold where the
derivative's keep 4 ps, and its routed check added 87 delay cells where
the flow read an end under 13.5 ps.

Other checks of the two releases, in the working build:

* Hand-off views (``make header-length-handoff``, ``make
  two-lane-handoff``) read back by the ``-check`` targets: every check
  passed, every port of the timing views within 0.64 ps (release 1.5) and
  0.66 ps (release 2.1) of the routed block, the netlists proved equal to
  their RTL (release 1.5 guided by its own synthesis, release 2.1 without
  a guide).
* Sign-off's mutant draw for release 1.5 has survivor 21, the ring reset
  port held high at pin A of the reset synchronizer's scan bypass gate,
  which only ``scan_mode`` reaches. The wrappers' unit test checks that
  ``scan_mode`` asserts the reset at once, and it now runs on release 1.5's
  RTL with the kit cells' models. On the survivor, applied as
  ``tests/cases/reset_bypass_port_high.patch``, exactly the wrappers' runs
  fail (``make header-length-bypass-mutant``):

  ::

     FAIL at 11752 ps: reset_sync asserts at once in scan mode
     survivor 21: the wrappers' unit test fails on the mutant, as it must

* Survivors 14 and 30 (the writer's byte select) and 108 (the ring
  server's ``load_queue``): ``make header-length-region-checks`` and ``make
  two-lane-region-checks`` passed (region rules proved, each survivor proved
  equal to the RTL under them, the bench checks in every run, each
  self-test failing), and ``make header-length-load-queue-proof`` and
  ``make two-lane-load-queue-proof`` passed, with their self-tests failing
  on a ring link that rewrites the word.
* Survivor 90 (``rst`` stuck at 0 as the condition that clears the ring
  server's ``shared_history``): on a copy of each release's RTL with that
  change made by hand, the four-state reset check's RTL run
  (``scripts/check_reset_x.py`` with the simulator command of
  ``tests/checks/reset_x_rtl.f``) fails on both releases with ``the counter
  read after the resets got no answer within 40 ring_clk cycles``, and it
  passes on the releases themselves in their own checks. No make target
  repeats this.
* The hand-off self-tests (``-check-selftest``): all ten cases fail their
  checks on release 1.5. On release 2.1 nine do, and ``budget_changed``
  (5 ps more on ``m_axis_tready``'s late input delay) does not: the
  constraints check compares the worst slacks of the whole block, and on
  release 2.1 that budget moves none of them at the fast corner. It stays a
  listed miss. A comparison port by port was tried and read differences of
  up to 7.96 ps at the fast corner (``scan_out[13]``) on the good views,
  beyond the 2.86 ps between the two files' reference pins, so it was not
  kept.
* CI (``.ci/run``) on a clean checkout of 99f984f with an empty HOME passed
  its twelve steps in 13 min 19 s, beside the sign-off runs.

Release run
-----------

Run release-2.1 is ``make signoff SIGNOFF_ARGS=--release`` followed by
``make release-defs-check`` on a clean checkout of 2d58e3e, with an empty
build folder and HOME, in 2,698 s:

::

   SIGNOFF PASS nvme_tx_digest_header_length: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks passed
   floorplan check: PASS
   SIGNOFF PASS nvme_tx_digest_two_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks passed
   floorplan check: PASS
   build/header_length/flow/final.def: OK
   build/header_length/recovery/final.def: OK
   build/two_lane/flow/final.def: OK
   build/two_lane/recovery/final.def: OK

Goals passed 11 of 11 (release 1.5) and 12 of 12 (release 2.1), and the
recorded figures 21 of 21 and 22 of 22. Every figure of the run equals the
working build's record runs, from which the documents take theirs.

CI (``.ci/run``) on a clean checkout of 62f9741, whose code is that of the
release run's commit with the hand-off self-test's gate name, passed its
twelve steps in 417 s with an empty HOME.
