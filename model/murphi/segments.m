-- Segment outcomes, replay, resets and ring loads of nvme_tx_digest

const
  QUEUES : 2;
  PDU_UNITS : 2;
  STREAM_UNITS : 4;
  RESETS : 2;

  -- Rules settled by this model. Each one set to false gives the
  -- counterexample recorded for it in counterexamples.rst.
  ERROR_MEANS_UNKNOWN : true;
  DRIVER_KNOWS_CUT : true;
  RING_SEES_RST_N : true;
  LOAD_PASSES_TAIL : true;

  -- Deliberate fault for the self-check, 0 for none. 1: the engine forgets
  -- the cut segment after rst_n. 2: a load does not wait for write-backs
  -- in flight. 3: every replay segment restarts the framing.
  FAULT : 0;

type
  Queue : 0..QUEUES-1;
  Position : 0..STREAM_UNITS;
  Length : 0..2;
  Outcome : enum { PROCESSED, MISMATCH, OUT_OF_STEP, BAD_HEADER, REPLAYED, DISCARDED };
  Mode : enum { BETWEEN, INSIDE, TAIL };

  -- The stream of a queue is a run of units, PDU_UNITS to a PDU. Unit 0
  -- of a PDU holds its header, the others its data and digests.
  Context : record
    in_step : boolean;
    expected : Position;
    pdu_start : Position;
  end;

  Slot : record
    valid : boolean;
    data : Context;
  end;

  Beat : record
    valid : boolean;
    first : boolean;
    last : boolean;
    units : 0..1;
    position : Position;
    bad : boolean;
  end;

var
  -- driver and DMA
  sent : array [Queue] of Position;
  known : array [Queue] of boolean;
  belief : array [Queue] of Context;
  loading : array [Queue] of boolean;
  loaded_once : array [Queue] of boolean;
  expect_tail : boolean;
  segment_queue : Queue;
  segment_seq : Position;
  segment_replay : boolean;
  segment_left : 0..2;
  segment_next : Position;
  segment_bad_at : Position;
  segment_empty : boolean;
  prediction : Outcome;
  counted_on : boolean;

  -- input buffer, one beat
  channel : Beat;

  -- engine
  mode : Mode;
  work : Context;
  work_outcome : Outcome;
  stored : array [Queue] of Context;
  in_flight : array [Queue] of Slot;
  main_reset : boolean;
  ring_saw_main_reset : boolean;
  tail_snapshot : array [Queue] of Context;

  -- ring master, ring side and clk side of the node
  resets_left : 0..RESETS;
  ring_reset : boolean;
  clk_saw_ring_reset : boolean;
  master_waiting : boolean;
  master_queue : Queue;
  node_held : boolean;
  load_valid : boolean;
  load_queue : Queue;
  load_done : boolean;
  written : 0..2;
  withdrawn : boolean;

function pdu_of(p : Position) : Position;
begin
  return p - p % PDU_UNITS;
end;

function at_pdu_start(p : Position) : boolean;
begin
  return p % PDU_UNITS = 0;
end;

function loaded_context() : Context;
var
  c : Context;
begin
  c.in_step := true;
  c.expected := 0;
  c.pdu_start := 0;
  return c;
end;

-- The context a new segment sees, forwarded from a write-back in flight
function current(q : Queue) : Context;
begin
  if in_flight[q].valid then
    return in_flight[q].data;
  endif;
  return stored[q];
end;

function same(a : Context; b : Context) : boolean;
begin
  if a.in_step != b.in_step then
    return false;
  elsif !a.in_step then
    return true;
  endif;
  return a.expected = b.expected & a.pdu_start = b.pdu_start;
end;

function any_in_flight() : boolean;
begin
  for q : Queue do
    if in_flight[q].valid then
      return true;
    endif;
  end;
  return false;
end;

function segment_open() : boolean;
begin
  return !isundefined(segment_left);
end;

-- Segment table at the first beat
function decide(c : Context; seq : Position; replay : boolean) : Outcome;
begin
  if replay then
    return REPLAYED;
  elsif !c.in_step then
    return OUT_OF_STEP;
  elsif seq != c.expected then
    return MISMATCH;
  endif;
  return PROCESSED;
end;

function start_context(c : Context; seq : Position; replay : boolean) : Context;
var
  r : Context;
