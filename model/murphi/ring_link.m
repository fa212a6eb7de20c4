-- Clock-domain crossing of the ring node, one rule firing per clock edge

const
  REQUESTS : 2;
  RING_RESETS : 2;
  MAIN_RESETS : 1;
  FOREIGN_WORDS : true;

  -- Link rules: 0 those of release 1.0, 1 of release 1.1 (ring_link
  -- changed, ring_server as released), 2 of release 1.2, 3 of release 1.4.
  RULES : 3;

  -- Outcome rule. When true every request that the node takes gets exactly
  -- one of an answer, a RING_DROPPED count, or for a load a write without an
  -- answer; only a reset of both sides, which clears the counter, may leave
  -- a drop uncounted. When false the rule of release 1.2 holds, which also
  -- lets a drop go uncounted while the clk side runs its own reset
  -- handshake and lets an answer lost in the output slot go uncounted.
  STRICT : true;

  -- Resets that overlap stay asserted together until each side has seen
  -- both and every crossing has settled, as release 1.2 asks. When false
  -- any overlap is allowed.
  OVERLAP_RULE : true;

  -- A synchronizer's first flop may resolve to the old value after a change
  -- when true. When false every crossing takes exactly the RTL's two edges.
  LATE_RESOLUTION : true;

  -- Bounded clock ratio, load delay and wait, for the liveness run. With
  -- BOUNDED false the clocks run at any ratio and loads take any time.
  BOUNDED : false;
  MAX_RUN : 2;
  MAX_LOAD_WAIT : 2;
  MAX_BUSY : 60;

  -- Deliberate fault for the self-check, 0 for none. 1: down_due is left
  -- out of frozen_own. 2: each echo is cleared by its own side's reset, as
  -- released. 3: a shared reset is told from three views of the other
  -- reset instead of four. 4: main_down rises with rst whatever echo is
  -- seen, so main_due is never set. 5 (rules 3): the clk side closes an
  -- open phase in a ring reset handshake during its own reset handshake as
  -- well. 6 (rules 3): rst clears dropped_echo, as in release 1.2.
  FAULT : 0;

type
  Request : 1..REQUESTS;
  Word : 0..REQUESTS;
  Owed : 0..3;
  Kind : enum { LOAD, READ };
  Input : enum { QUIET, FOREIGN, MINE };
  Count : 0..REQUESTS;

  -- Two flops of sync_2ff. fresh records that the source changed since the
  -- last destination edge, so the first flop may resolve either way.
  Crossing : record
    first : boolean;
    seen : boolean;
    fresh : boolean;
  end;

  Status : record
    sent : boolean;
    kind : Kind;
    lost : boolean;
    answered : boolean;
    executed : boolean;
    dropped : boolean;
    drop_seen : boolean;
    waived : boolean;
  end;

var
  -- resets, as the synchronized levels
  ring_rst : boolean;
  rst : boolean;
  ring_rst_edges : 0..1;
  rst_clk_edges : 0..4;
  rst_ring_edges : 0..4;
  ring_resets_left : 0..RING_RESETS;
  main_resets_left : 0..MAIN_RESETS;
  -- edges of each clock with both resets asserted, for the overlap rule
  overlap_clk : 0..4;
  overlap_ring : 0..4;

  -- clock fairness and wait bounds, liveness run only
  last_ring : boolean;
  run : 0..MAX_RUN;
  busy : 0..MAX_BUSY;
  load_wait : 0..MAX_LOAD_WAIT;
  last_foreign : boolean;

  -- ring_link
  request_toggle : boolean;
  request_word : Word;
  ring_down : boolean;
  down_due : boolean;
  ring_dropped : boolean;
  main_echo : boolean;
  main_down_history : boolean;
  held : boolean;
  opened : boolean;
  answer_valid : boolean;
  answer_id : Word;
  answer_error : boolean;
  -- release 1.4: drops not yet reported, and an open load dropped
  drops_owed : Owed;
  open_load_dropped : boolean;
  -- shared_history: rst seen in the last three cycles of ring_rst
  rst_hist1 : boolean;
  rst_hist2 : boolean;
  rst_hist3 : boolean;

  -- ring_server
  acknowledge_toggle : boolean;
  main_down : boolean;
  ring_echo : boolean;
  dropped_echo : boolean;
  ring_down_history : boolean;
  main_due : boolean;
  -- shared_history: ring_rst seen in the last three cycles of rst
  ring_rst_hist1 : boolean;
  ring_rst_hist2 : boolean;
  ring_rst_hist3 : boolean;
  load_valid : boolean;
  read_valid : boolean;
  load_queue : Word;
  answer_value : Word;

  -- crossings
  request_sync : Crossing;
  ring_down_sync : Crossing;
  ring_dropped_sync : Crossing;
  main_echo_sync : Crossing;
  acknowledge_sync : Crossing;
  main_down_sync : Crossing;
  ring_echo_sync : Crossing;
  dropped_echo_sync : Crossing;
  rst_sync : Crossing;
  ring_rst_sync : Crossing;

  -- Phase tags. Each value of request_toggle carries the request whose
  -- phase it opened (0 for none), and the request flops carry the tag of
  -- the value they hold.
  toggle_phase : Word;
  previous_phase : Word;
  first_phase : Word;
  seen_phase : Word;
  capture_phase : Word;

  -- ring master and outcomes
  next_request : 1..REQUESTS+1;
  status : array [Request] of Status;
  uncounted : Count;
  waivable : Count;

