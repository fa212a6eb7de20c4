NVMe/TCP transmit digest engine: design review
==============================================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row below
is a fault shown with a failing case. The plan and the interface
specification were changed as the row says, and the last column names the
testbench run, model or flow run that covers it. Rows R1 to R11 come from the
first review, and rows S1 to S4 from a second reading of the revised plan.
The testbench runs are those of the test plan, and the last column names
the run by its ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A read command capsule (HLEN 72, PDO 0, PLEN 76, HDGST) was rejected
       because PDO 0 lies inside the header, so every connection went out of
       step at its first read. A header with HLEN 24, PLEN 24 and HDGSTF set
       passed, and its HDGST overwrote the next PDU's common header.
     - Header validity depends on whether the PDU has data, as in the
       interface specification, section *PDU format*. A digest is never
       written outside its own PDU.
     - ``pdu_types``. The ``random`` run's generator gives PDO 0 to PDUs
       without data.
   * - R2
     - high
     - An H2CData PDU cut into 1,460-byte segments. The last beat of each
       segment holds 52 bytes, a fixed beat multiply treats the 12 empty
       bytes as zeros, and almost every DDGST of bulk data is wrong.
     - The residue carries a misalignment count, the fold output is shifted
       off the loop, and the residue is aligned before write-back and at
       each digest end. Only a segment's last beat may be partial.
     - ``cut_lengths``.
   * - R3
     - high
     - Queue 1 sends a segment, 1 to 8 beats of another queue follow, then
       queue 1 continues. Its residue is not yet known at stage 3, the stage 7
       mux forwards only the previous beat, and a write draining from the
       buffer after the read is seen by nobody. The digest is wrong or the
       queue goes out of step. A back-pressure cycle drains the buffer the
       same way.
     - Each state is forwarded where it is used (framing in stage 4, residue
       in stage 7, cut digest bytes in the writer) from every later stage,
       the write buffer and the last committed write. A write to the address
       in a bank's read register also loads that register. A region whose
       digest is cut stays open.
     - ``gap_sweep``, and the stall offsets in ``backpressure``. Murphi
       pipeline model at the same distances (``make model``).
   * - R4
     - high
     - A ring load issued one cycle after the last write-back of its queue
       entered the write buffer. The load wrote the bank, then the buffer
       drained the old context over it.
     - A load waits for empty write buffers, and since S3 also for an empty
       pipeline.
     - ``ring``. Both Murphi models include the load.
   * - R5
     - high
     - The stage 4 locator loop chained three 64-entry lookups, about 1.2 ns
       at SS with flop, mux, uncertainty and OCV, and still about 1.0 ns in
       SLVT.
     - The chaining depends only on the beat's bytes, so the table is
       composed in stages 2 and 3 and the loop makes one lookup.
     - ``pdu_types``. Placed and routed timing at SS through ``u_locator``
       (``runs/``).
   * - R6
     - high
     - With two lanes, a beat with three digest ends is found in stage 4
       after three more beats were taken. Holding only the input left one end
       without a lane, and stalling everything gave beats 11 cycles of
       latency without back-pressure.
     - The single-beat charge is taken at the input. The end charge holds
       stages 1 to 4 and sends a bubble into stage 5, behind a two-entry
       input buffer. The beat fold takes an ending region when none is open.
       The delay behind a charge is specified, and the model takes every
       charge as the RTL does.
     - ``small_pdus``, and ``workload`` for the figures.
   * - R7
     - high
     - After an odd number of ring requests, ``ring_rst_n`` alone returned
       the request toggle to 0, and the main domain executed a cleared word,
       writing zeros into a live queue. After ``rst_n`` alone the last
       request ran again.
     - The request word is captured in ``clk``-domain registers when seen.
       Each domain takes the other's reset through a synchronizer and holds
       its side idle while either is asserted. A request caught by a reset is
       dropped and counted.
     - ``ring_reset``, ``ring_race`` and ``main_reset``.
   * - R8
     - medium
     - With the macros counted in the 56%, the core came to 141 x 177 um with
       the macros at a third of it, against the macro share and the die cost
       that the requirements state.
     - Utilization counts standard cells and taps over the core left after
       macros and halos, which gives about 130 x 162 um at 7,000 um² of
       cells. A script of the project reports it.
     - Floorplan check in CI (``make check-floorplan``), which prints this
       utilization and the macro share.
   * - R9
     - medium
     - The size model left out about 4,000 flops (read registers, write
       buffers, input and output buffers, context carried to write-back) and
       the end alignment of each lane. About 800 macro input pins need hold
       fixes at FF.
     - The plan counts them. ``FOLD_LANES`` is chosen from the full count of
       the first synthesis, one lane if need be. The macros are clocked early
       against their input registers, whose paths have time to spare, and
       hold buffers are budgeted in the channels.
     - Cell counts by module in the plan, section *Size*, and the routed runs
       in ``runs/``.
   * - R10
     - medium
     - A retransmission that starts exactly at a PDU boundary has no earlier
       bytes to replay, so it mismatched.
     - A replay segment of one beat with ``tkeep`` all zero sets the queue at
       a PDU start at its sequence number.
     - ``pdu_types``.
   * - R11
     - medium
     - ``s_axis_tready`` derived from the raw ``rst_n`` rose while the
       synchronized reset was still asserted, and a beat offered in the first
       cycle after reset was lost.
     - ``s_axis_tready`` is a register output that follows the synchronized
       reset.
     - ``ring_reset`` and ``main_reset``.
   * - S1
     - high
     - A 32 KB data PDU at sequence 10000 goes out in 8 KB segments, and the
       one at 26384 is lost. The driver replays 10000 and 18192 as two replay
       segments. If every replay segment restarts the framing, 18192 is
       parsed as a common header, so the retransmission leaves with an error,
       or digests are written into user data.
     - A replay segment that the in-step queue expects continues the current
       PDU. Only an unexpected one restarts at a PDU start (interface
       specification, sections *Queue context* and *Replay*).
     - ``replay_errors``.
   * - S2
     - high
     - Queue 5 expects 1000. A four-beat segment at 1000 is cut by ``rst_n``
       after two beats. The DMA engine holds beat 3, which is taken after the
       reset as a first beat and matches 1000. Bytes 128 to 255 are parsed as
       bytes 0 to 127, digests land in payload and a wrong context is stored,
       without ``m_axis_error``.
     - After ``rst_n`` ends, the beats up to and including the first ``tlast``
       are the remainder of a cut segment. They leave unchanged with
       ``m_axis_error`` (dropped if replay), change no context and count
       nowhere, and the driver replays the queue (section *Resets*).
     - ``main_reset``.
   * - S3
     - high
     - 200 queues share bank 0 under continuous traffic. A load for queue 200
       waits for a moment with no write-back due to bank 0, which never
       comes, so connection set-up hangs. Read as "due in this cycle", a load
       goes ahead while a segment of its queue pauses at the input, and that
       segment's last beat overwrites the loaded context.
     - A pending load stops stage 1 after the current segment's last beat.
       Stages 1 to 9 and the write buffers drain, the load is written, and
       stage 1 resumes in the next cycle (section *Ring node*).
     - ``ring``, with a load under traffic on its bank and one while a segment
       of its queue pauses. Murphi pipeline model, deadlock and data checks.
   * - S4
     - medium
     - An H2CTermReq (HLEN 24, PDO 0, no digests) carrying a 72-byte
       offending header has PLEN 96. The rule for PDUs without data wants
       PLEN 24, so the queue goes out of step and the segment leaves with an
       error, though it has no digest to fill.
     - Termination requests have a rule of their own: HLEN 24, PDO 0, both
       flags clear and PLEN from 24 to 152, with the data passed unchanged
       (section *PDU format*).
     - ``pdu_types`` and ``replay_errors``.

