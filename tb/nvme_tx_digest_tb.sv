// Self-checking top-level testbench of the digest engine
`timescale 1ns/1ps

module nvme_tx_digest_tb;

  import nvme_tx_digest_model_pkg::*;
  import nvme_tx_digest_tb_pkg::*;

  localparam logic [5:0] NODE_ID = 6'd37;
  localparam int RESET_SETTLE = 4;
  localparam int READY_AFTER_RESET = 6;
  localparam int RING_SETTLE = 20;
  localparam int REFUSED_AFTER_RESET = 3;
  localparam int SERVED_AFTER_RESET = 8;
  localparam int RACE_WINDOW = 3;
  localparam int MAIN_RESET_RING_CYCLES = 4;
  localparam int COUNTER_LAG = 40;
  localparam int STUCK_LIMIT = 4000;
  localparam int MISMATCH_PRINT_LIMIT = 40;
  localparam int MISMATCH_STOP_LIMIT = 200;

  typedef struct {
    logic [63:0] word;
    int          idle_before;
  } ring_item_t;

  typedef struct {
    logic [63:0] word;
    longint      due;
  } ring_forward_t;

  typedef struct {
    logic [63:0] word;
    bit          placed;
    longint      arrival;
    bit          expect_error;
    bit          prompt;
    bit          allow_error;
    bit          allow_drop;
    bit          unchecked;
    bit          answered;
    bit          answered_in_reset;
    logic [63:0] answer;
    logic [31:0] lower;
  } ring_request_t;

  typedef struct {
    int main_start;
    int main_end;
    int ring_start;
    int ring_end;
  } reset_plan_t;

  typedef enum {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  // Clocks and resets

  // Every testbench variable has an initial value, because a netlist run
  // fills the uninitialised ones with random values or all ones.
  real  clk_period = 1.0;
  real  ring_period = 5.0;
  real  ring_phase = 0.5;
  bit   clk = 0;
  bit   ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_mode = 0;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // Design

  logic [511:0] s_axis_tdata = 0;
  logic [63:0]  s_axis_tkeep = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic [9:0]   s_axis_queue = 0;
  logic [31:0]  s_axis_seq = 0;
  logic         s_axis_replay = 0;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1;
  logic [9:0]   m_axis_queue;
  logic [31:0]  m_axis_seq;
  logic         m_axis_error;
  logic         ring_in_valid = 0;
  logic [63:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [15:0]  scan_out;

  nvme_tx_digest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_queue   (s_axis_queue),
    .s_axis_seq     (s_axis_seq),
    .s_axis_replay  (s_axis_replay),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_queue   (m_axis_queue),
    .m_axis_seq     (m_axis_seq),
    .m_axis_error   (m_axis_error),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Run state

  string                test_name = "workload";
  int                   seed = 1;
  random_source         random;
  nvme_tx_digest_model  model;
  traffic_plan          plan;

  longint cycle = 0;
  longint ring_cycle = 0;
  longint trace_from = -1;
  longint trace_to = -1;
  int     mismatches = 0;
  string  first_mismatch = "";
  int     model_disagreements = 0;
  event   step_done;
  event   ring_step_done;

  // Stream driver
  bench_beat_t current = '{beat: '{default: 0}, intent: INTENT_NORMAL, gold: 0, idle_before: 0};
  bit          offering = 0;
  bit          offers_enabled = 1;
  bit          reset_window = 1;
  bit          predict_on_ready = 0;
  int          reset_low_cycles = 0;
  longint      reset_start_ring = 0;
  int          reset_high_cycles = 0;
  bit          ready_seen_after_reset = 1;
  bit          main_reset_acted = 0;
  int          stuck_cycles = 0;
  int          taken_beats_of [int];

  // Output side
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_low_percent = 0;
  bit          ready_script [$];
  int          burst_left = 0;
  bit          burst_level = 0;

  // Figures
  bit     measure_active = 0;
  longint measure_first_id = -1;
  longint measure_last_id = -1;
  longint measure_first_take = 0;
  longint measure_last_take = -1;
  longint measure_beats = 0;
  longint latency_max = 0;
  longint latency_min = 1000000;
  longint beats_delivered = 0;
  longint beats_taken = 0;
  longint model_first_take = 0;
  longint model_last_take = -1;
  longint model_beats = 0;
  longint model_latency_max = 0;
  longint model_latency_min = 1000000;
  longint model_take_of [longint];
  bit     log_deliveries = 0;
  longint delivery_cycle [$];
  bit     delivery_charged [$];

  // Ring side
  ring_item_t     ring_queue [$];
  ring_forward_t  ring_expect [$];
  ring_request_t  requests [int];
  int             request_order [$];
  int             next_request = 0;
  int             ring_reset_cycles = 0;
  bit             ring_reset_acted = 0;
  bit             ring_release_request = 0;
  bit             ring_background = 0;
  int             ring_background_percent = 0;
  logic [31:0]    last_read [4] = '{default: 0};
  logic [31:0]    counter_history [4][$];

  // Mismatch reporting

  function automatic void mismatch(string text);
    string line;
    line = $sformatf("MISMATCH cycle %0d: %s", cycle, text);
    if (mismatches == 0) begin
      first_mismatch = line;
    end
    mismatches++;
    if (mismatches <= MISMATCH_PRINT_LIMIT) begin
      $display("%s", line);
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic string beat_name(out_beat_t beat);
    return $sformatf("beat %0d of queue %0d seq %08h (taken at cycle %0d)", beat.id, beat.queue, beat.seq,
                     beat.take_cycle);
  endfunction

  function automatic string first_byte_difference(logic [511:0] expected, logic [511:0] seen);
    for (int index = 0; index < 64; index++) begin
      if (expected[8*index +: 8] !== seen[8*index +: 8]) begin
        return $sformatf("byte %0d expected %02h seen %02h", index, expected[8*index +: 8], seen[8*index +: 8]);
      end
    end
    return "no byte differs";
  endfunction

  // Compare what the design shows on m_axis with a predicted beat
  function automatic void check_output(out_beat_t expected, string when);
    if (m_axis_tdata !== expected.data) begin
      mismatch($sformatf("%s: m_axis_tdata of %s, %s", when, beat_name(expected),
                         first_byte_difference(expected.data, m_axis_tdata)));
    end
    if (m_axis_tkeep !== expected.keep) begin
      mismatch($sformatf("%s: m_axis_tkeep of %s expected %h seen %h", when, beat_name(expected), expected.keep,
                         m_axis_tkeep));
    end
    if (m_axis_tlast !== expected.last) begin
      mismatch($sformatf("%s: m_axis_tlast of %s expected %0b seen %0b", when, beat_name(expected), expected.last,
                         m_axis_tlast));
    end
    if (m_axis_queue !== expected.queue) begin
      mismatch($sformatf("%s: m_axis_queue of %s seen %0d", when, beat_name(expected), m_axis_queue));
    end
    if (m_axis_seq !== expected.seq) begin
      mismatch($sformatf("%s: m_axis_seq of %s seen %08h", when, beat_name(expected), m_axis_seq));
    end
    if (m_axis_error !== expected.error) begin
      mismatch($sformatf("%s: m_axis_error of %s expected %0b seen %0b", when, beat_name(expected),
                         expected.error, m_axis_error));
    end
  endfunction

  // The model against the generator's own expectation
  function automatic void check_intent(bench_beat_t offered, out_beat_t predicted);
    string problem;
    problem = "";
    case (offered.intent)
      INTENT_NORMAL: begin
        if (predicted.dropped) begin
          problem = "dropped a beat that should leave";
        end else if (predicted.error) begin
          problem = "flags m_axis_error on a beat that should be processed";
        end else if (predicted.data !== offered.gold) begin
          problem = $sformatf("data differs from the byte-serial CRC32C, %s",
                              first_byte_difference(offered.gold, predicted.data));
        end
      end
      INTENT_REFUSED: begin
        if (predicted.dropped) begin
          problem = "dropped a beat that should leave with m_axis_error";
        end else if (!predicted.error) begin
          problem = "processes a beat that should leave with m_axis_error";
        end else if (predicted.data !== offered.beat.data) begin
          problem = "changes the data of a refused beat";
        end
      end
      INTENT_REPLAY: begin
        if (!predicted.dropped) begin
          problem = "lets a replay beat leave";
        end
      end
      default: begin
      end
    endcase
    if (problem != "") begin
      model_disagreements++;
      mismatch($sformatf("model and generator disagree: the model %s (%s)", problem, beat_name(predicted)));
    end
  endfunction

  // Output ready pattern

  function automatic bit choose_ready();
    if (ready_script.size() > 0) begin
      return ready_script.pop_front();
    end
    case (ready_mode)
      READY_RANDOM: begin
        return !random.chance(ready_low_percent);
      end
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? random.range(1, 40) : random.range(1, 12);
        end
        burst_left--;
        return burst_level;
      end
      default: begin
        return 1;
      end
    endcase
  endfunction

  // One clk cycle, at the falling edge: check what the design shows, then
  // drive the inputs that the next rising edge samples.

  always @(negedge clk) begin
    clock_step();
    ->step_done;
  end

  function automatic void clock_step();
    bit       design_ready;
    bit       design_valid;
    bit       next_ready;
    bit       design_take;
    bit       design_deliver;
    in_beat_t beat;

    cycle++;

    // Reset behaviour at the ports. The outputs mean nothing until the
    // synchronized reset has acted once, so they are read as idle until then.
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles > (scan_mode ? 1 : RESET_SETTLE)) begin
        main_reset_acted = 1;
      end
    end
    design_ready = main_reset_acted && s_axis_tready === 1'b1;
    design_valid = main_reset_acted && m_axis_tvalid === 1'b1;

    if (!rst_n) begin
      if (reset_low_cycles > (scan_mode ? 1 : RESET_SETTLE)) begin
        if (s_axis_tready !== 1'b0) begin
          mismatch("s_axis_tready is not low while rst_n is asserted");
        end
        if (m_axis_tvalid !== 1'b0) begin
          mismatch("m_axis_tvalid is not low while rst_n is asserted");
        end
      end
    end else if (main_reset_acted) begin
      reset_low_cycles = 0;
      reset_high_cycles++;
      if (!ready_seen_after_reset) begin
        if (design_ready) begin
          ready_seen_after_reset = 1;
        end else if (reset_high_cycles > (scan_mode ? 2 : READY_AFTER_RESET)) begin
          mismatch($sformatf("s_axis_tready still low %0d cycles after rst_n ended", reset_high_cycles));
          ready_seen_after_reset = 1;
        end
      end
    end

    if (predict_on_ready && design_ready && rst_n) begin
      model.predict();
      predict_on_ready = 0;
    end

    // Cycle checks against the model's flow control
    if (!model.follow) begin
      if (design_ready != model.ready) begin
        mismatch($sformatf("s_axis_tready expected %0b seen %0b; timing checks stop until the design is idle",
                           model.ready, design_ready));
        model.track();
      end else if (design_valid != model.out_valid()) begin
        if (model.out_valid()) begin
          mismatch($sformatf("m_axis_tvalid low, expected %s; timing checks stop until the design is idle",
                             beat_name(model.out_head())));
        end else begin
          mismatch("m_axis_tvalid high with no beat due; timing checks stop until the design is idle");
        end
        model.track();
      end else if (design_valid) begin
        check_output(model.out_head(), "shown");
      end
    end

    // Inputs for the next edge
    next_ready = choose_ready();
    if (!offering && offers_enabled && plan.beats.size() > 0) begin
      if (plan.beats[0].idle_before > 0) begin
        plan.beats[0].idle_before--;
      end else begin
        current = plan.beats.pop_front();
        offering = 1;
      end
    end

    beat = current.beat;
    s_axis_tvalid = offering;
    if (offering) begin
      s_axis_tdata = beat.data;
      s_axis_tkeep = beat.keep;
      s_axis_tlast = beat.last;
      s_axis_queue = beat.queue;
      s_axis_seq = beat.seq;
      s_axis_replay = beat.replay;
    end else begin
      s_axis_tdata = random.wide();
      s_axis_tkeep = random.next();
      s_axis_tlast = random.chance(50);
      s_axis_queue = random.next();
      s_axis_seq = random.next();
      s_axis_replay = random.chance(50);
    end
    m_axis_tready = next_ready;

    design_take = offering && design_ready;
    design_deliver = design_valid && next_ready;

    // Every beat that leaves, in order
    if (design_deliver) begin
      stuck_cycles = 0;
      if (model.pending.size() == 0) begin
        mismatch($sformatf("a beat of queue %0d seq %08h left that was never expected", m_axis_queue, m_axis_seq));
      end else begin
        out_beat_t expected;
        expected = model.pending[0];
        check_output(expected, "taken downstream");
        beats_delivered++;
        if (log_deliveries) begin
          delivery_cycle.push_back(model.cycle);
          delivery_charged.push_back(expected.ends == 2 && expected.open);
        end
        if (measure_first_id >= 0 && expected.id >= measure_first_id
            && (measure_last_id < 0 || expected.id <= measure_last_id)) begin
          longint latency;
          latency = model.cycle - expected.take_cycle;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
        end
      end
    end else if (model.pending.size() > 0 && rst_n) begin
      stuck_cycles++;
      if (stuck_cycles == STUCK_LIMIT) begin
        mismatch($sformatf("no beat left for %0d cycles with %0d beats due", STUCK_LIMIT, model.pending.size()));
      end
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      trace(beat, next_ready, design_ready, design_valid);
    end

    model.clock_edge(offering, beat, next_ready, design_ready, design_valid);

    if (model.taken != design_take) begin
      mismatch("the model and the design took different beats");
    end
    if (design_take) begin
      beats_taken++;
      if (taken_beats_of.exists(current.beat.queue)) begin
        taken_beats_of[current.beat.queue]++;
      end else begin
        taken_beats_of[current.beat.queue] = 1;
      end
      if (!reset_window) begin
        check_intent(current, model.taken_beat);
      end
      if (measure_active) begin
        if (measure_first_id < 0) begin
          measure_first_id = model.taken_id;
          measure_first_take = model.cycle - 1;
        end
        measure_last_take = model.cycle - 1;
        measure_beats++;
      end
      offering = 0;
    end

    // The model's own takes and deliveries, while it predicts
    if (!model.follow) begin
      if (model.taken && measure_active) begin
        if (model_beats == 0) begin
          model_first_take = model.cycle - 1;
        end
        model_last_take = model.cycle - 1;
        model_beats++;
        model_take_of[model.taken_id] = model.cycle - 1;
      end
      if (model.delivered && model_take_of.exists(model.delivered_id)) begin
        longint latency;
        latency = model.cycle - 1 - model_take_of[model.delivered_id];
        model_take_of.delete(model.delivered_id);
        if (latency > model_latency_max) begin
          model_latency_max = latency;
        end
        if (latency < model_latency_min) begin
          model_latency_min = latency;
        end
      end
    end

    while (model.problems.size() > 0) begin
      mismatch($sformatf("model: %s", model.problems.pop_front()));
    end

    for (int index = 0; index < 4; index++) begin
      counter_history[index].push_front(model.counters[index]);
      if (counter_history[index].size() > COUNTER_LAG + 1) begin
        void'(counter_history[index].pop_back());
      end
    end

    if (mismatches >= MISMATCH_STOP_LIMIT) begin
      finish_run();
    end
  endfunction

  // One line a cycle for +trace_from=N +trace_to=M
  function automatic void trace(in_beat_t beat, bit next_ready, bit design_ready, bit design_valid);
    string stages;
    string fourth;
    stages = "";
    fourth = "";
    if (!model.follow && model.stage[4] >= 0) begin
      out_beat_t held;
      held = model.beats[model.stage[4]];
      fourth = $sformatf(" | stage 4: ends %0d open %0b position %0d", held.ends, held.open, held.position);
    end
    for (int index = 1; index <= STAGES; index++) begin
      stages = {stages, (model.stage[index] >= 0) ? $sformatf(" %0d", model.stage[index]) : " -"};
    end
    $display("trace %0d: offer %0b q%0d seq %08h bytes %0d last %0b replay %0b | tready %0b/%0b | tvalid %0b/%0b tready %0b | stages%s buffer %0d charge %0d bubble %0b stall %0b %s%s",
             cycle, offering, beat.queue, beat.seq, $countones(beat.keep), beat.last, beat.replay,
             design_ready, model.ready, design_valid, model.out_valid(), next_ready, stages,
             model.input_buffer.size(), model.charge_left, model.bubble, model.stall,
             model.follow ? "tracking" : "", fourth);
  endfunction

  // Ring side, at the falling edge of ring_clk

  always @(negedge ring_clk) begin
    ring_step();
    ->ring_step_done;
  end

  function automatic bit request_for_node(logic [63:0] word);
    return word[63:58] == NODE_ID && word[57:56] <= 2'd1;
  endfunction

  function automatic bit is_node_answer(logic [63:0] word);
    return word[63:58] == NODE_ID && word[57:56] >= 2'd2;
  endfunction

  function automatic void ring_step();
    ring_cycle++;

    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_expect.delete();
      if (ring_reset_cycles > (scan_mode ? 1 : RESET_SETTLE)) begin
        ring_reset_acted = 1;
        if (ring_out_valid !== 1'b0) begin
          mismatch("ring_out_valid is not low while ring_rst_n is asserted");
        end
      end else if (ring_reset_acted && ring_out_valid === 1'b1 && is_node_answer(ring_out_data)) begin
        // An answer can still leave while the node's synchronizer has not
        // seen the reset. The reset takes it off the ring, but it is judged
        // all the same and tells that its request was executed.
        ring_answer(ring_out_data);
      end
    end else if (ring_reset_acted) begin
      ring_reset_cycles = 0;
      if (ring_expect.size() > 0 && ring_expect[0].due == ring_cycle) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect[0].word) begin
          mismatch($sformatf("ring word %016h was not forwarded one ring cycle later (ring_out %0b %016h)",
                             ring_expect[0].word, ring_out_valid, ring_out_data));
        end
        void'(ring_expect.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        ring_answer(ring_out_data);
      end else if (ring_out_valid !== 1'b0 && rst_n) begin
        mismatch("ring_out_valid is unknown");
      end
    end

    if (ring_release_request) begin
      ring_rst_n = 1;
      ring_release_request = 0;
    end

    // Next word
    ring_in_valid = 0;
    ring_in_data = random.next();
    if (ring_queue.size() > 0) begin
      if (ring_queue[0].idle_before > 0) begin
        ring_queue[0].idle_before--;
      end else begin
        ring_item_t item;
        item = ring_queue.pop_front();
        ring_in_valid = 1;
        ring_in_data = item.word;
        place_ring_word(item.word);
      end
    end else if (ring_background && random.chance(ring_background_percent)) begin
      // answers of this node coming round the ring are forwarded too
      logic [63:0] word;
      word = random.next();
      if (random.chance(30)) begin
        word[63:58] = NODE_ID;
      end
      if (request_for_node(word)) begin
        word[57:56] = 2'd2 + random.range(0, 1);
      end
      ring_in_valid = 1;
      ring_in_data = word;
      place_ring_word(word);
    end
  endfunction

  function automatic void place_ring_word(logic [63:0] word);
    if (!request_for_node(word)) begin
      if (ring_rst_n) begin
        ring_forward_t forward;
        forward.word = word;
        forward.due = ring_cycle + 1;
        ring_expect.push_back(forward);
      end
      return;
    end
    foreach (request_order[index]) begin
      int handle;
      handle = request_order[index];
      if (!requests[handle].placed && requests[handle].word == word) begin
        requests[handle].placed = 1;
        requests[handle].arrival = ring_cycle + 1;
        if (requests[handle].word[57:56] == 2'd1) begin
          int counter_index;
          counter_index = requests[handle].word[47:46];
          requests[handle].lower = counter_history[counter_index][counter_history[counter_index].size() - 1];
        end
        return;
      end
    end
  endfunction

  function automatic void ring_answer(logic [63:0] word);
    int  found;
    found = -1;
    if (word[63:58] != NODE_ID || word[57:56] < 2'd2 || word[45:32] != 0) begin
      mismatch($sformatf("ring answer %016h is not a response of node %0d", word, NODE_ID));
      return;
    end
    foreach (request_order[index]) begin
      int handle;
      handle = request_order[index];
      if (found < 0 && requests[handle].placed && requests[handle].word[55:32] == word[55:32]) begin
        if (requests[handle].word[57:56] == 2'd1 || requests[handle].word[31:0] == word[31:0]) begin
          found = index;
        end
      end
    end
    if (found < 0) begin
      mismatch($sformatf("ring answer %016h matches no request", word));
      return;
    end
    begin
      int            handle;
      ring_request_t request;
      handle = request_order[found];
      request_order.delete(found);
      request = requests[handle];
      requests[handle].answered = 1;
      requests[handle].answered_in_reset = !ring_rst_n;
      requests[handle].answer = word;
      if (word[57:56] == 2'd3) begin
        if (word[55:0] !== request.word[55:0]) begin
          mismatch($sformatf("error response %016h does not carry bits 55..0 of request %016h", word,
                             request.word));
        end
        if (!request.expect_error && !request.allow_error) begin
          mismatch($sformatf("error response %016h to request %016h", word, request.word));
        end
        if (request.prompt && ring_cycle - request.arrival > 4) begin
          mismatch($sformatf("error response to %016h came %0d ring cycles after the request", request.word,
                             ring_cycle - request.arrival));
        end
        return;
      end
      if (request.expect_error) begin
        mismatch($sformatf("request %016h was served (%016h) where an error response is due", request.word,
                           word));
        return;
      end
      if (request.word[57:56] == 2'd0) begin
        model.load(request.word[55:46], request.word[31:0]);
      end else if (!request.unchecked) begin
        int          counter_index;
        logic [31:0] upper;
        counter_index = request.word[47:46];
        upper = model.counters[counter_index];
        if (word[31:0] < request.lower || word[31:0] > upper) begin
          mismatch($sformatf("counter %0d read %0d, expected from %0d to %0d", counter_index, word[31:0],
                             request.lower, upper));
        end
        if (word[31:0] < last_read[counter_index]) begin
          mismatch($sformatf("counter %0d went back from %0d to %0d", counter_index, last_read[counter_index],
                             word[31:0]));
        end
        last_read[counter_index] = word[31:0];
      end
    end
  endfunction

  // Ring requests from the tests

  function automatic logic [63:0] load_word(int queue, logic [31:0] seq);
    return {NODE_ID, 2'd0, queue[9:0], 14'd0, seq};
  endfunction

  // Bits 55..48 of a read are not used by the node but come back in its
  // answer, so they are drawn at random.
  function automatic logic [63:0] read_word(int index);
    logic [7:0] unused;
    unused = random.octet();
    return {NODE_ID, 2'd1, unused, index[1:0], 14'd0, 32'd0};
  endfunction

  // expect_error: only an error response is right; prompt: it must come at
  // once; allow_error and allow_drop: either is as good as a served request;
  // unchecked: the caller judges the counter value
  function automatic int ring_send(logic [63:0] word, int idle_before = 0, bit expect_error = 0,
                                   bit prompt = 0, bit allow_error = 0, bit allow_drop = 0,
                                   bit unchecked = 0);
    ring_request_t request;
    ring_item_t    item;
    int            handle;
    handle = next_request++;
    request.word = word;
    request.placed = 0;
    request.arrival = 0;
    request.expect_error = expect_error;
    request.prompt = prompt;
    request.allow_error = allow_error;
    request.allow_drop = allow_drop;
    request.unchecked = unchecked;
    request.answered = 0;
    request.answered_in_reset = 0;
    request.answer = 0;
    request.lower = 0;
    requests[handle] = request;
    request_order.push_back(handle);
    item.word = word;
    item.idle_before = idle_before;
    ring_queue.push_back(item);
    return handle;
  endfunction

  // Wait for an answer; a request that may be dropped is forgotten after the
  // time-out.
  task automatic ring_wait(int handle, int timeout_cycles = 3000);
    int waited;
    waited = 0;
    while (!requests[handle].answered && waited < timeout_cycles) begin
      @(step_done);
      waited++;
    end
    if (!requests[handle].answered) begin
      foreach (request_order[index]) begin
        if (request_order[index] == handle) begin
          request_order.delete(index);
          break;
        end
      end
      if (!requests[handle].allow_drop) begin
        mismatch($sformatf("no answer to ring request %016h after %0d cycles", requests[handle].word, waited));
      end
    end
  endtask

  function automatic bit served(int handle);
    return requests[handle].answered && requests[handle].answer[57:56] == 2'd2;
  endfunction

  task automatic load_queue(int queue, logic [31:0] seq);
    int handle;
    handle = ring_send(load_word(queue, seq));
    ring_wait(handle);
  endtask

  task automatic check_counters();
    for (int index = 0; index < 4; index++) begin
      int handle;
      handle = ring_send(read_word(index));
      ring_wait(handle);
      if (requests[handle].answered && requests[handle].answer[31:0] !== model.counters[index]) begin
        mismatch($sformatf("counter %0d reads %0d, expected %0d", index, requests[handle].answer[31:0],
                           model.counters[index]));
      end
    end
  endtask

  // Timing helpers

  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_step_done);
  endtask

  task automatic wait_idle(int timeout_cycles = 200000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 8 && waited < timeout_cycles) begin
      @(step_done);
      waited++;
      if (plan.beats.size() == 0 && !offering && model.empty() && m_axis_tvalid !== 1'b1 && ring_queue.size() == 0
          && ring_expect.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 8) begin
      mismatch($sformatf("traffic did not drain within %0d cycles (%0d beats planned, %0d due)", timeout_cycles,
                         plan.beats.size(), model.pending.size()));
    end
  endtask

  // Back to cycle checks once the design is idle
  task automatic resume_prediction();
    wait_idle();
    model.predict();
  endtask


  // Random traffic over the active queues

  task automatic plan_traffic(traffic_t traffic, int queues [$]);
    for (int index = 0; index < traffic.segments; index++) begin
      pdu_stream stream;
      int        idle;
      longint    count;
      stream = plan.streams[queues[random.range(0, queues.size() - 1)]];
      idle = random.chance(traffic.idle_percent) ? random.range(1, traffic.max_idle) : 0;
      if (random.chance(traffic.one_beat_percent)) begin
        count = random.range(1, 64);
      end else begin
        count = random.range(traffic.min_length, traffic.max_length);
      end

      if (stream.out_of_step) begin
        if (random.chance(traffic.resync_percent)) begin
          plan.resync(stream, idle, random.range(1, 2));
          idle = 0;
        end
      end else if (random.chance(traffic.bad_header_percent)) begin
        stream.extend(stream.sent, 1);
        plan.bad_header(stream);
      end else if (random.chance(traffic.retransmit_percent)) begin
        plan.retransmit(stream, idle);
        idle = 0;
      end else if (random.chance(traffic.expected_replay_percent) && model.known(stream.queue)) begin
        // a replay that the queue expects, kept clear of an invalid header
        // still to come, which it would hide from the generator
        longint replay_count;
        replay_count = random.range(1, 150);
        stream.extend(stream.sent, replay_count);
        if (stream.checked(stream.sent, replay_count)) begin
          plan.push(stream, stream.seq_at(stream.sent), 1, stream.sent, replay_count, INTENT_REPLAY, idle);
          stream.sent += replay_count;
          idle = 0;
        end
      end

      if (random.chance(traffic.wrong_seq_percent)) begin
        plan.wrong_seq(stream, idle);
        idle = 0;
      end
      plan.segment(stream, count, idle);

      // keep the plan a few hundred beats ahead of the driver
      while (plan.beats.size() > 400) begin
        @(step_done);
      end
    end
  endtask


  // Reset both domains, flush the cut segment and load every queue
  task automatic start_run(int queues [$], int profile);
    rst_n = 0;
    ring_rst_n = 0;
    reset_start_ring = ring_cycle;
    reset_window = 1;
    offers_enabled = 1;
    ring_cycles(MAIN_RESET_RING_CYCLES + 1);
    @(ring_step_done);
    ring_rst_n = 1;
    @(step_done);
    release_main_reset();
    wait_idle();
    ring_cycles(RING_SETTLE);
    foreach (queues[index]) begin
      pdu_stream stream;
      stream = plan.new_stream(queues[index], profile);
      if (profile == PROFILE_HOST) begin
        stream.add_ic_req();
      end
      load_queue(stream.queue, stream.base);
    end
    resume_prediction();
  endtask

  // rst_n back high, after at least four ring_clk cycles low: the model
  // flushes and follows the design until it takes beats again. The first
  // segment after a reset is cut, so an empty replay is spent on it when
  // nothing of a cut segment is left to offer.
  task automatic release_main_reset(bit flush = 1);
    while (ring_cycle - reset_start_ring < MAIN_RESET_RING_CYCLES) begin
      @(step_done);
    end
    rst_n = 1;
    model.reset();
    for (int index = 0; index < 4; index++) begin
      last_read[index] = 0;
    end
    reset_window = 0;
    ready_seen_after_reset = 0;
    reset_high_cycles = 0;
    predict_on_ready = 1;
    if (flush && !offering && plan.beats.size() == 0) begin
      pdu_stream flush;
      flush = new(0, 0, PROFILE_MIXED, random);
      plan.push(flush, 0, 1, 0, 0, INTENT_REPLAY);
    end
  endtask

  task automatic assert_main_reset();
    model.track();
    reset_window = 1;
    trim_for_reset();
    rst_n = 0;
    reset_start_ring = ring_cycle;
  endtask

  // Keep only the segment that the reset cuts; everything planned after it is
  // withdrawn, and its queues are replayed before they carry traffic again.
  function automatic void trim_for_reset();
    bench_beat_t kept [$];
    bit          found_last;
    intent_t     cut_intent;
    found_last = 0;
    if (offering) begin
      kept.push_back(current);
      found_last = current.beat.last;
    end
    while (!found_last && plan.beats.size() > 0) begin
      bench_beat_t item;
      item = plan.beats.pop_front();
      kept.push_back(item);
      found_last = item.beat.last;
    end
    foreach (plan.beats[index]) begin
      if (plan.streams.exists(plan.beats[index].beat.queue)) begin
        plan.streams[plan.beats[index].beat.queue].force_resync = 1;
      end
    end
    plan.beats.delete();
    if (kept.size() == 0) begin
      return;
    end
    if (plan.streams.exists(kept[0].beat.queue)) begin
      plan.streams[kept[0].beat.queue].force_resync = 1;
    end
    cut_intent = kept[0].beat.replay ? INTENT_REPLAY : INTENT_REFUSED;
    foreach (kept[index]) begin
      kept[index].intent = cut_intent;
    end
    if (offering) begin
      current = kept.pop_front();
    end
    plan.beats = kept;
  endfunction

  // End of a run

  task automatic end_run();
    ready_mode = READY_ALWAYS;
    ready_script.delete();
    wait_idle();
    check_counters();
    wait_idle();
    finish_run();
  endtask

  function automatic void finish_run();
    $display("%0d beats taken, %0d left, %0d ring requests", beats_taken, beats_delivered, next_request);
    $display("flow control met: %0d charged beats, %0d one-beat segments, single-beat bubbles across %0d stall and %0d hold cycles, charges across %0d stall cycles",
             model.seen_charges, model.seen_singles, model.seen_bubble_stalled, model.seen_bubble_held,
             model.seen_charge_stalled);
    $display("FIGURE cycles %0d", cycle);
    if (mismatches == 0 && beats_taken > 0) begin
      $display("BENCH PASS");
    end else begin
      if (beats_taken == 0) begin
        $display("no beat was taken");
      end
      $display("%0d mismatches, %0d of them between the model and the generator", mismatches,
               model_disagreements);
      $display("BENCH FAIL");
      if (mismatches > 0) begin
        $error("%s", first_mismatch);
      end else begin
        $error("the run took no beat");
      end
    end
    $finish;
  endfunction

  initial begin
    longint limit_ns;
    limit_ns = 2000000;
    #(limit_ns);
    mismatch($sformatf("watchdog: the run did not end within %0d ns", limit_ns));
    finish_run();
  end

`include "nvme_tx_digest_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0) begin
      clk_period = 1.0;
    end
    random = new(seed * 1000003 + test_name.len() * 7919 + test_name[0]);
    model = new();
    plan = new(random, model);
    ring_phase = 0.2 + 0.6 * random.range(0, 1000) / 1000.0;
    for (int index = 0; index < 4; index++) begin
      counter_history[index].push_front(0);
    end

    if (crc32c_text("123456789") !== 32'he3069283) begin
      mismatch($sformatf("byte-serial CRC32C of \"123456789\" is %08h, not E3069283",
                         crc32c_text("123456789")));
    end

    run_clocks();
    run_test(test_name);
    end_run();
  end

endmodule
