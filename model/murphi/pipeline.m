-- Context store of nvme_tx_digest, one rule firing per clock edge

const
  QUEUES : 3;
  STAGES : 9;
  MAX_BEATS : 3;
  MAX_HOLD : 1;
  LOAD_WAIT_LIMIT : 17;
  BUFFER_WAIT_LIMIT : 2;

  -- Rules settled by this model. The recorded counterexamples come from
  -- BUBBLE_IN_STAGE_2 false, READ_ONLY_ON_ADVANCE false, and
  -- SNOOP_ON_COMMIT false with FORWARD_LAST_COMMIT true.
  BUBBLE_IN_STAGE_2 : true;
  SNOOP_ON_COMMIT : true;
  FORWARD_LAST_COMMIT : false;
  READ_ONLY_ON_ADVANCE : true;

  -- Deliberate fault for the self-check, 0 for none. 1: a commit does not
  -- load the read register. 2: a write buffer drains while its bank is
  -- read. 3: a load waits only for its own queue to leave the stages.
  FAULT : 0;

type
  Queue : 0..QUEUES-1;
  Bank : 0..1;
  Stage : 1..STAGES;
  Lag : 0..1;
  Kind : enum { FIRST, MIDDLE, LAST, SINGLE };
  Choice : 0..QUEUES*MAX_BEATS;

  -- A context copy is tagged with its queue. Each part is 0 while no
  -- newer version of that part exists, and 1 after.
  Context : record
    owner : Queue;
    framing : Lag;
    residue : Lag;
  end;

  Entry : record
    valid : boolean;
    data : Context;
  end;

  Beat : record
    valid : boolean;
    kind : Kind;
    queue : Queue;
    carried : Context;
    own : Context;
    held : 0..MAX_HOLD;
  end;

var
  pipe : array [Stage] of Beat;
  memory : array [Queue] of Context;
  read_issued : array [Bank] of Entry;
  read_register : array [Bank] of Entry;
  write_buffer : array [Bank] of Entry;
  buffer_wait : array [Bank] of 0..BUFFER_WAIT_LIMIT;
  last_commit : array [Bank] of Entry;

  remaining : 0..MAX_BEATS-1;
  segment_queue : Queue;
  single_entered : boolean;

  load_pending : boolean;
  load_queue : Queue;
  load_wait : 0..LOAD_WAIT_LIMIT;

-- Queues 0 and 1 share bank 0, queue 2 is alone in bank 1
function bank_of(q : Queue) : Bank;
begin
  if q = QUEUES - 1 then
    return 1;
  endif;
  return 0;
end;

function starts(kind : Kind) : boolean;
begin
  return kind = FIRST | kind = SINGLE;
end;

function ends(kind : Kind) : boolean;
begin
  return kind = LAST | kind = SINGLE;
end;

function stages_empty() : boolean;
begin
  for s : Stage do
    if pipe[s].valid then
      return false;
    endif;
  end;
  return true;
end;

function buffers_empty() : boolean;
begin
  for b : Bank do
    if write_buffer[b].valid then
      return false;
    endif;
  end;
  return true;
end;

function queue_in_stages(q : Queue) : boolean;
begin
  for s : Stage do
    if pipe[s].valid then
      if pipe[s].queue = q then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function bank_read_next(b : Bank) : boolean;
begin
  if pipe[1].valid then
    return starts(pipe[1].kind) & bank_of(pipe[1].queue) = b;
  endif;
  return false;
end;

function load_ready() : boolean;
begin
  if !load_pending then
    return false;
  endif;
  if FAULT = 3 then
    return !queue_in_stages(load_queue) & !bank_read_next(bank_of(load_queue));
  endif;
  return stages_empty() & buffers_empty();
end;

function start_allowed() : boolean;
begin
  if load_pending then
    return false;
  endif;
  if BUBBLE_IN_STAGE_2 then
    if pipe[1].valid then
      return pipe[1].kind != SINGLE;
    endif;
    return true;
  endif;
  return !single_entered;
end;

-- A beat is charged at most MAX_HOLD cycles
function hold_allowed() : boolean;
begin
  if pipe[4].valid then
    return pipe[4].held < MAX_HOLD;
  endif;
  return false;
end;

function incoming_to(entry : Entry; b : Bank) : boolean;
begin
  if entry.valid then
    return bank_of(entry.data.owner) = b;
  endif;
  return false;