--------------------------------------------------------------------------
-- Crossings

procedure source_changed(var crossing : Crossing);
begin
  crossing.fresh := true;
end;

-- One destination edge. The first flop takes the source, or the value it
-- had before its last change if that change came since the last edge.
procedure sync_edge(var crossing : Crossing; source : boolean; resolve_old : boolean);
begin
  crossing.seen := crossing.first;
  if crossing.fresh & resolve_old then
    crossing.first := !source;
  else
    crossing.first := source;
  endif;
  crossing.fresh := false;
end;

function settled(crossing : Crossing; source : boolean) : boolean;
begin
  return crossing.first = source & crossing.seen = source & !crossing.fresh;
end;

procedure start_crossing(var crossing : Crossing; source : boolean);
begin
  crossing.first := source;
  crossing.seen := source;
  crossing.fresh := false;
end;

--------------------------------------------------------------------------
-- Outcomes

procedure answer(id : Word; refusal : boolean);
begin
  assert id != 0 "an answer names a request that was not sent";
  assert !status[id].answered "a request got two answers";
  assert !status[id].dropped "a request dropped by ring_rst was answered";
  assert refusal | status[id].executed "a response for a request that was not executed";
  status[id].answered := true;
end;

procedure execute(id : Word);
begin
  assert id != 0 "executed a request that was not sent";
  assert id = capture_phase "executed the word of another request than its phase";
  assert !status[id].executed "a request was executed twice";
  assert !status[id].answered "a request was executed after its answer";
  assert !status[id].drop_seen "executed after the clk side saw the ring reset that dropped it";
  status[id].executed := true;
  if status[id].dropped & !status[id].waived & (!STRICT | status[id].kind = LOAD) then
    uncounted := uncounted - 1;
  endif;
end;

-- A drop that is owed a count, unless the request was a load that the clk
-- side wrote.
procedure drop(id : Word);
begin
  assert id != 0 "dropped a request that was not sent";
  status[id].dropped := true;
  if !status[id].executed | (STRICT & status[id].kind = READ) then
    uncounted := uncounted + 1;
  endif;
end;

-- A reset of both sides clears the counter, so a drop still owed then need
-- not be counted. Its count may still come later.
procedure waive_all();
begin
  for r : Request do
    if status[r].dropped & !status[r].waived
       & (!status[r].executed | (STRICT & status[r].kind = READ)) then
      status[r].waived := true;
    endif;
  end;
  waivable := waivable + uncounted;
  uncounted := 0;
end;

function outcomes(id : Request) : 0..3;
var
  total : 0..3;
begin
  total := 0;
  if status[id].answered then
    total := total + 1;
  endif;
  if status[id].lost then
    total := total + 1;
  endif;
  if status[id].dropped then
    total := total + 1;
  endif;
  return total;
end;

--------------------------------------------------------------------------
-- Link state

function idle() : boolean;
begin
  return !held & !answer_valid & !ring_down & !down_due & !ring_dropped
    & !main_echo & !main_down & !ring_echo & !dropped_echo
    & !load_valid & !read_valid
    & request_toggle = acknowledge_toggle
    & main_down_history = main_down & ring_down_history = ring_down
    & !main_due & drops_owed = 0 & !open_load_dropped
    & settled(rst_sync, rst) & settled(ring_rst_sync, ring_rst)
    & settled(request_sync, request_toggle)
    & settled(ring_down_sync, ring_down)
    & settled(ring_dropped_sync, ring_dropped)
    & settled(main_echo_sync, main_echo)
    & settled(acknowledge_sync, acknowledge_toggle)
    & settled(main_down_sync, main_down)
    & settled(ring_echo_sync, ring_echo)
    & settled(dropped_echo_sync, dropped_echo);
