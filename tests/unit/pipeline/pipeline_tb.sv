// Smoke test of the digest pipeline: ring loads, then PDU streams of a few
// queues cut into random segments, with digests checked against a
// byte-serial CRC32C and the ten-cycle latency checked while nothing stalls.
`timescale 1ps/1ps

module pipeline_tb;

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

  nvme_tx_digest u_dut (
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

  // Streams: what the driver sends and what must come out
  byte unsigned sent [QUEUES][$];
  byte unsigned wanted [QUEUES][$];
  logic [31:0]  base_seq [QUEUES];
  int           pdu_start [QUEUES][$];

  function automatic void add_pdu(input int queue);
    int hlen;
    int pdo;
    int plen;
    int data_bytes;
    bit hdgst;
    bit ddgst;
    bit with_data;
    bit term;
    int start;
    logic [31:0] crc;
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
    start = sent[queue].size();
    pdu_start[queue].push_back(start);
    for (int index = 0; index < plen; index++) begin
      sent[queue].push_back(8'($urandom));
    end
    sent[queue][start] = term ? 8'($urandom_range(2, 3)) : 8'($urandom_range(4, 9));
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
  endfunction

  // Expected beats, in the order the driver sends them
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   queue;
    logic [31:0]  seq;
    logic         error;
    longint       taken;
  } beat_t;

  beat_t expected [$];
  longint entry_last = -10;
  bit     entry_single = 1'b0;
  bit     entry_first = 1'b1;

  // Stage 1 entry when nothing stalls and nothing is charged: the beat taken,
  // one edge after the previous entry, or two after a one-beat segment.
  function automatic longint stage_entry(input longint taken, input bit last);
    longint entry;
    entry = entry_last + 1 + longint'(entry_single);
    if (taken > entry) begin
      entry = taken;
    end
    entry_single = entry_first && last;
    entry_first = last;
    entry_last = entry;
    return entry;
  endfunction

  int    checked = 0;
  int    failures = 0;
  int    latency_bad = 0;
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
    if (expect_out) begin
      beat.data = data;
      beat.keep = keep;
      beat.last = last;
      beat.queue = queue;
      beat.seq = seq;
      beat.error = error;
      beat.taken = stage_entry(cycle, last);
      expected.push_back(beat);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_segment(input int queue, input int first, input int count, input bit replay = 1'b0);
    int beats;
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
      if (replay) begin
        void'(stage_entry(cycle, beat_index == beats - 1));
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
      beat.taken = stage_entry(cycle, beat_index == beats - 1);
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
  task automatic retransmit(input int queue, input int cursor);
    int candidates [$];
    int start;
    int middle;
    int position;
    int count;
    for (int index = 0; index < pdu_start[queue].size(); index++) begin
      if (pdu_start[queue][index] < cursor && pdu_start[queue][index] + 600 > cursor) begin
        candidates.push_back(pdu_start[queue][index]);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    start = candidates[$urandom_range(0, candidates.size() - 1)];
    middle = $urandom_range(start, cursor);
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
    while (position < cursor) begin
      count = $urandom_range(1, max_segment);
      if (count > cursor - position) begin
        count = cursor - position;
      end
      send_segment(queue, position, count);
      position += count;
    end
  endtask

  // Queues 5 and 261 share bank 0, queue 770 is in bank 3.
  function automatic int queue_id(input int queue);
    case (queue)
      0: return 5;
      1: return 261;
      default: return 770;
    endcase
  endfunction

  // Layout of the PDUs near a beat, for a failure report
  task automatic describe(input logic [9:0] queue_number, input logic [31:0] seq);
    int queue;
    int offset;
    queue = queue_number == 10'd5 ? 0 : (queue_number == 10'd261 ? 1 : 2);
    offset = int'(seq - base_seq[queue]);
    for (int index = 0; index < pdu_start[queue].size(); index++) begin
      int start;
      int plen;
      start = pdu_start[queue][index];
      plen = {sent[queue][start + 7], sent[queue][start + 6], sent[queue][start + 5], sent[queue][start + 4]};
      if (start + plen > offset - 200 && start < offset + 264) begin
        $display("  pdu at %0d (seg-rel %0d): flags %0d hlen %0d pdo %0d plen %0d", start, start - offset,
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
            $display("MISMATCH at %0t beat %0d queue %0d seq %0h: error %b want %b", $time, checked, m_axis_queue, m_axis_seq,
                     m_axis_error, want.error);
            describe(want.queue, want.seq);
            for (int lane = 0; lane < 64; lane++) begin
              if (m_axis_tdata[8*lane +: 8] !== want.data[8*lane +: 8]) begin
                $display("  byte %0d got %02h want %02h", lane, m_axis_tdata[8*lane +: 8], want.data[8*lane +: 8]);
              end
            end
          end
        end
        if (check_latency && cycle - want.taken != 10) begin
          latency_bad++;
          if (latency_bad <= 3) begin
            $display("latency %0d at beat %0d", cycle - want.taken, checked);
          end
        end
      end
    end
  end

  // Back-pressure
  always @(posedge clk) begin
    m_axis_tready <= $urandom_range(0, 99) >= stall_pct;
  end

  // Ring access
  // A request refused while the reset handshake runs is sent again.
  task automatic ring_load(input logic [9:0] queue, input logic [31:0] seq);
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge ring_clk);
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

  // Test
  initial begin
    int cursor [QUEUES];
    int total;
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
    void'($urandom(seed));

    for (int queue = 0; queue < QUEUES; queue++) begin
      base_seq[queue] = $urandom;
      for (int index = 0; index < pdus; index++) begin
        add_pdu(queue);
      end
      cursor[queue] = 0;
    end

    repeat (10) @(posedge ring_clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    for (int queue = 0; queue < QUEUES; queue++) begin
      ring_load(10'(queue_id(queue)), base_seq[queue]);
    end
    repeat (10) @(posedge clk);

    // The first segment after reset leaves unchanged with an error.
    send_beat({16{32'hA5A5_5A5A}}, 64'hFFFF, 1'b1, 10'd999, 32'd0, 1'b0, 1'b1, 1'b1);
    repeat (4) @(posedge clk);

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

    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d beats never left", expected.size());
      failures++;
    end
    if (latency_bad != 0) begin
      $error("%0d beats left with a latency other than 10", latency_bad);
      failures++;
    end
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
