--- a/design.json
+++ b/design.json
@@ -66,17 +66,17 @@
     "seconds": 5,
     "plusargs": [
       "+test=workload",
-      "+test=pdu_types",
-      "+test=replay_errors",
-      "+test=small_pdus",
-      "+test=backpressure",
+      "+test=pdu_types,replay_errors,next_header",
+      "+test=small_pdus,backpressure",
       "+test=gap_sweep",
       "+test=cut_lengths",
       "+test=ring",
-      "+test=ring_reset",
-      "+test=ring_race",
-      "+test=main_reset",
-      "+test=random"
+      "+test=ring_reset,ring_race",
+      "+test=main_reset,ring_reset_answer",
+      "+test=random",
+      "+test=ring_ratio +period_ns=1.0",
+      "+test=ring_ratio +period_ns=5.0",
+      "+test=ring_ratio +period_ns=10.0"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -12,16 +12,16 @@
   "seconds": 5,
   "plusargs": [
     "+test=workload",
-    "+test=pdu_types",
-    "+test=replay_errors",
-    "+test=small_pdus",
-    "+test=backpressure",
+    "+test=pdu_types,replay_errors,next_header",
+    "+test=small_pdus,backpressure",
     "+test=gap_sweep",
     "+test=cut_lengths",
     "+test=ring",
-    "+test=ring_reset",
-    "+test=ring_race",
-    "+test=main_reset",
-    "+test=random"
+    "+test=ring_reset,ring_race",
+    "+test=main_reset,ring_reset_answer",
+    "+test=random",
+    "+test=ring_ratio +period_ns=1.0",
+    "+test=ring_ratio +period_ns=5.0",
+    "+test=ring_ratio +period_ns=10.0"
   ]
 }
--- a/tb/nvme_tx_digest_tb.sv
+++ b/tb/nvme_tx_digest_tb.sv
@@ -14,6 +14,8 @@
   localparam int SERVED_AFTER_RESET = 8;
   localparam int RACE_WINDOW = 3;
   localparam int MAIN_RESET_RING_CYCLES = 4;
+  localparam int MAIN_RESET_CYCLES = 4;
+  localparam int SHARED_RESET_CYCLES = 20;
   localparam int COUNTER_LAG = 40;
   localparam int STUCK_LIMIT = 4000;
   localparam int MISMATCH_PRINT_LIMIT = 40;
@@ -40,6 +42,7 @@
     bit          unchecked;
     bit          answered;
     bit          answered_in_reset;
+    longint      answer_cycle;
     logic [63:0] answer;
     logic [31:0] lower;
   } ring_request_t;
@@ -145,6 +148,7 @@
   // Run state
 
   string                test_name = "workload";
+  string                test_names [$];
   int                   seed = 1;
   random_source         random;
   nvme_tx_digest_model  model;
@@ -174,6 +178,12 @@
   int          stuck_cycles = 0;
   int          taken_beats_of [int];
 
+  // Probe beats, whose m_axis_error is read from the design rather than
+  // predicted, in the order taken
+  longint      probe_ids [$];
+  bit          probe_open [longint];
+  logic        probe_error [longint];
+
   // Output side
   ready_mode_t ready_mode = READY_ALWAYS;
   int          ready_low_percent = 0;
@@ -453,6 +463,13 @@
       end else begin
         out_beat_t expected;
         expected = model.pending[0];
+        if (probe_open.exists(expected.id)) begin
+          probe_error[expected.id] = m_axis_error;
+          probe_open.delete(expected.id);
+          if (!$isunknown(m_axis_error)) begin
+            expected.error = m_axis_error;
+          end
+        end
         check_output(expected, "taken downstream");
         beats_delivered++;
         if (log_deliveries) begin
@@ -497,6 +514,10 @@
       if (!reset_window) begin
         check_intent(current, model.taken_beat);
       end
+      if (current.intent == INTENT_PROBE) begin
+        probe_ids.push_back(model.taken_id);
+        probe_open[model.taken_id] = 1;
+      end
       if (measure_active) begin
         if (measure_first_id < 0) begin
           measure_first_id = model.taken_id;
@@ -703,6 +724,7 @@
       request = requests[handle];
       requests[handle].answered = 1;
       requests[handle].answered_in_reset = !ring_rst_n;