end;

function settled_all() : boolean;
begin
  return settled(request_sync, request_toggle)
    & settled(ring_down_sync, ring_down)
    & settled(ring_dropped_sync, ring_dropped)
    & settled(main_echo_sync, main_echo)
    & settled(acknowledge_sync, acknowledge_toggle)
    & settled(main_down_sync, main_down)
    & settled(ring_echo_sync, ring_echo)
    & settled(dropped_echo_sync, dropped_echo)
    & settled(rst_sync, rst) & settled(ring_rst_sync, ring_rst)
    & main_down_history = main_down & ring_down_history = ring_down
    & rst_hist1 = (rst & ring_rst) & rst_hist2 = (rst & ring_rst) & rst_hist3 = (rst & ring_rst)
    & ring_rst_hist1 = (rst & ring_rst) & ring_rst_hist2 = (rst & ring_rst) & ring_rst_hist3 = (rst & ring_rst);
end;

function calm() : boolean;
begin
  return !ring_rst & !rst & ring_resets_left = 0 & main_resets_left = 0;
end;

-- Liveness: once no reset is left, the link is idle again within MAX_BUSY
-- edges of either clock whenever it is busy.
procedure count_busy();
begin
  if BOUNDED then
    if calm() & !idle() then
      assert busy < MAX_BUSY "the link did not return to idle in time";
      busy := busy + 1;
    else
      busy := 0;
    endif;
  endif;
end;

procedure count_run(ring_edge : boolean);
begin
  if BOUNDED then
    if last_ring = ring_edge then
      run := run + 1;
    else
      run := 1;
    endif;
    last_ring := ring_edge;
  endif;
end;

function may_run(ring_edge : boolean) : boolean;
begin
  return !BOUNDED | last_ring != ring_edge | run < MAX_RUN;
end;

--------------------------------------------------------------------------
-- ring_clk edge

ruleset input : Input; kind : Kind; resolve_acknowledge : boolean;
        resolve_main_down : boolean; resolve_ring_echo : boolean;
        resolve_dropped_echo : boolean; resolve_rst : boolean do
rule "ring_clk edge"
  may_run(true)
  & (input != MINE | next_request <= REQUESTS)
  & (input = MINE | kind = LOAD)
  & (input != FOREIGN | FOREIGN_WORDS & !(BOUNDED & last_foreign))
  & (resolve_acknowledge -> LATE_RESOLUTION & acknowledge_sync.fresh)
  & (resolve_main_down -> LATE_RESOLUTION & main_down_sync.fresh)
  & (resolve_ring_echo -> LATE_RESOLUTION & ring_echo_sync.fresh)
  & (resolve_dropped_echo -> LATE_RESOLUTION & dropped_echo_sync.fresh)
  & (resolve_rst -> RULES >= 2 & LATE_RESOLUTION & rst_sync.fresh)
==>
var
  id : Word;
  request_here : boolean;
  slot_free : boolean;
  acknowledge_seen : boolean;
  main_down_seen : boolean;
  ring_echo_seen : boolean;
  dropped_echo_seen : boolean;
  rst_seen : boolean;
  main_echo_raise : boolean;
  ring_down_raise : boolean;
  ring_down_release : boolean;
  frozen_own : boolean;
  frozen_main : boolean;
  phase_idle : boolean;
  closure : boolean;
  accept : boolean;
  open_held : boolean;
  open_phase : boolean;
  incoming_error : boolean;
  internal_valid : boolean;
  toggle_next : boolean;
  ring_down_next : boolean;
  ring_dropped_next : boolean;
  main_echo_next : boolean;
  shared_reset : boolean;
  held_load : boolean;
  new_drops : 0..2;
  raise_report : boolean;
