// Harness of the directed ring_node testbenches, included inside each module
// The module declares NODE, MAX_REQUESTS, LOAD_SEQUENCE, CROSSINGS, crossing_name, clk_ps,
// ring_ps, slow_ps, late_names and the task ring_wait, because the code below reads them.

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

  // Crossing delays
  // Only synchronizer ports are read, because ring_link and ring_server
  // change from release to release and the synchronizer instances do not.
  // Each module counts the age of a change in edges of the crossing's own
  // clock, read before the edge acts, and from the first shared reset on,
  // because the synchronizers start from any state.
  logic crossing_in [CROSSINGS];
  logic crossing_out [CROSSINGS];
  bit   measuring = 1'b0;
  logic last_in [CROSSINGS] = '{default: 1'b0};
  logic last_out [CROSSINGS] = '{default: 1'b0};
  int   on_time [CROSSINGS] = '{default: 0};
  int   late [CROSSINGS] = '{default: 0};
  int   otherwise [CROSSINGS] = '{default: 0};

  function automatic void count_delay(int index, int age);
    case (age)
      2: on_time[index]++;
      3: late[index]++;
      default: otherwise[index]++;
    endcase
  endfunction

  // Late crossings
  string late_list [$];

  function automatic bit late_listed(string name);
    foreach (late_list[position]) begin
      if (late_list[position] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The late model draws at random without +late, and these runs must not.
  function automatic void read_late_names();
    int start;
    check($value$plusargs("late=%s", late_names), "+late= lists the crossings that resolve late");
    start = 0;
    for (int position = 0; position <= late_names.len(); position++) begin
      if (position == late_names.len() || late_names[position] == ",") begin
        if (position > start) begin
          late_list.push_back(late_names.substr(start, position - 1));
        end
        start = position + 1;
      end
    end
    foreach (late_list[position]) begin
      check(late_list[position] inside {crossing_name}, $sformatf("late crossing %s is one that this run measures", late_list[position]));
    end
  endfunction

  function automatic void report_crossings();
    for (int index = 0; index < CROSSINGS; index++) begin
      $display("%s: %0d changes crossed on time, %0d late, %0d otherwise", crossing_name[index], on_time[index],
               late[index], otherwise[index]);
      if (late_listed(crossing_name[index])) begin
        check(late[index] > 0 && on_time[index] == 0, $sformatf("%s resolves late at every change", crossing_name[index]));
      end else begin
        check(late[index] == 0, $sformatf("%s resolves on time", crossing_name[index]));
      end
    end
  endfunction

  // Requests
  logic [63:0] word_of [MAX_REQUESTS] = '{default: '0};
  bit          arrived [MAX_REQUESTS] = '{default: 1'b0};
  int          answers [MAX_REQUESTS] = '{default: 0};
  int          answer_kind [MAX_REQUESTS] = '{default: 0};
  longint      answered_at [MAX_REQUESTS] = '{default: 0};
  logic [31:0] answer_value [MAX_REQUESTS] = '{default: '0};
  int          writes [MAX_REQUESTS] = '{default: 0};
  longint      first_written_at [MAX_REQUESTS] = '{default: 0};
  longint      last_written_at [MAX_REQUESTS] = '{default: 0};
  int          request_count = 0;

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
    return new_request({NODE, 2'd0, 10'(request_count), 14'd0, LOAD_SEQUENCE | 32'(request_count)});
  endfunction

  function automatic int new_read(int counter);
    return new_request({NODE, 2'd1, 8'd0, 2'(counter), 14'd0, 32'd0});
  endfunction

  function automatic bit is_load(int index);
    return word_of[index][57:56] == 2'd0;
  endfunction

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

  // Answers
  // An error answer carries bits 55..0 of its request, and a response those
  // of a load or bits 55..32 of a read. The oldest open request that fits
  // takes the answer, and its index is returned (-1 for none).
  longint last_ring_edge = 0;

  function automatic int take_answer(logic [63:0] word);
    int found;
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
    end
    return found;
  endfunction

  // Context writes
  // Called at the falling clk edge before a write, which takes effect at the
  // next rising edge.
  function automatic void record_write();
    int found;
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
  endfunction

  // Scenario steps
  task automatic wait_answer(int index);
    int waited;
    waited = 0;
    while (answers[index] == 0 && waited < 200) begin
      ring_wait(1);
      waited++;
    end
  endtask

  // Both resets together for twenty-four cycles of the slower clock clear
  // the counters and both echoes, so every case starts from the same state.
  task automatic shared_reset();
    ring_wait(1);
    #(ring_ps / 4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(24 * slow_ps);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(30);
  endtask
