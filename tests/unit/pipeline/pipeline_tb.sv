// Smoke test of the digest pipeline: PDU streams of three queues cut into
// random segments with digests and exit cycles checked, and the directed
// cases P1 to P7 of the context store model (+scenario=p1 .. p7).
`timescale 1ps/1ps

module pipeline_tb #(
  parameter int FOLD_LANES = 1
);

  localparam int QUEUES = 3;
  localparam logic [5:0] NODE = 6'd9;
  localparam logic [31:0] POLY = 32'h82F63B78;

  int seed = 1;
  int pdus = 40;
  int stall_pct = 0;
  int gap_pct = 10;
  int max_segment = 200;
  int min_segment = 1;
  int min_data = 1;
  bit check_latency = 1'b0;
  int corrupt = 0;
  int retransmit_pct = 0;
  int wrong_pct = 0;
  int expected_replay_pct = 0;
  string scenario = "";
  int pushed = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #500 clk = !clk;
  always #2500 ring_clk = !ring_clk;

  // Ports
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [9:0]   s_axis_queue = '0;
  logic [31:0]  s_axis_seq = '0;
  logic         s_axis_replay = 1'b0;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [9:0]   m_axis_queue;
  logic [31:0]  m_axis_seq;
  logic         m_axis_error;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [15:0]  scan_out;

  nvme_tx_digest #(
    .FOLD_LANES (FOLD_LANES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_queue  (s_axis_queue),
    .s_axis_seq    (s_axis_seq),
    .s_axis_replay (s_axis_replay),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_queue  (m_axis_queue),
    .m_axis_seq    (m_axis_seq),
    .m_axis_error  (m_axis_error),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_node_id  (6'(NODE)),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Queues 0 and 1 share bank 0, queue 256 is in bank 1.
  function automatic int queue_id(input int queue);
    case (queue)
      0: return 0;
      1: return 1;
      default: return 256;
    endcase
  endfunction

  function automatic int queue_index(input logic [9:0] number);
    case (number)
      10'd0: return 0;
      10'd1: return 1;
      default: return 2;
    endcase
  endfunction

  // Byte-serial CRC32C
  function automatic logic [31:0] crc_bytes(ref byte unsigned bytes[$], input int first, input int count);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = first; index < first + count; index++) begin
      state = state ^ {24'd0, bytes[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = state[0] ? (state >> 1) ^ POLY : state >> 1;
      end
    end
    return state ^ 32'hFFFFFFFF;
  endfunction

  // Streams: what the driver sends, what must come out, and for the cost of
  // a beat where digest regions end and whether one is open after each byte
  byte unsigned sent [QUEUES][$];
  byte unsigned wanted [QUEUES][$];
  bit           digest_end [QUEUES][$];
  bit           open_after [QUEUES][$];
  logic [31:0]  base_seq [QUEUES];
  int           pdu_start [QUEUES][$];
  int           cursor [QUEUES];

  function automatic void place_pdu(input int queue, input logic [7:0] kind, input bit hdgst, input bit ddgst,
                                    input int hlen, input int pdo, input int plen);
    int start;
    int position;
    logic [31:0] crc;
    start = sent[queue].size();
    pdu_start[queue].push_back(start);
    for (int index = 0; index < plen; index++) begin
      sent[queue].push_back(8'($urandom));
    end
    sent[queue][start] = kind;
    sent[queue][start + 1] = {6'd0, ddgst, hdgst};
    sent[queue][start + 2] = 8'(hlen);
    sent[queue][start + 3] = 8'(pdo);
    for (int index = 0; index < 4; index++) begin
      sent[queue][start + 4 + index] = 8'(plen >> (8 * index));
    end
    for (int index = 0; index < plen; index++) begin
      wanted[queue].push_back(sent[queue][start + index]);
    end
    if (hdgst) begin
      crc = crc_bytes(sent[queue], start, hlen);
      for (int index = 0; index < 4; index++) begin
        wanted[queue][start + hlen + index] = 8'(crc >> (8 * index));
      end
    end
    if (ddgst) begin
      crc = crc_bytes(sent[queue], start + pdo, plen - 4 - pdo);
      for (int index = 0; index < 4; index++) begin
        wanted[queue][start + plen - 4 + index] = 8'(crc >> (8 * index));
      end
    end

    // A region is open after a byte when its first byte is taken and its last
    // is not. A header whose flags byte is still to come counts as open.
    for (int index = 0; index < plen; index++) begin
      position = index + 1;
      digest_end[queue].push_back((hdgst && index == hlen - 1) || (ddgst && pdo != 0 && index == plen - 5));
      if (position == plen) begin
        open_after[queue].push_back(1'b0);
      end else if (position == 1) begin
        open_after[queue].push_back(1'b1);
      end else if (position < 8) begin
        open_after[queue].push_back(hdgst);
      end else begin
        open_after[queue].push_back((hdgst && position < hlen)
                                    || (ddgst && pdo != 0 && position > pdo && position < plen - 4));
      end
    end
  endfunction

  function automatic void add_pdu(input int queue);
    int hlen;
    int pdo;
    int plen;
    int data_bytes;
    bit hdgst;
    bit ddgst;
    bit with_data;
    bit term;
    term = min_data == 1 && $urandom_range(0, 9) == 0;
    hdgst = !term && $urandom_range(0, 3) != 0;
    ddgst = !term && $urandom_range(0, 3) != 0;
    with_data = !term && (min_data > 1 || $urandom_range(0, 2) != 0);
    hlen = term ? 24 : 24 + 8 * $urandom_range(0, 6);
    if (term) begin
      pdo = 0;
      plen = $urandom_range(24, 152);
    end else if (with_data) begin
      pdo = hlen + 4 * hdgst + 4 * $urandom_range(0, 2);
      data_bytes = $urandom_range(0, 3) == 0 ? $urandom_range(min_data, min_data + 8) : $urandom_range(min_data, 300);
      plen = pdo + data_bytes + 4 * ddgst;
    end else begin
      ddgst = 1'b0;
      pdo = 0;
      plen = hlen + 4 * hdgst;
    end
    place_pdu(queue, term ? 8'($urandom_range(2, 3)) : 8'($urandom_range(4, 9)), hdgst, ddgst, hlen, pdo, plen);
  endfunction

  // Fixed PDUs of the directed cases
  function automatic void add_header_pdu(input int queue);
    place_pdu(queue, 8'h05, 1'b1, 1'b0, 24, 0, 28);
  endfunction

  function automatic void add_data_pdu(input int queue, input int data_bytes);
    place_pdu(queue, 8'h07, 1'b1, 1'b1, 24, 28, 28 + data_bytes + 4);
  endfunction

  function automatic int next_pdu_start(input int queue, input int position);
    for (int index = 0; index < pdu_start[queue].size(); index++) begin
      if (pdu_start[queue][index] >= position) begin
        return pdu_start[queue][index];
      end
    end
    return sent[queue].size();
  endfunction

  // Cost of a beat of a processed segment: one more cycle for each digest end
  // past the capacity, which is FOLD_LANES plus one when nothing stays open.
  function automatic int beat_charge(input int queue, input int first, input int count);
    int ends;
    int capacity;
    if (count == 0) begin
      return 0;
    end
    ends = 0;
    for (int index = first; index < first + count; index++) begin
      ends += digest_end[queue][index];
    end
    capacity = FOLD_LANES + (open_after[queue][first + count - 1] ? 0 : 1);
    return ends > capacity ? ends - capacity : 0;
  endfunction

  // Expected beats, in the order the driver sends them
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   queue;
    logic [31:0]  seq;
    logic         error;
    longint       entry;
    longint       exit;
  } beat_t;

  beat_t expected [$];

  // Cycles without stalls and ring loads. Stage 1 takes a beat at every edge
  // at which stages 1 to 4 are not held, but not at the edge at which a
  // one-beat segment leaves stage 1. A charged beat holds stages 1 to 4 for
  // its charge once it is in stage 4, and leaves on time behind its passes.
  bit     held [longint];
  longint entry_last = -10;
  bit     entry_single = 1'b0;
  bit     entry_first = 1'b1;

  function automatic longint next_advance(input longint at);
    while (held.exists(at)) begin
      at++;
    end
    return at;
  endfunction

  function automatic void beat_timing(input longint taken, input bit last, input int charge, inout beat_t beat);
    longint entry;
    longint stage4;
    entry = entry_single ? next_advance(entry_last + 1) + 1 : entry_last + 1;
    if (taken > entry) begin
      entry = taken;
    end
    entry = next_advance(entry);
    stage4 = entry;
    repeat (3) begin
      stage4 = next_advance(stage4 + 1);
    end
    for (int index = 1; index <= charge; index++) begin
      held[stage4 + index] = 1'b1;
    end
    entry_single = entry_first && last;
    entry_first = last;
    entry_last = entry;
    beat.entry = entry;
    beat.exit = stage4 + charge + 7;
  endfunction

  int     checked = 0;
  int     failures = 0;
  int     latency_bad = 0;
  int     charged_beats = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Driver
  task automatic send_beat(input logic [511:0] data, input logic [63:0] keep, input logic last,
                           input logic [9:0] queue, input logic [31:0] seq, input logic replay,
                           input logic error, input bit expect_out);
    beat_t beat;
    while ($urandom_range(0, 99) < gap_pct) begin
      @(posedge clk);
    end
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= last;
    s_axis_queue <= queue;
    s_axis_seq <= seq;
    s_axis_replay <= replay;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.queue = queue;
    beat.seq = seq;
    beat.error = error;
    beat_timing(cycle, last, 0, beat);
    if (expect_out) begin
      expected.push_back(beat);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // The queue expects every segment sent here, so each is processed.
  task automatic send_segment(input int queue, input int first, input int count, input bit replay = 1'b0);
    int beats;
    int charge;
    logic [511:0] data;
    logic [511:0] want;
    logic [63:0]  keep;
    beat_t beat;
    beats = count == 0 ? 1 : (count + 63) / 64;
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      data = '0;
      want = '0;
      keep = '0;
      for (int lane = 0; lane < 64; lane++) begin
        int position;
        position = first + 64 * beat_index + lane;
        if (position < first + count) begin
          data[8*lane +: 8] = sent[queue][position];
          want[8*lane +: 8] = wanted[queue][position];
          keep[lane] = 1'b1;
        end
      end
      charge = beat_charge(queue, first + 64 * beat_index, $countones(keep));
      while ($urandom_range(0, 99) < gap_pct) begin
        @(posedge clk);
      end
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= beat_index == beats - 1;
      s_axis_queue <= 10'(queue_id(queue));
      s_axis_seq <= base_seq[queue] + 32'(first);
      s_axis_replay <= replay;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
      charged_beats += charge != 0;
      beat_timing(cycle, beat_index == beats - 1, charge, beat);
      if (replay) begin
        s_axis_tvalid <= 1'b0;
        continue;
      end
      pushed++;
      if (pushed == corrupt) begin
        want[7:0] = ~want[7:0];
      end
      beat.data = want;
      beat.keep = keep;
      beat.last = beat_index == beats - 1;
      beat.queue = 10'(queue_id(queue));
      beat.seq = base_seq[queue] + 32'(first);
      beat.error = 1'b0;
      expected.push_back(beat);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  // A segment with a sequence number the queue does not expect leaves
  // unchanged with an error and leaves the context alone.
  task automatic send_wrong(input int queue);
    logic [511:0] data;
    int beats;
    beats = $urandom_range(1, 2);
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      for (int lane = 0; lane < 16; lane++) begin
        data[32*lane +: 32] = $urandom;
      end
      send_beat(data, beat_index == beats - 1 ? 64'h0000_FFFF_FFFF_FFFF : '1, beat_index == beats - 1,
                10'(queue_id(queue)), base_seq[queue] + 32'h4000_0000, 1'b0, 1'b1, 1'b1);
    end
  endtask

  // Retransmission: replay from an earlier PDU start up to a point, which
  // restarts the framing there, then send the rest again as normal segments.
  // At a PDU start the replay is a single beat with no valid bytes.
  task automatic retransmit(input int queue, input int upto);
    int candidates [$];
    int start;
    int middle;
    int position;
    int count;
    for (int index = 0; index < pdu_start[queue].size(); index++) begin
      if (pdu_start[queue][index] < upto && pdu_start[queue][index] + 600 > upto) begin
        candidates.push_back(pdu_start[queue][index]);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    start = candidates[$urandom_range(0, candidates.size() - 1)];
    middle = $urandom_range(start, upto);
    if (middle == start) begin
      send_segment(queue, start, 0, 1'b1);
    end
    position = start;
    while (position < middle) begin
      count = $urandom_range(1, max_segment);
      if (count > middle - position) begin
        count = middle - position;
      end
      send_segment(queue, position, count, 1'b1);
      position += count;
    end
    while (position < upto) begin
      count = $urandom_range(1, max_segment);
      if (count > upto - position) begin
        count = upto - position;
      end
      send_segment(queue, position, count);
      position += count;
    end
  endtask

  // Layout of the PDUs near a beat, for a failure report
  task automatic describe(input logic [9:0] queue_number, input logic [31:0] seq);
    int queue;
    int offset;
    queue = queue_index(queue_number);
    offset = int'(seq - base_seq[queue]);
    for (int index = 0; index < pdu_start[queue].size(); index++) begin
      int start;
      int plen;
      start = pdu_start[queue][index];
      plen = {sent[queue][start + 7], sent[queue][start + 6], sent[queue][start + 5], sent[queue][start + 4]};
      if (start + plen > offset - 200 && start < offset + 264) begin
        $display("  pdu at %0d (segment-relative %0d): flags %0d hlen %0d pdo %0d plen %0d", start, start - offset,
                 sent[queue][start + 1], sent[queue][start + 2], sent[queue][start + 3], plen);
      end
    end
  endtask

  // Monitor
  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      beat_t want;
      if (expected.size() == 0) begin
        $error("beat out with none expected");
        failures++;
      end else begin
        want = expected.pop_front();
        checked++;
        if (m_axis_tdata !== want.data || m_axis_tkeep !== want.keep || m_axis_tlast !== want.last
            || m_axis_queue !== want.queue || m_axis_seq !== want.seq || m_axis_error !== want.error) begin
          failures++;
          if (failures <= 5) begin
            $display("MISMATCH at %0t beat %0d queue %0d seq %0h: error %b want %b", $time, checked, m_axis_queue,
                     m_axis_seq, m_axis_error, want.error);
            describe(want.queue, want.seq);
            for (int lane = 0; lane < 64; lane++) begin
              if (m_axis_tdata[8*lane +: 8] !== want.data[8*lane +: 8]) begin
                $display("  byte %0d got %02h want %02h", lane, m_axis_tdata[8*lane +: 8], want.data[8*lane +: 8]);
              end
            end
          end
        end
        if (check_latency && cycle != want.exit) begin
          latency_bad++;
          if (latency_bad <= 3) begin
            $display("beat %0d entered stage 1 at edge %0d and left at %0d, expected at %0d", checked, want.entry,
                     cycle, want.exit);
          end
        end
      end
    end
  end

  // Back-pressure, and the stalls of a directed case: a stall at edge n has
  // m_axis_tready low at edge n-1.
  bit stall_at [longint];

  always @(posedge clk) begin
    m_axis_tready <= !stall_at.exists(cycle + 2) && $urandom_range(0, 99) >= stall_pct;
  end

  // What the pipeline did at each edge, seen before the edge
  longint entry_edge [$];
  int     entry_queue [$];
  bit     charge_held [longint];
  bit     load_before = 1'b0;
  longint load_seen = -1;
  longint load_written = -1;

  always @(posedge clk) begin
    if (u_dut.u_input.load && u_dut.u_input.next_first) begin
      entry_edge.push_back(cycle);
      entry_queue.push_back(queue_index(u_dut.u_input.candidate.queue));
    end
    if (u_dut.u_locator.charging && !u_dut.stall) begin
      charge_held[cycle] = 1'b1;
    end
    if (u_dut.load_valid && !load_before) begin
      load_seen = cycle - 1;
    end
    if (u_dut.load_done) begin
      load_written = cycle;
    end
    load_before = u_dut.load_valid;
  end

  // Ring access
  // A request refused while the reset handshake runs is sent again. The
  // edge of clk at which the request word is presented is kept.
  longint ring_launch = -1;

  task automatic ring_load(input logic [9:0] queue, input logic [31:0] seq);
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge ring_clk);
      ring_launch = cycle;
      ring_in_valid <= 1'b1;
      ring_in_data <= {6'(NODE), 2'd0, queue, 14'd0, seq};
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      while (!(ring_out_valid && ring_out_data[57:56] >= 2'd2)) begin
        @(posedge ring_clk);
      end
      done = ring_out_data[57:56] == 2'd2;
    end
  endtask

  // Directed cases
  // Edge 0 is the edge at which the case's first listed segment is offered,
  // which is the edge its first beat enters stage 1 on an idle pipeline.
  typedef struct {
    int at;
    int queue;
    int bytes;
  } offer_t;

  longint base = 0;
  longint case_start = 0;
  longint ring_delay = -1;

  function automatic void fail_case(input string reason);
    failures++;
    $display("CASE %s: %s", scenario, reason);
  endfunction

  task automatic wait_idle();
    while (expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic run_offers(input offer_t offers [$]);
    foreach (offers[index]) begin
      while (cycle < base + offers[index].at - 1) begin
        @(posedge clk);
      end
      send_segment(offers[index].queue, cursor[offers[index].queue], offers[index].bytes);
      cursor[offers[index].queue] += offers[index].bytes;
    end
  endtask

  // Edge of the n-th first beat of a queue to enter stage 1 since edge 0
  function automatic longint entry_of(input int queue, input int nth);
    int seen;
    seen = 0;
    foreach (entry_edge[index]) begin
      if (entry_edge[index] >= case_start && entry_queue[index] == queue) begin
        if (seen == nth) begin
          return entry_edge[index] - base;
        end
        seen++;
      end
    end
    return -1000;
  endfunction

  // Base of a case whose ring load must be seen at edge 'seen_edge': the load
  // goes out at a ring edge ahead, and the crossing takes ring_delay edges.
  task automatic ring_case_base(input int seen_edge, input int earliest, output longint launch);
    @(posedge ring_clk);
    launch = cycle + 5 * ((40 + seen_edge) / 5 + 1);
    base = launch + ring_delay - seen_edge;
    if (base + earliest < cycle + 4) begin
      launch += 5 * ((cycle + 4 - base - earliest) / 5 + 1);
      base = launch + ring_delay - seen_edge;
    end
  endtask

  task automatic ring_load_at(input longint launch, input int queue, input logic [31:0] seq);
    while (cycle < launch - 5) begin
      @(posedge ring_clk);
    end
    ring_load(10'(queue_id(queue)), seq);
    if (ring_launch != launch) begin
      fail_case($sformatf("ring load went out at edge %0d, planned %0d", ring_launch, launch));
    end
  endtask

  task automatic start_case(input int earliest = 0);
    wait_idle();
    @(posedge clk);
    case_start = cycle;
    base = cycle + 4 - earliest;
  endtask

  // Every case first sends 28 bytes of each stream alone, so that each queue
  // has a context written back before the case.
  task automatic prime();
    for (int queue = 0; queue < QUEUES; queue++) begin
      send_segment(queue, cursor[queue], 28);
      cursor[queue] += 28;
    end
  endtask

  // P1: one-beat segments of two queues of a bank back to back, with stalls
  // at edges 1 and 4. The second must not enter stage 1 before edge 3.
  task automatic case_p1();
    offer_t offers [$];
    for (int queue = 0; queue < QUEUES; queue++) begin
      repeat (10) add_pdu(queue);
    end
    prime();
    start_case();
    stall_at[base + 1] = 1'b1;
    stall_at[base + 4] = 1'b1;
    offers = '{'{0, 1, 40}, '{1, 0, 50}};
    run_offers(offers);
    wait_idle();
    if (entry_of(1, 0) != 0 || entry_of(0, 0) < 3) begin
      fail_case($sformatf("queue 1 entered at edge %0d and queue 0 at %0d", entry_of(1, 0), entry_of(0, 0)));
    end
    offers = '{'{0, 0, 100}, '{0, 1, 100}};
    start_case();
    run_offers(offers);
  endtask

  // P2: a charged beat holds stages 1 to 4 at edge 3 while one-beat segments
  // of two queues of a bank are in stages 1 and 3; a stall follows at edge 4.
  // The second beat of queue 2's segment ends two digests with a header open,
  // and with two lanes a third digest, the DDGST before them.
  task automatic case_p2();
    offer_t offers [$];
    int     first;
    repeat (10) add_pdu(0);
    repeat (10) add_pdu(1);
    add_header_pdu(2);
    add_data_pdu(2, (FOLD_LANES == 1) ? 36 : 37);
    repeat (3) add_header_pdu(2);
    repeat (4) add_pdu(2);
    prime();
    first = cursor[2];
    if (beat_charge(2, first + 64, 64) != 1) begin
      fail_case($sformatf("the second beat of queue 2 has charge %0d, not 1", beat_charge(2, first + 64, 64)));
    end
    start_case(-2);
    stall_at[base + 4] = 1'b1;
    offers = '{'{-2, 2, 128}, '{0, 0, 60}, '{2, 1, 60}};
    run_offers(offers);
    wait_idle();
    if (!charge_held.exists(base + 3) || charge_held.exists(base + 2) || entry_of(0, 0) != 0 || entry_of(1, 0) != 2) begin
      fail_case($sformatf("hold at edge 3 %0d, queue 0 entered at %0d and queue 1 at %0d",
                          charge_held.exists(base + 3), entry_of(0, 0), entry_of(1, 0)));
    end
    offers = '{'{0, 0, 100}, '{0, 1, 100}, '{0, 2, 100}};
    start_case();
    run_offers(offers);
  endtask

  // P3: queue 0's one-beat segment ends in a data region, a one-beat segment
  // of queue 1 follows at edges 1 to 4, and queue 0's next one-beat segment
  // at edge 5 finishes that data digest. Both write-backs commit before it
  // uses its residue in stage 7.
  task automatic case_p3();
    offer_t offers [$];
    add_header_pdu(0);
    repeat (4) add_data_pdu(0, 70);
    add_header_pdu(0);
    repeat (12) add_pdu(1);
    add_header_pdu(2);
    prime();
    for (int at = 1; at <= 4; at++) begin
      start_case();
      offers = '{'{0, 0, 64}, '{at, 1, 40}, '{5, 0, 38}};
      run_offers(offers);
    end
    offers = '{'{0, 0, 28}, '{0, 1, 60}};
    start_case();
    run_offers(offers);
  endtask

  // P4: one-beat segments of queue 0 at edges 0 and 7, whose first
  // write-back commits at the edge the second one's read data is captured.
  // As listed, the second one takes its context from the loop register,
  // which still holds queue 0. A one-beat segment of queue 256 at edge 2
  // takes the loop over, so that the read register is the only source.
  task automatic case_p4();
    offer_t offers [$];
    add_header_pdu(0);
    repeat (3) add_data_pdu(0, 70);
    add_header_pdu(1);
    add_header_pdu(2);
    repeat (4) add_pdu(2);
    prime();
    start_case();
    offers = '{'{0, 0, 64}, '{7, 0, 38}};
    run_offers(offers);
    start_case();
    offers = '{'{0, 0, 64}, '{2, 2, 40}, '{7, 0, 38}};
    run_offers(offers);
    offers = '{'{0, 0, 102}};
    start_case();
    run_offers(offers);
  endtask

  // P5: bank 0's write buffer holds queue 1's write-back at the edge queue
  // 0's last segment reads the bank. As listed, queue 0's segment from edge 0
  // commits at edge 9 and loads the read register again. With queue 256 in
  // its place the read at edge 8 is the only source of queue 0's context.
  task automatic case_p5();
    offer_t offers [$];
    for (int queue = 0; queue < QUEUES; queue++) begin
      repeat (24) add_pdu(queue);
    end
    prime();
    start_case(-4);
    offers = '{'{-4, 0, 100}, '{-2, 1, 50}, '{0, 0, 40}, '{2, 1, 120}, '{5, 1, 30}, '{7, 0, 90}};
    run_offers(offers);
    start_case(-4);
    offers = '{'{-4, 0, 100}, '{-2, 1, 50}, '{0, 2, 40}, '{2, 1, 120}, '{5, 1, 30}, '{7, 0, 90}};
    run_offers(offers);
    offers = '{'{0, 0, 100}, '{0, 1, 100}};
    start_case();
    run_offers(offers);
  endtask

  // P6: a ring load of queue 0 is seen at edge 8, while queue 0's one-beat
  // segment from edge 0 is still in the pipeline and queue 1 reads bank 0.
  // The next segment of queue 0 must use the loaded context.
  task automatic case_p6();
    offer_t offers [$];
    longint launch;
    int     loaded;
    add_header_pdu(0);
    repeat (3) add_data_pdu(0, 70);
    repeat (6) add_pdu(1);
    add_header_pdu(2);
    prime();
    loaded = next_pdu_start(0, cursor[0] + 65);
    start_case();
    ring_case_base(8, 0, launch);
    offers = '{'{0, 0, 64}, '{8, 1, 40}};
    fork
      ring_load_at(launch, 0, base_seq[0] + 32'(loaded));
      run_offers(offers);
    join
    wait_idle();
    if (load_seen - base != 8 || entry_of(1, 0) != 8) begin
      fail_case($sformatf("load seen at edge %0d, queue 1 entered at %0d", load_seen - base, entry_of(1, 0)));
    end
    cursor[0] = loaded;
    offers = '{'{0, 0, 102}};
    start_case();
    run_offers(offers);
  endtask

  // P7: three-beat segments of queue 0 at edges 0 and 3, every beat charged
  // once, with a ring load seen at edge 3. The load must be written within
  // 18 cycles, and the segment after it use the loaded context. With one
  // lane 28-byte PDUs end two or three digests in each beat. With two, a
  // data PDU of one byte after each of them adds its DDGST, so that each
  // beat ends three with a header open.
  task automatic case_p7();
    offer_t offers [$];
    longint launch;
    int     loaded;
    int     first;
    add_header_pdu(0);
    if (FOLD_LANES == 1) begin
      repeat (14) add_header_pdu(0);
    end else begin
      repeat (6) begin
        add_header_pdu(0);
        add_data_pdu(0, 1);
      end
      add_header_pdu(0);
    end
    repeat (2) add_data_pdu(0, 70);
    add_header_pdu(1);
    add_header_pdu(2);
    prime();
    first = cursor[0];
    loaded = next_pdu_start(0, cursor[0] + 384);
    for (int beat = 0; beat < 6; beat++) begin
      if (beat_charge(0, first + 64 * beat, 64) != 1) begin
        fail_case($sformatf("beat %0d has charge %0d, not 1", beat, beat_charge(0, first + 64 * beat, 64)));
      end
    end
    start_case();
    ring_case_base(3, 0, launch);
    offers = '{'{0, 0, 192}, '{3, 0, 192}};
    fork
      ring_load_at(launch, 0, base_seq[0] + 32'(loaded));
      run_offers(offers);
    join
    wait_idle();
    if (load_seen - base != 3 || entry_of(0, 1) != 3) begin
      fail_case($sformatf("load seen at edge %0d, second segment entered at %0d", load_seen - base, entry_of(0, 1)));
    end
    if (load_written - load_seen > 18) begin
      fail_case($sformatf("load written %0d edges after it was seen", load_written - load_seen));
    end
    $display("P7: load seen at edge %0d and written at edge %0d", load_seen - base, load_written - base);
    cursor[0] = loaded;
    offers = '{'{0, 0, 204}};
    start_case();
    run_offers(offers);
  endtask

  // A start at the last valid byte, at every position of a beat: a one-beat
  // segment ends with the type byte of a PDU whose header digest the next
  // segment finishes. The start counts as open for the charge, and the next
  // beat continues its header from the type byte's CRC. With more than one
  // lane a charge needs more digest ends in a beat, so a 28-byte PDU and a
  // data PDU of one byte follow each drawn one.
  task automatic case_type_end();
    offer_t offers [$];
    int     start;
    int     upto;
    for (int queue = 0; queue < QUEUES; queue++) begin
      repeat (160) begin
        add_pdu(queue);
        if (FOLD_LANES > 1) begin
          add_header_pdu(queue);
          add_data_pdu(queue, 1);
        end
      end
    end
    for (int position = 0; position < 64; position++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        start = next_pdu_start(queue, cursor[queue] + position + 1);
        upto = start - position;
        if (start >= sent[queue].size() - 64) begin
          fail_case($sformatf("stream of queue %0d too short at position %0d", queue, position));
          return;
        end
        offers = '{'{0, queue, upto - cursor[queue]}, '{0, queue, position + 1}, '{0, queue, 40}};
        run_offers(offers);
      end
    end
  endtask

  // Random traffic
  task automatic random_traffic();
    int total;
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int index = 0; index < pdus; index++) begin
        add_pdu(queue);
      end
    end
    total = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      total += sent[queue].size();
    end
    while (total > 0) begin
      int queue;
      int count;
      queue = $urandom_range(0, QUEUES - 1);
      while (cursor[queue] >= sent[queue].size()) begin
        queue = (queue + 1) % QUEUES;
      end
      if ($urandom_range(0, 99) < wrong_pct) begin
        send_wrong(queue);
      end
      if ($urandom_range(0, 99) < retransmit_pct) begin
        retransmit(queue, cursor[queue]);
      end
      count = $urandom_range(min_segment, max_segment);
      if (count > sent[queue].size() - cursor[queue]) begin
        count = sent[queue].size() - cursor[queue];
      end
      // A replay that the queue expects continues the stream and is dropped.
      if ($urandom_range(0, 99) < expected_replay_pct) begin
        if ($urandom_range(0, 3) == 0) begin
          send_segment(queue, cursor[queue], 0, 1'b1);
        end
        send_segment(queue, cursor[queue], count, 1'b1);
      end else begin
        send_segment(queue, cursor[queue], count);
      end
      cursor[queue] += count;
      total -= count;
    end
  endtask

  // Test
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pdus=%d", pdus));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("segment=%d", max_segment));
    void'($value$plusargs("min_segment=%d", min_segment));
    void'($value$plusargs("min_data=%d", min_data));
    check_latency = $test$plusargs("latency");
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("retransmit=%d", retransmit_pct));
    void'($value$plusargs("wrong=%d", wrong_pct));
    void'($value$plusargs("expected_replay=%d", expected_replay_pct));
    void'($value$plusargs("scenario=%s", scenario));
    void'($urandom(seed));

    for (int queue = 0; queue < QUEUES; queue++) begin
      base_seq[queue] = $urandom;
      cursor[queue] = 0;
    end

    repeat (10) @(posedge ring_clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // The first load also measures the crossing from the ring request to
    // the edge at which the clk side sees it.
    for (int queue = 0; queue < QUEUES; queue++) begin
      ring_load(10'(queue_id(queue)), base_seq[queue]);
      if (queue == 0) begin
        ring_delay = load_seen - ring_launch;
      end
    end
    repeat (10) @(posedge clk);

    // The first segment after reset leaves unchanged with an error.
    send_beat({16{32'hA5A5_5A5A}}, 64'hFFFF, 1'b1, 10'd999, 32'd0, 1'b0, 1'b1, 1'b1);
    repeat (4) @(posedge clk);

    if (scenario != "") begin
      check_latency = 1'b0;
      gap_pct = 0;
      stall_pct = 0;
    end
    case (scenario)
      "": random_traffic();
      "p1": case_p1();
      "p2": case_p2();
      "p3": case_p3();
      "p4": case_p4();
      "p5": case_p5();
      "p6": case_p6();
      "p7": case_p7();
      "type_end": case_type_end();
      default: fail_case("no such case");
    endcase

    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d beats never left", expected.size());
      failures++;
    end
    if (latency_bad != 0) begin
      $error("%0d beats left at another edge than the cost rule gives", latency_bad);
      failures++;
    end
    $display("%0d charged beats", charged_beats);
    $display("%0d beats checked, %0d failed", checked, failures);
    if (failures != 0) begin
      $error("smoke test failed");
    end
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $error("watchdog");
    $finish;
  end

endmodule