begin
  -- ring master
  id := 0;
  if input = MINE then
    id := next_request;
    next_request := next_request + 1;
    status[id].sent := true;
    status[id].kind := kind;
  endif;
  request_here := input = MINE;
  slot_free := input != FOREIGN;

  acknowledge_seen := acknowledge_sync.seen;
  main_down_seen := main_down_sync.seen;
  ring_echo_seen := ring_echo_sync.seen;
  dropped_echo_seen := dropped_echo_sync.seen;
  rst_seen := rst_sync.seen;

  -- handshakes
  main_echo_raise := !ring_rst & !main_echo & main_down_seen & main_down_history;

  if RULES = 0 then
    ring_down_raise := ring_rst;
  else
    ring_down_raise := (ring_rst | down_due) & !ring_echo_seen;
  endif;
  ring_down_release := ring_down & !ring_rst & ring_echo_seen;

  -- phase state
  frozen_own := ring_rst | ring_down | ring_echo_seen
                | (RULES != 0 & FAULT != 1 & down_due);
  frozen_main := main_down_seen | main_echo;
  phase_idle := request_toggle = acknowledge_seen;
  closure := held & opened & phase_idle;
  if RULES = 0 then
    accept := request_here & !ring_rst & !frozen_main & !held
              & (frozen_own
                 ? (phase_idle | ring_echo_seen) & !ring_dropped & !dropped_echo_seen
                 : phase_idle);
  elsif RULES = 3 then
    -- No request is taken while a dropped load waits for its verdict, or
    -- while two drops wait for the report. A report in progress no longer
    -- holds requests back, since drops_owed queues the next drop.
    accept := request_here & !ring_rst & !frozen_main & !held & phase_idle
              & !open_load_dropped & drops_owed < 2;
  else
    accept := request_here & !ring_rst & !frozen_main & !held & phase_idle
              & !(frozen_own & (ring_dropped | dropped_echo_seen));
  endif;
  open_held := held & !opened & !frozen_own & !frozen_main & phase_idle;
  open_phase := (accept & !frozen_own) | open_held;
  incoming_error := request_here & !ring_rst & !accept;
  internal_valid := closure | (main_echo_raise & held);
  shared_reset := ring_rst & rst_seen & rst_hist1 & rst_hist2 & (rst_hist3 | FAULT = 3);
  held_load := held & request_word != 0;
  if held_load then
    held_load := status[request_word].kind = LOAD;
  endif;

  if request_here & ring_rst then
    status[id].lost := true;
  endif;

  -- answers, observed as they reach ring_out
  if closure then
    if status[request_word].kind = READ then
      assert answer_value = request_word "a counter read answered with the sample of another request";
    endif;
  endif;
  new_drops := 0;
  if ring_rst then
    if answer_valid then
      -- An answer waiting for a free slot is lost with the ring reset.
      if STRICT then
        drop(answer_id);
      else
        status[answer_id].lost := true;
      endif;
      if answer_error | status[answer_id].kind = READ then
        new_drops := new_drops + 1;
      endif;
    endif;
    answer_valid := false;
    undefine answer_id;
    undefine answer_error;
  elsif !slot_free then
    if internal_valid then
      assert !answer_valid "an answer waiting for the slot was overwritten";
      answer_valid := true;
      answer_id := request_word;
      answer_error := !closure;
    endif;
  elsif answer_valid then
    answer(answer_id, answer_error);
    assert !(internal_valid & incoming_error) "an answer was lost in the output slot";
    answer_valid := internal_valid | incoming_error;
    if internal_valid then
      answer_id := request_word;
      answer_error := !closure;
    elsif incoming_error then
      answer_id := id;
      answer_error := true;
    else
      undefine answer_id;
      undefine answer_error;
    endif;
  elsif internal_valid then
    answer(request_word, !closure);
    if incoming_error then
      answer_valid := true;
      answer_id := id;
      answer_error := true;
    endif;
  elsif incoming_error then
    answer(id, true);
  endif;

  -- ring reset drops the held request
  if ring_rst & held & (STRICT | RULES = 3) then
    drop(request_word);
    if !opened | !held_load then
      new_drops := new_drops + 1;
    endif;
  elsif ring_rst & held then
    status[request_word].dropped := true;
    if main_down_seen then
      -- not reported while the main reset clears the counters
      status[request_word].waived := true;
      if !status[request_word].executed then
        waivable := waivable + 1;
      endif;
    elsif !status[request_word].executed then
      uncounted := uncounted + 1;
    endif;
  endif;

  -- registers
  if main_echo_raise | RULES = 3 & shared_reset then
    toggle_next := false;
  elsif open_phase then
    toggle_next := !request_toggle;
  else
    toggle_next := request_toggle;
  endif;
  if toggle_next != request_toggle then
    source_changed(request_sync);
    previous_phase := toggle_phase;
    if open_phase & !main_echo_raise then
      if accept then
        toggle_phase := id;
      else
        toggle_phase := request_word;
      endif;
    else
      toggle_phase := 0;
    endif;
  endif;
  request_toggle := toggle_next;

  if ring_down_raise then
    ring_down_next := true;
  elsif ring_down_release then
    ring_down_next := false;
  else
    ring_down_next := ring_down;
  endif;
  if RULES != 0 then
    if ring_rst then
      down_due := !ring_down & ring_echo_seen;
    elsif !ring_echo_seen then
      down_due := false;
    endif;
  endif;
  if ring_down_next != ring_down then
    source_changed(ring_down_sync);
  endif;
  ring_down := ring_down_next;

  if RULES = 3 then
    -- Drops wait in drops_owed and are reported one at a time. A load
    -- dropped with its phase open is the clk side's to count, unless the
    -- clk side was in its own reset handshake, which it tells by leaving
    -- the phase open until we echo its main reset.
    raise_report := drops_owed > 0 & !ring_dropped & !dropped_echo_seen;
    if main_echo_raise & open_load_dropped & !phase_idle then
      new_drops := new_drops + 1;
    endif;
    if shared_reset then
      drops_owed := 0;
      open_load_dropped := false;
      ring_dropped_next := false;
    else
      assert drops_owed + new_drops - (raise_report ? 1 : 0) <= 2 "more than two drops owed";
      drops_owed := drops_owed + new_drops - (raise_report ? 1 : 0);
      if ring_rst & held & opened & held_load & !phase_idle then
        open_load_dropped := true;
      elsif main_echo_raise | phase_idle then
        open_load_dropped := false;
      endif;
      if raise_report then
        ring_dropped_next := true;
      elsif dropped_echo_seen then
        ring_dropped_next := false;
      else
        ring_dropped_next := ring_dropped;
      endif;
    endif;
  elsif ring_rst & main_down_seen then
    -- A report withdrawn here falls in a main reset, which clears the
    -- counter, so its count becomes optional.
    if ring_dropped & uncounted > 0 & !STRICT then
      uncounted := uncounted - 1;
      waivable := waivable + 1;
    endif;
    ring_dropped_next := false;
  elsif ring_rst & held & !opened then
    ring_dropped_next := true;
  elsif dropped_echo_seen then
    ring_dropped_next := false;
  else
    ring_dropped_next := ring_dropped;
  endif;
  if ring_dropped_next != ring_dropped then
    source_changed(ring_dropped_sync);
  endif;
  ring_dropped := ring_dropped_next;

  if ring_rst & (RULES < 2 | (rst_seen & rst_hist1 & rst_hist2 & (rst_hist3 | FAULT = 3)) | FAULT = 2) then
    main_echo_next := false;
  elsif main_echo_raise | (main_echo & main_down_seen & main_down_history) then
    main_echo_next := true;
  elsif !main_down_seen & !main_down_history then
    main_echo_next := false;
  else
    main_echo_next := main_echo;
  endif;
  if main_echo_next != main_echo then
    source_changed(main_echo_sync);
  endif;
  main_echo := main_echo_next;
  main_down_history := main_down_seen;
  if RULES >= 2 then
    rst_hist3 := ring_rst & rst_hist2;
    rst_hist2 := ring_rst & rst_hist1;
    rst_hist1 := ring_rst & rst_seen;
    if ring_rst & rst & overlap_ring < 4 then
      overlap_ring := overlap_ring + 1;
    endif;
  endif;

  if ring_rst | closure | (main_echo_raise & held) then
    held := false;
    opened := false;
  elsif accept then
    held := true;
    opened := !frozen_own;
  elsif open_held then
    opened := true;
  endif;
  if accept then
    request_word := id;
  endif;

  sync_edge(acknowledge_sync, acknowledge_toggle, resolve_acknowledge);
  sync_edge(main_down_sync, main_down, resolve_main_down);
  sync_edge(ring_echo_sync, ring_echo, resolve_ring_echo);
  sync_edge(dropped_echo_sync, dropped_echo, resolve_dropped_echo);
  sync_edge(rst_sync, rst, resolve_rst);

  -- reset lengths
  if ring_rst then
    ring_rst_edges := 1;
  endif;
  if rst & rst_ring_edges < 4 then
    rst_ring_edges := rst_ring_edges + 1;
  endif;

  if BOUNDED then
    last_foreign := input = FOREIGN;
  endif;
  if STRICT & rst & ring_rst then
    waive_all();
  endif;
  count_run(true);
  count_busy();
