--- a/design.json
+++ b/design.json
@@ -74,9 +74,9 @@
       "+test=ring_reset,ring_race",
       "+test=main_reset,ring_reset_answer",
       "+test=random",
-      "+test=ring_ratio +period_ns=1.0",
-      "+test=ring_ratio +period_ns=5.0",
-      "+test=ring_ratio +period_ns=10.0"
+      "+test=ring_ratio,ring_drop_handshake,ring_drop_slot +period_ns=1.0",
+      "+test=ring_ratio,ring_drop_handshake,ring_drop_slot +period_ns=5.0",
+      "+test=ring_ratio,ring_drop_handshake,ring_drop_slot +period_ns=10.0"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -20,8 +20,8 @@
     "+test=ring_reset,ring_race",
     "+test=main_reset,ring_reset_answer",
     "+test=random",
-    "+test=ring_ratio +period_ns=1.0",
-    "+test=ring_ratio +period_ns=5.0",
-    "+test=ring_ratio +period_ns=10.0"
+    "+test=ring_ratio,ring_drop_handshake,ring_drop_slot +period_ns=1.0",
+    "+test=ring_ratio,ring_drop_handshake,ring_drop_slot +period_ns=5.0",
+    "+test=ring_ratio,ring_drop_handshake,ring_drop_slot +period_ns=10.0"
   ]
 }
--- a/tb/nvme_tx_digest_tb.sv
+++ b/tb/nvme_tx_digest_tb.sv
@@ -982,6 +982,11 @@
     while (ring_cycle - reset_start_ring < MAIN_RESET_RING_CYCLES || reset_low_cycles <= MAIN_RESET_CYCLES) begin
       @(step_done);
     end
+    end_main_reset(flush);
+  endtask
+
+  // rst_n back high now, for a caller that has timed the reset itself
+  task automatic end_main_reset(bit flush = 1);
     rst_n = 1;
     model.reset();
     for (int index = 0; index < 4; index++) begin
--- a/tb/nvme_tx_digest_tb_tests.svh
+++ b/tb/nvme_tx_digest_tb_tests.svh
@@ -17,6 +17,8 @@
       "ring_ratio": test_ring_ratio();
       "ring_reset_answer": test_ring_reset_answer();
       "next_header": test_next_header();
+      "ring_drop_handshake": test_ring_drop_handshake();
+      "ring_drop_slot": test_ring_drop_slot();
       default: begin
         mismatch($sformatf("unknown run %s", name));
         finish_run();
@@ -1564,11 +1566,12 @@
 
   // The request is sampled delay ring_clk edges before the first edge that
   // sees ring_rst_n low. Within the race window the clk side may have
-  // executed it before the reset reaches it: then it takes effect whole and
-  // is neither answered nor counted. Otherwise it is dropped, changes
+  // executed a load before the reset reaches it: then it takes effect whole
+  // and is neither answered nor counted. Otherwise it is dropped, changes
   // nothing and is counted. RING_DROPPED tells the two apart, and a segment
-  // of the queue then shows whether the load took effect. An answer that
-  // leaves after ring_rst_n has fallen is lost with the reset, so its request
+  // of the queue then shows whether the load took effect. A counter read
+  // without an answer is counted, sampled or not. An answer that leaves
+  // after ring_rst_n has fallen is lost with the reset, so its request
   // counts as executed. An earlier request is answered as usual.
   task automatic race_request(int queue, int delay, bit load);
     logic [31:0] seq;
@@ -1607,7 +1610,7 @@
     executed = served(handle);
     if (!requests[handle].answered) begin
       executed = 1;
-      if (window && value == model.counters[COUNT_RING_DROPPED] + 1) begin
+      if (!load || (window && value == model.counters[COUNT_RING_DROPPED] + 1)) begin
         model.count(COUNT_RING_DROPPED);
         executed = 0;
       end
@@ -2301,3 +2304,300 @@
       plan.resync(stream);
     end
   endtask
