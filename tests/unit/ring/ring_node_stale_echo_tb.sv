// Directed testbench of ring_node: rst_n asserted twice in quick succession with a load between
`timescale 1ps/1ps

module ring_node_stale_echo_tb;

  localparam int MAX_REQUESTS = 8192;
  localparam logic [5:0] NODE = 6'd37;
  localparam logic [31:0] LOAD_SEQUENCE = 32'hE200_0000;
  localparam int CROSSINGS = 3;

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

  // Crossings
  string crossing_name [CROSSINGS] = '{"u_sync_main_down", "u_sync_main_echo", "u_sync_request"};

  `include "ring_node_harness.svh"

  // Trace points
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
  // A change of a synchronizer's output is counted from the last change of
  // its input: two edges on time and three late. A pulse shorter than the
  // delay counts as neither.
  int last_age [CROSSINGS] = '{default: 0};

  function automatic void sample_crossing(int index);
    if (measuring && crossing_out[index] !== last_out[index]) begin
      count_delay(index, last_age[index]);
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

  // Requests in flight
  longint      arrived_at [MAX_REQUESTS] = '{default: 0};
  int          send_queue [$];
  int          on_ring = -1;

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

  // Ring input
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
  always @(negedge ring_clk) begin
    int found;
    if (ring_out_valid && !ring_rst) begin
      found = take_answer(ring_out_data);
      if (found >= 0) begin
        note(last_ring_edge, $sformatf("%s for request %0d leaves", ring_out_data[56] ? "error answer" : "response", found));
      end
    end
  end

  // Context writes
  // load_done comes load_delay cycles after load_valid rises. The write is
  // the clk edge at which both are high.
  int load_wait = 0;

  always @(negedge clk) begin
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
      record_write();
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
    read_late_names();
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

    report_crossings();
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
