// Directed testbench of ring_node: a short ring_rst_n drops a held counter read, and a load follows
`timescale 1ps/1ps

module ring_node_drop_report_tb;

  localparam int MAX_REQUESTS = 8192;
  localparam logic [5:0] NODE = 6'd21;
  localparam logic [31:0] LOAD_SEQUENCE = 32'hF100_0000;
  localparam int CROSSINGS = 10;
  localparam int RING_CROSSINGS = 5;

  // Run settings
  int clk_ps = 1000;
  int ring_ps = 5000;
  int phases = 16;
  int arrivals = 12;
  int watchdog_us = 2000;
  bit trace_all = 1'b0;
  string late_names = "";
  int slow_ps = 5000;
  int fast_ps = 1000;
  bit running = 1'b0;

  // Crossings
  // The first five run on ring_clk and the others on clk.
  string crossing_name [CROSSINGS] = '{
    "u_ring_reset", "u_sync_acknowledge", "u_sync_main_down", "u_sync_ring_echo", "u_sync_dropped_echo",
    "u_main_reset", "u_sync_request", "u_sync_ring_down", "u_sync_ring_dropped", "u_sync_main_echo"};

  `include "ring_node_harness.svh"

  // Synchronizer ports
  assign crossing_in[0] = u_ring_reset.u_sync.d[0];
  assign crossing_out[0] = u_ring_reset.u_sync.q[0];
  assign crossing_in[1] = dut.u_sync_acknowledge.d[0];
  assign crossing_out[1] = dut.u_sync_acknowledge.q[0];
  assign crossing_in[2] = dut.u_sync_main_down.d[0];
  assign crossing_out[2] = dut.u_sync_main_down.q[0];
  assign crossing_in[3] = dut.u_sync_ring_echo.d[0];
  assign crossing_out[3] = dut.u_sync_ring_echo.q[0];
  assign crossing_in[4] = dut.u_sync_dropped_echo.d[0];
  assign crossing_out[4] = dut.u_sync_dropped_echo.q[0];
  assign crossing_in[5] = u_main_reset.u_sync.d[0];
  assign crossing_out[5] = u_main_reset.u_sync.q[0];
  assign crossing_in[6] = dut.u_sync_request.d[0];
  assign crossing_out[6] = dut.u_sync_request.q[0];
  assign crossing_in[7] = dut.u_sync_ring_down.d[0];
  assign crossing_out[7] = dut.u_sync_ring_down.q[0];
  assign crossing_in[8] = dut.u_sync_ring_dropped.d[0];
  assign crossing_out[8] = dut.u_sync_ring_dropped.q[0];
  assign crossing_in[9] = dut.u_sync_main_echo.d[0];
  assign crossing_out[9] = dut.u_sync_main_echo.q[0];

  // Levels of the report handshake and of the ring side's freeze
  logic ring_down;
  logic ring_dropped;
  logic ring_echo;
  logic ring_echo_seen;
  logic dropped_echo;
  logic dropped_echo_seen;
  logic acknowledge_seen;

  assign ring_down = crossing_in[7];
  assign ring_dropped = crossing_in[8];
  assign ring_echo = crossing_in[3];
  assign ring_echo_seen = crossing_out[3];
  assign dropped_echo = crossing_in[4];
  assign dropped_echo_seen = crossing_out[4];
  assign acknowledge_seen = crossing_out[1];

  // Crossing delays
  // The count runs from the input's latest change to the value that the
  // output shows, so the rise that ends a short pulse does not cut the
  // count of its fall. Two edges are on time and three late.
  int   edges [CROSSINGS] = '{default: 0};
  int   changed_to_low [CROSSINGS] = '{default: 0};
  int   changed_to_high [CROSSINGS] = '{default: 0};

  function automatic void sample_crossing(int index);
    edges[index]++;
    if (crossing_in[index] !== last_in[index]) begin
      if (crossing_in[index] === 1'b1) begin
        changed_to_high[index] = edges[index];
      end else begin
        changed_to_low[index] = edges[index];
      end
    end
    if (measuring && crossing_out[index] !== last_out[index]) begin
      count_delay(index, edges[index] - (crossing_out[index] === 1'b1 ? changed_to_high[index] : changed_to_low[index]));
    end
    last_in[index] = crossing_in[index];
    last_out[index] = crossing_out[index];
  endfunction

  always @(posedge ring_clk) begin
    for (int index = 0; index < RING_CROSSINGS; index++) begin
      sample_crossing(index);
    end
  end

  always @(posedge clk) begin
    for (int index = RING_CROSSINGS; index < CROSSINGS; index++) begin
      sample_crossing(index);
    end
  end

  // Clocks
  // ring_clk can be moved against clk between cases: ring_stretch_ps,
  // set at a rising edge, lengthens the low half that follows.
  int ring_stretch_ps = 0;

  initial begin
    wait (running);
    forever begin
      #(clk_ps / 2) clk = ~clk;
    end
  end

  initial begin
    wait (running);
    forever begin
      #(ring_ps - ring_ps / 2 + ring_stretch_ps);
      ring_stretch_ps = 0;
      ring_clk = 1'b1;
      #(ring_ps / 2);
      ring_clk = 1'b0;
    end
  end

  // Ring input
  // A request is booked for the ring_clk edge at which it arrives and is
  // driven after the edge before. ring_edge counts the rising edges, and
  // edges in a trace are numbered from the rise of ring_rst_n, edge 1 being
  // the first after it.
  longint ring_edge = 0;
  longint release_edge = 0;
  int     case_load = -1;
  bit     frozen_at_load = 1'b0;
  bit     report_at_load = 1'b0;
  int     booked [longint];
  int     on_ring = -1;

  function automatic void send_at(int index, longint arrival);
    check(arrival > ring_edge + 1 && !booked.exists(arrival),
          $sformatf("request %0d booked for edge %0d in time, which is free", index, arrival));
    booked[arrival] = index;
  endfunction

  function automatic void send(int index);
    longint arrival;
    arrival = ring_edge + 2;
    while (booked.exists(arrival)) begin
      arrival++;
    end
    send_at(index, arrival);
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    last_ring_edge = $time;
    if (ring_in_valid && on_ring >= 0) begin
      arrived[on_ring] = 1'b1;
      if (on_ring == case_load) begin
        frozen_at_load = ring_down || ring_echo_seen;
        report_at_load = ring_dropped || dropped_echo_seen;
      end
      note($time, $sformatf("edge %0d: request %0d arrives with ring_down %b, ring_echo seen %b, ring_dropped %b, dropped_echo seen %b",
                            ring_edge - release_edge, on_ring, ring_down, ring_echo_seen, ring_dropped, dropped_echo_seen));
    end
    if (booked.exists(ring_edge + 1)) begin
      on_ring = booked[ring_edge + 1];
      booked.delete(ring_edge + 1);
      ring_in_valid <= 1'b1;
      ring_in_data <= word_of[on_ring];
    end else begin
      on_ring = -1;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // Answers
  // A word that leaves in the cycle in which ring_rst rises has left, so the
  // reset does not mask it here.
  always @(negedge ring_clk) begin
    int found;
    if (ring_out_valid) begin
      found = take_answer(ring_out_data);
      if (found >= 0) begin
        note(last_ring_edge, $sformatf("edge %0d: %s for request %0d leaves", ring_edge - release_edge,
                                       ring_out_data[56] ? "error answer" : "response", found));
      end
    end
  end

  // Context writes
  // load_done follows load_valid half a cycle later, so a load_valid seen
  // here is written at the next rising edge.
  always @(negedge clk) begin
    load_done <= load_valid;
    if (load_valid) begin
      record_write();
    end
  end

  // Report handshake and freeze, as the synchronizers see them
  // The ring side's levels are noted at the edge that samples them, one
  // cycle after they change, and the clk side's at the edge that changes
  // them.
  logic previous_ring_rst = 1'b0;
  logic previous_ring [7] = '{default: 1'b0};
  logic previous_main [4] = '{default: 1'b0};
  bit   report_at_release = 1'b0;
  bit   release_seen = 1'b0;
  string ring_level_name [7] = '{"ring_rst", "ring_down", "ring_dropped", "ring_echo seen", "dropped_echo seen",
                                 "acknowledge seen", "request toggle"};
  string main_level_name [4] = '{"ring_echo", "dropped_echo", "ring_dropped seen", "acknowledge toggle"};

  always @(posedge ring_clk) begin
    logic level [7];
    level = '{ring_rst, ring_down, ring_dropped, ring_echo_seen, dropped_echo_seen, acknowledge_seen, crossing_in[6]};
    if (tracing) begin
      for (int index = 0; index < 7; index++) begin
        if (level[index] !== previous_ring[index]) begin
          note($time, $sformatf("edge %0d samples %s %b", ring_edge - release_edge, ring_level_name[index], level[index]));
        end
      end
      if (!ring_rst && previous_ring_rst && !release_seen) begin
        release_seen = 1'b1;
        report_at_release = ring_dropped || dropped_echo_seen;
        note($time, $sformatf("edge %0d: the ring side is out of its reset, %s", ring_edge - release_edge,
                              report_at_release ? "a drop report in its handshake" : "no drop report in progress"));
      end
    end
    previous_ring = level;
    previous_ring_rst = ring_rst;
  end

  always @(negedge clk) begin
    logic level [4];
    level = '{ring_echo, dropped_echo, crossing_out[8], crossing_in[1]};
    if (tracing) begin
      for (int index = 0; index < 4; index++) begin
        if (level[index] !== previous_main[index]) begin
          note($time - 64'(clk_ps / 2), $sformatf("%s changes to %b", main_level_name[index], level[index]));
        end
      end
    end
    previous_main = level;
  end

  // Scenario steps
  task automatic ring_wait(int cycles);
    longint target;
    target = ring_edge + cycles;
    wait (ring_edge >= target);
  endtask

  // ring_clk is moved so that its next rising edge but one comes offset_ps
  // after a rising edge of clk, which rises at clk_ps / 2 and every clk_ps
  // after.
  task automatic set_phase(int offset_ps);
    longint next_rise;
    longint shift;
    ring_wait(1);
    next_rise = $time + ring_ps;
    shift = (64'(offset_ps) - (next_rise - clk_ps / 2)) % clk_ps;
    ring_stretch_ps = int'(shift < 0 ? shift + clk_ps : shift);
    ring_wait(2);
  endtask

  // Probes arrive long after both resets have ended, so they must be
  // served, and a load is written once before its response.
  task automatic judge_served(int index, string label);
    check(answers[index] == 1 && answer_kind[index] == 2,
          $sformatf("%s: load %0d served (%0d answers, the last of kind %0d)", label, index, answers[index], answer_kind[index]));
    check(writes[index] == 1 && first_written_at[index] < answered_at[index],
          $sformatf("%s: load %0d written once before its response (%0d writes, the first at %0d ps, response at %0d ps)",
                    label, index, writes[index], first_written_at[index], answered_at[index]));
  endtask

  task automatic probe(string label);
    int index;
    index = new_load();
    send(index);
    wait_answer(index);
    ring_wait(10);
    judge_served(index, label);
  endtask

  // RING_DROPPED, read after the case has settled
  task automatic read_ring_dropped(output int value, output bit known);
    int index;
    index = new_read(3);
    send(index);
    wait_answer(index);
    known = answers[index] == 1 && answer_kind[index] == 2;
    value = int'(answer_value[index]);
  endtask

  // Outcome of a load by its arrival, in ring_clk edges after ring_rst_n
  // rises, from the specification's table, whose windows hold at the
  // product's clocks. No rst_n comes in a case, so an error answer here is
  // always a refusal, and a refused load is never written.
  task automatic judge_load(int index, int arrival, string label);
    check(writes[index] <= 1, $sformatf("%s: load %0d written at most once (%0d writes)", label, index, writes[index]));
    if (answers[index] == 1 && answer_kind[index] == 2) begin
      check(writes[index] == 1 && first_written_at[index] < answered_at[index],
            $sformatf("%s: load %0d written once before its response (%0d writes)", label, index, writes[index]));
    end
    if (answers[index] == 1 && answer_kind[index] == 3) begin
      check(writes[index] == 0, $sformatf("%s: load %0d refused and not written (%0d writes)", label, index, writes[index]));
    end
    if (arrival >= 8) begin
      check(answers[index] == 1 && answer_kind[index] == 2,
            $sformatf("%s: load %0d, arriving at edge %0d, served (%0d answers, the last of kind %0d)",
                      label, index, arrival, answers[index], answer_kind[index]));
    end else if (arrival >= 4) begin
      check(answers[index] == 1, $sformatf("%s: load %0d, arriving at edge %0d, answered once (%0d answers)",
                                          label, index, arrival, answers[index]));
    end else begin
      check(answers[index] <= 1, $sformatf("%s: load %0d answered at most once (%0d answers)", label, index, answers[index]));
      if (answers[index] == 0) begin
        check(writes[index] == 0, $sformatf("%s: load %0d dropped and not written", label, index));
      end
    end
  endtask

  int cases = 0;
  int reached = 0;
  int reached_at [2] = '{0, 0};
  int reached_phases = 0;
  int read_drops = 0;
  int traces = 0;
  bit phase_reached = 1'b0;

  task automatic run_case(int phase, int arrival);
    string label;
    int offset_ps;
    int read;
    int load;
    int dropped;
    int dropped_least;
    int dropped_most;
    bit dropped_known;
    bit read_dropped;
    bit reaches;
    longint read_edge;
    offset_ps = phase * fast_ps / phases;
    label = $sformatf("case %0d (ring_clk %0d ps after clk, load at edge %0d)", cases, offset_ps, arrival);
    cases++;
    case_failures = 0;

    shared_reset();
    measuring = 1'b1;
    set_phase(offset_ps);
    probe($sformatf("%s, before", label));

    tracing = 1'b1;
    trace_lines.delete();
    trace_times.delete();
    release_seen = 1'b0;
    report_at_release = 1'b0;

    // The read arrives at read_edge, and ring_rst_n falls a quarter cycle
    // later for two cycles, so it rises between edges read_edge + 2 and
    // read_edge + 3. The read is still held when the reset acts, because
    // its acknowledge resolves late.
    read = new_read(0);
    load = new_load();
    case_load = load;
    frozen_at_load = 1'b0;
    report_at_load = 1'b0;
    read_edge = ring_edge + 3;
    release_edge = read_edge + 2;
    send_at(read, read_edge);
    send_at(load, release_edge + arrival);
    wait (ring_edge >= read_edge);
    #(ring_ps / 4);
    ring_rst_n = 1'b0;
    note($time, "ring_rst_n falls");
    #(2 * ring_ps);
    ring_rst_n = 1'b1;
    note($time, "ring_rst_n rises");
    check(ring_edge == release_edge, $sformatf("%s: ring_rst_n rises after edge %0d (%0d)", label, release_edge, ring_edge));

    ring_wait(arrival + 40);
    wait_answer(load);
    ring_wait(20);
    tracing = 1'b0;

    read_dropped = answers[read] == 0;
    check(answers[read] <= 1, $sformatf("%s: read %0d answered at most once", label, read));
    if (answers[read] == 1) begin
      check(answer_kind[read] == 2 && answer_value[read] == 0,
            $sformatf("%s: read %0d of SEQ_MISMATCH answered 0 (kind %0d, value %0d)", label, read, answer_kind[read], answer_value[read]));
    end
    judge_load(load, arrival, label);

    // The dropped read is counted once. A load in the first three cycles
    // that got no answer may have been taken and dropped, and then counted.
    dropped_least = read_dropped;
    dropped_most = read_dropped + (arrival <= 3 && answers[load] == 0);
    read_ring_dropped(dropped, dropped_known);
    check(dropped_known, $sformatf("%s: RING_DROPPED read", label));
    check(dropped >= dropped_least && dropped <= dropped_most,
          $sformatf("%s: RING_DROPPED is %0d, expected %0d to %0d (read %s)", label, dropped, dropped_least, dropped_most,
                    read_dropped ? "dropped" : "answered"));
    read_drops += read_dropped;

    probe($sformatf("%s, after", label));

    // Design review row F1: the read is dropped, its report is still in its
    // handshake when the ring side leaves its reset, and the load arrives at
    // edge 8 or later while the ring side is frozen with the report still in
    // progress.
    reaches = read_dropped && report_at_release && arrival >= 8 && frozen_at_load && report_at_load;
    if (reaches) begin
      reached++;
      if (arrival <= 9) begin
        reached_at[arrival - 8]++;
      end
      phase_reached = 1'b1;
      $display("%s: reaches F1, read %0d dropped, RING_DROPPED %0d, load %0d %s and written %0d times%s",
               label, read, dropped, load,
               answer_kind[load] == 2 ? "served" : (answer_kind[load] == 3 ? "refused" : "unanswered"),
               writes[load], case_failures > 0 ? ", FAILED" : "");
    end else if (trace_all || case_failures > 0) begin
      $display("%s: read %0d %s, RING_DROPPED %0d, load %0d %s and written %0d times%s", label, read,
               read_dropped ? "dropped" : "answered", dropped, load,
               answers[load] == 0 ? "unanswered" : (answer_kind[load] == 2 ? "served" : "refused"),
               writes[load], case_failures > 0 ? ", FAILED" : "");
    end
    if (trace_all || ((reaches || case_failures > 0) && traces < 4)) begin
      traces++;
      foreach (trace_lines[position]) begin
        $display("%s", trace_lines[position]);
      end
    end
  endtask

  initial begin
    string rule;
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("arrivals=%d", arrivals));
    trace_all = $test$plusargs("trace");
    slow_ps = clk_ps > ring_ps ? clk_ps : ring_ps;
    fast_ps = clk_ps > ring_ps ? ring_ps : clk_ps;

    // The read is sampled before the ring reset drops it, and only release
    // 1.4's rule counts such a read.
    check($value$plusargs("count_rule=%s", rule) && rule == "1.4", "+count_rule=1.4 gives the counting rule of these runs");

    read_late_names();
    $display("ring_node_drop_report_tb: clk %0d ps, ring_clk %0d ps, %0d phases, loads at edges 1 to %0d, late crossings %s",
             clk_ps, ring_ps, phases, arrivals, late_names);
    running = 1'b1;

    // ring_clk is moved in equal steps over one period of the faster clock,
    // which covers the phases of an integer ratio.
    for (int phase = 0; phase < phases; phase++) begin
      phase_reached = 1'b0;
      for (int arrival = 1; arrival <= arrivals; arrival++) begin
        run_case(phase, arrival);
      end
      reached_phases += phase_reached;
    end

    report_crossings();
    check(reached > 0, "a case reaches design review case F1");
    $display("ring_node_drop_report_tb: %0d cases, %0d reads dropped, %0d reach design review case F1 (%0d with the load at edge 8, %0d at edge 9) in %0d of %0d phases, %0d checks, %0d failures",
             cases, read_drops, reached, reached_at[0], reached_at[1], reached_phases, phases, checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      // Verilator stops at $error, so the verdict is printed first.
      $display("BENCH FAIL");
      $error("ring_node_drop_report_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(64'(watchdog_us) * 1000000);
    $display("ring_node_drop_report_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