begin
  if replay & !(c.in_step & seq = c.expected) then
    r.in_step := true;
    r.expected := seq;
    r.pdu_start := seq;
    return r;
  endif;
  return c;
end;

function engine_start(c : Context; seq : Position; replay : boolean) : Context;
var
  r : Context;
begin
  if FAULT = 3 & replay then
    r.in_step := true;
    r.expected := seq;
    r.pdu_start := seq;
    return r;
  endif;
  return start_context(c, seq, replay);
end;

function takes_effect(o : Outcome) : boolean;
begin
  return o = PROCESSED | o = REPLAYED | o = BAD_HEADER;
end;

-- One unit through the locator and the fold
procedure step(var c : Context; var o : Outcome; position : Position; bad : boolean);
begin
  if !c.in_step then
    return;
  endif;
  assert c.expected = position "engine and stream disagree on the position";
  assert c.pdu_start = pdu_of(position) "digest computed over the wrong PDU";
  if bad then
    c.in_step := false;
    undefine c.expected;
    undefine c.pdu_start;
    o := BAD_HEADER;
    return;
  endif;
  c.expected := c.expected + 1;
  if at_pdu_start(c.expected) then
    c.pdu_start := c.expected;
  endif;
end;

procedure close_segment();
begin
  undefine segment_queue;
  undefine segment_seq;
  undefine segment_replay;
  undefine segment_left;
  undefine segment_next;
  undefine segment_bad_at;
  undefine segment_empty;
  undefine prediction;
  counted_on := false;
end;

procedure empty_channel();
begin
  undefine channel;
  channel.valid := false;
end;

procedure answer(ok : boolean);
begin
  assert master_waiting "response without a request";
  if ok then
    assert written = 1 "normal response for a load not written once";
    known[master_queue] := true;
    belief[master_queue] := loaded_context();
    sent[master_queue] := 0;
    loading[master_queue] := false;
    loaded_once[master_queue] := true;
  elsif !ERROR_MEANS_UNKNOWN then
    assert written = 0 "error response for a load that was written";
  endif;
  master_waiting := false;
  undefine master_queue;
  node_held := false;
end;

startstate
begin
  for q : Queue do
    sent[q] := 0;
    known[q] := false;
    undefine belief[q];
    loading[q] := false;
    loaded_once[q] := false;
    undefine stored[q];
    in_flight[q].valid := false;
    undefine in_flight[q].data;
  end;
  -- the power-up reset has just ended
  expect_tail := true;
  close_segment();
  empty_channel();
  mode := TAIL;
  undefine work;
  undefine work_outcome;
  main_reset := false;
  ring_saw_main_reset := false;
  undefine tail_snapshot;
  resets_left := RESETS;
  ring_reset := false;
  clk_saw_ring_reset := false;
  master_waiting := false;
  undefine master_queue;
  node_held := false;
  load_valid := false;
  undefine load_queue;
  load_done := false;
  written := 0;
  withdrawn := false;
end;

--------------------------------------------------------------------------
-- Driver

-- kind 0: normal segment at the next position
-- kind 1: normal segment one unit ahead, which the queue does not expect
-- kind 2: replay segment from the PDU start at or before the next position
-- kind 3: replay segment from the PDU before that
-- kind 4: replay segment that continues at the next position
ruleset q : Queue; kind : 0..4; length : Length; bad : boolean do
rule "driver starts a segment"
  !main_reset & !segment_open() & !channel.valid & mode != INSIDE
  & loaded_once[q] & !loading[q]
==>
var
  seq : Position;
  bad_at : Position;
  replay : boolean;
  c : Context;
  o : Outcome;