end;
end;

--------------------------------------------------------------------------
-- clk edge

ruleset load_done : boolean; resolve_request : boolean;
        resolve_ring_down : boolean; resolve_ring_dropped : boolean;
        resolve_main_echo : boolean; resolve_ring_rst : boolean do
rule "clk edge"
  may_run(false)
  & (load_done -> load_valid)
  & (BOUNDED & load_valid & load_wait = MAX_LOAD_WAIT -> load_done)
  & (resolve_request -> LATE_RESOLUTION & request_sync.fresh)
  & (resolve_ring_down -> LATE_RESOLUTION & ring_down_sync.fresh)
  & (resolve_ring_dropped -> LATE_RESOLUTION & ring_dropped_sync.fresh)
  & (resolve_main_echo -> LATE_RESOLUTION & main_echo_sync.fresh)
  & (resolve_ring_rst -> RULES >= 2 & LATE_RESOLUTION & ring_rst_sync.fresh)
==>
var
  request_seen : boolean;
  ring_down_seen : boolean;
  ring_dropped_seen : boolean;
  main_echo_seen : boolean;
  ring_rst_seen : boolean;
  ring_echo_raise : boolean;
  frozen : boolean;
  pending : boolean;
  capture : boolean;
  close : boolean;
  counted : 0..2;
  acknowledge_next : boolean;
  main_down_next : boolean;
  ring_echo_next : boolean;
  dropped_echo_next : boolean;
  phase_seen : Word;
  own_reset : boolean;
  shared_reset : boolean;
  word_load : boolean;
