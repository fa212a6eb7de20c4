NVMe/TCP transmit digest engine: pipeline
=========================================

The engine is a ten-stage pipeline that moves one 64-byte beat per cycle.
Stages 1 to 4 take the beat, read its queue's context and find the PDUs and
CRC regions in it. Stages 5 to 8 fold the bytes of each region, carry the open
CRC of the queue from beat to beat and finish every digest that ends. Stage 9
writes the digests into the beat and writes the context back, and stage 10
hands the beat to ``m_axis``. Two loops close in one cycle for consecutive
beats of one queue: the framing loop in stage 4, which finds where the next
PDU starts, and the residue loop in stage 7, which carries the open CRC.

This chapter describes the RTL under ``rtl/``. What is seen at the ports is
defined by the interface specification; where this chapter gives a rule of
timing at the ports, it follows the specification's section "Costs and
latency", and the points that section leaves open are listed at the end.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - registers
     - work
   * - 1
     - ``input_stage``
     - two-entry skid, stage 1 beat
     - takes the oldest beat; single-beat rule, ring load pause, cut segment
       after reset; the context address goes to the macros
   * - 2
     - ``pdu_locator``, ``header_table``
     - beat and its count of valid bytes
     - macro read, sequence number after the beat, header at every position
   * - 3
     - ``pdu_locator``, ``header_table``, ``context_store``
     - beat, headers read at every position, one read register per bank
     - chains of the start table; choice of the context; sequence compare
   * - 4
     - ``pdu_locator``, ``segment_tracker``
     - beat, start table, context, loop register
     - segment decision, framing loop, region list, charge, passes
   * - 5
     - ``beat_fold``, ``fold_lane``
     - pass: beat data and one region per fold unit
     - byte masks and half folds; spill and carry unit
   * - 6
     - ``beat_fold``, ``fold_lane``
     - half folds
     - join, initial value, first half of each alignment
   * - 7
     - ``residue_loop``
     - fold values
     - residue loop, second half of the lane alignments
   * - 8
     - ``residue_loop``
     - loop sum and lane values
     - alignment of the beat fold's region, digests, residue to keep
   * - 9
     - ``digest_writer``
     - beat, digests of the pass
     - digest bytes written, context written back
   * - 10
     - ``output_stage``
     - shown and spare entries
     - ``m_axis``

Stages 5 to 10 move at every edge at which the output is not stalled.
Stages 1 to 4 move together at every edge at which they are not held, and
``stall`` or a charge in stage 4 holds them. The stage registers are clocked
through one ``clock_gate`` per stage group, enabled by that group's advance.
Registers that must change while their stage is held (the read registers, the
write buffers and the carried context residue) run on the free clock with an
enable.

Flow at the input
-----------------

A beat taken at an edge enters stage 1 at that edge when the skid is empty,
and otherwise waits in the skid. ``s_axis_tready`` is a register, high in the
cycle after an edge when the skid holds at most one beat after that edge.
Stage 1 loads the oldest beat at every edge at which stages 1 to 4 are not
held, unless one of these blocks it:

* the beat leaving stage 1 at this edge is a segment of one beat;
* a ring load is pending and the next beat starts a segment;
* the ring load is written at this edge.

The single-beat rule acts at the edge the beat leaves stage 1, not at the
edge after it entered. The two are the same unless a hold falls in between.
We chose the first because it keeps two reads of one bank off consecutive
edges, which the write buffer needs (see `Write buffer`_).

The sideband of a segment is taken from its first beat. After every reset the
beats up to the first ``tlast`` are marked as a cut segment: they read and
write no context, carry no framing and leave with ``m_axis_error`` (or are
dropped when the first of them has ``replay``). A cut segment is not a segment
in progress for a ring load, so a load issued after a reset is written while
the driver holds the rest of the cut segment back.

The next beat of a segment starts from the sequence number after the beat,
so that sum closes a loop. Stage 1 counts the valid bytes, and stage 2 adds
the registered count, which keeps the 64-bit count out of the loop.

Finding the PDUs
----------------

A beat can hold the tail of the PDU it starts in, which we call the current
PDU, and up to three PDUs that start in it, because a valid PDU is at least 24
bytes long. Stages 2 and 3 build a start table over the 64 byte positions.
For each position j stage 2 assumes that a PDU starts there and reads that
header from the beat's own bytes:

* whether the header is valid, when all eight common header bytes are in the
  beat;
* where the next PDU would start, when that is inside the beat;
* which header and data regions the PDU opens in the beat.