begin
  -- the segment
  replay := kind >= 2;
  if kind = 0 | kind = 4 then
    seq := sent[q];
  elsif kind = 1 then
    if sent[q] = STREAM_UNITS then
      return;
    endif;
    seq := sent[q] + 1;
  elsif kind = 2 then
    seq := pdu_of(sent[q]);
  else
    if pdu_of(sent[q]) < PDU_UNITS then
      return;
    endif;
    seq := pdu_of(sent[q]) - PDU_UNITS;
  endif;

  -- rules the driver keeps
  if !known[q] & !replay then
    return;
  endif;
  if length = 0 & !(replay & at_pdu_start(seq)) then
    return;
  endif;
  if seq + length > STREAM_UNITS then
    return;
  endif;
  if kind = 4 then
    if !known[q] | length = 0 | at_pdu_start(seq) then
      return;
    endif;
    if !(belief[q].in_step & belief[q].expected = seq) then
      return;
    endif;
  endif;
  if bad then
    if replay | length = 0 then
      return;
    elsif at_pdu_start(seq) then
      bad_at := seq;
    elsif length = 2 & at_pdu_start(seq + 1) then
      bad_at := seq + 1;
    else
      return;
    endif;
  endif;

  -- open it
  segment_queue := q;
  segment_seq := seq;
  segment_replay := replay;
  segment_next := seq;
  segment_empty := length = 0;
  if length = 0 then
    segment_left := 1;
  else
    segment_left := length;
  endif;
  if bad then
    segment_bad_at := bad_at;
  endif;

  -- what the driver expects
  if expect_tail & DRIVER_KNOWS_CUT then
    prediction := DISCARDED;
  elsif known[q] | replay then
    if known[q] then
      c := belief[q];
      o := decide(c, seq, replay);
    else
      -- a replay from a PDU start gives a known context either way
      undefine c;
      c.in_step := false;
      o := REPLAYED;
    endif;
    if takes_effect(o) then
      c := start_context(c, seq, replay);
      if length > 0 then
        for u := 1 to length do
          step(c, o, seq + u - 1, bad & seq + u - 1 = bad_at);
        end;
      endif;
    endif;
    if known[q] then
      prediction := o;
    endif;
    belief[q] := c;
    known[q] := true;
    counted_on := true;
  endif;
  expect_tail := false;
  if replay | seq = sent[q] then
    sent[q] := seq + length;
  endif;
end;
end;

rule "DMA sends a beat"
  !main_reset & segment_open() & !channel.valid
==>
begin
  channel.valid := true;
  channel.first := segment_next = segment_seq;
  channel.last := segment_left = 1;
  channel.position := segment_next;
  if isundefined(segment_bad_at) then
    channel.bad := false;
  else
    channel.bad := segment_bad_at = segment_next;
  endif;
  if segment_empty then
    channel.units := 0;
  else
    channel.units := 1;
  endif;
  segment_left := segment_left - 1;
  if segment_left = 0 then
    undefine segment_next;
  else
    segment_next := segment_next + 1;
  endif;
end;

--------------------------------------------------------------------------
-- Engine

rule "engine takes a beat"
  !main_reset & channel.valid
==>
var
  b : Beat;
  c : Context;
  q : Queue;
begin
  b := channel;
  empty_channel();
  q := segment_queue;

  if mode = TAIL then
    -- rest of a segment cut by rst_n
    if b.last then
      for r : Queue do
        assert !in_flight[r].valid "cut segment changed a context";
        if !isundefined(stored[r].in_step) then
          assert same(stored[r], tail_snapshot[r]) "cut segment changed a context";
        endif;
      end;
      mode := BETWEEN;
      undefine tail_snapshot;
      assert !counted_on "driver counts on a segment discarded as a cut tail";
      if !isundefined(prediction) then
        assert prediction = DISCARDED "driver did not expect the cut tail";
      endif;
      close_segment();
    endif;
    return;
  endif;

  if mode = BETWEEN then
    assert b.first "continuation beat with no segment open";
    c := current(q);
    assert !isundefined(c.in_step) "segment of a queue never loaded";
    work_outcome := decide(c, segment_seq, segment_replay);
    if takes_effect(work_outcome) then
      work := engine_start(c, segment_seq, segment_replay);
    endif;
    mode := INSIDE;
  else
    assert !b.first "first beat while a segment is open";
  endif;

  if takes_effect(work_outcome) & b.units = 1 then
    step(work, work_outcome, b.position, b.bad);
  endif;

  if b.last then
    if !isundefined(prediction) then
      assert prediction = work_outcome "outcome differs from the driver's";
    endif;
    if takes_effect(work_outcome) then
      if counted_on then
        assert same(work, belief[q]) "context differs from the driver's";
      endif;
      in_flight[q].valid := true;
      in_flight[q].data := work;
    elsif counted_on then
      assert same(current(q), belief[q]) "context differs from the driver's";
    endif;
    mode := BETWEEN;
    undefine work;
    undefine work_outcome;
    close_segment();
  endif;
end;

ruleset q : Queue do
rule "write-back reaches the macros"
  !main_reset & in_flight[q].valid
==>
begin
  stored[q] := in_flight[q].data;
  in_flight[q].valid := false;
  undefine in_flight[q].data;