begin
  request_seen := request_sync.seen;
  phase_seen := seen_phase;
  ring_down_seen := ring_down_sync.seen;
  ring_dropped_seen := ring_dropped_sync.seen;
  main_echo_seen := main_echo_sync.seen;
  ring_rst_seen := ring_rst_sync.seen;

  ring_echo_raise := !rst & !ring_echo & ring_down_seen & ring_down_history;

  frozen := rst | main_down | main_echo_seen | ring_down_seen | ring_echo
            | (RULES >= 2 & main_due);

  pending := request_seen != acknowledge_toggle;
  capture := !frozen & pending & !load_valid & !read_valid;
  close := (load_valid & load_done) | (read_valid & !frozen);

  -- execution
  if load_valid & load_done then
    execute(load_queue);
  endif;
  if read_valid & !frozen then
    execute(load_queue);
    answer_value := load_queue;
  endif;

  -- ring drops seen here
  if ring_down_seen then
    for r : Request do
      if status[r].dropped then
        status[r].drop_seen := true;
      endif;
    end;
  endif;

  own_reset := rst | main_down | main_due;
  shared_reset := rst & ring_rst_seen & ring_rst_hist1 & ring_rst_hist2 & (ring_rst_hist3 | FAULT = 3);
  word_load := request_word != 0;
  if word_load then
    word_load := status[request_word].kind = LOAD;
  endif;

  -- RING_DROPPED
  -- rst clears the counter at this edge, so its increment is lost
  counted := 0;
  if RULES = 3 then
    -- A load whose phase is still open when we echo the ring reset was
    -- not written. In our own reset handshake the ring side counts it.
    if ring_echo_raise & pending & !own_reset & word_load then
      counted := counted + 1;
    endif;
    if !rst & ring_dropped_seen & !dropped_echo then
      counted := counted + 1;
    endif;
  elsif !rst & !main_down then
    if ring_echo_raise & pending then
      counted := counted + 1;
    endif;
    if ring_dropped_seen & !dropped_echo then
      counted := counted + 1;
    endif;
  endif;
  assert counted <= uncounted + waivable "RING_DROPPED counted a request that was not dropped";
  if counted <= uncounted then
    uncounted := uncounted - counted;
  else
    waivable := waivable - (counted - uncounted);
    uncounted := 0;
  endif;
  if (rst | main_down) & !STRICT then
    -- The counter is cleared or its increments are held, so a drop still
    -- due need not be counted. Its count may still come later.
    for r : Request do
      if status[r].dropped & !status[r].executed & !status[r].waived then
        status[r].waived := true;
      endif;
    end;
    waivable := waivable + uncounted;
    uncounted := 0;
  endif;

  -- registers
  if capture then
    assert request_word != 0 "captured a word that no request wrote";
    capture_phase := phase_seen;
    load_queue := request_word;
  endif;
  if load_done | frozen then
    load_valid := false;
  elsif capture & status[request_word].kind = LOAD then
    load_valid := true;
  endif;
  if rst then
    read_valid := false;
  else
    read_valid := capture & status[request_word].kind = READ;
  endif;
  if BOUNDED then
    if load_valid then
      load_wait := load_wait + 1;
    else
      load_wait := 0;
    endif;
  endif;

  if main_down & main_echo_seen | RULES = 3 & shared_reset then
    acknowledge_next := false;
  elsif (ring_echo_raise | ring_echo) & !(RULES = 3 & own_reset & FAULT != 5) then
    acknowledge_next := request_seen;
  elsif close then
    acknowledge_next := !acknowledge_toggle;
  else
    acknowledge_next := acknowledge_toggle;
  endif;
  if acknowledge_next != acknowledge_toggle then
    source_changed(acknowledge_sync);
  endif;
  acknowledge_toggle := acknowledge_next;

  if RULES >= 2 then
    if (rst | main_due) & !main_echo_seen & FAULT != 4 | rst & FAULT = 4 then
      main_down_next := true;
    elsif main_down & !rst & main_echo_seen & !acknowledge_toggle then
      main_down_next := false;
    else
      main_down_next := main_down;
    endif;
    if rst then
      main_due := !main_down & main_echo_seen & FAULT != 4;
    elsif !main_echo_seen then
      main_due := false;
    endif;
  elsif rst then
    main_down_next := true;
  elsif main_down & main_echo_seen & !acknowledge_toggle then
    main_down_next := false;
  else
    main_down_next := main_down;
  endif;
  if main_down_next != main_down then
    source_changed(main_down_sync);
  endif;
  main_down := main_down_next;

  if rst & (RULES < 2 | (ring_rst_seen & ring_rst_hist1 & ring_rst_hist2 & (ring_rst_hist3 | FAULT = 3)) | FAULT = 2) then
    ring_echo_next := false;
  elsif ring_echo_raise | (ring_echo & ring_down_seen & ring_down_history) then
    ring_echo_next := true;
  elsif !ring_down_seen & !ring_down_history then
    ring_echo_next := false;
  else
    ring_echo_next := ring_echo;
  endif;
  if ring_echo_next != ring_echo then
    source_changed(ring_echo_sync);
  endif;
  ring_echo := ring_echo_next;
  ring_down_history := ring_down_seen;
  if RULES >= 2 then
    ring_rst_hist3 := rst & ring_rst_hist2;
    ring_rst_hist2 := rst & ring_rst_hist1;
    ring_rst_hist1 := rst & ring_rst_seen;
    if ring_rst & rst & overlap_clk < 4 then
      overlap_clk := overlap_clk + 1;
    endif;
  endif;

  if RULES = 3 then
    -- rst holds the echo rather than clearing it, so that a report is
    -- counted once, after the counter's reset.
    if shared_reset | (FAULT = 6 & rst) then
      dropped_echo_next := false;
    elsif !rst then
      dropped_echo_next := ring_dropped_seen;
    else
      dropped_echo_next := dropped_echo;
    endif;
  elsif rst then
    dropped_echo_next := false;
  else
    dropped_echo_next := ring_dropped_seen;
  endif;
  if dropped_echo_next != dropped_echo then
    source_changed(dropped_echo_sync);
  endif;
  dropped_echo := dropped_echo_next;

  -- request crossing carries the phase tag with the toggle
  request_sync.seen := request_sync.first;
  seen_phase := first_phase;
  if request_sync.fresh & resolve_request then
    request_sync.first := !request_toggle;
    first_phase := previous_phase;
  else
    request_sync.first := request_toggle;
    first_phase := toggle_phase;
  endif;
  request_sync.fresh := false;
  sync_edge(ring_down_sync, ring_down, resolve_ring_down);
  sync_edge(ring_dropped_sync, ring_dropped, resolve_ring_dropped);
  sync_edge(main_echo_sync, main_echo, resolve_main_echo);
  sync_edge(ring_rst_sync, ring_rst, resolve_ring_rst);

  if rst & rst_clk_edges < 4 then
    rst_clk_edges := rst_clk_edges + 1;
  endif;

  if STRICT & rst & ring_rst then
    waive_all();
  endif;
  count_run(false);
  count_busy();
