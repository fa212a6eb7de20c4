// Unit testbench of ring_node on two free-running clocks
`timescale 1ps/1ps

module ring_node_tb;

  localparam int MAX_TAGS = 16384;
  localparam int OPEN = 0;
  localparam int RESPONDED = 1;
  localparam int ERRORED = 2;
  localparam int LOST = 3;

  // Run settings
  int clk_ps = 1000;
  int ring_ps = 5000;
  int seed = 1;
  int watchdog_us = 20000;
  int slow_ps;
  time settle_time;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  // Ring ports
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [5:0]  ring_node_id;

  // Pipeline ports
  logic        load_valid;
  logic [9:0]  load_queue;
  logic [31:0] load_seq;
  logic        load_done = 1'b0;
  logic        count_seq_mismatch = 1'b0;
  logic        count_bad_header = 1'b0;
  logic        count_out_of_step = 1'b0;

  reset_sync u_main_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (1'b0),
    .rst        (rst)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (1'b0),
    .rst        (ring_rst)
  );

  ring_node dut (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .clk                (clk),
    .rst                (rst),
    .load_valid         (load_valid),
    .load_queue         (load_queue),
    .load_seq           (load_seq),
    .load_done          (load_done),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

  // Results
  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 25) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endfunction

  // Request records, indexed by the tag in bits 45..32
  int          kind_of [MAX_TAGS];
  logic [63:0] word_of [MAX_TAGS];
  int          outcome [MAX_TAGS];
  int          executed [MAX_TAGS];
  int          captured [MAX_TAGS];
  bit          main_hit [MAX_TAGS];
  bit          dropped_on_arrival [MAX_TAGS];
  bit          must_serve [MAX_TAGS];
  bit          arrived [MAX_TAGS];
  bit          taken [MAX_TAGS];
  bit          expect_error [MAX_TAGS];
  int          error_budget [MAX_TAGS];
  int          response_budget [MAX_TAGS];
  bit          resolved [MAX_TAGS];
  logic [31:0] read_value [MAX_TAGS];
  bit          read_value_known [MAX_TAGS];
  logic [31:0] answer_value_of [MAX_TAGS];
  int          next_tag = 0;
  int          open_tags [$];

  // Stimulus controls
  int  request_percent = 0;
  int  foreign_percent = 0;
  int  read_percent = 50;
  int  load_delay_max = 12;
  int  count_percent = 30;
  bit  allow_busy = 1'b0;
  bit  hold_loads = 1'b0;
  logic [63:0] send_queue [$];
  int  after_ring_reset_tag = -1;

  // Expected counter values
  logic [31:0] model [3];
  int  dropped_min = 0;
  int  dropped_max = 0;
  bit  dropped_known = 1'b0;
  time last_main_reset = 0;
  time last_ring_reset = 0;

  // Counting rule of release 1.4, chosen by +count_rule=1.4: every request
  // taken and not answered is counted, but for a load that the main side
  // wrote. A count is due by count_deadline, two settle times after the
  // ring reset that dropped the request, and a main reset by then may clear
  // it or, in a reset of both sides, stop it (count_free). A main reset
  // after the deadline clears a count already made (count_cleared).
  bit  count_all_drops = 1'b0;
  time count_deadline [MAX_TAGS];
  bit  count_free [MAX_TAGS];
  bit  count_cleared [MAX_TAGS];

  // Word helpers
  function automatic bit is_request_here(logic [63:0] word);
    return word[63:58] == ring_node_id && !word[57];
  endfunction

  function automatic int new_request(int kind, int index);
    int tag;
    logic [63:0] word;
    tag = next_tag;
    next_tag++;
    if (kind == 0) begin
      word = {ring_node_id, 2'd0, 10'($urandom), 14'(tag), 32'($urandom)};
    end else begin
      word = {ring_node_id, 2'd1, 8'd0, 2'(index), 14'(tag), 32'd0};
    end
    kind_of[tag] = kind;
    word_of[tag] = word;
    outcome[tag] = OPEN;
    open_tags.push_back(tag);
    return tag;
  endfunction

  function automatic logic [63:0] foreign_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    if (word[63:58] == ring_node_id) begin
      word[57] = 1'b1;
    end
    return word;
  endfunction

  function automatic void close_tag(int tag, int result);
    outcome[tag] = result;
    foreach (open_tags[position]) begin
      if (open_tags[position] == tag) begin
        open_tags.delete(position);
        break;
      end
    end
  endfunction

  // Clocks
  initial begin
    forever begin
      #(clk_ps / 2) clk = ~clk;
    end
  end

  initial begin
    #(($urandom % 1000) * ring_ps / 1000);
    forever begin
      #(ring_ps / 2) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      last_main_reset = $time;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      last_ring_reset = $time;
    end
  end

  // Ring side: sample, check and drive
  logic        sampled_valid = 1'b0;
  logic [63:0] sampled_data = '0;
  logic        sampled_reset = 1'b1;
  bit          checking = 1'b0;

  always @(posedge ring_clk) begin
    int tag;
    int kind;
    bit settled;

    sampled_valid = ring_in_valid;
    sampled_data = ring_in_data;
    sampled_reset = ring_rst;

    // A ring reset loses every request taken and not yet answered
    if (sampled_reset) begin
      for (int tag_index = 0; tag_index < next_tag; tag_index++) begin
        if (outcome[tag_index] == OPEN && arrived[tag_index]) begin
          close_tag(tag_index, LOST);
        end
      end
    end

    // Arrival of a request for this node
    if (sampled_valid && is_request_here(sampled_data)) begin
      tag = int'(sampled_data[45:32]);
      arrived[tag] = 1'b1;
      if (sampled_reset) begin
        dropped_on_arrival[tag] = 1'b1;
        close_tag(tag, LOST);
      end else begin
        settled = $time - last_main_reset > settle_time && $time - last_ring_reset > settle_time;
        if (settled && open_tags.size() == 1 && !dut.u_link.held) begin
          must_serve[tag] = 1'b1;
        end
        // A request arriving while another is held or while the main reset
        // is seen is refused. Every refused request gets an error answer.
        taken[tag] = dut.u_link.accept;
        if (dut.u_link.held || dut.u_link.frozen_main) begin
          check(!taken[tag], $sformatf("tag %0d refused while busy or during the main reset", tag));
        end
        if (!taken[tag]) begin
          expect_error[tag] = 1'b1;
          error_budget[tag] = 2;
        end
      end
    end

    // A closure answers the held request within two free slots
    if (!sampled_reset && dut.u_link.closure) begin
      tag = int'(dut.u_link.request_word[45:32]);
      response_budget[tag] = 2;
    end

    // Next word
    // ring_rst falls at this edge when the reset synchronizer's first stage
    // already holds the released port, so this word is the first one taken.
    if (after_ring_reset_tag >= 0 && ring_rst && u_ring_reset.u_sync.first_stage) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= word_of[after_ring_reset_tag];
      after_ring_reset_tag = -1;
    end else if (send_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_queue.pop_front();
    end else if ($urandom_range(99) < request_percent && (allow_busy || open_tags.size() == 0)) begin
      kind = $urandom_range(99) < read_percent ? 1 : 0;
      tag = new_request(kind, $urandom_range(2));
      ring_in_valid <= 1'b1;
      ring_in_data <= word_of[tag];
    end else if ($urandom_range(99) < foreign_percent) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= foreign_word();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= foreign_word();
    end
  end

  function automatic void check_answer(logic [63:0] word);
    int tag;
    logic [63:0] request;
    tag = int'(word[45:32]);
    check(word[63:58] == ring_node_id, "answer carries the node address");
    check(word[57:56] >= 2'd2, "answer kind is a response or an error");
    if (tag >= next_tag || outcome[tag] != OPEN) begin
      check(1'b0, $sformatf("answer for tag %0d, which is not open", tag));
      return;
    end
    request = word_of[tag];
    answer_value_of[tag] = word[31:0];
    check(word[55:32] == request[55:32], $sformatf("answer fields of tag %0d", tag));
    if (word[57:56] == 2'd3) begin
      check(word[31:0] == request[31:0], $sformatf("error answer value of tag %0d", tag));
      check(executed[tag] == 0, $sformatf("error answer for executed tag %0d", tag));
      check(!must_serve[tag] || main_hit[tag], $sformatf("error answer for tag %0d, which must be served (%0t ps after the main reset, %0t ps after the ring reset)",
                                         tag, $time - last_main_reset, $time - last_ring_reset));
      close_tag(tag, ERRORED);
    end else begin
      check(executed[tag] == 1, $sformatf("response for tag %0d executed %0d times", tag, executed[tag]));
      check(!expect_error[tag], $sformatf("response for tag %0d, which must get an error", tag));
      if (kind_of[tag] == 0) begin
        check(word[31:0] == request[31:0], $sformatf("load response value of tag %0d", tag));
      end else if (read_value_known[tag]) begin
        check(word[31:0] == read_value[tag],
              $sformatf("read of counter %0d for tag %0d: %h, expected %h",
                        request[47:46], tag, word[31:0], read_value[tag]));
      end
      close_tag(tag, RESPONDED);
    end
  endfunction

  always @(negedge ring_clk) begin
    if (checking) begin
      if (sampled_reset) begin
        check(!ring_out_valid, "no word leaves during ring reset");
      end else if (sampled_valid && !is_request_here(sampled_data)) begin
        check(ring_out_valid && ring_out_data == sampled_data, "word forwarded unchanged one cycle later");
      end else begin
        if (ring_out_valid) begin
          check_answer(ring_out_data);
        end
        foreach (open_tags[position]) begin
          if (expect_error[open_tags[position]]) begin
            error_budget[open_tags[position]]--;
            check(error_budget[open_tags[position]] > 0,
                  $sformatf("error answer of tag %0d left within two free slots", open_tags[position]));
          end
          if (response_budget[open_tags[position]] > 0) begin
            response_budget[open_tags[position]]--;
            check(response_budget[open_tags[position]] > 0,
                  $sformatf("response of tag %0d left within two free slots", open_tags[position]));
          end
        end
      end
    end
  end

  // Main side with the pipeline model, count pulses and execution probes
  int   load_countdown = 0;
  int   current_tag = -1;
  bit   next_capture;
  bit   next_load_execute;
  bit   next_read_execute;
  bit   next_frozen;
  logic [56:0] next_word;
  bit   previous_load_valid = 1'b0;
  bit   previous_load_execute = 1'b0;
  bit   previous_frozen = 1'b0;
  bit   previous_capture_load = 1'b0;

  always @(negedge clk) begin
    // load_done only while load_valid
    if (load_valid && !previous_load_valid) begin
      load_countdown = $urandom_range(load_delay_max);
    end
    if (load_valid && !hold_loads && load_countdown == 0) begin
      load_done = 1'b1;
    end else begin
      load_done = 1'b0;
      if (load_valid && load_countdown > 0) begin
        load_countdown--;
      end
    end

    count_seq_mismatch = $urandom_range(99) < count_percent;
    count_bad_header = $urandom_range(99) < count_percent;
    count_out_of_step = $urandom_range(99) < count_percent;

    // load_valid follows a capture, holds its fields and drops only when done or frozen
    if (checking && (load_valid || dut.u_server.read_valid)) begin
      check(current_tag >= 0 && load_queue == word_of[current_tag][55:46]
            && load_seq == word_of[current_tag][31:0], "captured fields hold the request");
    end
    if (checking && load_valid && !previous_load_valid) begin
      check(previous_capture_load, "load_valid rises only after a load is captured");
    end
    if (checking && previous_load_valid && !load_valid) begin
      check(previous_load_execute || previous_frozen, "load_valid drops only after load_done or a freeze");
    end
    if (checking && previous_load_execute) begin
      check(!load_valid, "load_valid is low in the cycle after load_done");
    end

    next_capture = dut.u_server.capture;
    next_word = dut.u_link.request_word;
    next_load_execute = load_valid && load_done;
    next_read_execute = dut.u_server.read_valid && !dut.u_server.frozen;
    next_frozen = dut.u_server.frozen;
  end

  always @(posedge clk) begin
    int tag;
    int index;

    previous_load_valid = load_valid;
    previous_load_execute = next_load_execute;
    previous_frozen = next_frozen;
    previous_capture_load = 1'b0;

    // Nothing is judged before the power-up resets have acted.
    if (checking && next_capture) begin
      tag = int'(next_word[45:32]);
      check(tag < next_tag && (outcome[tag] == OPEN || outcome[tag] == LOST) && !dropped_on_arrival[tag],
            $sformatf("captured tag %0d was sent and taken", tag));
      check(tag < next_tag && next_word[56:0] == word_of[tag][56:0], $sformatf("captured word of tag %0d is whole", tag));
      captured[tag]++;
      check(captured[tag] == 1, $sformatf("tag %0d captured once", tag));
      current_tag = tag;
      previous_capture_load = !next_word[56];
    end

    if (checking && next_load_execute) begin
      executed[current_tag]++;
      check(kind_of[current_tag] == 0, "a load executes a load request");
      check(executed[current_tag] == 1, $sformatf("tag %0d executed once", current_tag));
    end

    if (checking && next_read_execute) begin
      executed[current_tag]++;
      check(kind_of[current_tag] == 1, "a counter sample executes a read request");
      check(executed[current_tag] == 1, $sformatf("tag %0d executed once", current_tag));
      index = int'(word_of[current_tag][47:46]);
      if (index < 3) begin
        read_value[current_tag] = model[index];
        read_value_known[current_tag] = 1'b1;
      end else begin
        read_value[current_tag] = 32'(dropped_min);
        read_value_known[current_tag] = dropped_known && dropped_min == dropped_max;
      end
    end

    // A request counts as caught by the main reset until the main side
    // has finished its reset handshake (main_down).
    if (rst || dut.main_down) begin
      foreach (open_tags[position]) begin
        main_hit[open_tags[position]] = 1'b1;
      end
      for (int tag_index = 0; tag_index < next_tag; tag_index++) begin
        if (outcome[tag_index] == LOST && !resolved[tag_index]) begin
          main_hit[tag_index] = 1'b1;
        end
      end
    end

    if (rst) begin
      for (int counter_index = 0; counter_index < 3; counter_index++) begin
        model[counter_index] = '0;
      end
      dropped_min = 0;
      dropped_max = 0;
      dropped_known = 1'b1;
    end else begin
      if (count_seq_mismatch && model[0] != '1) begin
        model[0]++;
      end
      if (count_bad_header && model[1] != '1) begin
        model[1]++;
      end
      if (count_out_of_step && model[2] != '1) begin
        model[2]++;
      end
    end
  end

  // Scenario steps
  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send(int tag);
    send_queue.push_back(word_of[tag]);
  endtask

  // Asynchronous reset pulses, with lengths in ps. A pulse of one period
  // or less may be missed by the reset synchronizer.
  task automatic pulse_main_reset(int length);
    #($urandom % clk_ps);
    rst_n = 1'b0;
    #(length + clk_ps / 3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int length);
    #($urandom % ring_ps);
    ring_rst_n = 1'b0;
    #(length + ring_ps / 3);
    ring_rst_n = 1'b1;
  endtask

  // Stop the traffic, let every request finish and account for the lost ones
  task automatic settle(string label);
    int waited;
    request_percent = 0;
    hold_loads = 1'b0;
    waited = 0;
    while ((open_tags.size() > 0 || send_queue.size() > 0) && waited < 4000) begin
      ring_wait(1);
      waited++;
    end
    ring_wait(20);
    check(open_tags.size() == 0, $sformatf("%s: every request answered or lost to a ring reset", label));
    while (open_tags.size() > 0) begin
      close_tag(open_tags[0], LOST);
    end
    for (int tag = 0; tag < next_tag; tag++) begin
      if (outcome[tag] == LOST && !resolved[tag]) begin
        resolved[tag] = 1'b1;
        if (count_all_drops) begin
          if (!dropped_on_arrival[tag] && !(kind_of[tag] == 0 && executed[tag] == 1) && !count_cleared[tag]) begin
            dropped_max++;
            if (!count_free[tag]) begin
              dropped_min++;
            end
          end
        end else if (taken[tag] && executed[tag] == 0) begin
          dropped_max++;
          if (!main_hit[tag]) begin
            dropped_min++;
          end
        end
      end
      check(executed[tag] <= 1 && captured[tag] <= 1, $sformatf("%s: tag %0d executed at most once", label, tag));
    end
  endtask

  task automatic check_dropped(string label);
    int tag;
    int value;
    tag = new_request(1, 3);
    send(tag);
    while (outcome[tag] == OPEN) begin
      ring_wait(1);
    end
    check(outcome[tag] == RESPONDED, $sformatf("%s: RING_DROPPED read", label));
    value = int'(answer_value_of[tag]);
    check(value >= dropped_min && value <= dropped_max,
          $sformatf("%s: RING_DROPPED is %0d, expected %0d to %0d", label, value, dropped_min, dropped_max));
    $display("%s: RING_DROPPED %0d (expected %0d to %0d)", label, value, dropped_min, dropped_max);
    dropped_min = value;
    dropped_max = value;
  endtask

  // Quiet traffic with one request at a time, to a given number of requests
  task automatic serve_requests(int count);
    int tag;
    for (int request_index = 0; request_index < count; request_index++) begin
      tag = new_request($urandom_range(1), $urandom_range(2));
      send(tag);
      while (outcome[tag] == OPEN) begin
        ring_wait(1);
      end
    end
  endtask

  // Wait until a load is waiting for load_done
  task automatic hold_one_load(output int tag);
    hold_loads = 1'b1;
    tag = new_request(0, 0);
    send(tag);
    while (!load_valid) begin
      @(posedge clk);
    end
  endtask

  // Design review row E5: rst_n again one or two clk cycles after an earlier
  // one, while the main side still sees the ring side's answer to it, then
  // ring_rst_n. Both are as short as allowed and four cycles of the slower
  // clock apart, and a load is swept from the second rst_n to the ring reset.
  // A load that the ring side takes before it sees the main reset is then
  // dropped while the main side runs its reset handshake.
  task automatic handshake_drops();
    int tag;
    for (int gap = 1; gap <= 2; gap++) begin
      for (int arrive = 0; arrive <= 8 * slow_ps / ring_ps + 2; arrive++) begin
        @(negedge clk);
        rst_n = 1'b0;
        #(12 * slow_ps);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (gap) @(negedge clk);
        rst_n = 1'b0;
        tag = new_request(0, 0);
        fork
          begin
            #(4 * slow_ps);
            rst_n = 1'b1;
            #(4 * slow_ps);
            ring_rst_n = 1'b0;
            #(ring_ps);
            ring_rst_n = 1'b1;
          end
          begin
            ring_wait(arrive);
            send(tag);
          end
        join
        settle($sformatf("load %0d ring cycles into rst_n after rst_n", arrive));
        ring_wait(30);
        check_dropped("dropped in the main reset handshake");
      end
    end
  endtask

  // Answers that wait for the output slot behind words to forward when
  // ring_rst_n comes: a counter read's, a load's, and the error answer to a
  // load held when rst_n falls, which waits through rst_n and the four
  // cycles of the slower clock after it.
  task automatic slot_drops();
    int tag;
    int busy;
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      busy = 4 + 20 * clk_ps / ring_ps + repeat_index / 3;
      if (repeat_index % 3 < 2) begin
        tag = new_request(repeat_index % 3, $urandom_range(2));
        send(tag);
      end else begin
        hold_one_load(tag);
        @(negedge clk);
        rst_n = 1'b0;
        busy += 8 * slow_ps / ring_ps;
      end
      repeat (busy + 8) begin
        send_queue.push_back(foreign_word());
      end
      if (repeat_index % 3 == 2) begin
        #(4 * slow_ps);
        rst_n = 1'b1;
        #(4 * slow_ps);
      end else begin
        ring_wait(busy);
      end
      pulse_ring_reset(2 * ring_ps);
      settle("answer waiting for the slot");
      ring_wait(30);
      check_dropped("answer lost in the output slot");
    end
  endtask

  initial begin
    int tag;
    int first_tag;
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("seed=%d", seed));
    begin
      string rule;
      count_all_drops = $value$plusargs("count_rule=%s", rule) && rule == "1.4";
    end
    void'($urandom(seed));
    ring_node_id = 6'($urandom_range(62) + 1);
    settle_time = 12 * (clk_ps + ring_ps);
    slow_ps = clk_ps > ring_ps ? clk_ps : ring_ps;
    $display("ring_node_tb: clk %0d ps, ring_clk %0d ps, seed %0d, node %0d", clk_ps, ring_ps, seed, ring_node_id);

    // Power-up with both resets, released in random order
    // Each side's registers are unknown until its own reset acts, so both
    // resets are held for some cycles of the slower clock.
    fork
      begin
        #(20 * slow_ps + ($urandom % (20 * ring_ps)));
        rst_n = 1'b1;
      end
      begin
        #(20 * slow_ps + ($urandom % (20 * clk_ps)));
        ring_rst_n = 1'b1;
      end
    join
    ring_wait(4);
    checking = 1'b1;
    ring_wait(20);

    // Mixed traffic with busy answers and reads against increments
    foreign_percent = 40;
    request_percent = 20;
    allow_busy = 1'b1;
    ring_wait(1500);
    settle("traffic");
    check_dropped("traffic");

    // Back-to-back requests on an idle ring, each sent as soon as the last is answered
    foreign_percent = 0;
    serve_requests(40);
    settle("back to back");

    // Saturation
    count_percent = 0;
    clk_wait(3);
    @(negedge clk);
    force dut.u_server.counter[1] = 32'hFFFF_FFFD;
    model[1] = 32'hFFFF_FFFD;
    @(negedge clk);
    release dut.u_server.counter[1];
    count_percent = 100;
    clk_wait(10);
    count_percent = 30;
    tag = new_request(1, 1);
    send(tag);
    while (outcome[tag] == OPEN) begin
      ring_wait(1);
    end
    check(answer_value_of[tag] == 32'hFFFF_FFFF, "BAD_HEADER saturates at FFFFFFFFh");
    settle("saturation");

    // Main reset alone after even and odd numbers of requests
    for (int parity = 0; parity < 2; parity++) begin
      for (int pulse = 0; pulse < 3; pulse++) begin
        foreign_percent = 30;
        serve_requests(2 + parity);
        pulse_main_reset(pulse == 0 ? 2 * clk_ps : (pulse == 1 ? 4 * clk_ps : 30 * clk_ps));
        // Requests in the first cycles after the reset
        for (int step = 0; step < 4; step++) begin
          tag = new_request($urandom_range(1), $urandom_range(2));
          send(tag);
          ring_wait(1);
        end
        settle($sformatf("main reset, parity %0d, pulse %0d", parity, pulse));
        ring_wait(30);
        serve_requests(3);
        settle("after main reset");
      end
    end
    check_dropped("main reset alone");

    // Requests during a long main reset are answered at once with errors
    fork
      pulse_main_reset(80 * ring_ps);
      begin
        ring_wait(10);
        for (int step = 0; step < 40; step++) begin
          tag = new_request($urandom_range(1), $urandom_range(2));
          send(tag);
          ring_wait($urandom_range(2));
        end
      end
    join
    settle("requests during main reset");
    ring_wait(30);
    serve_requests(2);
    settle("after long main reset");

    // Ring reset alone after even and odd numbers of requests
    for (int parity = 0; parity < 2; parity++) begin
      for (int pulse = 0; pulse < 3; pulse++) begin
        foreign_percent = 30;
        serve_requests(2 + parity);
        ring_wait(10);
        // A request in the first cycle after the synchronized reset ends must be served
        tag = new_request($urandom_range(1), $urandom_range(2));
        must_serve[tag] = 1'b1;
        after_ring_reset_tag = tag;
        pulse_ring_reset(pulse == 0 ? 2 * ring_ps : (pulse == 1 ? 3 * ring_ps : 15 * ring_ps));
        while (after_ring_reset_tag >= 0) begin
          ring_wait(1);
        end
        settle($sformatf("ring reset, parity %0d, pulse %0d", parity, pulse));
        serve_requests(3);
        settle("after ring reset");
      end
    end
    check_dropped("ring reset alone");

    // A ring reset withdraws a load held in the main domain and counts it
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      hold_one_load(tag);
      clk_wait($urandom_range(10));
      pulse_ring_reset((2 + repeat_index * 4) * ring_ps);
      while (load_valid) begin
        @(posedge clk);
      end
      settle("ring reset with a load held");
      check(executed[tag] == 0 && outcome[tag] == LOST, "held load dropped by the ring reset");
      ring_wait(30);
      check_dropped("ring reset with a load held");
    end

    // A main reset withdraws a held load, which gets an error answer
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      hold_one_load(tag);
      clk_wait($urandom_range(10));
      pulse_main_reset((2 + repeat_index * 7) * clk_ps);
      while (load_valid) begin
        @(posedge clk);
      end
      settle("main reset with a load held");
      check(executed[tag] == 0 && outcome[tag] == ERRORED, "held load answered with an error after the main reset");
      ring_wait(30);
      serve_requests(2);
      settle("after main reset with a load held");
    end
    check_dropped("main reset with a load held");

    // A ring reset just after a request is either too late or counts it, never both
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      tag = new_request($urandom_range(1), $urandom_range(2));
      send(tag);
      ring_wait(1 + $urandom_range(3));
      pulse_ring_reset(ring_ps * (2 + $urandom_range(3)));
      settle("ring reset racing a request");
      ring_wait(20);
    end
    check_dropped("ring reset racing a request");

    // A request taken just after a ring reset, then lost to a second one
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      hold_loads = 1'b1;
      tag = new_request(0, 0);
      after_ring_reset_tag = tag;
      pulse_ring_reset(ring_ps * (2 + repeat_index));
      while (after_ring_reset_tag >= 0) begin
        ring_wait(1);
      end
      ring_wait(1);
      pulse_ring_reset(2 * ring_ps);
      ring_wait(4);
      settle("second ring reset");
      ring_wait(30);
    end
    check_dropped("request lost to a second ring reset");

    // Drops in the main reset handshake and answers lost in the output slot.
    // These run under release 1.4's rule only: rst_n twice in quick
    // succession reaches design review row E2 on the earlier ring links.
    if (count_all_drops) begin
      handshake_drops();
      slot_drops();
    end

    // Both resets at random offsets, with traffic. Resets that overlap stay
    // asserted together for at least twenty cycles of the slower clock.
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
      int main_start;
      int ring_start;
      int shared_end;
      foreign_percent = 30;
      request_percent = 15;
      allow_busy = 1'b1;
      ring_wait($urandom_range(20));
      main_start = $urandom % (10 * ring_ps);
      ring_start = $urandom % (10 * ring_ps);
      shared_end = (main_start > ring_start ? main_start : ring_start) + 20 * slow_ps;
      fork
        begin
          #(main_start);
          rst_n = 1'b0;
          #(shared_end - main_start + $urandom % (40 * clk_ps));
          rst_n = 1'b1;
        end
        begin
          #(ring_start);
          ring_rst_n = 1'b0;
          #(shared_end - ring_start + $urandom % (8 * ring_ps));
          ring_rst_n = 1'b1;
        end
      join
      ring_wait($urandom_range(20));
      settle("both resets");
      ring_wait(30);
      serve_requests(2);
      settle("after both resets");
      check_dropped("both resets");
    end

    checking = 1'b0;
    $display("ring_node_tb: %0d requests, %0d checks, %0d failures", next_tag, checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("ring_node_tb failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(64'(watchdog_us) * 1000000);
    $display("ring_node_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Drops under the counting rule of release 1.4
  always @(negedge ring_clk) begin
    if (sampled_reset) begin
      for (int tag_index = 0; tag_index < next_tag; tag_index++) begin
        if (outcome[tag_index] == LOST && !resolved[tag_index]) begin
          count_deadline[tag_index] = $time + 2 * settle_time;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (count_all_drops && rst) begin
      for (int tag_index = 0; tag_index < next_tag; tag_index++) begin
        if (outcome[tag_index] == LOST && !resolved[tag_index] && !count_cleared[tag_index]) begin
          if ($time <= count_deadline[tag_index]) begin
            count_free[tag_index] = 1'b1;
          end else begin
            count_cleared[tag_index] = 1'b1;
          end
        end
      end
    end
  end

endmodule