+      requests[handle].answer_cycle = ring_cycle;
       requests[handle].answer = word;
       if (word[57:56] == 2'd3) begin
         if (word[55:0] !== request.word[55:0]) begin
@@ -777,6 +799,7 @@
     request.unchecked = unchecked;
     request.answered = 0;
     request.answered_in_reset = 0;
+    request.answer_cycle = 0;
     request.answer = 0;
     request.lower = 0;
     requests[handle] = request;
@@ -929,7 +952,11 @@
     reset_start_ring = ring_cycle;
     reset_window = 1;
     offers_enabled = 1;
-    ring_cycles(MAIN_RESET_RING_CYCLES + 1);
+    // Both resets together for twenty cycles of the slower clock, as resets
+    // that overlap must be
+    while (ring_cycle - reset_start_ring < SHARED_RESET_CYCLES || reset_low_cycles < SHARED_RESET_CYCLES) begin
+      @(step_done);
+    end
     @(ring_step_done);
     ring_rst_n = 1;
     @(step_done);
@@ -947,12 +974,12 @@
     resume_prediction();
   endtask
 
-  // rst_n back high, after at least four ring_clk cycles low: the model
+  // rst_n back high, after at least four cycles of the slower clock: the model
   // flushes and follows the design until it takes beats again. The first
   // segment after a reset is cut, so an empty replay is spent on it when
   // nothing of a cut segment is left to offer.
   task automatic release_main_reset(bit flush = 1);
-    while (ring_cycle - reset_start_ring < MAIN_RESET_RING_CYCLES) begin
+    while (ring_cycle - reset_start_ring < MAIN_RESET_RING_CYCLES || reset_low_cycles <= MAIN_RESET_CYCLES) begin
       @(step_done);
     end
     rst_n = 1;
@@ -1021,12 +1048,16 @@
   // End of a run
 
   task automatic end_run();
+    settle_run();
+    finish_run();
+  endtask
+
+  task automatic settle_run();
     ready_mode = READY_ALWAYS;
     ready_script.delete();
     wait_idle();
     check_counters();
     wait_idle();
-    finish_run();
   endtask
 
   function automatic void finish_run();
@@ -1071,6 +1102,27 @@
     if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0) begin
       clk_period = 1.0;
     end
+    // +test=A,B runs A and then B in one simulation, seeded as A alone
+    begin
+      string rest;
+      int    comma;
+      rest = test_name;
+      do begin
+        comma = -1;
+        for (int index = 0; index < rest.len() && comma < 0; index++) begin
+          if (rest[index] == ",") begin
+            comma = index;
+          end
+        end
+        if (comma < 0) begin
+          test_names.push_back(rest);
+        end else begin
+          test_names.push_back(rest.substr(0, comma - 1));
+          rest = rest.substr(comma + 1, rest.len() - 1);
+        end
+      end while (comma >= 0);
+      test_name = test_names[0];
+    end
     random = new(seed * 1000003 + test_name.len() * 7919 + test_name[0]);
     model = new();
     plan = new(random, model);
@@ -1085,7 +1137,14 @@
     end
 
     run_clocks();
-    run_test(test_name);
+    foreach (test_names[index]) begin
+      if (index > 0) begin
+        settle_run();
+        model.track();
+        note($sformatf("run %s follows", test_names[index]));
+      end
+      run_test(test_names[index]);
+    end
     end_run();
   end
 
--- a/tb/nvme_tx_digest_tb_pkg.sv
+++ b/tb/nvme_tx_digest_tb_pkg.sv
@@ -27,7 +27,8 @@
     INTENT_NORMAL,
     INTENT_REFUSED,
     INTENT_REPLAY,
-    INTENT_MODEL
+    INTENT_MODEL,
+    INTENT_PROBE
   } intent_t;
 
   class random_source;
--- a/tb/nvme_tx_digest_tb_tests.svh
+++ b/tb/nvme_tx_digest_tb_tests.svh
@@ -14,6 +14,9 @@
       "ring_race": test_ring_race();
       "main_reset": test_main_reset();
       "random": test_random();
+      "ring_ratio": test_ring_ratio();
+      "ring_reset_answer": test_ring_reset_answer();
+      "next_header": test_next_header();
       default: begin
         mismatch($sformatf("unknown run %s", name));
         finish_run();
@@ -1787,3 +1790,514 @@
     end
     wait_idle();
   endtask