end;
end;

--------------------------------------------------------------------------
-- Resets

rule "ring_rst asserted"
  !ring_rst & ring_resets_left > 0
==>
begin
  ring_resets_left := ring_resets_left - 1;
  ring_rst := true;
  source_changed(ring_rst_sync);
  overlap_clk := 0;
  overlap_ring := 0;
  ring_rst_edges := 0;
  busy := 0;
end;

-- A reset that overlaps the other ends only once both have been asserted
-- together for four edges of each clock, every crossing has settled and
-- both echoes are cleared: the twenty cycles of the slower clock that the
-- specification asks for, at any fixed ratio.
rule "ring_rst released"
  ring_rst & ring_rst_edges = 1
  & (RULES < 2 | !OVERLAP_RULE | !rst | overlap_clk = 4 & overlap_ring = 4 & settled_all() & !main_echo & !ring_echo
     & (RULES < 3 | !ring_dropped & !dropped_echo & drops_owed = 0 & !open_load_dropped))
==>
begin
  ring_rst := false;
  source_changed(ring_rst_sync);
end;

rule "rst asserted"
  !rst & main_resets_left > 0
==>
begin
  main_resets_left := main_resets_left - 1;
  rst := true;
  source_changed(rst_sync);
  overlap_clk := 0;
  overlap_ring := 0;
  rst_clk_edges := 0;
  rst_ring_edges := 0;
  busy := 0;