Static IR drop was not worked in either review, because the grid needs the
technology LEF. The first full sign-off run covers it.

Release 1.1: the ring link change
---------------------------------

The change to the ring node's crossing in release 1.1 was reviewed in the
same way by a reviewer who had no part in it, given the interface
specification's sections *Ring node* and *Resets*, the RTL of the ring node
and the change. The cases were worked by hand and then simulated with both
versions of the RTL, with synchronizers that may resolve one edge late,
random power-up values in every flop and clock ratios from 1:10 to 10:1.
Rows E1 and E2 are also the Murphi link model's counterexamples L1 and L2
(``model/murphi``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - With ``clk`` about as fast as ``ring_clk`` or slower, a short
       ``ring_rst_n`` right after a finished ring reset handshake lets
       ``ring_down`` fall on the echo of that earlier handshake. The ``clk``
       side may miss the pulse or catch it late. A load taken after it was
       then answered with a response but not written (release RTL, 198 of 400
       random runs near 1:1 and slower ``clk``).
     - Release 1.1: ``ring_down`` rises only while the echo is seen low (a
       ring reset that finds the old echo waits in ``down_due``), and the
       request word is written only while the phase is idle. The review found
       no failing case on the ring side of the changed RTL.
     - ``ring_ratio`` (fails on release 1.0 at ``clk`` 5 and 10 ns, passes on
       release 1.1), ``make eco-bench-on-release``, link model
       ``ring-link-release``.
   * - E2
     - high
     - The ``clk`` side has the same hole. ``main_down`` is released on a
       ``main_echo`` left over from the previous ``rst_n`` handshake, when
       ``rst_n`` is asserted twice close together with the clocks near 1:1
       and a synchronizer resolving late. A load is then written after its
       error answer, a request can run twice, and a later load can be
       answered without being written (3 to 5 of 40 runs near 1:1, none at
       5:1 or with no late synchronizer). Release 1.0 has it too.
     - None in release 1.1. Release 1.2: ``main_down`` rises only while
       ``main_echo`` is seen low (``main_due`` waits otherwise), and neither
       echo is cleared by its own side's reset, only by a reset of both.
     - Link model ``ring-link``, ``ring-link-exact`` and ``ring-link-full``
       (pass), ``ring-link-release-1.1`` (fails). The ring node unit
       testbench's directed ``stale_echo`` runs, with the three crossings of
       trace L2 resolving late, reach it and fail on release 1.1, pass on
       releases 1.2 and 1.4 (``make eco-stale-echo-on-releases``).
   * - E3
     - low
     - An error answer waiting behind forwarded words is lost when
       ``ring_rst_n`` comes, with no answer and no count, beyond the three
       cycles that the specification gave for a request taking effect
       without an answer. Release 1.0 has it too.
     - The interface specification, section *Ring node*, now says that an
       answer can wait without bound and is lost with a ring reset. Release
       1.4 counts that request in ``RING_DROPPED`` unless it is a load that
       was written.
     - Review only in release 1.1; ``ring_drop_slot`` and the unit
       testbench's ``slot_drops`` from release 1.4.
   * - E4
     - low
     - A ``ring_rst_n`` synchronizer that resolves late drops a request in
       the third cycle after ``ring_rst_n`` rises, where the specification
       said the first two. Two synchronizers lie on the path of the error answer
       after ``rst_n``, so two late ones add an edge of each clock.
     - Both corrected in the interface specification, section *Resets*.
     - ``ring_reset_answer`` checks the answer's edge with synchronizers
       that resolve at their first edge.

At the product's clocks the review found no case that the change makes
worse. Requests refused because the phase was not idle rose from 241 to 258
in about 44,000 taken requests, and a ring reset that finds the last echo
still seen freezes the node up to about three cycles longer.

Release 1.2: the clk side and the shared reset
----------------------------------------------

Release 1.2's change to both sides of the crossing (``eco/ring_node.patch``)
was reviewed by a reviewer who had no part in it, given the interface
specification's sections *Ring node* and *Resets* as release 1.2 first
wrote them, the RTL of the ring node and the change. The cases were worked
by hand and then simulated (about 830 randomized runs of about 250 requests
each at 1:1, about 5:1, 1:5 and 2:1, with synchronizers on time or up to 30%
late, and power-up with both resets held sixteen cycles of the slower clock
at five ratios with late synchronizers).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E5
     - medium
     - ``rst_n`` comes while the ``clk`` side still sees the ring side's
       answer to an earlier main reset, so ``main_due`` holds ``main_down``
       back after ``rst`` has ended. The ring side, seeing no main reset,
       takes a load and opens its phase, and a ``ring_rst_n`` then drops it.
       The load gets no answer, no write and no count, because
       ``RING_DROPPED`` holds its increments during the main handshake (about
       8 of 430 random runs, at 1:1 and 1:5).
     - The specification now says that a request dropped by ``ring_rst_n``
       while the ``clk`` side runs its own reset handshake is not counted and
       gets no answer if it was not executed, as the link model already
       allowed. Counting such drops needs a change of the counter's logic
       that the ECO did not take (its new cone missed timing by 639 ps), so
       it stayed open in releases 1.2 and 1.3. Release 1.4 counts it: the
       ``clk`` side leaves the dropped load's phase open during its own
       handshake, and the ring side counts the load when it echoes that
       handshake. The counter's increment is registered, and its paths have
       +267.2 ps at SS after synthesis.
     - Link model: ``ring-link-release-1.2-strict`` fails (trace L5),
       ``ring-link`` and ``ring-link-full`` pass. Bench ``ring_drop_handshake``
       at ``clk`` 5.0 ns reaches the case and fails on release 1.3, passes on
       release 1.4; the ring node unit testbench's ``handshake_drops``.
   * - E6
     - low
     - With the clocks at about 1:5 or 5:1, a ``ring_rst_n`` that falls just
       after ``rst_n`` rises still overlaps ``rst`` inside the block, whose
       synchronizer lets go two to three ``clk`` cycles later. Only the ring
       side sees a shared reset and clears ``main_echo`` while ``main_down``
       is up, then raises it again (19 of 20 directed runs at 1:5). No
       request had a wrong outcome, but the specification said that a reset
       of one side alone never clears an echo.
     - The specification now asks that the two resets either overlap for
       twenty cycles of the slower clock or be at least four cycles apart,
       so that they never overlap inside the block for less than that. The
       first version asked for sixteen cycles of overlap. Counting the
       delays of detection and settling inside the block gives up to
       seventeen cycles of the slower clock at the ports, so sixteen was
       short.
     - Ring node unit test and bench hold overlapping resets together for
       twenty cycles; link model overlap rule (``ring-link-no-overlap``
       fails without it).

The review found no other failing case: every write matched one request and
happened at most once, no response came without a write, no request was
executed after an error answer or twice, the request word held from the
toggle to the acknowledge at all ratios, and no register that drives an
output was unknown after power-up with the resets held sixteen cycles.
Not checked: the pipeline's response to a withdrawn load, the exact cycle
windows of the specification, a ring with a word to forward in every cycle,
counter saturation and ``scan_mode``.

Release 1.4: every dropped request counted
------------------------------------------

Release 1.4's change of the ring node (``eco/ring_reset/ring_reset.patch``)
was reviewed by a reviewer who had no part in it, given only the interface
specification's sections *Ring node* and *Resets* as release 1.4 first wrote
them, the ring node's RTL and the change. The cases were worked by hand,
edge by edge, and each one was then reproduced in simulation. A randomized
regression of about 640 runs covered clock ratios from 0.25:5 to 100:5 ns,
synchronizers (the reset synchronizers included) late in up to 80% of their
changes, resets by the specification's rules with back-to-back ``rst_n``,
shared resets and full rings, and power-up in four states and from random
values. Its scoreboard found no wrong count, answer or write.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - ``ring_rst_n`` alone drops a held counter read, with the ring reset's
       synchronizer, ``u_sync_ring_echo`` and ``u_sync_dropped_echo``
       resolving late. The drop's report is still in its handshake when the
       ring side leaves its reset, and a load at ``ring_clk`` edge 8 or 9
       after ``ring_rst_n`` rises gets an error answer, where the outcome
       table says it is served (10 of 16 clock phases with those three late). The
       accept condition still refused requests while the ring side was
       frozen with a report in progress, a rule from the one-bit report of
       releases 1.1 and 1.2.
     - The term is removed: ``drops_owed`` queues a second drop, and a
       request is refused only while two drops wait, which bounds
       ``drops_owed`` at two (an assertion of the link model). The
       reviewer's 240 random runs with the change were clean and reached two
       drops owed, never three.
     - Link model ``ring-link`` and ``ring-link-full`` with the change; the
       reviewer's directed case. The ring node unit testbench's directed
       ``drop_report`` runs, at the product's clocks with those three and
       ``u_sync_acknowledge`` (which keeps the read held) resolving late,
       reach it with loads at edges 8 and 9 in all 16 phases of
       ``ring_clk``. They fail before the change and pass after it
       (``make ring-reset-drop-report-before-after``). The benches check
       the table's windows with synchronizers that resolve at their first
       edge, which do not reach it.
   * - F2
     - medium
     - After a ``ring_rst_n`` of about one cycle the synchronized reset acts
       only after the port has risen, so a load at edge 1 after the port's
       release is taken, then dropped and counted. The table said a request
       in cycles 1 to 3 is not taken.
     - The table's row now says that such a request is taken and then
       dropped and counted.
     - Review only; the counting itself is the bench's and unit testbench's
       rule.
   * - F3
     - medium
     - A drop is counted 4.7 ``ring_clk`` cycles after ``ring_rst_n`` falls
       with synchronizers on time, 5.9 with the ring reset's and the report's
       synchronizers late, where the text said within four.
     - The text now says within five cycles, six with late synchronizers.
     - Review only; the benches read ``RING_DROPPED`` after the sides agree.
   * - F4
     - low
     - The text named a second drop of one ring reset, a held request and an
       answer waiting for the slot. The two never meet: a request is taken
       only in a cycle in which the waiting answer leaves, and a closure or
       main echo that fills the slot clears ``held`` at the same edge.
     - The text now says that a ring reset drops at most one request.
     - The reviewer's regression asserted it and never saw both.
   * - F5
     - medium
     - A ``ring_rst_n`` of exactly one ``ring_clk`` cycle can be missed: its
       synchronizer samples it at one edge only, and a late first stage
       keeps the old value there. The node is then not reset, and a held
       read gets its normal response. The specification allowed one cycle.
       Releases 1.0 to 1.3 have it too.
     - The specification now asks for at least two ``ring_clk`` cycles of
       ``ring_rst_n``.
     - Review only. The benches' one-cycle ring resets are seen because
       their synchronizers resolve at the first edge.

The review also worked these and found them sound: the acknowledge toggle
left alone during the ``clk`` side's own handshake (``main_down`` falls only
after the ring side's echo of the same handshake, so nothing deadlocks and
nothing is counted twice), ``request_word`` stable when the ``clk`` side
decides a count, the report handshake across ``rst`` and shared resets, the
registered increment, counter saturation, and power-up. Its wording note on
the tail of the ``clk`` side's handshake, where ``main_down`` is already low
and the ``clk`` side counts the load itself, is taken into the *Resets*
section. Not looked at: ``scan_mode``, metastability beyond one late edge,
static timing of the held request and answer words, and the rest of the
block.