end;
end;

rule "engine writes the ring load"
  !main_reset & load_valid & (mode = BETWEEN | (mode = TAIL & LOAD_PASSES_TAIL))
  & (!any_in_flight() | FAULT = 2)
==>
begin
  stored[load_queue] := loaded_context();
  if mode = TAIL then
    tail_snapshot[load_queue] := loaded_context();
  endif;
  written := written + 1;
  assert written = 1 "ring load written twice";
  assert !withdrawn "withdrawn ring load written";
  load_valid := false;
  undefine load_queue;
  load_done := true;
end;

--------------------------------------------------------------------------
-- Ring

-- The driver loads a queue only while none of its beats is on the way.
ruleset q : Queue do
rule "master sends a context load"
  !ring_reset & !master_waiting & !node_held & !load_valid & !load_done
  & !(segment_open() & segment_queue = q)
==>
begin
  master_waiting := true;
  master_queue := q;
  written := 0;
  withdrawn := false;
  node_held := true;
  loading[q] := true;
  known[q] := false;
  undefine belief[q];
end;
end;

rule "clk side sees the request"
  node_held & !load_valid & !load_done & !main_reset & !clk_saw_ring_reset
==>
begin
  load_valid := true;
  load_queue := master_queue;
end;

rule "node answers the load"
  node_held & load_done & !ring_reset
==>
begin
  answer(true);
  load_done := false;
end;

rule "ring side sees rst_n"
  main_reset & !ring_saw_main_reset & !ring_reset
==>
begin
  ring_saw_main_reset := true;
  if node_held then
    answer(false);
  endif;
end;

rule "node refuses a load during rst_n"
  node_held & main_reset & ring_saw_main_reset & !ring_reset
==>
begin
  answer(false);
end;

--------------------------------------------------------------------------
-- Resets

-- keep: bit q set when the write-back in flight for queue q lands before
-- the reset clears the write buffers
ruleset keep : 0..3 do
rule "rst_n asserted"
  !main_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  main_reset := true;
  for q : Queue do
    if in_flight[q].valid then
      if (keep / (q + 1)) % 2 = 1 then
        stored[q] := in_flight[q].data;
      endif;
      in_flight[q].valid := false;
      undefine in_flight[q].data;
    endif;
    known[q] := false;
    undefine belief[q];
  end;
  empty_channel();
  mode := BETWEEN;
  undefine work;
  undefine work_outcome;
  load_valid := false;
  undefine load_queue;
  load_done := false;
  counted_on := false;
  if segment_open() then
    if segment_left > 0 then
      prediction := DISCARDED;
    else
      -- the last beat was still in the input buffer
      close_segment();
      expect_tail := true;
    endif;
  else
    expect_tail := true;
  endif;
end;
end;

rule "rst_n released"
  main_reset & (ring_saw_main_reset | ring_reset | !RING_SEES_RST_N)
==>
begin
  main_reset := false;
  ring_saw_main_reset := false;
  if FAULT = 1 then
    mode := BETWEEN;
  else
    mode := TAIL;
    tail_snapshot := stored;
  endif;
end;

rule "ring_rst_n asserted"
  !ring_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ring_reset := true;
  master_waiting := false;
  undefine master_queue;
  node_held := false;
end;

rule "clk side sees ring_rst_n"
  ring_reset & !clk_saw_ring_reset
==>
begin
  clk_saw_ring_reset := true;
  if load_valid then
    withdrawn := true;
    load_valid := false;
    undefine load_queue;
  endif;
  load_done := false;
end;

rule "ring_rst_n released"
  ring_reset & clk_saw_ring_reset
==>
begin
  ring_reset := false;
  clk_saw_ring_reset := false;
end;

--------------------------------------------------------------------------
-- Properties

invariant "a written load is never counted as dropped"
  !(written = 1 & withdrawn);

cover "a whole segment is discarded as a cut tail"
  mode = TAIL & channel.valid & channel.first & channel.last;

cover "a load written just before rst_n is refused"
  main_reset & node_held & written = 1;

cover "a load written before the clk side sees ring_rst_n"
  ring_reset & !clk_saw_ring_reset & load_done;

cover "a replay continues the current PDU"
  channel.valid & segment_replay & !at_pdu_start(segment_seq);

cover "an invalid header after the first beat"
  channel.valid & channel.bad & !channel.first;