end;

-- Version ageing
procedure age_copy(var data : Context; q : Queue; framing : boolean);
begin
  if isundefined(data.owner) then
    return;
  endif;
  if data.owner != q then
    return;
  endif;
  if framing then
    if !isundefined(data.framing) then
      data.framing := 1;
    endif;
  else
    if !isundefined(data.residue) then
      data.residue := 1;
    endif;
  endif;
end;

procedure age(q : Queue; framing : boolean);
begin
  age_copy(memory[q], q, framing);
  for b : Bank do
    if read_issued[b].valid then
      age_copy(read_issued[b].data, q, framing);
    endif;
    if read_register[b].valid then
      age_copy(read_register[b].data, q, framing);
    endif;
    if write_buffer[b].valid then
      age_copy(write_buffer[b].data, q, framing);
    endif;
    if last_commit[b].valid then
      age_copy(last_commit[b].data, q, framing);
    endif;
  end;
  for s : Stage do
    if pipe[s].valid then
      age_copy(pipe[s].carried, q, framing);
      age_copy(pipe[s].own, q, framing);
    endif;
  end;
end;

procedure empty_entry(var entry : Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure empty_beat(var beat : Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure new_beat(var beat : Beat; q : Queue; kind : Kind);
begin
  undefine beat;
  beat.valid := true;
  beat.queue := q;
  beat.kind := kind;
end;

startstate
begin
  for s : Stage do
    empty_beat(pipe[s]);
  end;
  for q : Queue do
    memory[q].owner := q;
    memory[q].framing := 0;
    memory[q].residue := 0;
  end;
  for b : Bank do
    empty_entry(read_issued[b]);
    empty_entry(read_register[b]);
    empty_entry(write_buffer[b]);
    undefine buffer_wait[b];
    empty_entry(last_commit[b]);
  end;
  remaining := 0;
  undefine segment_queue;
  single_entered := false;
  load_pending := false;
  undefine load_queue;
  undefine load_wait;
end;

-- stall: m_axis_tready was low, so no stage moves.
-- hold: the beat in stage 4 takes an end charge, so stages 1 to 4 hold.
-- choice: 0 is an idle cycle (or the next beat of the segment in
--   progress), otherwise a new segment of queue (choice-1)/MAX_BEATS
--   with (choice-1)%MAX_BEATS+1 beats.
-- arrival: a ring load for that queue is seen, QUEUES for none.
ruleset stall : boolean; hold : boolean; choice : Choice; arrival : 0..QUEUES do
rule "clock edge"
  (stall -> (!hold & choice = 0))
  & (hold -> hold_allowed())
  & (choice != 0 -> (!stall & !hold & remaining = 0 & start_allowed()))
  & (arrival != QUEUES -> !load_pending)
==>
var
  front : boolean;
  back : boolean;
  load_now : boolean;
  before : array [Stage] of Beat;
  register_before : array [Bank] of Entry;
  memory_before : array [Queue] of Context;
  read : array [Bank] of boolean;
  commit : array [Bank] of Entry;
  incoming : Entry;
  source : Context;
  found : boolean;
  q : Queue;
  b : Bank;
  length : 1..MAX_BEATS;
begin
  front := !stall & !hold;
  back := !stall;
  load_now := load_ready();
  before := pipe;
  register_before := read_register;
  memory_before := memory;

  -- Framing used at stage 4
  if front & before[4].valid then
    if starts(before[4].kind) then
      q := before[4].queue;
      b := bank_of(q);
      found := false;
      for s := 5 to STAGES do
        if !found & before[s].valid then
          if ends(before[s].kind) & before[s].queue = q then
            source := before[s].own;
            found := true;
          endif;
        endif;
      end;
      if !found & write_buffer[b].valid then
        if write_buffer[b].data.owner = q then
          source := write_buffer[b].data;
          found := true;
        endif;
      endif;
      if !found & FORWARD_LAST_COMMIT & last_commit[b].valid then
        if last_commit[b].data.owner = q then
          source := last_commit[b].data;
          found := true;
        endif;
      endif;
      if !found then
        source := before[4].carried;
      endif;
      assert source.owner = q "stage 4 used the framing of another queue";
      assert source.framing = 0 "stage 4 used a stale framing";
    endif;
  endif;

  -- Residue used at stage 7
  if back & before[7].valid then
    if starts(before[7].kind) then
      q := before[7].queue;
      b := bank_of(q);
      found := false;
      for s := 8 to STAGES do
        if !found & before[s].valid then
          if ends(before[s].kind) & before[s].queue = q then
            source := before[s].own;
            found := true;
          endif;
        endif;
      end;
      if !found & write_buffer[b].valid then
        if write_buffer[b].data.owner = q then
          source := write_buffer[b].data;
          found := true;
        endif;
      endif;
      if !found & FORWARD_LAST_COMMIT & last_commit[b].valid then
        if last_commit[b].data.owner = q then
          source := last_commit[b].data;
          found := true;
        endif;
      endif;
      if !found then
        source := before[7].carried;
      endif;
      assert source.owner = q "stage 7 used the residue of another queue";
      assert source.residue = 0 "stage 7 used a stale residue";
    endif;
  endif;

  -- Macro accesses
  for bb : Bank do
    read[bb] := false;
    empty_entry(commit[bb]);
  end;
  if (front | (!READ_ONLY_ON_ADVANCE & !stall)) & before[1].valid then
    if starts(before[1].kind) then
      read[bank_of(before[1].queue)] := true;
    endif;
  endif;

  empty_entry(incoming);
  if back & before[9].valid then
    if ends(before[9].kind) then
      incoming.valid := true;
      incoming.data := before[9].own;
    endif;
  endif;

  -- The load is the newest context of its queue. The write buffers drain
  -- as stages 1 to 9 do, so a load that waits for the stages never finds
  -- a full buffer.
  if load_now then
    assert !stages_empty() | buffers_empty() "load found a full write buffer";
    age(load_queue, true);
    age(load_queue, false);
    b := bank_of(load_queue);
    commit[b].valid := true;
    commit[b].data.owner := load_queue;
    commit[b].data.framing := 0;
    commit[b].data.residue := 0;
  endif;

  -- Write buffers
  for bb : Bank do
    if !commit[bb].valid & write_buffer[bb].valid then
      if !read[bb] | FAULT = 2 then
        commit[bb] := write_buffer[bb];
        empty_entry(write_buffer[bb]);
      endif;
    endif;
    if incoming.valid then
      if bank_of(incoming.data.owner) = bb then
        if write_buffer[bb].valid then
          error "write buffer overflow";
        elsif !read[bb] & !commit[bb].valid then
          commit[bb] := incoming;
        else
          write_buffer[bb] := incoming;
        endif;
      endif;
    endif;
  end;

  -- Commits
  for bb : Bank do
    if commit[bb].valid then
      assert !read[bb] | FAULT = 2 "bank read and written at the same edge";
      q := commit[bb].data.owner;
      assert commit[bb].data.framing <= memory[q].framing
           & commit[bb].data.residue <= memory[q].residue
           "an older context was written over a newer one";
      memory[q] := commit[bb].data;
    endif;
  end;

  -- Read registers
  for bb : Bank do
    if read_issued[bb].valid then
      read_register[bb].valid := true;
      if !isundefined(read_issued[bb].data.framing) then
        read_register[bb].data := read_issued[bb].data;
      elsif FAULT = 1 then
        read_register[bb].data := memory_before[read_issued[bb].data.owner];
      else
        read_register[bb].data := memory[read_issued[bb].data.owner];
      endif;
      empty_entry(read_issued[bb]);
    elsif read_register[bb].valid & commit[bb].valid & FAULT != 1 then
      if read_register[bb].data.owner = commit[bb].data.owner then
        read_register[bb].data := commit[bb].data;
      endif;
    endif;
    if commit[bb].valid & FORWARD_LAST_COMMIT then
      last_commit[bb] := commit[bb];
    endif;
    if read[bb] then
      read_issued[bb].valid := true;
      read_issued[bb].data.owner := before[1].queue;
      -- a write that wins the port returns its own word
      if commit[bb].valid then
        read_issued[bb].data := commit[bb].data;
      endif;
    endif;
  end;

  -- Stages 5 to 9
  if back then
    for s := STAGES to 6 by -1 do
      pipe[s] := before[s-1];
    end;
    if front then
      pipe[5] := before[4];
      if pipe[5].valid then
        undefine pipe[5].held;
        if starts(pipe[5].kind) then
          undefine pipe[5].carried.framing;
        endif;
      endif;
    else
      empty_beat(pipe[5]);
    endif;
    if pipe[8].valid then
      if starts(pipe[8].kind) then
        undefine pipe[8].carried;
      endif;
    endif;
  endif;

  -- Stages 1 to 4
  if front then
    pipe[4] := before[3];
    if pipe[4].valid then
      pipe[4].held := 0;
      if starts(pipe[4].kind) then
        pipe[4].carried := register_before[bank_of(pipe[4].queue)].data;
      endif;
    endif;
    pipe[3] := before[2];
    pipe[2] := before[1];
    single_entered := false;
    if remaining > 0 then
      if remaining = 1 then
        new_beat(pipe[1], segment_queue, LAST);
        undefine segment_queue;
      else
        new_beat(pipe[1], segment_queue, MIDDLE);
      endif;
      remaining := remaining - 1;
    elsif choice != 0 then
      q := (choice - 1) / MAX_BEATS;
      length := (choice - 1) % MAX_BEATS + 1;
      if length = 1 then
        new_beat(pipe[1], q, SINGLE);
        single_entered := !BUBBLE_IN_STAGE_2;
      else
        new_beat(pipe[1], q, FIRST);
        segment_queue := q;
        remaining := length - 1;
      endif;
    else
      empty_beat(pipe[1]);
    endif;
  else
    single_entered := false;
    if hold then
      pipe[4].held := pipe[4].held + 1;
    endif;
  endif;

  -- Copies carried by first beats follow every commit to their queue
  if SNOOP_ON_COMMIT then
    for s := 4 to 7 do
      if pipe[s].valid then
        if starts(pipe[s].kind) & !isundefined(pipe[s].carried.owner) then
          b := bank_of(pipe[s].queue);
          if commit[b].valid then
            if commit[b].data.owner = pipe[s].carried.owner then
              pipe[s].carried.residue := commit[b].data.residue;
              if !isundefined(pipe[s].carried.framing) then
                pipe[s].carried.framing := commit[b].data.framing;
              endif;
            endif;
          endif;
        endif;
      endif;
    end;
  endif;

  -- New versions made at this edge
  if front & before[4].valid then
    if ends(before[4].kind) then
      q := before[4].queue;
      age(q, true);
      pipe[5].own.owner := q;
      pipe[5].own.framing := 0;
    endif;
  endif;
  if back & before[7].valid then
    if ends(before[7].kind) then
      age(before[7].queue, false);
      pipe[8].own.residue := 0;
    endif;
  endif;

  -- Write buffer waits
  for bb : Bank do
    if !write_buffer[bb].valid then
      undefine buffer_wait[bb];
    elsif isundefined(buffer_wait[bb]) | incoming_to(incoming, bb) then
      buffer_wait[bb] := 0;
    elsif !stall then
      assert buffer_wait[bb] + 1 < BUFFER_WAIT_LIMIT "write buffer never drains";
      buffer_wait[bb] := buffer_wait[bb] + 1;
    endif;
  end;

  -- Ring load
  if load_now then
    load_pending := false;
    undefine load_queue;
    undefine load_wait;
  elsif load_pending & !stall then
    assert load_wait < LOAD_WAIT_LIMIT "ring load starved";
    load_wait := load_wait + 1;
  endif;
  if arrival != QUEUES then
    load_pending := true;
    load_queue := arrival;
    load_wait := 0;
  endif;
end;
end;

invariant "every write reached its macro"
  (stages_empty() & buffers_empty())
  -> forall q : Queue do memory[q].framing = 0 & memory[q].residue = 0 end;

function first_with_buffered_write(s : Stage) : boolean;
begin
  if pipe[s].valid then
    if starts(pipe[s].kind) & write_buffer[bank_of(pipe[s].queue)].valid then
      return write_buffer[bank_of(pipe[s].queue)].data.owner = pipe[s].queue;
    endif;
  endif;
  return false;
end;

function stale_copy_carried() : boolean;
begin
  for s := 4 to 7 do
    if pipe[s].valid then
      if starts(pipe[s].kind) then
        if pipe[s].carried.residue = 1 then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

cover "stage 4 needs the write in its bank's buffer"
  first_with_buffered_write(4);

cover "stage 7 needs the write in its bank's buffer"
  first_with_buffered_write(7);

cover "a first beat carries a residue that has gone stale"
  stale_copy_carried();

cover "a ring load waits behind a segment"
  load_pending & !stages_empty();
