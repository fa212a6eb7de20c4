  // Runs of the digest engine testbench, one task each

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "pdu_types": test_pdu_types();
      "replay_errors": test_replay_errors();
      "small_pdus": test_small_pdus();
      "backpressure": test_backpressure();
      "gap_sweep": test_gap_sweep();
      "cut_lengths": test_cut_lengths();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "ring_race": test_ring_race();
      "main_reset": test_main_reset();
      "random": test_random();
      default: begin
        mismatch($sformatf("unknown run %s", name));
        finish_run();
      end
    endcase
  endtask

  // Shared steps

  task automatic wait_beats(int queue, int count);
    int start;
    start = taken_beats_of.exists(queue) ? taken_beats_of[queue] : 0;
    while ((taken_beats_of.exists(queue) ? taken_beats_of[queue] : 0) < start + count) begin
      @(step_done);
    end
  endtask

  task automatic wait_planned();
    while (plan.beats.size() > 0 || offering) begin
      @(step_done);
    end
  endtask

  // A reset schedule in ring cycles from the start of a probe. A reset with
  // a negative start is not asserted.
  function automatic reset_plan_t reset_plan(int main_start, int main_end, int ring_start, int ring_end);
    reset_plan_t resets;
    resets.main_start = main_start;
    resets.main_end = main_end;
    resets.ring_start = ring_start;
    resets.ring_end = ring_end;
    return resets;
  endfunction

  // Both resets from the same cycle; ring_rst_n ends stagger ring cycles
  // before rst_n when stagger is positive, after it when negative
  function automatic reset_plan_t staggered(bit main, bit ring, int stagger);
    int main_end;
    int ring_end;
    main_end = (stagger > 0) ? 12 + stagger : 12;
    ring_end = (stagger < 0) ? 12 - stagger : 12;
    return reset_plan(main ? 0 : -1, main_end, ring ? 0 : -1, ring_end);
  endfunction

  // A counter read sampled delay + 1 ring cycles after the first ring_clk
  // edge that sees the later reset ended. Only the ring reset's own
  // synchronizer may drop it, in its first two cycles, and every other
  // request is answered. A request sampled within three cycles after rst_n
  // ends is refused, one sampled eight or more cycles after the later reset
  // is served, and between them either is right.
  task automatic probe_after_reset(reset_plan_t resets, int delay, output bit was_served);
    int handle;
    int finish;
    int main_since;
    int ring_since;
    bit main;
    bit ring;
    bit refuse;
    bit serve;
    main = resets.main_start >= 0;
    ring = resets.ring_start >= 0;
    finish = 0;
    if (main && resets.main_end > finish) begin
      finish = resets.main_end;
    end
    if (ring && resets.ring_end > finish) begin
      finish = resets.ring_end;
    end

    @(ring_step_done);
    for (int step = 0; step <= finish; step++) begin
      if (main && step == resets.main_start) begin
        assert_main_reset();
      end
      if (ring && step == resets.ring_start) begin
        ring_rst_n = 0;
      end
      if (ring && step == resets.ring_end) begin
        ring_rst_n = 1;
      end
      if (main && step == resets.main_end) begin
        release_main_reset();
      end
      if (step < finish) begin
        ring_cycles(1);
      end
    end

    main_since = finish - resets.main_end + delay + 1;
    ring_since = finish - resets.ring_end + delay + 1;
    refuse = main && main_since <= REFUSED_AFTER_RESET;
    serve = delay + 1 >= SERVED_AFTER_RESET;
    handle = ring_send(read_word(delay % 3), delay, refuse, 0, !serve, ring && ring_since <= 2);
    ring_wait(handle, 300);
    was_served = served(handle);
    if (!requests[handle].answered) begin
      note($sformatf("request %0d ring cycles after the reset: dropped", delay + 1));
    end else if (was_served) begin
      note($sformatf("request %0d ring cycles after the reset: served", delay + 1));
    end else begin
      note($sformatf("request %0d ring cycles after the reset: refused", delay + 1));
    end
    wait_idle();

    // No request was held when a reset came, so RING_DROPPED must not move
    ring_cycles(RING_SETTLE);
    handle = ring_send(read_word(COUNT_RING_DROPPED), 0, 0, 0, 0, 0, 1);
    ring_wait(handle);
    if (served(handle) && requests[handle].answer[31:0] !== model.counters[COUNT_RING_DROPPED]) begin
      mismatch($sformatf("RING_DROPPED reads %0d after resets that caught no request, expected %0d",
                         requests[handle].answer[31:0], model.counters[COUNT_RING_DROPPED]));
      model.counters[COUNT_RING_DROPPED] = requests[handle].answer[31:0];
    end
  endtask

  // Probes after the same reset schedule: once the node serves one, it
  // serves every later one.
  task automatic probe_sweep(reset_plan_t resets, int delays [$]);
    int served_from;
    served_from = -1;
    foreach (delays[index]) begin
      bit was_served;
      probe_after_reset(resets, delays[index], was_served);
      if (was_served && served_from < 0) begin
        served_from = delays[index];
      end else if (!was_served && served_from >= 0) begin
        mismatch($sformatf("a request %0d ring cycles after the reset was not served, one %0d cycles after was",
                           delays[index] + 1, served_from + 1));
      end
    end
  endtask

  // Load a queue with a fresh sequence number; its stream restarts there when
  // the load is served.
  task automatic reload(int queue, bit allow_error = 0, bit allow_drop = 0, int idle_before = 0);
    logic [31:0] seq;
    int          handle;
    seq = random.next();
    handle = ring_send(load_word(queue, seq), idle_before, 0, 0, allow_error, allow_drop);
    ring_wait(handle);
    if (served(handle)) begin
      pdu_stream stream;
      stream = new(queue, seq, plan.streams[queue].profile, random);
      plan.streams[queue] = stream;
    end
  endtask

  function automatic int queue_in_bank(int bank, int queues [$], int skip = 0);
    foreach (queues[index]) begin
      if (queues[index] / 256 == bank) begin
        if (skip == 0) begin
          return queues[index];
        end
        skip--;
      end
    end
    return -1;
  endfunction

  function automatic void without(ref int queues [$], input int queue);
    foreach (queues[index]) begin
      if (queues[index] == queue) begin
        queues.delete(index);
        return;
      end
    end
  endfunction

  // Sustained host traffic at full rate: segments of two beats or more and no
  // beat with more digest ends than its capacity, with no back-pressure. With
  // one fold lane a connection carries the header digest or the data digest
  // but not both, since a DDGST end and the next HDGST end 28 bytes later
  // would share a beat with the next PDU's data open.
  task automatic test_workload();
    int       queues [$];
    traffic_t traffic;
    plan.pick_queues(40, queues);
    start_run(queues, PROFILE_HOST);
    foreach (queues[index]) begin
      pdu_stream stream;
      stream = plan.streams[queues[index]];
      stream.header_digest_on = (index % 3 == 1);
      stream.data_digest_on = (index % 3 == 2);
    end

    measure_active = 1;
    traffic = plain_traffic(420, 65, 2048);
    plan_traffic(traffic, queues);
    wait_planned();
    measure_active = 0;
    measure_last_id = model.taken_id;
    wait_idle();

    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max) begin
      $display("latency ranged from %0d to %0d cycles", latency_min, latency_max);
    end
    if (measure_last_take >= measure_first_take) begin
      $display("FIGURE full_rate_pct %0d", measure_beats * 100 / (measure_last_take - measure_first_take + 1));
    end
    $display("full-rate phase: %0d beats in %0d cycles", measure_beats, measure_last_take - measure_first_take + 1);

    // The model's own prediction of the same phase. Cycle checks hold the
    // design to it, so the two differ only in a run that fails.
    if (model_beats > 0 && model_latency_min <= model_latency_max) begin
      $display("FIGURE model_latency_cycles %0d", model_latency_max);
      $display("FIGURE model_full_rate_pct %0d", model_beats * 100 / (model_last_take - model_first_take + 1));
      $display("model's full-rate phase: %0d beats in %0d cycles, latency %0d to %0d cycles", model_beats,
               model_last_take - model_first_take + 1, model_latency_min, model_latency_max);
    end else begin
      mismatch("the model predicted no beat of the full-rate phase");
    end
  endtask

  // Every PDU type, header cuts, 24-byte PDUs, an invalid header and a
  // retransmission at a PDU boundary (review cases R1, R5, R10).
  task automatic test_pdu_types();
    int        queues [$];
    pdu_stream first;
    pdu_stream second;
    longint    cuts [$];
    longint    invalid_start;
    longint    boundary;
    int        term_lengths [$];
    plan.pick_queues(3, queues);
    start_run(queues, PROFILE_MIXED);
    first = plan.streams[queues[0]];
    second = plan.streams[queues[1]];
    term_lengths = '{24, 96, 152};

    first.add_ic_req();
    first.add_header_only(PDU_CAPSULE_CMD, 72, 1);
    first.add_data_pdu(PDU_CAPSULE_CMD, 72, 1, 1, 0, 512);
    first.add_data_pdu(PDU_CAPSULE_CMD, 72, 1, 1, 20, 256);
    first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 1000);
    first.add_data_pdu(PDU_H2C_DATA, 24, 0, 0, 0, 333);
    first.add_data_pdu(PDU_C2H_DATA, 24, 0, 1, 0, 200);
    first.add_data_pdu(PDU_C2H_DATA, 24, 1, 0, 8, 77);
    first.add_header_only(PDU_CAPSULE_RESP, 24, 1);
    first.add_header_only(PDU_CAPSULE_RESP, 24, 0);
    first.add_header_only(PDU_R2T, 24, 1);
    first.add_header_only(PDU_R2T, 24, 0);
    foreach (term_lengths[index]) begin
      first.add_term(PDU_H2C_TERM, term_lengths[index]);
      first.add_header_only(PDU_CAPSULE_CMD, 72, 1);
      first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 100);
      first.add_term(PDU_C2H_TERM, term_lengths[index]);
      first.add_data_pdu(PDU_CAPSULE_CMD, 72, 1, 1, 0, 40);
      first.add_data_pdu(PDU_C2H_DATA, 24, 0, 1, 0, 90);
    end
    first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 255 - 28, 64);
    first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 1);
    first.add_header_only(PDU_CAPSULE_RESP, 255, 1);
    for (int index = 0; index < 40; index++) begin
      first.add_header_only(PDU_CAPSULE_RESP, 24, 0);
    end
    for (int index = 0; index < 40; index++) begin
      first.add_header_only(PDU_CAPSULE_RESP, 24, 1);
    end

    for (int index = 0; index < 150; index++) begin
      int term_length;
      term_length = random.range(24, 152);
      first.add_term(random.chance(50) ? PDU_H2C_TERM : PDU_C2H_TERM, term_length);
    end

    // cut each header at one of its common-header bytes in turn
    note("cut each header at one of its common-header bytes in turn");
    foreach (first.starts[index]) begin
      if (index > 0) begin
        cuts.push_back(first.starts[index] + 1 + index % 7);
      end
    end
    cuts.push_back(first.length());
    foreach (cuts[index]) begin
      while (first.sent < cuts[index]) begin
        longint count;
        count = cuts[index] - first.sent;
        if (count > 300) begin
          count = random.range(1, 300);
        end
        plan.segment(first, count, random.chance(20) ? random.range(1, 4) : 0);
        if (random.chance(40)) begin
          plan.segment(second, random.range(1, 200));
        end
      end
    end
    wait_idle();

    // R1: PLEN equal to HLEN with HDGSTF set, after a PDU whose DDGST shares
    // its beat, then a valid PDU
    note("R1: PLEN equal to HLEN with HDGSTF set, then a valid PDU");
    first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 100);
    invalid_start = first.length();
    first.add_pdu(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 0, 24);
    first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 300);
    plan.segment(first, invalid_start - 20 - first.sent);
    plan.segment(first, 200);
    plan.segment(second, 100);
    plan.segment(first, 40);
    plan.segment(first, 30);
    plan.resync(first, 0, 2);
    plan.segment(first, 150);
    plan.segment(first, first.length() - first.sent);
    wait_idle();

    // R10: a retransmission that starts exactly at a PDU boundary
    note("R10: a retransmission that starts exactly at a PDU boundary");
    for (int index = 0; index < 6; index++) begin
      first.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, random.range(50, 300));
    end
    plan.segment(first, first.length() - first.sent);
    boundary = first.starts[first.starts.size() - 3];
    first.sent = boundary;
    plan.push(first, first.seq_at(boundary), 1, boundary, 0, INTENT_REPLAY);
    plan.segment(first, first.length() - first.sent);
    plan.segment(second, 300);
    wait_idle();

    // every kind of header at every byte lane of a beat, whole or cut
    note("every kind of header at every byte lane of a beat, whole or cut");
    for (int lane = 0; lane < 64; lane++) begin
      for (int kind = 0; kind < 9; kind++) begin
        header_at_lane(plan.streams[queues[2]], lane, kind, 0);
        header_at_lane(plan.streams[queues[2]], lane, kind, random.range(1, 40));
      end
    end
    wait_idle();

    // a segment that ends on the type byte of a PDU at each lane, behind a
    // PDU that began in the beat before
    note("a segment that ends on the type byte of a PDU at each lane");
    for (int lane = 0; lane < 64; lane++) begin
      pdu_stream stream;
      longint    start;
      stream = plan.streams[queues[2]];
      plan.segment(stream, stream.length() - stream.sent);
      stream.add_header_only(PDU_CAPSULE_RESP, 64 + lane - 4 * (lane % 2), lane % 2);
      start = stream.length();
      case (lane % 3)
        0: stream.add_header_only(PDU_CAPSULE_RESP, 24, 1);
        1: stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, random.range(1, 100));
        default: stream.add_term(PDU_C2H_TERM, random.range(24, 152));
      endcase
      plan.segment(stream, start + 1 - stream.sent);
      plan.segment(stream, stream.length() - stream.sent);
    end
    wait_idle();
  endtask

  // One segment from the stream's end with a PDU of the given kind starting
  // at the given lane, cut after its first cut bytes when cut is not zero.
  // Kinds: 0 a termination request, 1 one with a rule broken, 2 a long
  // header with HDGST, 3 a data PDU with wide padding, 4 another header with
  // a rule broken, 5 a 28-byte response, 6 a data PDU of a few bytes with
  // both digests, 7 two broken headers back to back, 8 a 28-byte response
  // and a broken header behind it. A broken header is followed by a replay
  // that sets the queue in step again.
  task automatic header_at_lane(pdu_stream stream, int lane, int kind, int cut);
    longint header;
    int     header_length;
    int     length;
    plan.segment(stream, stream.length() - stream.sent);
    stream.add_filler(lane);
    header = stream.length();
    case (kind)
      0: stream.add_term(random.chance(50) ? PDU_H2C_TERM : PDU_C2H_TERM, random.range(24, 152));
      1: begin
        case (random.range(0, 4))
          0: stream.add_pdu(PDU_H2C_TERM, 8'h00, 25, 0, 96, 0, 96);
          1: stream.add_pdu(PDU_C2H_TERM, 8'h00, 24, random.range(1, 255), 96, 0, 96);
          2: stream.add_pdu(PDU_H2C_TERM, random.chance(50) ? 8'h01 : 8'h02, 24, 0, 96, 0, 96);
          3: begin
            length = random.range(153, 255);
            stream.add_pdu(PDU_C2H_TERM, 8'h00, 24, 0, length, 0, length);
          end
          default: stream.add_pdu(PDU_H2C_TERM, 8'h00, 24, 0, random.range(0, 23), 0, 24);
        endcase
      end
      2: stream.add_header_only(PDU_CAPSULE_RESP, random.range(128, 255), 1);
      3: begin
        header_length = random.range(24, 120);
        stream.add_data_pdu(PDU_C2H_DATA, header_length, 1, 1, random.range(0, 251 - header_length),
                            random.range(1, 100));
      end
      5: stream.add_header_only(PDU_CAPSULE_RESP, 24, 1);
      6: stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, random.range(1, 12));
      7: begin
        stream.add_pdu(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 0, 24);
        stream.add_pdu(PDU_H2C_TERM, 8'h00, 24, 0, 153, 0, 24);
      end
      8: begin
        stream.add_header_only(PDU_CAPSULE_RESP, 24, 1);
        stream.add_pdu(PDU_C2H_DATA, 8'h02, 24, 0, 28, 0, 28);
      end
      default: begin
        case (random.range(0, 5))
          0: stream.add_pdu(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 0, 24);
          1: stream.add_pdu(PDU_R2T, 8'h00, random.range(0, 23), 0, 24, 0, 24);
          2: stream.add_pdu(PDU_C2H_DATA, 8'h02, 24, 0, 28, 0, 28);
          3: stream.add_pdu(PDU_H2C_DATA, 8'h01, 24, random.range(1, 27), 100, 0, 100);
          4: stream.add_pdu(PDU_H2C_DATA, 8'h02, 24, 60, random.range(61, 64), 0, 64);
          default: stream.add_pdu(PDU_CAPSULE_CMD, 8'h00, 72, 0, random.range(73, 255), 0, 72);
        endcase
      end
    endcase
    stream.add_header_only(PDU_R2T, 24, 1);
    if (cut > 0 && header + cut < stream.length()) begin
      plan.segment(stream, header + cut - stream.sent);
    end
    plan.segment(stream, stream.length() - stream.sent);
    if (kind == 1 || kind == 4 || kind == 7 || kind == 8) begin
      plan.resync(stream);
    end
  endtask

  // Replays, sequence errors and invalid headers (review case 1 of the second
  // plan review: several replay segments, then the retransmitted segment)
  task automatic test_replay_errors();
    int        queues [$];
    pdu_stream long_stream;
    pdu_stream bad;
    pdu_stream other;
    longint    pdu_length;
    longint    head;
    plan.pick_queues(5, queues);
    queues[4] = queues[3] ^ 1;
    start_run(queues, PROFILE_MIXED);
    long_stream = plan.streams[queues[0]];
    bad = plan.streams[queues[1]];
    other = plan.streams[queues[2]];

    // retransmission from inside the data, the HDGST and the DDGST, after
    // one, two or three replay segments broken in the header, the data and
    // the DDGST
    note("retransmission after one, two or three replay segments");
    pdu_length = 24 + 4 + 3000 + 4;
    for (int variant = 0; variant < 7; variant++) begin
      longint start;
      longint breaks [$];
      case (variant)
        0: breaks = '{5, 1500};
        1: breaks = '{5, 900, 1500};
        2: breaks = '{20, 26};
        3: breaks = '{3, 24};
        4: breaks = '{900, pdu_length - 3, pdu_length - 2};
        5: breaks = '{2000, pdu_length - 4};
        default: breaks = '{700};
      endcase
      start = long_stream.length();
      long_stream.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 3000);
      plan.segment(long_stream, 700);
      plan.segment(other, random.range(1, 300));
      plan.segment(long_stream, 700);
      plan.segment(long_stream, 600);
      head = long_stream.sent;
      long_stream.sent = start;
      foreach (breaks[index]) begin
        plan.push(long_stream, long_stream.seq_at(long_stream.sent), 1, long_stream.sent,
                  start + breaks[index] - long_stream.sent, INTENT_REPLAY);
        long_stream.sent = start + breaks[index];
      end
      plan.segment(other, random.range(1, 300));
      if (variant % 2 == 1 && head > long_stream.sent + 100) begin
        // one segment again, then back to the head of the stream by replays
        // that the queue expects
        plan.segment(long_stream, 100);
        plan.replay(long_stream, long_stream.sent, head, 0, 2);
        long_stream.sent = head;
      end
      plan.segment(long_stream, start + pdu_length - long_stream.sent);
      wait_idle();
    end

    // a replay that the queue expects continues the PDU
    note("a replay that the queue expects continues the PDU");
    long_stream.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 2000);
    plan.segment(long_stream, 500);
    plan.push(long_stream, long_stream.seq_at(long_stream.sent), 1, long_stream.sent, 300, INTENT_REPLAY);
    long_stream.sent += 300;
    plan.push(long_stream, long_stream.seq_at(long_stream.sent), 1, long_stream.sent, 0, INTENT_REPLAY);
    plan.segment(long_stream, long_stream.length() - long_stream.sent);

    // sequence numbers that the queue does not expect
    note("sequence numbers that the queue does not expect");
    for (int index = 0; index < 8; index++) begin
      plan.wrong_seq(long_stream);
      plan.segment(long_stream, random.range(1, 400));
    end
    plan.push(long_stream, long_stream.seq_at(long_stream.sent) + 1, 0, long_stream.sent, 64, INTENT_REFUSED);
    plan.push(long_stream, long_stream.seq_at(long_stream.sent) - 1, 0, long_stream.sent, 64, INTENT_REFUSED);
    plan.segment(long_stream, 100);
    wait_idle();

    // each header rule just broken, then refused segments and a resync
    note("each header rule just broken, then refused segments and a resync");
    for (int variant = 0; variant < 13; variant++) begin
      longint start;
      bad.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, random.range(1, 100));
      start = bad.length();
      case (variant)
        0: bad.add_pdu(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 0, 24);
        1: bad.add_pdu(PDU_R2T, 8'h00, 23, 0, 23, 0, 23);
        2: bad.add_pdu(PDU_C2H_DATA, 8'h02, 24, 0, 28, 0, 28);
        3: bad.add_pdu(PDU_CAPSULE_RESP, 8'h00, 24, 0, 25, 0, 25);
        4: bad.add_pdu(PDU_H2C_DATA, 8'h01, 24, 27, 100, 0, 100);
        5: bad.add_pdu(PDU_H2C_DATA, 8'h02, 24, 60, 64, 0, 64);
        6: bad.add_pdu(PDU_H2C_DATA, 8'h00, 24, 60, 60, 0, 60);
        7: bad.add_pdu(PDU_H2C_TERM, 8'h00, 24, 0, 153, 0, 153);
        8: bad.add_pdu(PDU_C2H_TERM, 8'h00, 24, 0, 23, 0, 24);
        9: bad.add_pdu(PDU_H2C_TERM, 8'h00, 25, 0, 96, 0, 96);
        10: bad.add_pdu(PDU_C2H_TERM, 8'h00, 24, 4, 96, 0, 96);
        11: bad.add_pdu(PDU_H2C_TERM, 8'h01, 24, 0, 96, 0, 96);
        default: bad.add_pdu(PDU_C2H_TERM, 8'h02, 24, 0, 96, 0, 96);
      endcase
      bad.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, random.range(100, 300));
      if (variant % 2 == 0) begin
        longint count;
        count = start - random.range(0, 30) - bad.sent;
        plan.segment(bad, (count < 1) ? 1 : count);
      end else begin
        plan.segment(bad, start + 1 + variant % 7 - bad.sent);
      end
      plan.segment(bad, random.range(64, 200));
      plan.segment(other, random.range(1, 100));
      plan.segment(bad, random.range(1, 100));
      plan.segment(bad, random.range(1, 100));
      plan.resync(bad, 0, random.range(1, 2));
      plan.segment(bad, bad.length() - bad.sent);
    end
    wait_idle();

    // short refused and processed segments of three queues back to back,
    // so that refusals of different segments meet in the counters
    note("short refused segments of three queues back to back");
    for (int index = 0; index < 300; index++) begin
      pdu_stream target;
      case (random.range(0, 2))
        0: target = other;
        1: target = plan.streams[queues[3]];
        default: target = plan.streams[queues[4]];
      endcase
      if (random.chance(50)) begin
        plan.wrong_seq(target);
      end else if (random.chance(10) && !target.out_of_step) begin
        target.extend(target.sent, 1);
        plan.bad_header(target);
        plan.segment(target, target.length() - target.sent);
      end else if (target.out_of_step && random.chance(30)) begin
        plan.resync(target);
      end else begin
        plan.segment(target, random.range(1, 128));
      end
    end
    wait_idle();

    // the same rules just met
    note("the same rules just met");
    bad.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 1);
    bad.add_data_pdu(PDU_H2C_DATA, 24, 0, 1, 0, 1);
    bad.add_data_pdu(PDU_C2H_DATA, 24, 1, 0, 0, 1);
    bad.add_header_only(PDU_R2T, 24, 1);
    bad.add_header_only(PDU_R2T, 24, 0);
    bad.add_term(PDU_H2C_TERM, 24);
    bad.add_term(PDU_C2H_TERM, 152);
    bad.add_header_only(PDU_CAPSULE_RESP, 255, 0);
    bad.add_data_pdu(PDU_C2H_DATA, 255, 0, 1, 0, 5);
    while (bad.sent < bad.length()) begin
      plan.segment(bad, (bad.length() - bad.sent < 90) ? bad.length() - bad.sent : random.range(1, 90));
    end
    wait_idle();

    // a segment cut inside a digest field, refused segments of the queue,
    // then the rest, which alone takes the digest's remaining bytes
    note("a digest field cut, refused segments, then the rest");
    for (int variant = 0; variant < 12; variant++) begin
      longint start;
      longint cut;
      int     data_length;
      plan.segment(other, other.length() - other.sent);
      data_length = random.range(20, 300);
      pdu_length = 28 + data_length + 4;
      start = other.length();
      other.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, data_length);
      cut = (variant % 6 < 3) ? start + 25 + variant % 6 : start + pdu_length - 6 + variant % 6;
      plan.segment(other, cut - other.sent);
      for (int index = 0; index <= variant / 6; index++) begin
        plan.wrong_seq(other);
      end
      plan.segment(other, start + pdu_length - other.sent);
    end
    wait_idle();

    // PDUs far longer than the bytes sent. PLEN is 2^k plus a little, so a
    // length that lost bit k would end the PDU inside the bytes sent. The
    // first cut falls in the common header after the byte that holds bit k,
    // or leaves more than 2^k bytes to come. The segments are apart by idle
    // beats or by a segment of another queue of the same or another bank.
    // After each PDU the queue restarts at a new sequence number with an
    // empty replay.
    note("PDUs longer than the bytes sent, with PLEN up to 2^31");
    for (int power = 12; power < 32; power++) begin
      for (int gap = 0; gap < 4; gap++) begin
        pdu_stream open;
        longint    length;
        longint    count;
        longint    rest;
        open = new(queues[3], random.next(), PROFILE_MIXED, random);
        plan.streams[queues[3]] = open;
        plan.push(open, open.seq_at(0), 1, 0, 0, INTENT_REPLAY);
        rest = random.range(40, 400);
        length = (longint'(1) << power) + rest;
        count = rest + random.range(64, 300);
        open.add_open_pdu(random.chance(50) ? PDU_H2C_DATA : PDU_C2H_DATA, 24, random.chance(50),
                          random.range(0, 8), length, count);
        if (gap % 2 == 0) begin
          plan.segment(open, random.range(5 + power / 8, 8));
        end else begin
          plan.segment(open, random.range(9, int'(rest - 1)));
        end
        for (int piece = 0; piece < 2; piece++) begin
          case (gap)
            1: plan.segment(plan.streams[queues[4]], random.range(1, 300));
            2: plan.segment(other, random.range(1, 300));
            default: begin
            end
          endcase
          if (piece == 0) begin
            plan.segment(open, random.range(1, int'(count - open.sent - 1)), (gap == 3) ? random.range(1, 12) : 0);
          end else begin
            plan.segment(open, count - open.sent, (gap == 3) ? random.range(1, 12) : 0);
          end
        end
      end
    end
    wait_idle();
  endtask

  // Small PDUs: beats with three or more digest ends, one-beat segments and
  // per-beat latency behind charged beats (review case R6)
  task automatic test_small_pdus();
    int        queues [$];
    pdu_stream stream;
    traffic_t  traffic;
    int        same_bank [$];
    plan.pick_queues(8, queues);
    start_run(queues, PROFILE_SMALL);

    // 28-byte responses back to back
    note("28-byte responses back to back");
    stream = plan.streams[queues[0]];
    for (int index = 0; index < 300; index++) begin
      stream.add_header_only(PDU_CAPSULE_RESP, 24, 1);
    end
    while (stream.sent < stream.length()) begin
      plan.segment(stream, random.range(129, 1024));
    end
    wait_idle();

    // small PDUs of every kind in long segments
    note("small PDUs of every kind in long segments");
    same_bank = '{queues[1]};
    traffic = plain_traffic(80, 200, 1200);
    plan_traffic(traffic, same_bank);
    wait_idle();

    // one-beat segments on one queue, then on two queues of one bank, then on all
    note("one-beat segments on one queue, then on two queues of one bank, then on all");
    same_bank = '{queues[2]};
    traffic = plain_traffic(150, 1, 64);
    plan_traffic(traffic, same_bank);
    same_bank = '{queues[0], queues[4]};
    traffic = plain_traffic(150, 1, 64);
    plan_traffic(traffic, same_bank);
    traffic = plain_traffic(150, 1, 64);
    plan_traffic(traffic, queues);
    wait_idle();

    // the shortest PDUs, up to three starting in a beat, with and without
    // each digest, in segments of every length
    stream = plan.streams[queues[3]];
    for (int index = 0; index < 400; index++) begin
      if (random.chance(40)) begin
        logic [7:0] pdu_type;
        pdu_type = random.chance(50) ? PDU_CAPSULE_RESP : PDU_R2T;
        stream.add_header_only(pdu_type, 24, random.chance(50));
      end else begin
        stream.add_drawn_data(PDU_C2H_DATA, 24, 1, 1, 1, 1, 6);
      end
    end
    while (stream.sent < stream.length()) begin
      plan.segment(stream, random.range(1, 600));
    end
    wait_idle();

    // mixed, with empty replays between
    note("mixed, with empty replays between");
    traffic = plain_traffic(300, 1, 400);
    traffic.one_beat_percent = 40;
    traffic.expected_replay_percent = 5;
    traffic.retransmit_percent = 5;
    plan_traffic(traffic, queues);
    for (int index = 0; index < 40; index++) begin
      pdu_stream target;
      target = plan.streams[queues[random.range(0, 7)]];
      plan.push(target, target.seq_at(target.sent), 1, target.sent, 0, INTENT_REPLAY);
      plan.segment(target, random.range(1, 300));
    end
    wait_idle();

    charged_rate(plan.streams[queues[5]]);
  endtask

  // Beat rate on charged beats
  // 64-byte PDUs with both digests start at the same lane of every beat, from
  // lane 5 to 35. Each full beat then ends a DDGST and the next HDGST and
  // leaves the next data region open, which with one lane costs one cycle
  // more. The rate is taken at the output, between beats of this kind that
  // leave in a row, because the input buffer lets the takes run ahead of the
  // charges for a few beats at the start of each segment.
  task automatic charged_rate(pdu_stream stream);
    longint beats;
    longint spent;
    int     first;
    note("64-byte PDUs with both digests at lanes 5 to 35");
    plan.segment(stream, stream.length() - stream.sent);
    wait_idle();
    delivery_cycle.delete();
    delivery_charged.delete();
    log_deliveries = 1;
    for (int lane = 5; lane <= 35; lane += 3) begin
      stream.add_filler(lane);
      for (int index = 0; index < 24; index++) begin
        stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, 32);
      end
      plan.segment(stream, stream.length() - stream.sent);
    end
    wait_idle();
    log_deliveries = 0;

    beats = 0;
    spent = 0;
    first = -1;
    for (int index = 0; index <= delivery_cycle.size(); index++) begin
      if (index < delivery_cycle.size() && delivery_charged[index]) begin
        if (first < 0) begin
          first = index;
        end
      end else if (first >= 0) begin
        beats += index - 1 - first;
        spent += delivery_cycle[index - 1] - delivery_cycle[first];
        first = -1;
      end
    end
    if (beats < 200 || spent == 0) begin
      mismatch($sformatf("only %0d beats with two digest ends and a region open left in a row", beats));
    end else begin
      $display("FIGURE charged_rate_pct %0d", beats * 100 / spent);
      $display("charged phase: %0d beats in %0d cycles", beats, spent);
    end
  endtask

  // m_axis_tready low for one or more cycles at every offset, random and long
  // stalls, charges and one-beat segments under a stall
  task automatic test_backpressure();
    int       queues [$];
    traffic_t traffic;
    plan.pick_queues(8, queues);
    start_run(queues, PROFILE_MIXED);

    for (int width = 1; width <= 3; width++) begin
      for (int offset = 0; offset < 32; offset++) begin
        traffic = plain_traffic(3, 1, 260);
        plan_traffic(traffic, queues);
        repeat (offset) ready_script.push_back(1);
        repeat (width) ready_script.push_back(0);
        wait_idle();
      end
    end

    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    traffic = plain_traffic(250, 1, 500);
    traffic.one_beat_percent = 30;
    plan_traffic(traffic, queues);
    wait_idle();

    foreach (queues[index]) begin
      plan.streams[queues[index]].profile = PROFILE_SMALL;
    end
    ready_mode = READY_BURSTS;
    traffic = plain_traffic(250, 1, 700);
    traffic.one_beat_percent = 30;
    traffic.idle_percent = 20;
    traffic.max_idle = 3;
    plan_traffic(traffic, queues);
    wait_idle();

    ready_mode = READY_ALWAYS;
    traffic = plain_traffic(60, 64, 600);
    plan_traffic(traffic, queues);
    repeat (150) ready_script.push_back(0);
    wait_idle();

    ready_mode = READY_RANDOM;
    ready_low_percent = 80;
    traffic = plain_traffic(80, 1, 300);
    plan_traffic(traffic, queues);
    wait_idle();
    ready_mode = READY_ALWAYS;
  endtask

  // Two segments of one queue apart by 0 to 12 beats of idle, of another queue
  // of the same bank or of another bank, or by as many one-beat segments of
  // the same bank, broken in the data, inside each digest field and inside
  // the header (review case R3)
  task automatic test_gap_sweep();
    int        queues [$];
    int        combination;
    pdu_stream target;
    pdu_stream fillers [3];
    plan.pick_queues(6, queues);
    queues[4] = queues[0] ^ 1;
    queues[5] = queues[0] ^ 2;
    start_run(queues, PROFILE_MIXED);
    target = plan.streams[queues[0]];
    fillers[0] = plan.streams[queues[4]];
    fillers[1] = plan.streams[queues[1]];
    fillers[2] = plan.streams[queues[5]];

    combination = 0;
    for (int kind = 0; kind < 12; kind++) begin
      for (int gap = 0; gap <= 12; gap++) begin
        for (int filler = 0; filler < 4; filler++) begin
          longint start;
          longint data_length;
          longint pdu_length;
          longint cut;
          bit     pulse;
          data_length = random.range(70, 200);
          pdu_length = 28 + data_length + 4;
          start = target.length();
          target.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, data_length);
          case (kind)
            0: cut = start + 28 + data_length / 2;
            1, 2, 3: cut = start + 24 + kind;
            4, 5, 6: cut = start + pdu_length - 4 + kind - 3;
            7: cut = start + pdu_length - 4;
            8: cut = start + 24;
            9: cut = start + 1;
            10: cut = start + 4 + random.range(0, 3);
            default: cut = start + 7;
          endcase

          pulse = (combination % 3 == 2);
          if (pulse) begin
            wait_idle();
          end
          plan.segment(target, cut - target.sent);
          if (gap > 0) begin
            if (filler == 0) begin
              plan.segment(target, start + pdu_length - target.sent, gap);
            end else if (filler == 3) begin
              // one-beat segments of two queues of the same bank, which
              // keep its memories busy with reads and write-backs
              for (int index = 0; index < gap; index++) begin
                plan.segment(fillers[2 * (index % 2)], random.range(1, 64));
              end
              plan.segment(target, start + pdu_length - target.sent);
            end else begin
              plan.segment(fillers[filler - 1], 64 * gap);
              plan.segment(target, start + pdu_length - target.sent);
            end
          end else begin
            plan.segment(target, start + pdu_length - target.sent);
          end
          if (pulse) begin
            repeat (combination % (gap + 12)) ready_script.push_back(1);
            ready_script.push_back(0);
          end
          combination++;
        end
      end
    end
    wait_idle();
  endtask

  // PDUs cut at every segment length mod 64, back to back and far apart,
  // and one PDU of over 4 MiB (review case R2)
  task automatic test_cut_lengths();
    int        queues [$];
    pdu_stream stream;
    longint    start;
    plan.pick_queues(8, queues);
    start_run(queues, PROFILE_LARGE);
    foreach (queues[index]) begin
      plan.streams[queues[index]].header_digest_on = 1;
      plan.streams[queues[index]].data_digest_on = 1;
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int remainder = 0; remainder < 64; remainder++) begin
        pdu_stream stream;
        stream = plan.streams[queues[remainder % 8]];
        for (int index = 0; index < 3; index++) begin
          longint count;
          count = 64 * random.range(1, 24) + remainder;
          if (pass == 0) begin
            plan.segment(stream, count);
          end else begin
            plan.segment(stream, count, random.range(10, 30));
            if (random.chance(50)) begin
              plan.segment(plan.streams[queues[(remainder + 1) % 8]], random.range(1, 500));
            end
          end
        end
        while (plan.beats.size() > 400) begin
          @(step_done);
        end
      end
      wait_idle();
    end

    // PDU offset past 2^22
    // The first segment ends 64 bytes after offset 2^22, so that bit 22 of
    // the offset is set before and after its last beat. That needs 65,537
    // beats, since a ring load always starts a queue at a PDU start. A
    // segment of another queue and a few idle cycles follow, so that the
    // second segment reads the context written back rather than the framing
    // loop, which keeps its queue through idle cycles. The second segment
    // ends the PDU with its DDGST and sends one more PDU.
    note("a PDU of 4 MiB and 200 bytes, cut 64 bytes after offset 2^22");
    stream = plan.streams[queues[0]];
    plan.segment(stream, stream.length() - stream.sent);
    start = stream.length();
    stream.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, (longint'(1) << 22) + 168);
    stream.add_data_pdu(PDU_C2H_DATA, 24, 1, 1, 0, 100);
    plan.segment(stream, start + (longint'(1) << 22) + 64 - stream.sent);
    plan.segment(plan.streams[queues[1]], 64);
    plan.segment(stream, stream.length() - stream.sent, 12);
    wait_idle();
  endtask

  // Ring: forwarding, answers in free cycles, a request while one is held, a
  // load one cycle after a buffered write-back of its queue, a load against
  // continuous traffic on its bank, counter reads against increments (review
  // cases R4 and case 3 of the second plan review)
  task automatic test_ring();
    int       queues [$];
    int       others [$];
    int       bank_traffic [$];
    int       target;
    int       handle;
    int       second;
    int       taken_before;
    traffic_t traffic;
    plan.pick_queues(12, queues);
    start_run(queues, PROFILE_MIXED);

    // forwarding under traffic, with counter reads
    note("forwarding under traffic, with counter reads");
    ring_background = 1;
    ring_background_percent = 40;
    fork
      begin
        traffic = plain_traffic(120, 1, 600);
        plan_traffic(traffic, queues);
      end
      begin
        for (int index = 0; index < 8; index++) begin
          handle = ring_send(read_word(random.range(0, 3)));
          ring_wait(handle);
          cycles(random.range(10, 80));
        end
      end
    join
    ring_background = 0;
    wait_idle();

    // an answer waits for a gap in forwarded words
    note("an answer waits for a gap in forwarded words");
    handle = ring_send(read_word(0));
    for (int index = 0; index < 24; index++) begin
      ring_item_t item;
      item.word = random.next();
      item.word[63:58] = NODE_ID ^ 6'd5;
      item.idle_before = 0;
      ring_queue.push_back(item);
    end
    ring_wait(handle);
    wait_idle();

    // a request while another is held gets an error response at once
    note("a request while another is held gets an error response at once");
    target = queues[3];
    handle = ring_send(load_word(target, 32'h1234_5678));
    second = ring_send(read_word(2), 0, 1, 1);
    ring_wait(handle);
    ring_wait(second);
    if (served(handle)) begin
      pdu_stream stream;
      stream = new(target, 32'h1234_5678, PROFILE_MIXED, random);
      plan.streams[target] = stream;
    end
    handle = ring_send(read_word(1));
    second = ring_send(load_word(queues[4], 32'hdead_0000), 0, 1, 1);
    ring_wait(handle);
    ring_wait(second);
    plan.segment(plan.streams[target], 300);
    plan.segment(plan.streams[queues[4]], 300);
    wait_idle();

    // a second request in each ring cycle around the answer to the first:
    // refused while the first is held, served once it has been answered
    note("a second request in each ring cycle around the answer to the first");
    for (int spacing = 0; spacing < 8; spacing++) begin
      for (int first_kind = 0; first_kind < 2; first_kind++) begin
        logic [31:0] seq;
        seq = random.next();
        if (first_kind == 0) begin
          handle = ring_send(read_word(random.range(0, 3)));
        end else begin
          handle = ring_send(load_word(target, seq));
        end
        second = ring_send(read_word(random.range(0, 3)), spacing, 0, 0, 1);
        ring_wait(handle);
        ring_wait(second);
        if (first_kind == 1 && served(handle)) begin
          pdu_stream stream;
          stream = new(target, seq, PROFILE_MIXED, random);
          plan.streams[target] = stream;
        end
        wait_idle();
      end
    end
    plan.segment(plan.streams[target], 300);
    wait_idle();

    // R4: loads swept across the write-back of the queue's last segment,
    // with one-beat segments of the same bank behind it
    note("R4: loads swept across the write-back of the queue last segment");
    model.track();
    target = queue_in_bank(1, queues);
    others = '{queue_in_bank(1, queues, 1), queue_in_bank(1, queues, 2)};
    for (int step = 0; step < 24; step++) begin
      logic [31:0] seq;
      wait_idle();
      plan.segment(plan.streams[target], random.range(129, 192));
      for (int index = 0; index < 30; index++) begin
        plan.segment(plan.streams[others[index % 2]], random.range(1, 64));
      end
      wait_beats(target, 1);
      cycles(step % 16);
      reload(target);
      plan.segment(plan.streams[target], random.range(1, 300));
      plan.segment(plan.streams[others[0]], random.range(1, 300));
    end
    wait_idle();

    // the same with nothing behind a one-beat segment, placed against the
    // ring clock so that the load finds the beat alone at every stage and in
    // the write buffer
    for (int ring_delay = 0; ring_delay < 4; ring_delay++) begin
      for (int phase = 0; phase < 5; phase++) begin
        wait_idle();
        @(ring_step_done);
        cycles(phase);
        plan.segment(plan.streams[target], random.range(1, 64));
        reload(target, 0, 0, ring_delay);
        plan.segment(plan.streams[target], random.range(1, 300));
      end
    end
    for (int step = 0; step < 8; step++) begin
      wait_idle();
      plan.segment(plan.streams[target], random.range(65, 192));
      wait_beats(target, 1);
      cycles(step);
      reload(target);
    end
    wait_idle();

    // case 3: a load while its bank carries back-to-back traffic
    note("case 3: a load while its bank carries back-to-back traffic");
    target = queue_in_bank(2, queues);
    bank_traffic = '{queue_in_bank(2, queues, 1), queue_in_bank(2, queues, 2)};
    fork
      begin
        traffic = plain_traffic(300, 65, 400);
        plan_traffic(traffic, bank_traffic);
      end
      begin
        int loaded [$];
        cycles(200);
        reload(target);
        loaded = '{target};
        traffic = plain_traffic(40, 1, 400);
        plan_traffic(traffic, loaded);
      end
    join

    // S3: a load while a segment of its queue pauses in mid-segment waits
    // for the segment's last beat
    note("a load while a segment of its queue pauses in mid-segment");
    target = queue_in_bank(3, queues);
    wait_idle();
    plan.segment(plan.streams[target], 6 * 64 - 10);
    plan.beats[plan.beats.size() - 4].idle_before = 80;
    wait_beats(target, 2);
    taken_before = taken_beats_of[target];
    reload(target);
    if (taken_beats_of[target] < taken_before + 4) begin
      mismatch($sformatf("the load of queue %0d was answered before the paused segment of the queue ended", target));
    end
    plan.segment(plan.streams[target], 300);
    resume_prediction();

    // counter reads while the counters move
    note("counter reads while the counters move");
    others = queues;
    without(others, queues[5]);
    plan.bad_header(plan.streams[queues[5]]);
    fork
      begin
        traffic = plain_traffic(400, 1, 400);
        traffic.wrong_seq_percent = 20;
        traffic.bad_header_percent = 3;
        traffic.resync_percent = 30;
        plan_traffic(traffic, others);
      end
      begin
        plan.segment(plan.streams[queues[5]], plan.streams[queues[5]].length() - plan.streams[queues[5]].sent + 10);
        for (int index = 0; index < 30; index++) begin
          plan.segment(plan.streams[queues[5]], random.range(1, 100));
          handle = ring_send(read_word(random.range(0, 2)));
          ring_wait(handle);
          cycles(random.range(5, 60));
        end
      end
    join
    wait_idle();
  endtask

  // ring_rst_n alone: with traffic, after an even and an odd number of
  // requests, with a request arriving during it, during a waiting load, and
  // with a request in the first cycle after it (review cases R7, R11)
  task automatic test_ring_reset();
    int       queues [$];
    int       others [$];
    int       watched [$];
    int       handle;
    traffic_t traffic;
    plan.pick_queues(10, queues);
    queues[9] = 0;
    start_run(queues, PROFILE_MIXED);

    // the clk domain keeps running through ring resets
    note("the clk domain keeps running through ring resets");
    fork
      begin
        traffic = plain_traffic(150, 1, 500);
        plan_traffic(traffic, queues);
      end
      begin
        for (int index = 0; index < 3; index++) begin
          ring_cycles(random.range(10, 30));
          ring_rst_n = 0;
          ring_cycles(random.range(4, 10));
          ring_release_request = 1;
          ring_cycles(4);
        end
      end
    join
    wait_idle();

    // after one, two and three requests: no request may come back to life
    note("after one, two and three requests: no request may come back to life");
    for (int round = 1; round <= 3; round++) begin
      watched = '{queues[round], 0};
      others = queues;
      without(others, queues[round]);
      without(others, 0);
      model.track();
      for (int index = 0; index < round; index++) begin
        if (index == round - 1 || index == 0 && round == 2) begin
          reload(queues[round]);
        end else begin
          handle = ring_send(read_word(index));
          ring_wait(handle);
        end
      end
      resume_prediction();
      traffic = plain_traffic(20, 1, 300);
      plan_traffic(traffic, watched);
      wait_idle();
      traffic = plain_traffic(30, 1, 300);
      plan_traffic(traffic, others);
      ring_cycles(3);
      ring_rst_n = 0;
      ring_cycles(6);
      ring_release_request = 1;
      ring_cycles(6);
      wait_idle();
      traffic = plain_traffic(20, 1, 300);
      plan_traffic(traffic, watched);
      wait_idle();
    end

    // a load arriving during the reset is dropped and never executed
    note("a load arriving during the reset is dropped and never executed");
    ring_rst_n = 0;
    ring_cycles(6);
    handle = ring_send(load_word(queues[4], 32'h0bad_0bad), 0, 0, 0, 0, 1);
    for (int index = 0; index < 4; index++) begin
      ring_item_t item;
      item.word = random.next();
      item.word[63:58] = NODE_ID ^ 6'd9;
      item.idle_before = 0;
      ring_queue.push_back(item);
    end
    ring_cycles(10);
    ring_release_request = 1;
    ring_wait(handle, 500);
    if (requests[handle].answered) begin
      mismatch("a load that arrived during ring_rst_n was answered");
    end
    check_counters();
    plan.segment(plan.streams[queues[4]], 300);
    wait_idle();

    // a load waiting behind a stalled pipeline is withdrawn and counted
    note("a load waiting behind a stalled pipeline is withdrawn and counted");
    model.track();
    others = queues;
    without(others, queues[5]);
    traffic = plain_traffic(20, 65, 300);
    plan_traffic(traffic, others);
    cycles(5);
    repeat (500) ready_script.push_back(0);
    cycles(30);
    handle = ring_send(load_word(queues[5], 32'h0bad_f00d), 0, 0, 0, 0, 1);
    ring_cycles(12);
    ring_rst_n = 0;
    ring_cycles(6);
    ring_release_request = 1;
    ring_cycles(10);
    ready_script.delete();
    ring_wait(handle, 600);
    if (requests[handle].answered) begin
      mismatch("a load caught by ring_rst_n was answered");
    end
    model.count(COUNT_RING_DROPPED);
    wait_idle();
    ring_cycles(RING_SETTLE);
    check_counters();
    plan.segment(plan.streams[queues[5]], 300);
    wait_idle();

    // ring requests in each of the first ring cycles after ring_rst_n ends,
    // alone and together with rst_n
    note("ring requests in each of the first ring cycles after ring_rst_n ends");
    probe_sweep(staggered(0, 1, 0), '{0, 1, 2, 3, 4, 5, 6, 7, 8});
    probe_sweep(staggered(1, 1, 0), '{0, 1, 2, 3, 4, 5, 6, 7, 8});
    for (int stagger = -6; stagger <= 6; stagger += 3) begin
      probe_sweep(staggered(1, 1, stagger), '{0, 3, 7});
    end

    // one reset inside the other, overlapping and back to back, with rst_n
    // as short as allowed
    note("ring requests after overlapping and nearby resets");
    probe_sweep(reset_plan(4, 10, 0, 16), '{0, 2, 7});
    probe_sweep(reset_plan(0, 16, 4, 10), '{0, 2, 7});
    probe_sweep(reset_plan(0, 8, 4, 14), '{0, 2, 7});
    probe_sweep(reset_plan(4, 14, 0, 8), '{0, 2, 7});
    probe_sweep(reset_plan(0, 4, 6, 12), '{0, 2, 7});
    probe_sweep(reset_plan(0, 6, 8, 12), '{0, 2, 7});
    probe_sweep(reset_plan(8, 12, 0, 6), '{0, 2, 7});
    probe_sweep(reset_plan(0, 4, -1, 0), '{0, 1, 2, 3, 4, 5, 6, 7, 8});

    // ring_rst_n falling from two ring cycles before rst_n ends to two
    // after, while the main side leaves its reset handshake
    note("ring_rst_n falling as rst_n ends");
    for (int offset = -2; offset <= 2; offset++) begin
      probe_sweep(reset_plan(0, 6, 6 + offset, 12 + offset), '{0, 7});
    end

    // short ring_rst_n pulses, alone and back to back, then a load that must
    // be served
    note("short ring_rst_n pulses");
    for (int width = 1; width <= 3; width++) begin
      for (int gap = 0; gap <= 4; gap += 2) begin
        @(ring_step_done);
        ring_rst_n = 0;
        ring_cycles(width);
        ring_rst_n = 1;
        if (gap > 0) begin
          ring_cycles(gap);
          ring_rst_n = 0;
          ring_cycles(width);
          ring_rst_n = 1;
        end
        ring_cycles(RING_SETTLE);
        reload(queues[8]);
        plan.segment(plan.streams[queues[8]], random.range(1, 300));
        wait_idle();
      end
    end

    // a request in the first ring cycle after the reset, then a plain one
    note("a request in the first ring cycle after the reset, then a plain one");
    ring_rst_n = 0;
    ring_cycles(6);
    handle = ring_send(load_word(queues[6], 32'h5eed_0001), 0, 0, 0, 0, 1);
    ring_release_request = 1;
    ring_wait(handle, 500);
    if (served(handle)) begin
      pdu_stream stream;
      stream = new(queues[6], 32'h5eed_0001, PROFILE_MIXED, random);
      plan.streams[queues[6]] = stream;
    end
    reload(queues[7]);
    resume_prediction();
    traffic = plain_traffic(60, 1, 300);
    plan_traffic(traffic, queues);
    wait_idle();
  endtask

  // rst_n alone: in mid-segment, between segments, in a replay segment,
  // during a waiting load, after an even and an odd number of requests, with
  // a request while it is asserted and with accesses in the first cycle after
  // it (review cases R7, R11 and case 2 of the second plan review)
  task automatic test_main_reset();
    int        queues [$];
    int        others [$];
    int        watched [$];
    int        handle;
    int        target;
    traffic_t  traffic;
    pdu_stream stream;
    plan.pick_queues(10, queues);
    queues[9] = 0;
    start_run(queues, PROFILE_MIXED);

    // rst_n after each beat of a four-beat segment while the next beat is
    // held, for a normal and a replay segment, with a ring read while it is
    // asserted
    note("rst_n after each beat of a four-beat normal or replay segment");
    target = queues[2];
    others = queues;
    without(others, target);
    for (int replay_case = 0; replay_case < 2; replay_case++) begin
      for (int taken = 1; taken <= 4; taken++) begin
        longint start;
        stream = plan.streams[target];
        plan.segment(stream, random.range(1, 100));
        plan.segment(stream, stream.length() - stream.sent);
        start = stream.length();
        stream.add_data_pdu(PDU_H2C_DATA, 24, 1, 1, 0, 600);
        plan.segment(stream, 256);
        wait_idle();
        if (replay_case == 1) begin
          plan.push(stream, stream.seq_at(start), 1, start, 256, INTENT_REPLAY);
        end else begin
          plan.segment(stream, 256);
        end
        plan.segment(stream, 128);
        wait_beats(target, taken);
        offers_enabled = 0;
        assert_main_reset();
        cycles(8);
        offers_enabled = 1;
        if (taken == 1) begin
          handle = ring_send(read_word(0), 0, 1, 1);
          ring_wait(handle, 400);
        end else begin
          cycles(4);
        end
        release_main_reset();
        traffic = plain_traffic(10, 1, 400);
        plan_traffic(traffic, others);
        plan.segment(stream, 200);
        wait_idle();
      end
    end

    // between segments: the next segment is cut and changes nothing
    note("between segments: the next segment is cut and changes nothing");
    cycles(80);
    assert_main_reset();
    cycles(12);
    stream = plan.streams[queues[3]];
    stream.extend(stream.sent, 200);
    plan.push(stream, stream.seq_at(stream.sent), 0, stream.sent, 150, INTENT_REFUSED);
    release_main_reset();
    plan.segment(stream, 150);
    traffic = plain_traffic(30, 1, 400);
    plan_traffic(traffic, queues);
    wait_idle();

    // during a waiting load: answered with an error and never executed
    note("during a waiting load: answered with an error and never executed");
    cycles(80);
    others = queues;
    without(others, queues[5]);
    traffic = plain_traffic(20, 65, 300);
    plan_traffic(traffic, others);
    cycles(5);
    repeat (500) ready_script.push_back(0);
    cycles(30);
    handle = ring_send(load_word(queues[5], 32'h0bad_cafe), 0, 1);
    ring_cycles(12);
    assert_main_reset();
    ready_script.delete();
    cycles(20);
    release_main_reset();
    ring_wait(handle, 600);
    plan.segment(plan.streams[queues[5]], 300);
    wait_idle();

    // after one and two requests: no request may come back to life
    note("after one and two requests: no request may come back to life");
    for (int round = 1; round <= 2; round++) begin
      watched = '{queues[round], 0};
      others = queues;
      without(others, queues[round]);
      without(others, 0);
      model.track();
      reload(queues[round]);
      if (round == 2) begin
        handle = ring_send(read_word(3));
        ring_wait(handle);
      end
      resume_prediction();
      traffic = plain_traffic(20, 1, 300);
      plan_traffic(traffic, watched);
      wait_idle();
      cycles(80);
      traffic = plain_traffic(30, 1, 300);
      plan_traffic(traffic, others);
      cycles(20);
      assert_main_reset();
      cycles(10);
      release_main_reset();
      traffic = plain_traffic(20, 1, 300);
      plan_traffic(traffic, watched);
      wait_idle();
    end

    // scan_mode high: both synchronized resets follow their ports at once
    note("scan_mode high: the resets follow their ports");
    scan_mode = 1;
    traffic = plain_traffic(30, 1, 400);
    plan_traffic(traffic, queues);
    cycles(40);
    assert_main_reset();
    cycles(6);
    release_main_reset();
    traffic = plain_traffic(30, 1, 400);
    plan_traffic(traffic, queues);
    wait_idle();
    probe_sweep(staggered(0, 1, 0), '{0, 7});
    probe_sweep(staggered(1, 0, 0), '{0, 7});
    traffic = plain_traffic(20, 1, 400);
    plan_traffic(traffic, queues);
    wait_idle();
    scan_mode = 0;
    cycles(10);

    // ring requests in each of the first ring cycles after rst_n ends
    note("ring requests in each of the first ring cycles after rst_n ends");
    probe_sweep(staggered(1, 0, 0), '{0, 1, 2, 3, 4, 5, 6, 7, 8});

    // a ring request in the first cycle after rst_n ends; a load that is
    // refused is repeated, since a refusal does not prove that it was not
    // written
    note("a ring request in the first cycle after rst_n ends");
    assert_main_reset();
    ring_cycles(MAIN_RESET_RING_CYCLES + 1);
    @(ring_step_done);
    cycles(4);
    handle = ring_send(load_word(queues[6], 32'h0f1e_5700), 0, 0, 0, 1);
    release_main_reset();
    ring_wait(handle, 500);
    if (served(handle)) begin
      stream = new(queues[6], 32'h0f1e_5700, PROFILE_MIXED, random);
      plan.streams[queues[6]] = stream;
    end else begin
      ring_cycles(RING_SETTLE);
      reload(queues[6]);
    end

    // a load while the rest of a cut segment is never sent is written with
    // the input idle, and an empty replay then ends the cut segment
    note("a load after a reset that cut a segment whose rest never comes");
    stream = plan.streams[queues[7]];
    plan.segment(stream, 100);
    wait_idle();
    plan.segment(stream, 400);
    wait_beats(queues[7], 2);
    offers_enabled = 0;
    assert_main_reset();
    plan.beats.delete();
    offering = 0;
    release_main_reset(0);
    offers_enabled = 1;
    ring_cycles(RING_SETTLE);
    reload(queues[7]);
    plan.push(stream, 0, 1, 0, 0, INTENT_REPLAY);
    plan.segment(plan.streams[queues[7]], 300);
    wait_idle();
    traffic = plain_traffic(60, 1, 300);
    plan_traffic(traffic, queues);
    wait_idle();
  endtask

  // ring_rst_n from 0 to 8 ring cycles after a request arrives, with the
  // pipeline idle, then while a load waits behind a stalled pipeline, then
  // while a load waits for the node to leave an earlier ring reset (review
  // case R7)
  task automatic test_ring_race();
    int queues [$];
    plan.pick_queues(4, queues);
    start_run(queues, PROFILE_MIXED);
    plan.segment(plan.streams[queues[1]], 300);
    wait_idle();

    note("ring_rst_n in the ring cycles after a request arrives");
    for (int delay = 0; delay <= 8; delay++) begin
      race_request(queues[1], delay, 0);
      race_request(queues[1], delay, 1);
    end

    note("ring_rst_n while a load waits behind a stalled pipeline");
    for (int delay = 0; delay <= 8; delay += 2) begin
      race_held_load(queues, queues[2], delay);
    end

    note("ring_rst_n again while a load waits for the node to leave a ring reset");
    for (int delay = 0; delay <= 2; delay++) begin
      for (int gap = delay + 1; gap <= delay + 4; gap++) begin
        race_second_reset(queues[3], delay, gap);
      end
    end
    wait_idle();
  endtask

  // The request is sampled delay ring_clk edges before the first edge that
  // sees ring_rst_n low. Within the race window the clk side may have
  // executed it before the reset reaches it: then it takes effect whole and
  // is neither answered nor counted. Otherwise it is dropped, changes
  // nothing and is counted. RING_DROPPED tells the two apart, and a segment
  // of the queue then shows whether the load took effect. An answer that
  // leaves after ring_rst_n has fallen is lost with the reset, so its request
  // counts as executed. An earlier request is answered as usual.
  task automatic race_request(int queue, int delay, bit load);
    logic [31:0] seq;
    logic [31:0] value;
    int          handle;
    int          read;
    bit          window;
    bit          executed;
    string       outcome;
    window = delay <= RACE_WINDOW;
    seq = random.next();
    wait_idle();
    ring_cycles(4);
    if (load) begin
      handle = ring_send(load_word(queue, seq), 0, 0, 0, 0, window);
    end else begin
      handle = ring_send(read_word(delay % 3), 0, 0, 0, 0, window);
    end
    ring_cycles(1 + delay);
    ring_rst_n = 0;
    ring_cycles(6);
    ring_rst_n = 1;
    ring_wait(handle, 100);
    if (window && requests[handle].answered && !requests[handle].answered_in_reset) begin
      mismatch($sformatf("request %016h, %0d ring cycles before ring_rst_n, was answered (%016h)",
                         requests[handle].word, delay, requests[handle].answer));
    end

    ring_cycles(RING_SETTLE);
    read = ring_send(read_word(COUNT_RING_DROPPED), 0, 0, 0, 0, 0, 1);
    ring_wait(read);
    if (!requests[read].answered) begin
      return;
    end
    value = requests[read].answer[31:0];
    executed = served(handle);
    if (!requests[handle].answered) begin
      executed = 1;
      if (window && value == model.counters[COUNT_RING_DROPPED] + 1) begin
        model.count(COUNT_RING_DROPPED);
        executed = 0;
      end
    end
    if (value !== model.counters[COUNT_RING_DROPPED]) begin
      mismatch($sformatf("RING_DROPPED reads %0d after ring_rst_n %0d ring cycles behind request %016h, expected %0d",
                         value, delay, requests[handle].word, model.counters[COUNT_RING_DROPPED]));
      model.counters[COUNT_RING_DROPPED] = value;
    end
    if (requests[handle].answered_in_reset) begin
      outcome = "served, the answer lost in the reset";
    end else if (served(handle)) begin
      outcome = "served";
    end else if (requests[handle].answered) begin
      outcome = "refused";
    end else if (executed) begin
      outcome = "executed without an answer";
    end else begin
      outcome = "dropped and counted";
    end
    note($sformatf("%016h %0d ring cycles before ring_rst_n: %s", requests[handle].word, delay, outcome));

    if (load && executed) begin
      pdu_stream stream;
      if (!requests[handle].answered) begin
        model.load(queue, seq);
      end
      stream = new(queue, seq, PROFILE_MIXED, random);
      plan.streams[queue] = stream;
    end
    plan.segment(plan.streams[queue], random.range(1, 200));

    // a fresh load, so that the next case starts from a known context
    wait_idle();
    reload(queue);
  endtask

  // A load that cannot be written because the output is stalled is dropped
  // and counted, whenever it arrived, and its queue goes on as before.
  task automatic race_held_load(int queues [$], int target, int delay);
    int       others [$];
    int       handle;
    traffic_t traffic;
    model.track();
    others = queues;
    without(others, target);
    traffic = plain_traffic(20, 65, 300);
    plan_traffic(traffic, others);
    cycles(5);
    repeat (500) ready_script.push_back(0);
    cycles(30);
    handle = ring_send(load_word(target, random.next()), 0, 0, 0, 0, 1);
    ring_cycles(2 + delay);
    ring_rst_n = 0;
    ring_cycles(6);
    ring_rst_n = 1;
    ring_cycles(4);
    ready_script.delete();
    ring_wait(handle, 600);
    if (requests[handle].answered) begin
      mismatch($sformatf("load %016h held behind a stalled pipeline was answered (%016h)", requests[handle].word,
                         requests[handle].answer));
    end
    model.count(COUNT_RING_DROPPED);
    wait_idle();
    ring_cycles(RING_SETTLE);
    check_counters();
    plan.segment(plan.streams[target], random.range(1, 300));
    resume_prediction();
  endtask

  // A load that arrives while the node leaves a ring reset, and ring_rst_n
  // again a few ring cycles later. The node may refuse the load at once or
  // hold it until both sides have left the reset. The second reset drops a
  // load that is still held there, counts it and leaves the context alone,
  // unless the clk side has already executed it, which then takes effect
  // whole without an answer or a count. The load arrives from the third ring
  // cycle after the first reset, when the node's own synchronizer no longer
  // drops arriving words.
  task automatic race_second_reset(int queue, int delay, int gap);
    logic [31:0] seq;
    logic [31:0] value;
    int          handle;
    int          read;
    bit          executed;
    string       outcome;
    seq = random.next();
    wait_idle();
    @(ring_step_done);
    ring_rst_n = 0;
    ring_cycles(6);
    ring_rst_n = 1;
    handle = ring_send(load_word(queue, seq), 1 + delay, 0, 0, 1, 1);
    ring_cycles(gap);
    ring_rst_n = 0;
    ring_cycles(6);
    ring_rst_n = 1;
    ring_wait(handle, 200);

    ring_cycles(RING_SETTLE);
    read = ring_send(read_word(COUNT_RING_DROPPED), 0, 0, 0, 0, 0, 1);
    ring_wait(read);
    if (!requests[read].answered) begin
      return;
    end
    value = requests[read].answer[31:0];
    executed = served(handle);
    if (!requests[handle].answered) begin
      executed = 1;
      if (value == model.counters[COUNT_RING_DROPPED] + 1) begin
        model.count(COUNT_RING_DROPPED);
        executed = 0;
      end
    end
    if (value !== model.counters[COUNT_RING_DROPPED]) begin
      mismatch($sformatf("RING_DROPPED reads %0d after a second ring_rst_n %0d ring cycles behind load %016h, expected %0d",
                         value, gap, requests[handle].word, model.counters[COUNT_RING_DROPPED]));
      model.counters[COUNT_RING_DROPPED] = value;
    end
    if (requests[handle].answered_in_reset) begin
      outcome = "served, the answer lost in the reset";
    end else if (served(handle)) begin
      outcome = "served";
    end else if (requests[handle].answered) begin
      outcome = "refused";
    end else if (executed) begin
      outcome = "executed without an answer";
    end else begin
      outcome = "dropped and counted";
    end
    note($sformatf("load %0d ring cycles after ring_rst_n, another reset %0d cycles after the first: %s", delay + 3,
                   gap, outcome));

    if (executed) begin
      pdu_stream stream;
      if (!requests[handle].answered) begin
        model.load(queue, seq);
      end
      stream = new(queue, seq, PROFILE_MIXED, random);
      plan.streams[queue] = stream;
    end
    plan.segment(plan.streams[queue], random.range(1, 200));
    wait_idle();
    reload(queue);
  endtask

  // Wait until only the last planned segment of a queue remains to offer
  task automatic wait_planned_to(int queue);
    while (plan.beats.size() > 0 && plan.beats[0].beat.queue != queue) begin
      @(step_done);
    end
  endtask

  // Everything at random: PDU mix, cuts, gaps, one-beat segments, errors,
  // replays and back-pressure
  task automatic test_random();
    int       queues [$];
    traffic_t traffic;
    plan.pick_queues(16, queues);
    start_run(queues, PROFILE_MIXED);
    for (int phase = 0; phase < 12; phase++) begin
      case (phase % 3)
        0: ready_mode = READY_ALWAYS;
        1: begin
          ready_mode = READY_RANDOM;
          ready_low_percent = random.range(5, 60);
        end
        default: ready_mode = READY_BURSTS;
      endcase
      traffic = plain_traffic(200, 1, 900);
      traffic.one_beat_percent = 15;
      traffic.idle_percent = 20;
      traffic.max_idle = 4;
      traffic.wrong_seq_percent = 3;
      traffic.bad_header_percent = 2;
      traffic.retransmit_percent = 3;
      traffic.resync_percent = 40;
      traffic.expected_replay_percent = 2;
      plan_traffic(traffic, queues);
    end
    wait_idle();
  endtask