Stage 3 adds where the next PDU would start relative to the next beat, when
that is below 128 (the near start), and composes the table: for each j it
gives the second and third start of the chain that begins at j, the region
flags of the whole chain (header and data of the first two starts, header of
the third), the first invalid header in it, and whether the chain ends with a
start at the last valid byte. The chain stops at an invalid header, and
nothing after it counts. Composition is cheap because the next start from j
can only lie at j+24 or later. Reading the headers in stage 2 costs about 490
flops, and leaves stage 3 with the two chain lookups only.

Stage 4 knows where the first start lies from the context: the near start
carried from the previous beat, or, when the current PDU's common header was
cut, a start worked out in stage 3 from this beat's PLEN bytes. One lookup at
that position gives the whole chain and its regions. The next beat needs the
near start of the chain's last PDU, which is looked up at all three members
in parallel and then chosen. This is the framing loop: register, one composed
lookup, the member's near start, register.

The current PDU is handled with small sums only. The context carries, beside
the framing word, where the current PDU started relative to the beat (a
10-bit bias, ``-offset`` clamped at -512) and its near start. With these,
HLEN plus the bias gives the end of its header, PDO plus the bias the start of
its data, and the near start the end of its data. A common header that was cut
before the beat is completed from the beat's first bytes.

Take a beat whose current PDU started 20 bytes earlier with HLEN 24, HDGSTF
set, PDO 28 and PLEN 50 with DDGSTF set. The bias is -20, so the header ends
at byte 3 and its digest takes bytes 4 to 7. The data runs from byte 8, and
with the near start at 30 it ends at byte 25, its digest takes bytes 26 to 29
and the next PDU starts at byte 30.

A start at the last valid byte of a beat shows only its type byte. No fold
unit takes its header region in that beat, because the flags are not known
yet. The beat instead hands on the CRC register of that one byte, and the next
beat, once it sees the flags, continues the header region from it. For the
charge the start counts as a region left open, which is the reading that does
not depend on bytes still to come.

Regions, fold units and charges
-------------------------------

The regions that touch a beat are listed in byte order: the current PDU's
header and data, then the header and data of each member of the chain. At most
one of them continues from the previous beat, and at most one stays open at
the end. There are ``FOLD_LANES`` + 1 fold units, two in this block. Unit 0
(``beat_fold``) takes the continuing region, or when there is none the last
region. The lanes take the others in order.

A beat with R regions costs R - (``FOLD_LANES`` + 1) more cycles when R is
larger, with a start at the last valid byte counted as one more. This is the
specification's rule, since the capacity there is ``FOLD_LANES``, plus one
when no region is open at the end. With one lane a beat that ends a header
digest and a data digest and leaves a third region open costs one cycle more.
The count comes from the composed table, which also flags every chain that
ends with a start at the last valid byte, so the hold for the charge needs no
walk along the chain in stage 4.

A charged beat leaves stage 4 as a first pass that carries the beat, followed
by one extra pass per charge cycle, each folding one more inner region in lane
1. Stages 1 to 4 hold meanwhile, as the specification requires. The beat waits
in stage 9 until the digest of its last extra pass is written, and so reaches
stage 10 at the edge the specification gives for it. The extra passes take the
first inner regions, so the region left open and the last one that ends, whose
digest may run past the beat, stay in the first pass.

CRC arithmetic
--------------

Z is the 32x32 matrix that moves the CRC register over one zero byte, and the
fold of a set of bytes is their contribution to the register at byte 63 of
the beat, from a zero state. A region starting at byte lo adds the initial
value moved to byte 63, Z^(64-lo) times FFFFFFFFh. A region that ends at byte
hi is moved back by 63-hi bytes, and the final XOR gives the digest.

A region open at the end of a beat leaves its register R to the next beat.
Only a segment's last beat can be partial, and its fold, padded with zeros at
the end, leaves R moved forward by the empty bytes. R therefore carries a
misalignment p (0 to 63) and a wrap flag. The next beat of the queue computes
R' = M R xor Z^p F, with M = Z^64, or the identity when the wrap flag is set,
so the loop is a constant matrix, an XOR and the select of its input. Z^p F
is prepared off the loop, half in stage 6 and half beside the loop in stage 7.
In stage 7 the moved fold is held in four registers, one for each quarter of
the amounts, so that each drives two of the eight constant products.
When p plus the new empty bytes reaches 64, 64 is taken off and the wrap flag
is set for the next beat.