The two-lane derivative
-----------------------

The plan's section *Two-lane derivative* was reviewed before its layout went
past the first placement, by a reviewer who had no part in it, given only
the requirements and that section. The reviewer worked the outline, the pin
and channel counts, the read paths at SS and hold at FF at the new
distances, the congestion of two lanes at 56%, IR drop at the new power and
the cell count against the specification's ceiling, from the kit's LEF,
Liberty and RC figures. Every limit that the reviewer recomputed still
passed, and the faults were in the evidence and the margins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - The lanes' output registers (x 114 to 142 um) and the tightest gcells
       (x 118 to 122 um) lie east of the capped middle third (x 54 to
       108 um). Two lanes and the beat fold need 86 to 100% of the cap's
       area at 55%, so the second lane spills east where no cap acts, and
       the section's only evidence that the outline routes was 52 tracks
       of placement overflow.
     - The section now gives the routed result on the frozen outline: the
       global route's overflow, the router's violations and the sign-off
       DRC. The cap stays where it is, because the first routed pass
       routed clean with it.
     - Run two-lane-pass1: global route left 167 tracks of overflow,
       which the router cleared with 0 violations, and sign-off's DRC
       passed (run record two-lane-first-pass).
   * - T2
     - medium
     - Bank 0's residue macro is clocked 39 ps late and its inputs miss
       hold by 8 ps at FF. A delay cell for that costs about 31 ps of its
       40 ps of input setup at SS, and at the 45 ps that the settings now
       allow about 46 ps, which leaves no setup. The section said 40 ps was
       too little to clock the macro early, without saying by how much.
     - The late leaf came from the tree, not from the macro. The tree
       builder laid one branch 73 um along the north edge for the west
       macros' clock pins, and bank 0's residue leaf sat at its far end,
       35 ps behind its sibling leaves. The clock tree stage now moves the
       leaf buffer of a macro later than the window to the nearest ungated
       net of the tree that brings the macro inside it, through up to two
       new buffers beside the leaf where that net alone would be too early
       for the macro's input setup. The derivative keeps release 1.x's
       window of 20 ps.
     - Run two-lane-closure: the residue macro is clocked -21.5 ps from the
       registers' mean (bank 3's low framing macro, +20.9 ps on the first
       tree, -29.5 ps), its input hold cells fell from 126 to 23, and to 0
       after the power recovery, with 44.2 ps of input setup at SS on the
       closed block (``make two-lane-macro-paths``); hold at FF passed in
       sign-off.
   * - T3
     - low
     - With a macro 45 ps late and repeated wire of up to 175 ps over
       227 um, the framing read path keeps about 416 ps, not over 500 ps,
       and the read figures rest on the macro's typical-only Liberty
       without saying so.
     - The section gives 57 to 175 ps for the wire, over 400 ps of slack,
       and marks the read figures as estimates.
     - Run two-lane-pass1 (``make two-lane-macro-paths``): read paths keep
       493 to 658 ps at SS, estimates on the typical-only Liberty.
   * - T4
     - low
     - The section said a run of 28-byte responses moves at half the beat
       rate with one lane. Packed 28-byte responses put three ends into two
       beats of every seven, and at most one of the two leaves a region
       open, so the cost rule gives 7 beats in 7 or 8 cycles (100% or
       87.5%) with two lanes, and the section's figure did not say what the
       testbench measures.
     - The section now says what ``charged_rate_pct`` measures (beats that
       end two digests and leave a data region open, 50 with one lane and
       100 with two) and gives the 100% or 87.5% of packed 28-byte
       responses.
     - Testbench run ``small_pdus`` on the derivative's RTL prints
       ``FIGURE charged_rate_pct 100`` beside the model's 100.
   * - T5
     - low
     - The power estimate counted each macro's own 2.8 mW beside the 3 mW
       that the requirements give for IR, the die growth was 7.1%, not 6%,
       and the drop was argued from the strap count, though at the same
       pitch the drop follows the local current density, which rises about
       26% in the lanes' third, to about 0.65%.
     - The section says that sign-off counts the macros above the
       requirements' rule, gives 7.1%, and argues from the local current
       density.
     - Sign-off's IR check in run two-lane-pass1 (figures in the run
       record two-lane-first-pass).
   * - T6
     - low
     - The section gave a 20.65 um channel without the halos inside it,
       and its halo area could not be rebuilt from the row width.
     - The section gives the channel between macro edges (20.65 um) and
       between the 1 um halos (18.65 um), and the halo area as the
       floorplan script counts it.
     - The floorplan check of run two-lane-pass1: halos of at least 1 um
       on all sides, no cell inside a halo.

The review also worked these and found them sound: the core and die from the
sizing area, the macro share, the stream pins (311 a layer at a 0.376 um
pitch, against one M4 track in 7.8), the channel escape, the north and south
pins over the macro rows, the port budgets, the residue loop at about
350 ps, the read side's hold at FF, the scan chain count, the SLVT share, the
latency, and the reset bypass's function with ``scan_mode`` low and high. It
estimated 95,100 to 96,500 placed cells, a reserve of 3,500 to 4,900 under the
ceiling. Not looked at: where the framing read registers sit relative to the
locator, the routing demand inside the middle third, and the clock skew at
each corner.