+
+
+  // Drops in the clk side's reset handshake (design review row E5), at the
+  // ratio that +period_ns sets. rst_n comes again one or two clk cycles
+  // after an earlier rst_n, while the clk side still sees the ring side's
+  // answer to that one, so the ring side may take load A before it sees the
+  // new reset. That rst_n is as short as allowed and ring_rst_n falls as
+  // soon as allowed after it, or a ring cycle later. A is swept from the
+  // fall of the second rst_n to the ring reset.
+  task automatic test_ring_drop_handshake();
+    int queues [$];
+    int pair [2];
+    int last;
+    plan.pick_queues(2, queues);
+    pair = '{queues[0], queues[1]};
+    start_run(queues, PROFILE_MIXED);
+    model.track();
+    note($sformatf("clk period %0.2f ns, ring_clk period %0.2f ns, ring_clk phase %0.3f ns", clk_period, ring_period,
+                   ring_phase));
+    foreach (pair[index]) begin
+      ratio_reload(pair[index]);
+    end
+    last = int'(8.0 * slow_period() / ring_period) + 3;
+    for (int gap = 1; gap <= 2; gap++) begin
+      for (int late = 0; late <= 1; late++) begin
+        for (int arrive = 1; arrive <= last; arrive++) begin
+          handshake_drop(pair, gap, late, arrive);
+        end
+      end
+    end
+  endtask
+
+  function automatic real slow_period();
+    return (clk_period > ring_period) ? clk_period : ring_period;
+  endfunction
+
+  // Wait at clk falling edges until span ns have passed since start
+  task automatic wait_clk_until(realtime start, real span);
+    while ($realtime - start < span - 0.001) begin
+      @(step_done);
+    end
+  endtask
+
+  // Wait at ring_clk falling edges until span ns have passed since start
+  task automatic wait_ring_until(realtime start, real span);
+    do begin
+      @(ring_step_done);
+    end while ($realtime - start < span - 0.001);
+  endtask
+
+  // One case. rst_n is high for gap clk cycles between the two resets. A is
+  // placed on the ring at the arrive-th ring_clk falling edge after the
+  // second rst_n falls. ring_rst_n falls late ring cycles after the first
+  // ring_clk falling edge that lies four cycles of the slower clock after
+  // that rst_n ends, and lasts one ring cycle. Load B follows once the node
+  // is idle, and must be served.
+  task automatic handshake_drop(int pair [2], int gap, int late, int arrive);
+    logic [31:0] seqs [2];
+    int          handles [2];
+    bit          written [2];
+    int          dropped;
+    int          read;
+    string       name;
+    string       outcome;
+    longint      fall;
+    bit          in_reset;
+    name = $sformatf("rst_n high %0d, A at %0d, ring_rst_n %0d late", gap, arrive, late);
+    seqs = '{random.next(), random.next()};
+    wait_idle();
+    ring_cycles(RING_SETTLE);
+
+    // earlier rst_n, answered by the ring side
+    @(step_done);
+    assert_main_reset();
+    wait_clk_until($realtime, 12.0 * slow_period());
+    end_main_reset();
+    predict_on_ready = 0;
+    cycles(gap);
+
+    // rst_n, A, ring_rst_n
+    assert_main_reset();
+    handles[0] = ring_send(load_word(pair[0], seqs[0]), arrive - 1, 0, 0, 1, 1);
+    wait_clk_until($realtime, 4.0 * slow_period());
+    end_main_reset();
+    predict_on_ready = 0;
+    wait_ring_until($realtime, 4.0 * slow_period());
+    ring_cycles(late);
+    ring_rst_n = 0;
+    fall = ring_cycle;
+    ring_cycles(1);
+    ring_rst_n = 1;
+    ring_wait(handles[0], clk_cycles_of(80));
+    in_reset = requests[handles[0]].arrival > fall;
+    wait_idle();
+    ring_cycles(RING_SETTLE);
+    handles[1] = ring_send(load_word(pair[1], seqs[1]));
+    ring_wait(handles[1], clk_cycles_of(200));
+    wait_idle();
+
+    // what A did
+    ratio_read_back(pair, seqs, written);
+    if (!written[1]) begin
+      mismatch($sformatf("%s: load B was not written", name));
+    end
+    dropped = 0;
+    if (requests[handles[0]].answered) begin
+      outcome = served(handles[0]) ? "served" : "refused";
+      if (served(handles[0]) && !written[0]) begin
+        mismatch($sformatf("%s: load A was served but not written", name));
+      end
+      if (!served(handles[0]) && written[0]) begin
+        mismatch($sformatf("%s: load A was refused but written", name));
+      end
+    end else if (written[0]) begin
+      outcome = "written without an answer";
+      if (in_reset) begin
+        mismatch($sformatf("%s: load A, which arrived with ring_rst_n low, was written", name));
+      end
+    end else begin
+      outcome = in_reset ? "lost in the ring reset" : "dropped without an answer";
+      dropped = 1;
+    end
+
+    // A drop is counted whatever the clk side was doing. An A that arrives
+    // with ring_rst_n already low may still be taken by the node, whose
+    // synchronizer has not seen the reset yet, and is then counted.
+    read = ring_send(read_word(COUNT_RING_DROPPED), 0, 0, 0, 0, 0, 1);
+    ring_wait(read, clk_cycles_of(200));
+    if (served(read)) begin
+      if (dropped && requests[read].answer[31:0] === model.counters[COUNT_RING_DROPPED] + 1) begin
+        outcome = {outcome, ", counted"};
+      end else if (dropped) begin
+        outcome = {outcome, ", not counted"};
+        dropped = !in_reset;
+      end
+      if (requests[read].answer[31:0] !== model.counters[COUNT_RING_DROPPED] + dropped) begin
+        mismatch($sformatf("%s: RING_DROPPED reads %0d, expected %0d", name, requests[read].answer[31:0],
+                           model.counters[COUNT_RING_DROPPED] + dropped));
+      end
+      set_counter(COUNT_RING_DROPPED, requests[read].answer[31:0]);
+    end
+    note($sformatf("%s: A %s", name, outcome));
+
+    foreach (pair[index]) begin
+      ratio_reload(pair[index]);
+    end
+  endtask
+
+  // Answers waiting for the output slot behind words to forward when
+  // ring_rst_n comes, at the ratio that +period_ns sets: a counter read's
+  // answer, which is counted, a load's response, which is not counted
+  // because the load was written, and the error answer to a load held when
+  // rst_n falls, which waits through rst_n and the four cycles of the slower
+  // clock after it and is counted.
+  task automatic test_ring_drop_slot();
+    int queues [$];
+    int pair [2];
+    int answered_by;
+    plan.pick_queues(3, queues);
+    pair = '{queues[0], queues[1]};
+    start_run(queues, PROFILE_MIXED);
+    model.track();
+    foreach (pair[index]) begin
+      ratio_reload(pair[index]);
+    end
+    answered_by = 8 + int'(8.0 * clk_period / ring_period);
+    for (int extra = 0; extra <= 2; extra += 2) begin
+      slot_drop(pair, queues[2], 0, answered_by + extra);
+      slot_drop(pair, queues[2], 1, answered_by + extra);
+    end
+    for (int late = 0; late <= 1; late++) begin
+      slot_drop(pair, queues[2], 2, late);
+    end
+  endtask
+
+  // Words for another node, one in every ring cycle
+  function automatic void forward_words(int count);
+    for (int index = 0; index < count; index++) begin
+      ring_item_t item;
+      item.word = random.next();
+      item.word[63:58] = NODE_ID ^ 6'd5;
+      item.idle_before = 0;
+      ring_queue.push_back(item);
+    end
+  endfunction
+
+  // Kind 0 is a counter read and kind 1 a load of pair[0], each followed by
+  // words to forward, with ring_rst_n falling delay ring cycles after the
+  // request. Kind 2 is a load of pair[0] held behind a segment of paused
+  // that pauses in mid-segment, when rst_n falls. Words to forward follow,
+  // and ring_rst_n falls delay ring cycles after the first ring_clk falling
+  // edge that lies four cycles of the slower clock after rst_n ends. Load B
+  // of pair[1] follows once the node is idle, and must be served.
+  task automatic slot_drop(int pair [2], int paused, int kind, int delay);
+    logic [31:0] seqs [2];
+    int          handles [2];
+    bit          written [2];
+    int          expected;
+    int          read;
+    string       name;
+    string       kinds [3] = '{"counter read", "load", "held load"};
+    if (kind < 2) begin
+      name = $sformatf("%s, ring_rst_n %0d ring cycles after it", kinds[kind], delay);
+    end else begin
+      name = $sformatf("%s, ring_rst_n %0d ring cycles late", kinds[kind], delay);
+    end
+    seqs = '{random.next(), random.next()};
+    wait_idle();
+    ring_cycles(RING_SETTLE);
+
+    if (kind < 2) begin
+      @(ring_step_done);
+      handles[0] = ring_send((kind == 0) ? read_word(COUNT_SEQ_MISMATCH) : load_word(pair[0], seqs[0]), 0, 0, 0, 0, 1,
+                             1);
+      forward_words(delay + 8);
+      ring_cycles(delay);
+    end else begin
+      plan.segment(plan.streams[paused], 6 * 64 - 10);
+      plan.beats[plan.beats.size() - 4].idle_before = 1000000;
+      while (plan.beats.size() > 4 || offering) begin
+        @(step_done);
+      end
+      handles[0] = ring_send(load_word(pair[0], seqs[0]), 0, 0, 0, 0, 1);
+      ring_cycles(16);
+      if (requests[handles[0]].answered) begin
+        mismatch($sformatf("%s: a load was answered while a segment paused in mid-segment", name));
+      end
+      forward_words(int'(10.0 * slow_period() / ring_period) + delay + 8);
+      @(step_done);
+      offers_enabled = 0;
+      assert_main_reset();
+      foreach (plan.beats[index]) begin
+        plan.beats[index].idle_before = 0;
+      end
+      wait_clk_until($realtime, 4.0 * slow_period());
+      end_main_reset();
+      predict_on_ready = 0;
+      offers_enabled = 1;
+      wait_ring_until($realtime, 4.0 * slow_period());
+      ring_cycles(delay);
+    end
+
+    // The words stop two ring cycles into the reset, which the node's
+    // synchronizer still lets through, so that none arrives as it ends.
+    ring_rst_n = 0;
+    while (ring_queue.size() > 2) begin
+      void'(ring_queue.pop_back());
+    end
+    ring_cycles(6);
+    ring_rst_n = 1;
+    ring_wait(handles[0], clk_cycles_of(80));
+    if (requests[handles[0]].answered) begin
+      mismatch($sformatf("%s: the answer left, though words to forward arrived in every cycle", name));
+    end
+    wait_idle();
+    ring_cycles(RING_SETTLE);
+    handles[1] = ring_send(load_word(pair[1], seqs[1]));
+    ring_wait(handles[1], clk_cycles_of(200));
+    wait_idle();
+
+    // what the loads did; a read leaves the queue as loaded before
+    if (kind == 0) begin
+      seqs[0] = ratio_base[pair[0]] ^ 32'h8000_0000;
+    end
+    ratio_read_back(pair, seqs, written);
+    if (!written[1]) begin
+      mismatch($sformatf("%s: load B was not written", name));
+    end
+    if (kind == 1 && !written[0]) begin
+      mismatch($sformatf("%s: the load whose response was lost was not written", name));
+    end
+    if (kind != 1 && written[0]) begin
+      mismatch($sformatf("%s: queue %0d was written", name, pair[0]));
+    end
+
+    // every lost answer but a load's response is counted once
+    expected = model.counters[COUNT_RING_DROPPED] + (kind != 1);
+    read = ring_send(read_word(COUNT_RING_DROPPED), 0, 0, 0, 0, 0, 1);
+    ring_wait(read, clk_cycles_of(200));
+    if (served(read)) begin
+      if (requests[read].answer[31:0] !== expected) begin
+        mismatch($sformatf("%s: RING_DROPPED reads %0d, expected %0d", name, requests[read].answer[31:0], expected));
+      end
+      set_counter(COUNT_RING_DROPPED, requests[read].answer[31:0]);
+    end
+    if (kind == 0) begin
+      note($sformatf("%s: no answer, RING_DROPPED %0d", name, requests[read].answer[31:0]));
+    end else if (written[0]) begin
+      note($sformatf("%s: no answer, load written, RING_DROPPED %0d", name, requests[read].answer[31:0]));
+    end else begin
+      note($sformatf("%s: no answer, load not written, RING_DROPPED %0d", name, requests[read].answer[31:0]));
+    end
+
+    foreach (pair[index]) begin
+      ratio_reload(pair[index]);
+    end
+  endtask
