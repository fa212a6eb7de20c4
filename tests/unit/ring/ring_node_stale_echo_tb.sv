// Directed testbench of ring_node: rst_n asserted twice in quick succession with a load between
`timescale 1ps/1ps

module ring_node_stale_echo_tb;

  localparam int MAX_REQUESTS = 8192;
  localparam logic [5:0] NODE = 6'd37;

  // Run settings
  int clk_ps = 1000;
  int ring_ps = 1000;
  int ring_phase_ps = 370;
  int load_delay = 0;
  int gap_steps = 96;
  int arrivals = 8;
  int watchdog_us = 1000;
  bit trace_all = 1'b0;
  string late_names = "";
  int slow_ps = 1000;
  int reset_ps = 4000;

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

  // Pipeline ports
  logic        load_valid;
  logic [9:0]  load_queue;
  logic [31:0] load_seq;
  logic        load_done = 1'b0;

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
    .ring_node_id       (NODE),
    .clk                (clk),
    .rst                (rst),
    .load_valid         (load_valid),
    .load_queue         (load_queue),
    .load_seq           (load_seq),
    .load_done          (load_done),
    .count_seq_mismatch (1'b0),
    .count_bad_header   (1'b0),
    .count_out_of_step  (1'b0)
  );

  // Results
  int checks = 0;
  int failures = 0;
  int case_failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      case_failures++;
      if (failures <= 40) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endfunction

  // Trace points
  // Only the synchronizers' ports are read. ring_link and ring_server change
  // from release to release, and the synchronizer instances do not.
  localparam int CROSSINGS = 3;
  string crossing_name [CROSSINGS] = '{"u_sync_main_down", "u_sync_main_echo", "u_sync_request"};
  logic  crossing_in [CROSSINGS];
  logic  crossing_out [CROSSINGS];
  logic  main_down;
  logic  main_echo;
  logic  main_echo_seen;
  logic  request_toggle;

  assign crossing_in[0] = dut.u_sync_main_down.d[0];
  assign crossing_out[0] = dut.u_sync_main_down.q[0];
  assign crossing_in[1] = dut.u_sync_main_echo.d[0];
  assign crossing_out[1] = dut.u_sync_main_echo.q[0];
  assign crossing_in[2] = dut.u_sync_request.d[0];
  assign crossing_out[2] = dut.u_sync_request.q[0];
  assign main_down = crossing_in[0];
  assign main_echo = crossing_in[1];
  assign main_echo_seen = crossing_out[1];
  assign request_toggle = crossing_in[2];

  // Crossing delays
  // A change of a synchronizer's output is counted in edges of its clock
  // that sampled the new input, up to the edge that changed the output:
  // two on time and three late. The edges are read before they act, and
  // counting starts after the first shared reset, because the synchronizers
  // start from any state. A pulse shorter than the delay counts as neither.
  bit    measuring = 1'b0;
  logic  last_in [CROSSINGS] = '{default: 1'b0};
  logic  last_out [CROSSINGS] = '{default: 1'b0};
  int    last_age [CROSSINGS] = '{default: 0};
  int    on_time [CROSSINGS] = '{default: 0};
  int    late [CROSSINGS] = '{default: 0};
  int    otherwise [CROSSINGS] = '{default: 0};

  function automatic void sample_crossing(int index);
    if (measuring && crossing_out[index] !== last_out[index]) begin
      case (last_age[index])
        2: on_time[index]++;
        3: late[index]++;
        default: otherwise[index]++;
      endcase
    end
    last_age[index] = crossing_in[index] !== last_in[index] ? 1 : last_age[index] + 1;
    last_in[index] = crossing_in[index];
    last_out[index] = crossing_out[index];
  endfunction

  always @(posedge ring_clk) begin
    sample_crossing(0);
  end

  always @(posedge clk) begin
    sample_crossing(1);
    sample_crossing(2);
  end

  string late_list [$];

  function automatic bit late_listed(string name);
    foreach (late_list[position]) begin
      if (late_list[position] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Requests
  logic [63:0] word_of [MAX_REQUESTS] = '{default: '0};
  bit          arrived [MAX_REQUESTS] = '{default: 1'b0};
  longint      arrived_at [MAX_REQUESTS] = '{default: 0};
  int          answers [MAX_REQUESTS] = '{default: 0};
  int          answer_kind [MAX_REQUESTS] = '{default: 0};
  longint      answered_at [MAX_REQUESTS] = '{default: 0};
  logic [31:0] answer_value [MAX_REQUESTS] = '{default: '0};
  int          writes [MAX_REQUESTS] = '{default: 0};
  longint      first_written_at [MAX_REQUESTS] = '{default: 0};
  longint      last_written_at [MAX_REQUESTS] = '{default: 0};
  int          request_count = 0;
  int          send_queue [$];
  int          on_ring = -1;

  function automatic int new_request(logic [63:0] word);
    if (request_count == MAX_REQUESTS) begin
      $fatal(1, "more than %0d requests", MAX_REQUESTS);
    end
    word_of[request_count] = word;
    return request_count++;
  endfunction

  // A load carries a queue and sequence number of its own, so a write names
  // its request. Bits 45..32 stay zero as the word format asks.
  function automatic int new_load();
    return new_request({NODE, 2'd0, 10'(request_count), 14'd0, 32'hE200_0000 | 32'(request_count)});
  endfunction

  function automatic int new_read(int counter);
    return new_request({NODE, 2'd1, 8'd0, 2'(counter), 14'd0, 32'd0});
  endfunction

  function automatic bit is_load(int index);
    return word_of[index][57:56] == 2'd0;
  endfunction

  // Clocks
  initial begin
    forever begin
      #(clk_ps / 2) clk = ~clk;
    end
  end

  initial begin
    #(ring_phase_ps);
    forever begin
      #(ring_ps / 2) ring_clk = ~ring_clk;
    end
  end

  // Case trace
  // Lines are kept in time order, because some are noted after their edge.
  bit     tracing = 1'b0;
  string  trace_lines [$];
  longint trace_times [$];

  function automatic void note(longint at, string line);
    int position;
    if (tracing) begin
      position = trace_times.size();
      while (position > 0 && trace_times[position - 1] > at) begin
        position--;
      end
      trace_times.insert(position, at);
      trace_lines.insert(position, $sformatf("  %0d ps: %s", at, line));
    end
  endfunction

  // Ring input
  longint last_ring_edge = 0;

  always @(posedge ring_clk) begin
    last_ring_edge = $time;
    if (ring_in_valid && on_ring >= 0) begin
      arrived[on_ring] = 1'b1;
      arrived_at[on_ring] = $time;
      note($time, $sformatf("request %0d arrives", on_ring));
    end
    if (send_queue.size() > 0) begin
      on_ring = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= word_of[on_ring];
    end else begin
      on_ring = -1;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // Answers
  // An error answer carries bits 55..0 of its request, and a response those
  // of a load or bits 55..32 of a read. The oldest open request that fits
  // takes the answer.
  always @(negedge ring_clk) begin
    int found;
    logic [63:0] word;
    if (ring_out_valid && !ring_rst) begin
      word = ring_out_data;
      found = -1;
      for (int index = 0; index < request_count && found < 0; index++) begin
        if (arrived[index] && answers[index] == 0
            && (word[57:56] == 2'd3 || is_load(index) ? word[55:0] == word_of[index][55:0]
                                                     : word[55:32] == word_of[index][55:32])) begin
          found = index;
        end
      end
      check(word[63:58] == NODE && word[57], $sformatf("answer %h has the node's address and an answer kind", word));
      check(found >= 0, $sformatf("answer %h names no open request", word));
      if (found >= 0) begin
        answers[found]++;
        answer_kind[found] = int'(word[57:56]);
        answered_at[found] = last_ring_edge;
        answer_value[found] = word[31:0];
        note(last_ring_edge, $sformatf("%s for request %0d leaves", word[56] ? "error answer" : "response", found));
      end
    end
  end

  // Context writes
  // load_done comes load_delay cycles after load_valid rises. The write is
  // the clk edge at which both are high.
  int load_wait = 0;

  always @(negedge clk) begin
    int found;
    if (!load_valid) begin
      load_done = 1'b0;
      load_wait = load_delay;
    end else if (load_wait > 0) begin
      load_done = 1'b0;
      load_wait--;
    end else begin
      load_done = 1'b1;
    end

    if (load_valid && load_done) begin
      found = -1;
      for (int index = 0; index < request_count; index++) begin
        if (is_load(index) && word_of[index][55:46] == load_queue && word_of[index][31:0] == load_seq) begin
          found = index;
        end
      end
      check(found >= 0 && arrived[found],
            $sformatf("write of queue %0d, sequence number %h, names a load that was sent", load_queue, load_seq));
      if (found >= 0) begin
        writes[found]++;
        last_written_at[found] = $time + 64'(clk_ps / 2);
        if (writes[found] == 1) begin
          first_written_at[found] = last_written_at[found];
        end
        check(writes[found] == 1, $sformatf("load %0d written once", found));
        note(last_written_at[found], $sformatf("load %0d written", found));
      end
    end
  end

  // Reset handshake seen at the synchronizers
  // Times are those of the edge at which a level changed. main_down is
  // released on the levels before its edge, so the release is judged by the
  // echo seen before that edge.
  int     main_resets = 0;
  int     case_load = -1;
  bit     old_echo_at_end = 1'b0;
  bit     stale_release = 1'b0;
  bit     phase_opened = 1'b0;
  longint second_rst_rose = 0;
  longint main_down_rose = 0;
  longint echo_seen_rose = 0;
  logic   previous_rst = 1'b0;
  logic   previous_main_down = 1'b0;
  logic   previous_echo_seen = 1'b0;
  logic   previous_echo = 1'b0;
  logic   previous_toggle = 1'b0;

  always @(negedge clk) begin
    longint edge_time;
    edge_time = $time - 64'(clk_ps / 2);
    if (tracing && main_echo_seen && !previous_echo_seen) begin
      echo_seen_rose = edge_time;
    end

    if (tracing && rst && !previous_rst) begin
      main_resets++;
      if (main_resets == 2) begin
        second_rst_rose = edge_time;
      end
      note(edge_time, $sformatf("rst rises (main reset %0d), main_down %b, main_echo seen %b", main_resets, main_down, main_echo_seen));
    end

    // The first edge that may release main_down samples these levels
    if (tracing && !rst && previous_rst) begin
      if (main_resets == 2 && main_echo_seen && echo_seen_rose < second_rst_rose) begin
        old_echo_at_end = 1'b1;
        note(edge_time, "rst falls while main_echo seen is still the first reset's echo");
      end else begin
        note(edge_time, "rst falls");
      end
    end

    if (tracing && main_down && !previous_main_down) begin
      main_down_rose = edge_time;
      note(edge_time, previous_rst ? "main_down rises" : "main_down rises after rst, once the echo is seen low");
    end

    if (tracing && !main_down && previous_main_down) begin
      if (previous_echo_seen && echo_seen_rose < main_down_rose) begin
        stale_release = 1'b1;
        note(edge_time, $sformatf("main_down released on a stale echo: main_echo seen since %0d ps, before main_down rose at %0d ps",
                                  echo_seen_rose, main_down_rose));
      end else begin
        note(edge_time, "main_down released");
      end
    end

    if (tracing && main_echo_seen != previous_echo_seen) begin
      note(edge_time, $sformatf("main_echo seen %s", main_echo_seen ? "high" : "low"));
    end

    previous_rst = rst;
    previous_main_down = main_down;
    previous_echo_seen = main_echo_seen;
  end

  // The toggle rises only when a phase opens, because the reset handshake
  // clears it.
  always @(negedge ring_clk) begin
    if (tracing && main_echo != previous_echo) begin
      note(last_ring_edge, $sformatf("main_echo %s", main_echo ? "rises" : "falls"));
    end
    if (tracing && request_toggle != previous_toggle) begin
      if (request_toggle && case_load >= 0 && arrived[case_load] && answers[case_load] == 0) begin
        phase_opened = 1'b1;
      end
      note(last_ring_edge, $sformatf("request toggle %b", request_toggle));
    end
    previous_echo = main_echo;
    previous_toggle = request_toggle;
  end

  // Scenario steps
  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_answer(int index);
    int waited;
    waited = 0;
    while (answers[index] == 0 && waited < 200) begin
      ring_wait(1);
      waited++;
    end
  endtask

  // Both resets together for twenty-four cycles of the slower clock clear
  // both echoes, so every case starts from the same state.
  task automatic shared_reset();
    @(posedge ring_clk);
    #(ring_ps / 4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(24 * slow_ps);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(30);
  endtask

  // No ring reset comes during a case, so each load gets exactly one answer.
  // A response follows its write, and an error answer is never followed by
  // a write, though a write may come before it.
  task automatic judge(int index, string label);
    check(answers[index] == 1, $sformatf("%s: load %0d answered once (%0d answers)", label, index, answers[index]));
    if (answers[index] == 1 && answer_kind[index] == 2) begin
      check(writes[index] == 1 && first_written_at[index] < answered_at[index],
            $sformatf("%s: load %0d written once before its response (%0d writes, the first at %0d ps, response at %0d ps)",
                      label, index, writes[index], first_written_at[index], answered_at[index]));
    end
    if (answers[index] == 1 && answer_kind[index] == 3) begin
      check(writes[index] == 0 || last_written_at[index] < answered_at[index],
            $sformatf("%s: load %0d written %0d times, the last at %0d ps, after its error answer at %0d ps",
                      label, index, writes[index], last_written_at[index], answered_at[index]));
    end
  endtask

  // A load sent long after every reset must be served
  task automatic probe(string label);
    int index;
    index = new_load();
    send_queue.push_back(index);
    wait_answer(index);
    ring_wait(20);
    judge(index, label);
    check(answer_kind[index] == 2, $sformatf("%s: load %0d served", label, index));
  endtask

  int cases = 0;
  int reached = 0;
  int reached_stale = 0;

  task automatic run_case(int gap_ps, int arrival);
    string label;
    int index;
    label = $sformatf("case %0d (rst_n again %0d ps after it rose, load %0d ring cycles after that)", cases, gap_ps, arrival);
    cases++;
    case_failures = 0;

    shared_reset();
    measuring = 1'b1;
    probe($sformatf("%s, before", label));

    tracing = 1'b1;
    trace_lines.delete();
    trace_times.delete();
    main_resets = 0;
    old_echo_at_end = 1'b0;
    stale_release = 1'b0;
    phase_opened = 1'b0;
    second_rst_rose = 0;
    main_down_rose = 0;
    echo_seen_rose = 0;
    case_load = new_load();

    // Two main resets, each as short as allowed, and the load
    @(posedge ring_clk);
    #(ring_ps / 4);
    rst_n = 1'b0;
    #(reset_ps);
    rst_n = 1'b1;
    #(gap_ps);
    rst_n = 1'b0;
    fork
      begin
        #(reset_ps);
        rst_n = 1'b1;
      end
      begin
        ring_wait(arrival);
        send_queue.push_back(case_load);
      end
    join
    ring_wait(40);
    wait_answer(case_load);
    ring_wait(10);
    tracing = 1'b0;

    judge(case_load, label);
    probe($sformatf("%s, after", label));
    index = new_read(3);
    send_queue.push_back(index);
    wait_answer(index);
    check(answers[index] == 1 && answer_kind[index] == 2 && answer_value[index] == 0,
          $sformatf("%s: RING_DROPPED reads 0 without a ring reset", label));

    // Design review row E2: the clk side leaves the second reset while it
    // still sees the first reset's echo, and the load has been taken and its
    // phase opened meanwhile, so it gets an error answer.
    if (old_echo_at_end && phase_opened && answer_kind[case_load] == 3) begin
      reached++;
      if (stale_release) begin
        reached_stale++;
      end
      $display("%s: reaches E2, load %0d refused and written %0d times%s", label, case_load, writes[case_load],
               case_failures > 0 ? ", FAILED" : "");
    end else if (trace_all || case_failures > 0) begin
      $display("%s: load %0d %s and written %0d times%s", label, case_load,
               answer_kind[case_load] == 2 ? "served" : (answer_kind[case_load] == 3 ? "refused" : "unanswered"),
               writes[case_load], case_failures > 0 ? ", FAILED" : "");
    end
    if (trace_all || case_failures > 0 || (old_echo_at_end && phase_opened)) begin
      foreach (trace_lines[position]) begin
        $display("%s", trace_lines[position]);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    void'($value$plusargs("load_delay=%d", load_delay));
    void'($value$plusargs("gap_steps=%d", gap_steps));
    void'($value$plusargs("arrivals=%d", arrivals));
    // The late model draws at random without +late, and this run must not.
    check($value$plusargs("late=%s", late_names), "+late= lists the crossings that resolve late");
    begin
      int start;
      start = 0;
      for (int position = 0; position <= late_names.len(); position++) begin
        if (position == late_names.len() || late_names[position] == ",") begin
          if (position > start) begin
            late_list.push_back(late_names.substr(start, position - 1));
          end
          start = position + 1;
        end
      end
    end
    foreach (late_list[position]) begin
      check(late_list[position] inside {crossing_name}, $sformatf("late crossing %s is one that this run measures", late_list[position]));
    end
    trace_all = $test$plusargs("trace");
    slow_ps = clk_ps > ring_ps ? clk_ps : ring_ps;
    reset_ps = 4 * slow_ps + clk_ps / 3;
    $display("ring_node_stale_echo_tb: clk %0d ps, ring_clk %0d ps from %0d ps, load_done after %0d cycles, late crossings %s",
             clk_ps, ring_ps, ring_phase_ps, load_delay, late_names);

    // The second rst_n falls 0 to 12 cycles of the slower clock after the
    // first one rises, in eighths of a cycle, and the load comes 0 to 7 ring
    // cycles after that.
    for (int step = 0; step < gap_steps; step++) begin
      for (int arrival = 0; arrival < arrivals; arrival++) begin
        run_case(step * slow_ps / 8, arrival);
      end
    end

    for (int index = 0; index < CROSSINGS; index++) begin
      $display("%s: %0d changes crossed on time, %0d late, %0d otherwise", crossing_name[index], on_time[index],
               late[index], otherwise[index]);
      if (late_listed(crossing_name[index])) begin
        check(late[index] > 0 && on_time[index] == 0, $sformatf("%s resolves late at every change", crossing_name[index]));
      end else begin
        check(late[index] == 0, $sformatf("%s resolves on time", crossing_name[index]));
      end
    end
    check(reached > 0, "a case reaches design review case E2");
    $display("ring_node_stale_echo_tb: %0d cases, %0d reach design review case E2, %0d of them with main_down released on a stale echo, %0d checks, %0d failures",
             cases, reached, reached_stale, checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      // Verilator stops at $error, so the verdict is printed first.
      $display("BENCH FAIL");
      $error("ring_node_stale_echo_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(64'(watchdog_us) * 1000000);
    $display("ring_node_stale_echo_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