+
+
+  // Ring crossing at any ratio of clk to ring_clk, set by +period_ns: a
+  // reset, a load A, a short reset swept from before to after the end of the
+  // first reset's handshake, and a load B right after it. What each load did
+  // is read back at the ports, by probe segments and the counters.
+  task automatic test_ring_ratio();
+    int queues [$];
+    int pair [2];
+    int span;
+    int arrive;
+    int afters [3] = '{0, 2, 3};
+    plan.pick_queues(2, queues);
+    pair = '{queues[0], queues[1]};
+    start_run(queues, PROFILE_MIXED);
+    model.track();
+    note($sformatf("clk period %0.2f ns, ring_clk period %0.2f ns, ring_clk phase %0.3f ns", clk_period, ring_period,
+                   ring_phase));
+    foreach (pair[index]) begin
+      ratio_reload(pair[index]);
+    end
+
+    // ring_rst_n, then a ring_rst_n pulse
+    ratio_timing(pair, 0, arrive, span);
+    note("ring_rst_n, load A, a ring_rst_n pulse, load B");
+    for (int delay = 0; delay <= span; delay++) begin
+      for (int width = 1; width <= 3; width++) begin
+        foreach (afters[index]) begin
+          ratio_case(pair, 0, 0, arrive, delay, width, afters[index]);
+        end
+      end
+      if (delay % 2 == 0) begin
+        ratio_case(pair, 0, 0, arrive, delay, 5, 2);
+      end
+    end
+
+    // ring_rst_n, then rst_n
+    note("ring_rst_n, load A, rst_n, load B");
+    for (int delay = 0; delay <= span; delay++) begin
+      ratio_case(pair, 0, 1, arrive, delay, MAIN_RESET_RING_CYCLES, afters[2 * (delay % 2)]);
+    end
+
+    // rst_n, then a ring_rst_n pulse
+    ratio_timing(pair, 1, arrive, span);
+    note("rst_n, load A, a ring_rst_n pulse, load B");
+    for (int delay = 0; delay <= span; delay++) begin
+      for (int width = 1; width <= 3; width++) begin
+        ratio_case(pair, 1, 0, arrive, delay, width, afters[width - 1]);
+      end
+    end
+
+    // rst_n, then rst_n
+    note("rst_n, load A, rst_n, load B");
+    for (int delay = 0; delay <= span; delay += 2) begin
+      ratio_case(pair, 1, 1, arrive, delay, MAIN_RESET_RING_CYCLES, afters[2]);
+    end
+  endtask
+
+  // Ring cycles in clk cycles, for time-outs that hold at any ratio
+  function automatic int clk_cycles_of(int ring_count);
+    return int'(ring_count * ring_period / clk_period) + 1;
+  endfunction
+
+  // Load a queue with a fresh sequence number, which must be served
+  logic [31:0] ratio_base [int];
+
+  task automatic ratio_reload(int queue);
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      logic [31:0] seq;
+      int          handle;
+      seq = random.next();
+      handle = ring_send(load_word(queue, seq));
+      ring_wait(handle, clk_cycles_of(200));
+      if (served(handle)) begin
+        ratio_base[queue] = seq;
+        return;
+      end
+    end
+  endtask
+
+  // The earlier reset, ending at a ring_clk falling edge. rst_n changes at a
+  // clk falling edge, half a cycle from the edges that sample it.
+  task automatic ratio_first_reset(bit main);
+    if (main) begin
+      @(step_done);
+      assert_main_reset();
+      ring_cycles(MAIN_RESET_RING_CYCLES);
+      release_main_reset();
+      predict_on_ready = 0;
+      @(ring_step_done);
+    end else begin
+      @(ring_step_done);
+      ring_rst_n = 0;
+      ring_cycles(3);
+      ring_rst_n = 1;
+    end
+  endtask
+
+  // The first arrival, in steps of two ring cycles after the earlier reset,
+  // at which load A is served rather than refused, and how long it then
+  // takes. The pulses are swept from A's arrival to a few cycles after its
+  // answer.
+  task automatic ratio_timing(int pair [2], bit main, output int arrive, output int span);
+    bit found;
+    found = 0;
+    arrive = 3;
+    span = 16;
+    for (int offset = 3; offset <= 41; offset += 2) begin
+      int          handle;
+      longint      start;
+      logic [31:0] seq;
+      wait_idle();
+      ring_cycles(RING_SETTLE);
+      ratio_first_reset(main);
+      start = ring_cycle + 1;
+      ring_cycles(offset - 1);
+      seq = random.next();
+      handle = ring_send(load_word(pair[0], seq), 0, 0, 0, 1);
+      ring_wait(handle, clk_cycles_of(200));
+      if (served(handle)) begin
+        ratio_base[pair[0]] = seq;
+        arrive = offset;
+        span = int'(requests[handle].answer_cycle - start) - offset + 2;
+        found = 1;
+        break;
+      end
+    end
+    if (!found) begin
+      mismatch($sformatf("load A is refused up to 41 ring cycles after %s", main ? "rst_n" : "ring_rst_n"));
+    end
+    note($sformatf("after %s load A is served from %0d ring cycles on, and answered %0d cycles after it arrives",
+                   main ? "rst_n" : "ring_rst_n", arrive, span - 2));
+    wait_idle();
+    ring_cycles(RING_SETTLE);
+  endtask
+
+  // One case. A arrives arrive ring cycles after the earlier reset ends, the
+  // pulse falls delay cycles after A, and B arrives after + 1 cycles after the
+  // edge that samples the end of the pulse. Ring cycles are counted between
+  // the edges that sample the reset port and the request.
+  task automatic ratio_case(int pair [2], bit first_main, bit pulse_main, int arrive, int delay, int width,
+                            int after);
+    logic [31:0] seqs [2];
+    int          handles [2];
+    bit          written [2];
+    int          dropped;
+    int          read;
+    string       name;
+    string       outcome [2];
+    name = $sformatf("%s, A at %0d, %s for %0d from %0d after A, B %0d after it", first_main ? "rst_n" : "ring_rst_n",
+                     arrive, pulse_main ? "rst_n" : "ring_rst_n", width, delay, after + 1);
+    seqs = '{random.next(), random.next()};
+    wait_idle();
+
+    // reset, A, pulse, B
+    ratio_first_reset(first_main);
+    ring_cycles(arrive - 1);
+    handles[0] = ring_send(load_word(pair[0], seqs[0]), 0, 0, 0, 1, 1);
+    ring_cycles(1 + delay);
+    if (pulse_main) begin
+      @(step_done);
+      assert_main_reset();
+      ring_cycles(width);
+      release_main_reset();
+      predict_on_ready = 0;
+      @(ring_step_done);
+    end else begin
+      ring_rst_n = 0;
+      ring_cycles(width);
+      ring_rst_n = 1;
+    end
+    ring_cycles(after);
+    handles[1] = ring_send(load_word(pair[1], seqs[1]), 0, 0, 0, 1, 1);
+    ring_wait(handles[0], clk_cycles_of(80));
+    ring_wait(handles[1], clk_cycles_of(80));
+    wait_idle();
+    ring_cycles(RING_SETTLE);
+
+    // what each load did
+    ratio_read_back(pair, seqs, written);
+    dropped = 0;
+    foreach (handles[index]) begin
+      ring_request_t request;
+      string         load;
+      request = requests[handles[index]];
+      load = index ? "B" : "A";
+      if (request.answered) begin
+        outcome[index] = (request.answer[57:56] == 2'd2) ? "served" : "refused";
+        if (request.answer[57:56] == 2'd2 && !written[index]) begin
+          mismatch($sformatf("%s: load %s was served but not written", name, load));
+        end
+        // only rst_n can catch A while its write lands
+        if (request.answer[57:56] == 2'd3 && written[index] && !(pulse_main && index == 0)) begin
+          mismatch($sformatf("%s: load %s was refused but written", name, load));
+        end
+      end else if (index == 0 && !pulse_main) begin
+        outcome[index] = written[index] ? "lost" : "dropped";
+        dropped += !written[index];
+      end else if (index == 1 && !pulse_main && after + 1 <= 2) begin
+        outcome[index] = "lost";
+        if (written[index]) begin
+          mismatch($sformatf("%s: load B, dropped as it arrived in the ring reset, was written", name));
+        end
+      end else begin
+        outcome[index] = "lost";
+        mismatch($sformatf("%s: load %s got no answer", name, load));
+      end
+      outcome[index] = {outcome[index], written[index] ? " written" : ""};
+    end
+    note($sformatf("%s: A %s, B %s", name, outcome[0], outcome[1]));
+
+    // a load that ring_rst_n dropped is counted once, and no other
+    read = ring_send(read_word(COUNT_RING_DROPPED), 0, 0, 0, 0, 0, 1);
+    ring_wait(read, clk_cycles_of(200));
+    if (served(read)) begin
+      if (requests[read].answer[31:0] !== model.counters[COUNT_RING_DROPPED] + dropped) begin
+        mismatch($sformatf("%s: RING_DROPPED reads %0d, expected %0d", name, requests[read].answer[31:0],
+                           model.counters[COUNT_RING_DROPPED] + dropped));
+      end
+      set_counter(COUNT_RING_DROPPED, requests[read].answer[31:0]);
+    end
+
+    // the link serves requests again
+    foreach (pair[index]) begin
+      ratio_reload(pair[index]);
+    end
+  endtask
+
+  // Read back the loads of a pair of queues. Each queue gets a probe with
+  // the load's sequence number and one with the number loaded before, each
+  // the first eight bytes of a header without digests, so that only
+  // m_axis_error tells whether the queue took it. Exactly one must be taken,
+  // then the next eight bytes of that header must be taken too, so that no
+  // late second write has moved the queue back. SEQ_MISMATCH must count
+  // every probe that left with m_axis_error.
+  task automatic ratio_read_back(int pair [2], logic [31:0] seqs [2], output bit written [2]);
+    pdu_stream   fresh [2];
+    pdu_stream   earlier [2];
+    int          refused;
+    int          read;
+    logic [31:0] counted;
+    written = '{0, 0};
+    foreach (pair[index]) begin
+      // the model needs a known context; the design decides which probe it takes
+      model.load(pair[index], ratio_base[pair[index]]);
+      fresh[index] = new(pair[index], seqs[index], PROFILE_MIXED, random);
+      fresh[index].add_header_only(PDU_CAPSULE_RESP, 24, 0);
+      earlier[index] = new(pair[index], ratio_base[pair[index]], PROFILE_MIXED, random);
+      earlier[index].add_header_only(PDU_CAPSULE_RESP, 24, 0);
+    end
+    refused = 0;
+    counted = model.counters[COUNT_SEQ_MISMATCH];
+    probe_ids.delete();
+    foreach (pair[index]) begin
+      plan.push(fresh[index], seqs[index], 0, 0, 8, INTENT_PROBE);
+      plan.push(earlier[index], ratio_base[pair[index]], 0, 0, 8, INTENT_PROBE);
+    end
+    wait_idle();
+    if (probe_ids.size() != 4) begin
+      mismatch($sformatf("%0d of 4 probes left", probe_ids.size()));
+      return;
+    end
+    foreach (pair[index]) begin
+      bit fresh_taken;
+      bit earlier_taken;
+      fresh_taken = probe_error[probe_ids[2 * index]] === 1'b0;
+      earlier_taken = probe_error[probe_ids[2 * index + 1]] === 1'b0;
+      refused += !fresh_taken + !earlier_taken;
+      written[index] = fresh_taken;
+      if (fresh_taken == earlier_taken) begin
+        mismatch($sformatf("queue %0d takes %s of seq %08h, its load, and %08h, loaded before", pair[index],
+                           fresh_taken ? "both" : "neither", seqs[index], ratio_base[pair[index]]));
+      end
+    end
+
+    probe_ids.delete();
+    foreach (pair[index]) begin
+      pdu_stream stream;
+      stream = written[index] ? fresh[index] : earlier[index];
+      plan.push(stream, stream.seq_at(8), 0, 8, 8, INTENT_PROBE);
+    end
+    wait_idle();
+    foreach (pair[index]) begin
+      if (probe_ids.size() != 2 || probe_error[probe_ids[index]] !== 1'b0) begin
+        mismatch($sformatf("queue %0d refused the rest of the header that it took: written again?", pair[index]));
+        refused++;
+      end
+    end
+
+    set_counter(COUNT_SEQ_MISMATCH, counted + refused);
+    read = ring_send(read_word(COUNT_SEQ_MISMATCH), 0, 0, 0, 0, 0, 1);
+    ring_wait(read, clk_cycles_of(200));
+    if (served(read)) begin
+      if (requests[read].answer[31:0] !== model.counters[COUNT_SEQ_MISMATCH]) begin
+        mismatch($sformatf("SEQ_MISMATCH reads %0d, expected %0d from the probes", requests[read].answer[31:0],
+                           model.counters[COUNT_SEQ_MISMATCH]));
+      end
+      set_counter(COUNT_SEQ_MISMATCH, requests[read].answer[31:0]);
+    end
+  endtask
+
+  // The model's count replaced by what the probes showed, also in the
+  // history that bounds later reads
+  function automatic void set_counter(int index, logic [31:0] value);
+    model.counters[index] = value;
+    foreach (counter_history[index][entry]) begin
+      counter_history[index][entry] = value;
+    end
+  endfunction
+
+  // The error answer to a load held when rst_n falls, at clk 1.0 ns and
+  // ring_clk 5.0 ns: at the fourth ring_clk edge after the third clk edge
+  // that follows the fall, or at the first later edge at which no word
+  // arrives to be forwarded
+  task automatic test_ring_reset_answer();
+    int queues [$];
+    int none [$];
+    plan.pick_queues(4, queues);
+    start_run(queues, PROFILE_MIXED);
+    note($sformatf("clk period %0.2f ns, ring_clk period %0.2f ns, ring_clk phase %0.3f ns", clk_period, ring_period,
+                   ring_phase));
+    for (int round = 0; round < 2; round++) begin
+      for (int phase = 0; phase < 5; phase++) begin
+        held_answer(queues, phase, none);
+      end
+    end
+
+    // words to forward where the answer is due, and before
+    held_answer(queues, 0, '{4});
+    held_answer(queues, 1, '{4, 5});
+    held_answer(queues, 2, '{3});
+    held_answer(queues, 3, '{2, 3});
+    held_answer(queues, 4, '{4, 5, 6});
+    held_answer(queues, 2, '{5});
+
+    resume_prediction();
+    plan_traffic(plain_traffic(30, 1, 300), queues);
+    wait_idle();
+  endtask
+
+  // A segment pauses after two beats, a load waits for its end, and rst_n
+  // falls at a clk falling edge phase clk cycles after a ring_clk falling
+  // edge. busy lists the ring_clk edges, counted from the third clk edge after
+  // the fall, at which a word arrives to be forwarded.
+  task automatic held_answer(int queues [$], int phase, int busy [$]);
+    int          target;
+    int          loaded;
+    int          handle;
+    int          due;
+    int          seen;
+    logic [31:0] seq;
+    logic [63:0] answer;
+    target = queues[phase % 2];
+    loaded = queues[2 + phase % 2];
+    wait_idle();
+    model.track();
+    plan.segment(plan.streams[target], 6 * 64 - 10);
+    plan.beats[plan.beats.size() - 4].idle_before = 1000000;
+    while (plan.beats.size() > 4 || offering) begin
+      @(step_done);
+    end
+    seq = random.next();
+    handle = ring_send(load_word(loaded, seq), 0, 1);
+    answer = load_word(loaded, seq);
+    answer[57:56] = 2'd3;
+    ring_cycles(16);
+    if (requests[handle].answered) begin
+      mismatch("a load was answered while a segment paused in mid-segment");
+    end
+
+    @(ring_step_done);
+    cycles(phase + 1);
+    offers_enabled = 0;
+    assert_main_reset();
+    foreach (plan.beats[index]) begin
+      plan.beats[index].idle_before = 0;
+    end
+    repeat (3) @(posedge clk);
+    seen = 0;
+    for (int edge_count = 1; edge_count <= 12 && seen == 0; edge_count++) begin
+      @(posedge ring_clk);
+      if (listed(busy, edge_count + 1)) begin
+        ring_item_t item;
+        item.word = random.next();
+        item.word[63:58] = NODE_ID ^ 6'd17;
+        item.idle_before = 0;
+        ring_queue.push_back(item);
+      end
+      @(negedge ring_clk);
+      if (ring_out_valid === 1'b1 && ring_out_data === answer) begin
+        seen = edge_count;
+      end
+    end
+    due = 4;
+    while (listed(busy, due)) begin
+      due++;
+    end
+    if (seen == 0) begin
+      mismatch($sformatf("no error answer to load %016h within 12 ring_clk edges after rst_n", load_word(loaded, seq)));
+    end else if (seen != due) begin
+      mismatch($sformatf("error answer at ring_clk edge %0d after the third clk edge of rst_n, expected at edge %0d (rst_n fell %0d clk cycles after ring_clk fell)",
+                         seen, due, phase + 1));
+    end
+    note($sformatf("rst_n %0d clk cycles after ring_clk fell, words arriving at edges%s: error answer at edge %0d, due at %0d",
+                   phase + 1, edge_list(busy), seen, due));
+
+    ring_wait(handle, 400);
+    release_main_reset();
+    offers_enabled = 1;
+    wait_idle();
+    reload(loaded);
+  endtask
+
+  function automatic bit listed(int values [$], int value);
+    foreach (values[index]) begin
+      if (values[index] == value) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic string edge_list(int values [$]);
+    string text;
+    text = (values.size() == 0) ? " none" : "";
+    foreach (values[index]) begin
+      text = $sformatf("%s %0d", text, values[index]);
+    end
+    return text;
+  endfunction
+
+
+  // A PDU that begins in one beat and ends at lane 31 of the next, so that
+  // the beat's first start is at lane 31, followed by a PDU whose PLEN of 24
+  // to 32 puts the next header at lanes 55 to 63 of the same beat. The next
+  // header is valid or broken, and the segment runs through, or is cut
+  // before or after that beat. Two queues take turns.
+  task automatic test_next_header();
+    int queues [$];
+    plan.pick_queues(2, queues);
+    start_run(queues, PROFILE_MIXED);
+    for (int length = 24; length <= 32; length++) begin
+      note($sformatf("PLEN %0d, next header at lane %0d", length, 31 + length));
+      for (int kind = 0; kind < 2; kind++) begin
+        for (int broken = 0; broken < 2; broken++) begin
+          for (int cut = 0; cut < 3; cut++) begin
+            header_after_lane_31(plan.streams[queues[(broken + cut) % 2]], length, kind, broken, cut);
+          end
+        end
+      end
+      wait_idle();
+    end
+  endtask
+
+  // Kinds of the PDU at lane 31: 0 a termination request, 1 a response or a
+  // data PDU of a few bytes. cut 1 ends a segment before the beat and cut 2
+  // after it. A broken next header breaks one of five rules in turn, and a
+  // replay sets the queue in step again.
+  task automatic header_after_lane_31(pdu_stream stream, int length, int kind, int broken, int cut);
+    longint start;
+    int     rule;
+    plan.segment(stream, stream.length() - stream.sent);
+    start = stream.length();
+
+    // 95 bytes up to lane 31 of the second beat
+    if (kind == 0) begin
+      stream.add_header_only(PDU_CAPSULE_RESP, 91, 1);
+    end else begin
+      stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, 95 - 32);
+    end
+
+    // PDU at lane 31
+    if (kind == 0) begin
+      stream.add_term(length % 2 ? PDU_H2C_TERM : PDU_C2H_TERM, length);
+    end else if (length == 24) begin
+      stream.add_header_only(PDU_CAPSULE_RESP, 24, 0);
+    end else if (length == 28) begin
+      stream.add_header_only(PDU_CAPSULE_RESP, 24, 1);
+    end else if (length < 28) begin
+      stream.add_data_pdu(PDU_C2H_DATA, 24, 0, 0, 0, length - 24);
+    end else begin
+      stream.add_data_pdu(PDU_C2H_DATA, 24, 0, 1, 0, length - 28);
+    end
+
+    // next header at lane 31 + length
+    rule = (length + 2 * kind + cut) % 5;
+    if (!broken) begin
+      if (kind == 0) begin
+        stream.add_header_only(PDU_R2T, 24, 1);
+      end else begin
+        stream.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, random.range(1, 12));
+      end
+    end else begin
+      case (rule)
+        0: stream.add_pdu(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 0, 24);
+        1: stream.add_pdu(PDU_R2T, 8'h00, random.range(8, 23), 0, 24, 0, 24);
+        2: stream.add_pdu(PDU_H2C_TERM, 8'h00, 24, 0, random.range(153, 255), 0, 24);
+        3: stream.add_pdu(PDU_C2H_DATA, 8'h02, 24, 0, 28, 0, 28);
+        default: stream.add_pdu(PDU_H2C_DATA, 8'h01, 24, random.range(1, 27), 100, 0, 100);
+      endcase
+    end
+    stream.add_header_only(PDU_R2T, 24, 1);
+
+    if (cut > 0) begin
+      plan.segment(stream, start + 64 * cut - stream.sent);
+    end
+    plan.segment(stream, stream.length() - stream.sent);
+    if (broken) begin
+      plan.resync(stream);
+    end
+  endtask
