NVMe/TCP transmit digest engine: interface
==========================================

The engine sits between the transmit DMA engine and the TCP checksum block of
one 400 Gb/s port. It reads the byte stream of every queue, finds each NVMe/TCP
PDU, and writes the header digest (HDGST) and data digest (DDGST) into the
fields that the host driver left reserved. Everything else passes through
unchanged. This document gives what is seen at the ports, exactly enough to
verify the block from it. Times are in cycles of ``clk`` unless stated.

Ports
-----

All ports of an interface share its prefix. Inputs are sampled and outputs
change on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - beat data, byte *i* on bits 8i+7..8i, byte 0 first in the stream
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - valid bytes, bit *i* for byte *i*
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a segment
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat taken when ``tvalid`` and ``tready`` are both high; a register output
   * - ``s_axis_queue``
     - in
     - 10
     - ``clk``
     - connection queue, 0 to 1023
   * - ``s_axis_seq``
     - in
     - 32
     - ``clk``
     - TCP sequence number of the segment's first byte
   * - ``s_axis_replay``
     - in
     - 1
     - ``clk``
     - replay segment: processed, never sent
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - beat data with digests written
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - as taken
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - as taken
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat presented
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - downstream takes the beat
   * - ``m_axis_queue``
     - out
     - 10
     - ``clk``
     - the segment's queue
   * - ``m_axis_seq``
     - out
     - 32
     - ``clk``
     - the segment's sequence number
   * - ``m_axis_error``
     - out
     - 1
     - ``clk``
     - the beat's segment was not processed, or the beat holds an invalid header (see `Errors`_)
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a word arrives from the previous node
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a word leaves for the next node; a register output
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - the word; a register output
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this node's address, strapped
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; low in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs, 15 on ``clk`` and bit 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs; low in the RTL, connected when the chains are stitched

Stream format
-------------

A *segment* is a run of beats of one queue, ended by ``s_axis_tlast``. The
sideband (``queue``, ``seq``, ``replay``) is taken from a segment's first beat
and must be held on its other beats; the values on later beats are not read.
Segments of different queues can follow each other in any order, but the beats
of one segment are never interleaved with another segment's.

Every beat but a segment's last has all 64 bytes valid. The last beat has
``tkeep`` contiguous from bit 0, with 1 to 64 bytes. A segment of one beat
with ``tkeep`` all zero is allowed only as a replay segment (see `Queue
context`_ and `Resets`_).
Any other ``tkeep`` pattern leaves the digests of that queue undefined until
the queue is loaded again; other queues are not affected.