end;

rule "rst released"
  rst & rst_clk_edges = 4 & rst_ring_edges = 4
  & (RULES < 2 | !OVERLAP_RULE | !ring_rst | overlap_clk = 4 & overlap_ring = 4 & settled_all() & !main_echo & !ring_echo
     & (RULES < 3 | !ring_dropped & !dropped_echo & drops_owed = 0 & !open_load_dropped))
==>
begin
  rst := false;
  source_changed(rst_sync);
end;

-- The liveness run needs a point after which no reset comes.
rule "no more resets"
  BOUNDED & (ring_resets_left > 0 | main_resets_left > 0)
==>
begin
  ring_resets_left := 0;
  main_resets_left := 0;
end;

--------------------------------------------------------------------------
-- Power-up: both resets asserted long enough to settle every register
-- they reach. The toggles are never reset, so they start at any value.

ruleset toggle : boolean; acknowledge : boolean do
startstate "power-up"
begin
  ring_rst := true;
  rst := true;
  ring_rst_edges := 1;
  rst_clk_edges := 4;
  rst_ring_edges := 4;
  ring_resets_left := RING_RESETS;
  main_resets_left := MAIN_RESETS;

  last_ring := false;
  run := 0;
  busy := 0;
  load_wait := 0;
  last_foreign := false;

  request_toggle := toggle;
  request_word := 0;
  ring_down := true;
  down_due := false;
  ring_dropped := false;
  main_echo := false;
  main_down_history := true;
  held := false;
  opened := false;
  answer_valid := false;
  undefine answer_id;
  undefine answer_error;
  drops_owed := 0;
  open_load_dropped := false;

  acknowledge_toggle := acknowledge;
  main_down := true;
  ring_echo := false;
  dropped_echo := false;
  ring_down_history := true;
  main_due := false;
  rst_hist1 := true;
  rst_hist2 := true;
  rst_hist3 := true;
  ring_rst_hist1 := true;
  ring_rst_hist2 := true;
  ring_rst_hist3 := true;
  overlap_clk := 4;
  overlap_ring := 4;
  load_valid := false;
  read_valid := false;
  load_queue := 0;
  answer_value := 0;

  start_crossing(request_sync, toggle);
  start_crossing(ring_down_sync, true);
  start_crossing(ring_dropped_sync, false);
  start_crossing(main_echo_sync, false);
  start_crossing(acknowledge_sync, acknowledge);
  start_crossing(main_down_sync, true);
  start_crossing(ring_echo_sync, false);
  start_crossing(dropped_echo_sync, false);
  start_crossing(rst_sync, true);
  start_crossing(ring_rst_sync, true);

  toggle_phase := 0;
  previous_phase := 0;
  first_phase := 0;
  seen_phase := 0;
  capture_phase := 0;

  next_request := 1;
  for r : Request do
    status[r].sent := false;
    status[r].kind := LOAD;
    status[r].lost := false;
    status[r].answered := false;
    status[r].executed := false;
    status[r].dropped := false;
    status[r].drop_seen := false;
    status[r].waived := false;
  end;
  uncounted := 0;
  waivable := 0;
end;
end;

--------------------------------------------------------------------------
-- Properties

-- Once the link is idle with no reset asserted, every request sent has
-- exactly one outcome: an answer, a loss at the input or in the output
-- slot during ring_rst, or a drop by ring_rst. A drop is either counted,
-- waived by a main reset, or executed before the clk side saw the ring
-- reset, and then neither answered nor counted.
invariant "every request has exactly one outcome"
  !(idle() & !ring_rst & !rst)
  | forall r : Request do !status[r].sent | outcomes(r) = 1 end;

invariant "a dropped request is never counted"
  !(idle() & !ring_rst & !rst) | uncounted = 0;

cover "a load written before the clk side sees the ring reset"
  exists r : Request do status[r].dropped & status[r].executed end;

cover "a request dropped with its phase open is counted"
  exists r : Request do status[r].dropped & !status[r].executed & !status[r].waived end
  & uncounted = 0 & idle();

cover "an answer waits for a free slot"
  answer_valid;