Stage 8 takes the beat fold's region back to its last byte, or to the beat's
last valid byte while it stays open. The amount is 63-hi, or the empty bytes,
plus p, so the same 7-bit shift finishes a continuing digest and aligns the
residue to keep. The lanes' regions start in the beat, carry no misalignment
and are aligned in stages 6 and 7, with the same two amounts.

The 6-bit shifts of the lanes and of the misalignment are split over two
stages, three amount bits in each, and the 7-bit shift of stage 8 has that
stage to itself.

Context
-------

.. list-table:: Framing word (two framing macros, bits 127:0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``in_step``
     - the queue is in step
   * - 32:1
     - ``expected``
     - expected sequence number of the next segment
   * - 64:33
     - ``offset``
     - bytes of the current PDU already taken
   * - 65
     - ``term``
     - the current PDU's type is 02h or 03h
   * - 66
     - ``flag_h``
     - HDGSTF of the current PDU
   * - 67
     - ``flag_d``
     - DDGSTF of the current PDU
   * - 75:68
     - ``hlen``
     - HLEN
   * - 83:76
     - ``pdo``
     - PDO
   * - 115:84
     - ``plen``
     - PLEN
   * - 118:116
     - ``missing``
     - common header bytes not yet taken; 0 when the header is complete
   * - 127:119
     - none
     - written as zero

When the common header is cut, the fields hold the bytes taken so far (zero
for the others) and ``offset`` equals their number. A queue that stands at a
PDU start holds a complete header with PLEN 0 and ``offset`` 0, which is what
a ring load writes.

.. list-table:: Residue word (residue macro)
   :header-rows: 1

   * - bits
     - field
     - holds
   * - 31:0
     - header state
     - while the header region is open or its digest is pending
   * - 63:32
     - data state
     - while the data region is open or its digest is pending

The half that is not live is written as zero. A live half holds the CRC
register of the open region, aligned to the last byte taken, or the finished
digest when a region has ended but its digest is cut by the segment break.
The header half is live when ``missing`` is not zero, or when HDGSTF is set
and ``offset`` is below HLEN + 4.

Context store
-------------

Each of the four banks holds two framing macros and one residue macro behind
``sram_256x64``, with a shared address, chip enable and write enable. The bank
is ``queue[9:8]`` and the address ``queue[7:0]``. The first beat of a segment
reads its bank at the edge it leaves stage 1, and the bank's read register
takes the macro output at the next edge whatever the stall does. Nothing else
reads that bank before the beat has left stage 3, because a second read needs
a new first beat to leave stage 1, which in turn needs this beat to move on.

A write-back leaves stage 9 with a segment's last beat. When its address is
the one held in the bank's read register, it loads that register too, stalled
or not, because it is newer than the read. At the same edge every register
that holds a copy of a queue's residue in stages 3 to 7 takes the write-back
of its queue. Both happen whether the write goes to the macros at once or
waits in the buffer, so neither depends on the read decision, which comes
late from the stage 4 hold, nor on the ring load, which the reset gates. The
copies therefore take the write-backs of their queue in the order the segments
left stage 9. While a write-back waits in the buffer, stage 3 finds it there,
and the read register takes it again when it drains. A ring load
updates no copy, since nothing is in flight when it is written.

Write buffer
~~~~~~~~~~~~

A write-back arrives from stage 9 when a segment's last beat leaves it. A read
always wins the bank. The write goes straight to the macros when the bank is
idle and its buffer empty, and otherwise into the buffer, whose old entry
drains at that edge if the bank is idle. The buffer never overflows, because
two reads of any banks never fall on consecutive edges (a first beat leaving
stage 1 is followed by another first beat only after a one-beat segment, whose
bubble comes in between), and a one-beat segment leaves a bubble behind it in
every later stage, so three write-backs never fall on consecutive edges and
each buffered write finds an idle edge before the next write to its bank.

A ring load waits until stages 1 to 9 and all buffers are empty and no segment
is in progress at the input, then writes the three macros of the bank in one
cycle and raises ``load_done``. The rest of a segment cut by a reset does not
count as in progress. The loop registers are cleared at that edge, so the next
segment of that queue reads the new context.

The read decision reaches the macros late, because the hold that stops stage 1
comes from the charge count in stage 4. The worst path into the macros runs
from the stage 4 context register through the hold to the address pins, with
little to spare (see `Timing`_).

Forwarding
----------

A later segment of a queue can enter while an earlier one is still in the
pipeline. Each part of the context is taken where it is used, from the newest
copy.

.. list-table::
   :header-rows: 1

   * - state
     - used in
     - sources, newest first
   * - framing
     - stage 3, registered for stage 4
     - the beat in stage 4 or the loop register (same queue ahead), stages 5
       to 9, the bank's write buffer, the read register
   * - residue
     - stage 7
     - the loop register (same queue ahead), stage 9, the copy carried from
       stage 3
   * - leftover digest
     - stages 8 and 9
     - the previous beat's kept residue (same queue ahead), the residue taken
       in stage 7

"Same queue ahead" means that the nearest beat ahead in the stream, bubbles
and extra passes aside, belongs to the same queue. That is always so for the
beats of one segment after the first. It is decided a stage early and
registered, so each loop gains one select only. The loop registers hold
through bubbles and are cleared by reset and by a ring load.

The copy carried from stage 3 needs no look into the write buffer in stage 7.
It took the buffer's entry in stage 3 if the write-back was there already, and
every write-back of its queue since then at the edge it left stage 9.

A segment in error passes its context on unchanged: its framing is the
context it read, and its residue is the residue it took, with its
misalignment.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1

   * - hazard
     - how it is closed
   * - framing of a segment still in stages 4 to 9
     - forwarded in stage 3 from the loop or the stage registers
   * - residue not yet computed when the next segment is in stage 3
     - taken again in stage 7 from the loop or stage 9, or taken by the
       carried copy from the write-back
   * - write-back after the next segment's read
     - the write-back loads the read register and every carried residue copy
   * - write buffer draining while the next segment reads
     - the buffer is a forwarding source in stage 3, and the read register
       takes the entry when it drains
   * - misaligned residue of a partial last beat
     - misalignment carried with it, aligned in stage 8 before write-back
   * - digest cut by a beat or segment break
     - its value is kept as the residue and written by the next beat of the
       queue
   * - ring load meeting a write-back
     - the load waits for empty stages and buffers
   * - charge found in stage 4 while stalled
     - the pass counter moves only at edges without a stall

Digest writer
-------------

Each digest starts at the byte after its region. The writer places the four
bytes of every ending region in the pass and, for the beat itself, the bytes
of a digest left over from the previous beat or segment at its start. A digest
that runs past the beat's valid bytes belongs to the last region that ends in
the beat; its value becomes the residue kept for the queue, and the framing
tells the next beat how many of its bytes are still due. Digests are written
only in a beat of a processed segment, which includes the beat in which a
header is found invalid, for the regions before it.

Output
------

``m_axis_tready`` is registered, and no stage moves at the edge after it was
low. The beat that stage 9 hands over while the stall takes effect goes to the
spare entry, and the older beat stays in the shown entry, which drives
``m_axis`` from registers. The shown ``tlast`` and error flag are reset, so
that every control output is known after reset. The data, ``tkeep``, queue and
sequence number are not.

Timing
------

Every stage is sized for 1.0 GHz at the slow corner, and the placed block
meets it within a few picoseconds (place-18 in the runs table). These are the
path groups closest to the clock there, by the placement estimate with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - stage 4 charge, through the stage 1 hold, to the write buffer flags and
       the macro addresses
     - -0.2 and 13.9
   * - framing loop, stage 4 back into the start position
     - 24.9
   * - lane alignment, stage 6
     - 51.6
   * - regions to the fold units, stage 4
     - 53.0
   * - sequence sum, stage 2
     - 53.3
   * - finish and residue to keep, stage 8
     - 56.1
   * - residue loop, stage 7
     - 72.6

The charge decides the hold late in the cycle. Only the enables and the
address of the macros, the write buffer flags and the read register's capture
flag depend on whether a bank is read at an edge: the residue copies take the
write-back rather than the commit, and the read register takes its address at
the capture. The sequence sum and the header reading of the start table run in
stage 2, clear of the 64-bit byte count and of the chain lookups. In stage 8
the beat fold's move back takes one-hot selects decoded in stage 7, the three
high amount bits first, and the select of that first half is held four times,
one copy for each eight rows, because one register could not reach all 32
rows early enough.

Smoke test
----------

``tests/unit/pipeline/run.sh`` drives the block through its ports in the
simulator and in the Verilator build, with queues 0 and 1 (bank 0) and 256
(bank 1). Every beat that leaves is compared with the beat sent, its digests
computed by a byte-serial CRC32C. Where nothing stalls, the edge at which each
beat is taken downstream is checked too, by the cost rule:

* a beat enters stage 1 at the edge it is taken, one edge after the beat
  before, or two edges after a one-beat segment, whichever is latest, and
  never at an edge at which stages 1 to 4 hold;
* a beat whose digest ends exceed its capacity holds stages 1 to 4 for one
  edge per further end, starting at the edge after it enters stage 4;
* a beat is taken downstream six edges after the edge at which it leaves
  stage 4.

Without holds a beat therefore leaves ten edges after it entered stage 1. A
beat with two digest ends and a region left open costs one cycle with one
lane, and the beats behind it leave one edge later.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - exit edges checked
   * - ``+gap=10``
     - mixed PDUs, segments of 1 to 200 bytes, gaps in 10% of the cycles
     - yes
   * - ``+segment=8 +stall=10``, ``+segment=30 +stall=30``
     - short segments, ``m_axis_tready`` low in 10% and 30% of the cycles
     - no
   * - ``+retransmit=15 +wrong=5 +expected_replay=10``
     - retransmissions, unexpected sequence numbers, replays that the queue
       expects
     - no
   * - ``+min_segment=128 +min_data=200``
     - long segments of long PDUs
     - yes
   * - ``+min_segment=64 +segment=300`` with 120 PDUs a queue
     - small PDUs back to back, about 30 charged beats
     - yes
   * - ``+scenario=p1`` to ``p7``
     - the cases P1 to P7 of the context store model
     - no
   * - ``+scenario=type_end``
     - for each byte position, a one-beat segment that ends with the type
       byte of a PDU, which the next segment continues
     - no

Each directed case offers its segments at the edges the model's trace lists,
counted from the edge at which the first of them enters stage 1, and checks
that the case came about as listed: the edges at which the first beats enter
stage 1, the charge hold, and the edge at which the ring load is seen, which
the run aims with the crossing delay that its first load measured. Then it
checks the digests of the case and of the segments that follow it. Two cases
also run in a second form, because as listed they do not reach the read
register. In P4 the loop register still holds queue 0 when its second segment
reads, so a one-beat segment of queue 256 goes in between. In P5 the write-back
of queue 0's segment from edge 0 loads the read register again at edge 9, so
a segment of queue 256 takes its place.

The script then runs broken copies of the RTL, each made by a substitution in
one file, and passes only if every one of them fails its run.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - run that must fail
   * - ``latency``
     - one hold edge more for each charged beat
     - small PDUs with exit edges
   * - ``p1``
     - no bubble behind a one-beat segment
     - P1
   * - ``p2``
     - the bank read at an edge at which stage 1 holds
     - P2
   * - ``p3``
     - no carried residue takes a write-back
     - P3
   * - ``p4``
     - the read register takes no write-back
     - P4
   * - ``p5``
     - a buffered write drains at an edge that reads its bank
     - P5
   * - ``p6``
     - the ring load does not wait for stages 1 to 9
     - P6
   * - ``p7``
     - the ring load also waits for stage 10
     - P7
   * - ``type_end``
     - the start table misses a start at the last valid byte at byte 52
     - ``type_end``

Size
----

The table gives the cells of each unit from a synthesis at the slow corner
that keeps every module apart, with ``FOLD_LANES`` 1. Kept borders add a
little, so the flat netlist differs (76,488 cells, 14,165 of them flops).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - locator: start table
     - 14,880
   * - locator: stages 1 to 4, loop, regions, passes
     - 15,609
   * - context store (without the macros)
     - 5,449
   * - input skid and stage 1
     - 5,320
   * - stages 6 to 8 records and data
     - 5,087
   * - digest writer and stage 9
     - 4,504
   * - output stage
     - 3,125
   * - fold units: byte masks, folds and initial values of both
     - 7,589
   * - moves of stages 6 and 7: the beat fold's misalignment, the lane's
       alignment
     - 5,959
   * - residue loop, beat product and the stage 8 alignment
     - 6,698
   * - ring node
     - 2,099

A second lane would add a fold unit and its alignment, about 7,000 cells. The
start table and the flops of the ten stages are most of the rest: a beat is
620 bits in every stage, and the start table holds about 490 flops in stage 3
and 1,400 in stage 4.

Points the specification leaves open
------------------------------------

The RTL settles these, and the reference model has to follow the same rules.

* A cut segment of one beat after a reset is charged like any segment of one
  beat.
* A ring load also waits for the segment in progress at the input to end, even
  when a gap in that segment leaves stages 1 to 9 empty. The rest of a segment
  cut by a reset is the exception, as the specification requires.