Every taken beat that is not a replay beat leaves on ``m_axis`` once, in the
order taken (beats still inside the block when ``rst_n`` is asserted are lost), with the same ``tkeep``, ``tlast``, ``queue`` and ``seq`` (the
segment's values on every beat). Its data is the taken data with the digest
bytes written where this document says. Replay beats never leave.

PDU format
----------

Each queue carries a byte stream of NVMe/TCP PDUs. The common header occupies
the first eight bytes of a PDU:

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - PDU type
   * - 1
     - flags: bit 0 HDGSTF, bit 1 DDGSTF
   * - 2
     - HLEN, header length
   * - 3
     - PDO, data offset
   * - 4 to 7
     - PLEN, PDU length, little endian

The engine reads no other header byte. Counting from the PDU's first byte, the
header is bytes 0 to HLEN-1. If HDGSTF is set, the HDGST is bytes HLEN to
HLEN+3. If PDO is not zero, the data is bytes PDO to PLEN-4·DDGSTF-1, and if
DDGSTF is set the DDGST is bytes PLEN-4 to PLEN-1. Bytes between the HDGST (or
the header) and PDO are padding. The next PDU starts at byte PLEN.

A header is *valid* when one of these holds:

* the type is 02h (H2CTermReq) or 03h (C2HTermReq), HLEN is 24, PDO is 0,
  both flags are clear and PLEN is from 24 to 152. The bytes after the header
  pass unchanged;
* the type is any other value, HLEN is at least 24, PDO is 0, DDGSTF is clear
  and PLEN equals HLEN + 4·HDGSTF (a PDU without data);
* the type is any other value, HLEN is at least 24, PDO is not 0, and
  HLEN + 4·HDGSTF ≤ PDO < PLEN − 4·DDGSTF (a PDU with at least one data byte).

Digests
-------

Both digests are CRC32C (polynomial 1EDC6F41h, reflected, initial value
FFFFFFFFh, final XOR FFFFFFFFh; the check value of the ASCII string
``123456789`` is E3069283h). The HDGST is the CRC32C of the header bytes and
the DDGST that of the data bytes. A digest is written little endian: the
digest's first byte is bits 7..0 of the CRC.

A digest byte is written wherever it falls: in the same beat as its region's
last byte, in a later beat of the segment, or in the next processed segment of
the queue. Digest bytes are written only into beats that leave without
``m_axis_error``, and into the beat in which a header is found invalid, for the
PDUs before that header. A header with HLEN below 24 gets no HDGST, also in
beats before the one in which it is found invalid. No other byte of the output
differs from the input.
A PDU whose flag is clear has no region and no digest for it, and a queue that
sends no digests passes through unchanged while it is still tracked.

Queue context
-------------

The engine holds a context for each of the 1,024 queues: whether the queue is
*in step*, the expected sequence number, the position in the current PDU, the
common header bytes seen so far and the CRC of the open region. A context is
undefined until it is loaded over the ring (`Ring node`_). A load sets the
queue in step, with the expected sequence number from the load word and the
next byte at the start of a PDU.

For each segment the engine decides, at the segment's first beat and from the
context left by every earlier segment of the queue:

.. list-table::
   :header-rows: 1

   * - segment
     - condition
     - outcome
   * - normal
     - in step and ``seq`` equals the expected number
     - processed; leaves with digests written
   * - normal
     - in step and ``seq`` differs
     - leaves unchanged with ``m_axis_error``; context unchanged; counter 0 (``SEQ_MISMATCH``) +1
   * - normal
     - out of step
     - leaves unchanged with ``m_axis_error``; context unchanged; counter 2 (``OUT_OF_STEP``) +1
   * - replay
     - in step and ``seq`` equals the expected number
     - processed as a continuation of the stream, then dropped
   * - replay
     - otherwise
     - the queue is set in step at a PDU start with ``seq`` as the expected number, processed, then dropped

A processed segment advances the expected sequence number by its valid bytes
and carries the PDU position, the cut header bytes and the open CRC to the next
segment. A replay segment of one beat with ``tkeep`` all zero only applies the
rule above, so a retransmission that begins exactly at a PDU boundary is
preceded by one such beat at its sequence number.

Replay
------

To retransmit from the middle of a PDU, the driver sends the PDU's earlier
bytes again, from the PDU's first byte, as one or more replay segments, and
then the retransmitted segment as a normal segment. The first replay segment
has a sequence number that the queue does not expect, so it restarts the
framing at a PDU start. Each further replay segment, and the retransmitted
segment, continue from it. A replay segment that the queue does expect is not a
restart: its bytes continue the current PDU.

After a retransmission the context stands at the end of the retransmitted
segment, not at the head of the stream. Before new data is sent, the driver
brings the queue back to the head by replaying the bytes in between (replay
segments that the queue expects continue the stream), or by replaying the
open PDU from its first byte.

Errors
------

A processed segment puts its queue *out of step* when it finds an invalid
header. The beat that holds the header's last common-header byte and every
later beat of that segment leave with ``m_axis_error``; digests of PDUs that
end before the invalid header are still written. Counter 1 (``BAD_HEADER``) is
incremented once. The queue stays out of step until a replay segment or a
ring load sets it in step.

Costs and latency
-----------------

The pipeline has ten stages and ``FOLD_LANES`` fold lanes (1 in releases
1.0 to 1.4, chosen from the first synthesis, and 2 in the two-lane
derivative). A *digest end* is the last byte of a header
or data region whose digest flag is set, in a processed segment. A region is
*open* at the end of a beat when its first byte is in that beat or earlier and
its last byte is later. A header whose flags byte has not arrived by the end
of the beat counts as open, because its flags are not known yet. A header
with HLEN below 24 ends no region. With HDGSTF set it counts as open until
the beat in which it is found invalid. In a beat that holds an invalid
header, only the regions before that header count.

* A beat costs one cycle.
* A segment of one beat costs one more cycle: at the edge at which its beat
  leaves stage 1, no beat enters stage 1. Without a stall that is the edge
  after the beat entered stage 1.
* A beat with more digest ends than its capacity costs one more cycle for each
  further end. The capacity is ``FOLD_LANES``, plus one when no region is open
  at the end of the beat. The charge is taken when the beat is in stage 4:
  stages 1 to 4 hold for that many cycles and stage 5 receives a bubble in
  each.

With no back-pressure and no charge, a beat taken at clock edge *t* is taken
downstream at edge *t* + 10. So the engine takes one beat per cycle while
segments span two beats or more and no beat holds more ends than its capacity.

Flow control, exactly:

* Stage 1 takes the oldest beat from a two-entry input buffer, or the beat
  being taken at the same edge when the buffer is empty. A beat leaves stage
  1 for stage 2 at every edge at which stages 1 to 4 are not held.
* ``s_axis_tready`` is registered. It is high in a cycle when the input buffer
  will hold at most one beat after the edge that starts that cycle, counting
  the beat taken and the beat moved to stage 1 at that edge. It is low while
  the synchronized main reset is asserted.
* ``m_axis_tready`` is registered at the east edge. When it was low at edge
  *t*, no stage moves at edge *t* + 1. The output holds two beats: the beat in
  stage 10 and the one that moves while the stall takes effect. A replay beat
  takes no entry.
  ``m_axis_tvalid`` is high when either is present, and the older is shown.
* An end charge found while the pipeline is stalled is taken once the stall
  ends. A stall never changes the data, only the cycles.

Ring node
---------

The chip's register ring passes 64-bit words from node to node on
``ring_clk``. A word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63..58
     - node address
   * - 57..56
     - kind: 0 context load, 1 counter read, 2 response, 3 error response
   * - 55..46
     - queue (load) or counter index (read, bits 47..46)
   * - 45..32
     - zero
   * - 31..0
     - expected sequence number (load), counter value (response), zero otherwise

A node forwards every word that is not a request for it to ``ring_out`` one
``ring_clk`` cycle later, unchanged. A request for it (kind 0 or 1 with its
address) is consumed, and the node sends the answer with its own address, the
request's kind field replaced by 2 or 3, and the other fields as in the
request, except bits 31..0 of a counter read's answer, which hold the counter.
An error answer carries bits 55..0 of the request unchanged.
An answer leaves in the first cycle in which no word arrives to be forwarded.
With a word to forward in every cycle an answer can wait without bound, and
an answer still waiting when ``ring_rst_n`` is asserted is lost. Its request
is then counted in ``RING_DROPPED``, unless it was a load that has been
written (section *Resets*).

A node holds one request at a time. A request that arrives while another is
held is answered at once with an error response. A request that arrives in
the cycle in which the held request's answer leaves is either held and served
or refused with an error answer in a later free cycle, and the outcome is
free. A context load is answered after the context is written; a counter
read after the counter is sampled.

Counters are 32 bits, in the ``clk`` domain, saturate at FFFFFFFFh and are
cleared only by ``rst_n``. A read returns the value at the ``clk`` edge at which
the request is sampled; an increment at that edge is counted in later reads.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - counts
   * - 0
     - ``SEQ_MISMATCH``
     - normal segments of an in-step queue with an unexpected sequence number
   * - 1
     - ``BAD_HEADER``
     - invalid headers found
   * - 2
     - ``OUT_OF_STEP``
     - normal segments of an out-of-step queue
   * - 3
     - ``RING_DROPPED``
     - ring requests that ``ring_rst_n`` dropped, held or with their answer
       waiting for the output slot, but for loads that had been written

A context load waits for the traffic in flight. Once the load is seen in the
``clk`` domain, stage 1 takes no beat that starts a new segment, the segment in
progress is taken to its end, and the load is written when stages 1 to 9 and
the write buffers are empty. The rest of a segment cut by ``rst_n`` does not
count as a segment in progress, so a load issued after a reset is written
while the input is idle. Stage 1 takes beats again in the next cycle. The
input buffer still takes beats until it is full. Segments taken after the load
use the loaded context.

Resets
------

``rst_n`` resets the ``clk`` domain: the pipeline, the input and output
buffers, the counters and the main side of the ring crossing. The context
memories are not cleared. The reset passes through a two-flop synchronizer,
so it acts at the third ``clk`` edge after ``rst_n`` falls and ends at the
third edge after it rises. From then on while it is asserted
``s_axis_tready`` and ``m_axis_tvalid`` are low, and the ring node answers
every request for it with an error response. Outputs are undefined before
the reset first acts. After it ends, beats up to and including the first beat
with ``tlast`` are taken as the rest of a segment that was cut by the reset:
they leave unchanged with ``m_axis_error`` (or are dropped if the first of them
has ``replay`` set), change no context and count nowhere. The driver replays
the queue. A beat offered in the first cycle after the synchronized reset ends
is either taken under this rule or refused by ``s_axis_tready``. Note that the
first segment after every ``rst_n`` therefore leaves with ``m_axis_error``,
even when no segment was cut. After a reset the driver finishes a segment
that it was offering, up to its last beat, and then sends a replay segment of
one beat with ``tkeep`` all zero, with the queue and sequence number of the
first replay that it sends after the reset. If that beat ends the cut
segment, it is dropped and changes nothing. Otherwise it restarts that queue
at that number, as that replay would.

``rst_n`` must stay asserted for at least four cycles of the slower of the two
clocks, so that both sides see it. ``ring_rst_n`` alone must stay asserted for
at least two ``ring_clk`` cycles: its synchronizer may resolve late at the
first edge, and a pulse of one cycle can then be missed, so that the node is
not reset at all. The two resets either overlap or are at least four
cycles of the slower clock apart, from the release of one to the assertion of
the other. When they overlap, as at power-up, both must stay asserted until
they have been asserted together for at least twenty cycles of the slower
clock. Inside the block each reset is seen through a synchronizer, so resets
closer than four cycles would overlap there. Such a shared reset is the only
event that clears the echoes of the two reset handshakes, and the twenty
cycles let each side see the other's reset and the cleared echo before either
side leaves its reset. It is also what defines the crossing at power-up. A
reset of one side alone never clears an echo, so an echo always answers the
latest reset handshake of the other side.

``ring_rst_n`` resets the ring node's ``ring_clk`` side. It passes through a
two-flop synchronizer, so it acts at the third ``ring_clk`` edge after it
falls. From then on while it is asserted ``ring_out_valid`` is low and
arriving words are dropped with the ring's reset: they are not taken, and
get no answer and no count. A request that arrives before the reset acts is
taken, and then dropped as below. The ``clk`` domain keeps running. A request held by the node when either reset is asserted is
dropped, never executed and never executed twice. One dropped by ``rst_n`` is
answered with an error response. One dropped by ``ring_rst_n`` gets no answer
and is counted once in ``RING_DROPPED``, and so is a request whose answer
``ring_rst_n`` finds waiting for the output slot. The ``clk`` domain sees
``ring_rst_n`` through a synchronizer, so a load that it has already written
when the reset arrives (one that arrived up to three ``ring_clk`` cycles
before ``ring_rst_n`` fell) takes effect, gets no answer and is not counted.
A counter read in the same position has no effect to show, so it is counted.
This holds at any time, also while the ``clk`` side runs the handshake of its
own reset (from ``rst_n`` until the two sides agree that it has ended): the
``clk`` side leaves the dropped load's phase open while ``main_down`` is up,
and the ring side counts the load when it answers that handshake if the
phase is still open then. Otherwise the ``clk`` side counts it as it answers
the ring reset. The load is written
completely or not at all. An error answer to a context load
does not prove that the load was not written, because the write can land just
before ``rst_n``: the ring master repeats a load that got an error answer or
no answer. Each domain sees the other's
reset through a synchronizer and holds its side of the crossing idle while
either is asserted. At the specified clocks the two sides agree that both
resets have ended four to seven ``ring_clk`` cycles after the port of the
later reset rises, depending on when the synchronizers resolve. A ``ring_rst_n`` that comes
within about three ``ring_clk`` cycles after the sides agreed on an earlier
one is passed to the ``clk`` side only once that agreement is seen to end,
which adds up to three cycles. In the same way an ``rst_n`` that comes while
the ``clk`` side still sees the ring side's answer to an earlier main reset is
passed to the ring side once that answer is seen to end, which delays its
error answers by up to four ``ring_clk`` cycles at the specified clocks.

The ring side reports each drop to the ``clk`` side in a handshake of its
own, one drop at a time, and ``RING_DROPPED`` takes the count one ``clk``
cycle after the ``clk`` side sees the report. While ``rst_n`` is asserted
the ``clk`` side leaves reports unanswered and counts them once it ends, so a
drop that falls in a main reset is counted after the counters' own reset. At
the specified clocks a drop is counted within five ``ring_clk`` cycles after
``ring_rst_n`` falls, six when its synchronizers resolve late, or after
``rst_n`` ends when that is later. A ring reset drops at most one request,
because a held request and an answer waiting for the slot never meet, and a
later drop is reported once the earlier report is done. The node answers a
new request at once with an error response while two drops wait to be
reported. It does the same while
it waits to learn whether the ``clk`` side wrote a load that ``ring_rst_n``
dropped with its phase open, which takes until the sides agree on the ring
reset. A reset of both sides, with the two resets asserted together, clears
the counters and restarts the crossing as at power-up: a drop that has not
been counted by then is not counted.

A request held when ``rst_n`` falls gets its error answer at the fourth rising
edge of ``ring_clk`` after the third rising edge of ``clk`` that follows the
fall, or at the first later ``ring_clk`` edge at which no word arrives to be
forwarded, unless the ``rst_n`` is delayed as described above. Two of those edges are the synchronizer's, one confirms the level
and one sends the answer. Each of the two synchronizers on that path (the
reset's on ``clk`` and the ring side's view of the main reset on
``ring_clk``) adds one edge of its own clock when it resolves late.

The crossing does not rely on the ratio of the two clocks. ``clk`` may run
faster or slower than ``ring_clk`` (slower during bring-up or test, for
example), and either reset may come at any time. The windows above, given in
``ring_clk`` cycles, hold at the specified clocks. At any ratio these rules
hold:

* A context load that is written takes the queue and sequence number of one
  request for this node, and is written at most once. The request word is
  held from the moment its request is handed to the ``clk`` side until the
  ``clk`` side acknowledges it.
* A load answered with a response was written. A request refused because
  another is held is never executed.
* A request dropped by ``ring_rst_n`` is never executed and is counted once in
  ``RING_DROPPED``, and so is one whose answer it finds waiting for the
  output slot. A load that the ``clk`` side wrote before it saw the ring
  reset takes effect, gets no answer and is not counted. So every request
  that the node takes gets exactly one of an answer, a count, or (for a load)
  a write without an answer, whichever side's reset comes when. Only a reset
  of both sides, which clears the counters, can leave a drop uncounted.
* No request gets two answers, and no answer names a request that was not
  sent.
* Once both resets have ended and the sides agree, every request is served.

.. list-table::
   :header-rows: 1

   * - request arrives, in ``ring_clk`` cycles after the reset port rises
     - outcome
   * - 1 to 3 after ``rst_n``
     - error answer
   * - 1 to 3 after ``ring_rst_n``
     - not taken while the node's own synchronized reset is still asserted
       (the third cycle only when its synchronizer resolves late): the word
       is dropped with the ring's reset, without an answer or a count.
       After a short ``ring_rst_n`` the synchronized reset may act only
       after this cycle, and a request taken before it is then dropped and
       counted as above. Otherwise as below
   * - 4 to 7 after the later reset
     - either an error answer, or held and served once the sides agree; the
       outcome is free, but the request is never executed without an answer
       and never twice
   * - 8 or more after the later reset
     - served

Test
----

In functional mode ``scan_en`` and ``scan_mode`` are low. ``scan_mode`` high
makes each synchronized reset follow its reset port directly. Every register
is on a scan chain; the chains are stitched after placement.
