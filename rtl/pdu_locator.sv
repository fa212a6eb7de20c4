// PDU boundary locator, stages 1 to 4, and the stage 4 to 5 boundary.
// Stage 3 builds the start table of the beat and picks up the queue context;
// stage 4 closes the framing loop with one lookup at the first PDU start,
// lists the CRC regions that touch the beat and hands them to the fold units,
// in one pass or, when a charge is due, in extra passes that fold one inner
// region each while stages 1 to 4 hold. The framing carried from beat to beat
// of a queue sits in the loop register and is also the context written back.

module pdu_locator
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  stall,
  output logic                  hold,

  input  logic                  s1_valid,
  input  logic [511:0]          s1_data,
  input  logic [63:0]           s1_keep,
  input  logic                  s1_last,
  input  logic                  s1_first,
  input  logic [9:0]            s1_queue,
  input  logic [31:0]           s1_seq,
  input  logic                  s1_replay,
  input  logic                  s1_cut,
  input  logic                  s1_drop,

  output logic                  read_valid,
  output logic [9:0]            read_queue,

  output logic [9:0]            s3_queue,
  input  framing_t              context_framing,
  input  logic [31:0]           context_residue,

  input  logic                  back_valid,
  input  logic [9:0]            back_queue,
  input  logic [31:0]           back_residue,
  input  logic                  load_clear,

  output logic                  s5_valid,
  output pass_t                 s5_pass,
  output logic [511:0]          s5_data,
  output unit_t [FOLD_LANES:0]  s5_units,
  output logic [31:0]           s5_residue,

  output logic                  front_empty,

  output logic                  count_seq_mismatch,
  output logic                  count_bad_header,
  output logic                  count_out_of_step
);

  localparam int UNITS = FOLD_LANES + 1;
  localparam int CANDIDATES = 7;
  localparam int HEADER_OPEN = 0;
  localparam int HEADER_DATA = 1;
  localparam int FIRST_HEADER = 2;
  localparam int FIRST_DATA = 3;

  // ------------------------------------------------------------------
  // Stage 1: valid bytes
  logic [6:0]  s1_count;
  logic        advance;

  assign advance = !hold;

  always_comb begin
    s1_count = 7'd0;
    for (int index = 0; index < 64; index++) begin
      s1_count = s1_count + 7'(s1_keep[index]);
    end
  end

  // The context is read as the first beat of a segment leaves stage 1.
  assign read_valid = advance && s1_valid && s1_first && !s1_cut;
  assign read_queue = s1_queue;

  // ------------------------------------------------------------------
  // Stages 2 and 3
  logic         gated_front;
  logic         s2_valid;
  logic [511:0] s2_data;
  logic [63:0]  s2_keep;
  logic [6:0]   s2_count;
  logic         s2_last;
  logic         s2_first;
  logic [9:0]   s2_queue;
  logic [31:0]  s2_seq;
  logic         s2_replay;
  logic         s2_cut;
  logic         s2_drop;
  logic [31:0]  s2_seq_end;
  logic [31:0]  running_end;

  logic         s3_valid;
  logic [511:0] s3_data;
  logic [63:0]  s3_keep;
  logic [6:0]   s3_count;
  logic         s3_last;
  logic         s3_first;
  logic [31:0]  s3_seq;
  logic [31:0]  s3_seq_end;
  logic         s3_replay;
  logic         s3_cut;
  logic         s3_drop;

  clock_gate u_gate_front (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_front)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_front) begin
    s2_data <= s1_data;
    s2_keep <= s1_keep;
    s2_count <= s1_count;
    s2_last <= s1_last;
    s2_first <= s1_first;
    s2_queue <= s1_queue;
    s2_seq <= s1_seq;
    s2_replay <= s1_replay;
    s2_cut <= s1_cut;
    s2_drop <= s1_drop;

    s3_data <= s2_data;
    s3_keep <= s2_keep;
    s3_count <= s2_count;
    s3_last <= s2_last;
    s3_first <= s2_first;
    s3_queue <= s2_queue;
    s3_seq <= s2_seq;
    s3_seq_end <= s2_seq_end;
    s3_replay <= s2_replay;
    s3_cut <= s2_cut;
    s3_drop <= s2_drop;
  end

  // Sequence number after the beat
  // The next beat of a segment starts from it, so the sum closes a loop. It
  // is taken in stage 2, where the byte count of stage 1 arrives from a
  // register, and not in stage 1 behind the count.
  assign s2_seq_end = (s2_first ? s2_seq : running_end) + 32'(s2_count);

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      running_end <= s2_seq_end;
    end
  end

  // ------------------------------------------------------------------
  // Stages 2 and 3: start table of the beat
  logic [39:0][5:0] table_next_pos;
  logic [39:0]      table_next_in;
  logic [15:0][5:0] table_second_pos;
  logic [15:0]      table_second_in;
  logic [63:0][1:0] table_first_regions;
  logic [39:0][1:0] table_second_regions;
  logic [15:0]      table_third_header;
  logic [63:0][1:0] table_bad;
  logic [63:0]      table_type_end;
  logic [63:0]      table_near;
  logic [63:0][6:0] table_near_pos;

  header_table u_table (
    .gated_clk      (gated_front),
    .scan_data      (s2_data),
    .scan_count     (s2_count),
    .data           (s3_data),
    .count          (s3_count),
    .next_pos       (table_next_pos),
    .next_in        (table_next_in),
    .second_pos     (table_second_pos),
    .second_in      (table_second_in),
    .first_regions  (table_first_regions),
    .second_regions (table_second_regions),
    .third_header   (table_third_header),
    .chain_bad      (table_bad),
    .type_end       (table_type_end),
    .near           (table_near),
    .near_pos       (table_near_pos)
  );

  // First start after a common header cut before this beat
  // With one to four header bytes seen, PLEN lies wholly in this beat. With
  // five to seven, its high bytes here must be zero for a start nearby.
  logic [4:1]       cut_near;
  logic [4:1][6:0]  cut_pos;
  logic [7:5]       cut_high_zero;

  for (genvar seen = 1; seen <= 4; seen++) begin : g_cut_low
    logic [31:0] plen;
    logic [32:0] distance;

    assign plen = s3_data[8*(4-seen) +: 32];
    assign distance = {1'b0, plen} - 33'(seen);
    assign cut_near[seen] = !distance[32] && distance[31:7] == 25'd0 && s3_count >= 7'(8 - seen);
    assign cut_pos[seen] = distance[6:0];
  end

  for (genvar seen = 5; seen <= 7; seen++) begin : g_cut_high
    assign cut_high_zero[seen] = s3_data[8*(8-seen)-1:0] == '0 && s3_count >= 7'(8 - seen);
  end

  // ------------------------------------------------------------------
  // Loop register and the context of the beat entering stage 4
  // Besides the framing word, both carry where the current PDU started and
  // where the next one starts, relative to the beat, so that stage 4 works
  // with small sums only.
  framing_t    carry;
  logic [9:0]  carry_bias;
  logic        carry_near;
  logic [6:0]  carry_pos;
  logic        owner_valid;
  logic [9:0]  owner_queue;

  logic         s4_valid;
  logic [511:0] s4_data;
  logic [63:0]  s4_keep;
  logic [6:0]   s4_count;
  logic         s4_last;
  logic         s4_first;
  logic [9:0]   s4_queue;
  logic [31:0]  s4_seq;
  logic [31:0]  s4_seq_end;
  logic         s4_replay;
  logic         s4_cut;
  logic         s4_drop;
  framing_t     s4_context;
  logic [9:0]   s4_context_bias;
  logic         s4_context_near;
  logic [6:0]   s4_context_pos;
  logic         s4_seq_equal;
  logic [31:0]  s4_residue;

  logic [39:0][5:0] s4_next_pos;
  logic [39:0]      s4_next_in;
  logic [15:0][5:0] s4_second_pos;
  logic [15:0]      s4_second_in;
  logic [63:0][1:0] s4_first_regions;
  logic [39:0][1:0] s4_second_regions;
  logic [15:0]      s4_third_header;
  logic [63:0][1:0] s4_bad;
  logic [63:0]      s4_type_end;
  logic [63:0]      s4_near;
  logic [63:0][6:0] s4_near_pos;
  logic [4:1]       s4_cut_near;
  logic [4:1][6:0]  s4_cut_pos;
  logic [7:5]       s4_cut_high_zero;

  // Start of the current PDU relative to the beat, -offset clamped at -512
  function automatic logic [9:0] start_bias(input logic [31:0] offset);
    return offset[31:9] != 23'd0 ? 10'h200 : 10'd0 - {1'b0, offset[8:0]};
  endfunction

  // Start of the next PDU relative to the beat, when it is below 128
  function automatic logic [7:0] next_near(input framing_t framing);
    logic [32:0] distance;
    logic [2:0]  seen;
    logic [7:0]  cut_distance;
    distance = {1'b0, framing.plen} - {1'b0, framing.offset};
    seen = 3'(4'd8 - {1'b0, framing.missing});
    cut_distance = framing.plen[7:0] - {5'd0, seen};
    if (framing.missing == 3'd0) begin
      return {!distance[32] && distance[31:7] == 25'd0, distance[6:0]};
    end
    if (framing.missing <= 3'd3) begin
      return {!cut_distance[7]
              && (seen < 3'd6 || framing.plen[15:8] == 8'd0)
              && (seen < 3'd7 || framing.plen[23:16] == 8'd0), cut_distance[6:0]};
    end
    return 8'd0;
  endfunction

  // A write-back of the queue of a held copy replaces the copy.
  function automatic logic back_hit(input logic [9:0] queue);
    return back_valid && back_queue == queue;
  endfunction

  // The predecessor is the beat now in stage 4, or the owner of the loop
  // register when stage 4 holds a bubble. A beat of the same queue there
  // means the context comes from the loop: from what stage 4 works out in
  // this cycle, or from the loop register. The choice is made here, so stage
  // 4 starts from a register.
  framing_t    carry_next;
  logic [9:0]  bias_next;
  logic [7:0]  near_next;
  logic        processed;
  logic        predecessor_in_stage;
  logic        s3_from_loop;
  logic        s3_seq_equal;
  framing_t    s3_context;
  logic [9:0]  s3_context_bias;
  logic [7:0]  s3_context_near;
  logic [31:0] s3_residue;

  assign predecessor_in_stage = s4_valid && !s4_cut;
  assign s3_from_loop = predecessor_in_stage ? s4_queue == s3_queue : owner_valid && owner_queue == s3_queue;

  always_comb begin
    if (!s3_from_loop) begin
      s3_context = context_framing;
      s3_context_bias = start_bias(context_framing.offset);
      s3_context_near = next_near(context_framing);
      s3_seq_equal = s3_seq == context_framing.expected;
    end else if (predecessor_in_stage) begin
      s3_context = carry_next;
      s3_context_bias = bias_next;
      s3_context_near = near_next;
      s3_seq_equal = s3_seq == (processed ? s4_seq_end : s4_context.expected);
    end else begin
      s3_context = carry;
      s3_context_bias = carry_bias;
      s3_context_near = {carry_near, carry_pos};
      s3_seq_equal = s3_seq == carry.expected;
    end
  end

  // A write-back as the beat moves in is the newest copy.
  assign s3_residue = back_hit(s3_queue) ? back_residue : context_residue;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_front) begin
    s4_data <= s3_data;
    s4_keep <= s3_keep;
    s4_count <= s3_count;
    s4_last <= s3_last;
    s4_first <= s3_first;
    s4_queue <= s3_queue;
    s4_seq <= s3_seq;
    s4_seq_end <= s3_seq_end;
    s4_replay <= s3_replay;
    s4_cut <= s3_cut;
    s4_drop <= s3_drop;
    s4_context <= s3_context;
    s4_context_bias <= s3_context_bias;
    s4_context_near <= s3_context_near[7];
    s4_context_pos <= s3_context_near[6:0];
    s4_seq_equal <= s3_seq_equal;

    s4_next_pos <= table_next_pos;
    s4_next_in <= table_next_in;
    s4_second_pos <= table_second_pos;
    s4_second_in <= table_second_in;
    s4_first_regions <= table_first_regions;
    s4_second_regions <= table_second_regions;
    s4_third_header <= table_third_header;
    s4_bad <= table_bad;
    s4_type_end <= table_type_end;
    s4_near <= table_near;
    s4_near_pos <= table_near_pos;
    s4_cut_near <= cut_near;
    s4_cut_pos <= cut_pos;
    s4_cut_high_zero <= cut_high_zero;
  end

  // The carried residue follows every write-back of its queue, held or not.
  always_ff @(posedge clk) begin
    if (advance) begin
      s4_residue <= s3_residue;
    end else if (back_hit(s4_queue)) begin
      s4_residue <= back_residue;
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: segment decision
  framing_t   framing_in;
  logic [9:0] bias_in;
  logic       near_in;
  logic [6:0] near_pos_in;
  logic       live;
  logic       restart;
  logic       beat_error;
  logic       bad_found;
  logic       leave;
  logic       beat_pass;

  assign framing_in = s4_context;
  assign bias_in = s4_context_bias;
  assign near_in = s4_context_near;
  assign near_pos_in = s4_context_pos;

  segment_tracker u_tracker (
    .clk                (clk),
    .rst                (rst),
    .valid              (s4_valid),
    .first              (s4_first),
    .replay             (s4_replay),
    .cut                (s4_cut),
    .in_step            (framing_in.in_step),
    .seq_equal          (s4_seq_equal),
    .bad_found          (bad_found),
    .leave              (leave),
    .beat_pass          (beat_pass),
    .live               (live),
    .restart            (restart),
    .processed          (processed),
    .beat_error         (beat_error),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

  // ------------------------------------------------------------------
  // Stage 4: the PDU that the beat starts in
  // Its header may have been cut before this beat, with the rest here. A
  // restart drops it: the beat then stands at a PDU start.
  logic [6:0]  count;
  logic        cut;
  logic [3:0]  seen;
  logic [7:0]  beat_byte [7];
  header_t     current;
  logic        current_known;
  logic        current_bad;
  logic        flags_known;
  logic        hlen_known;
  logic        flag_h;
  logic        flag_d;
  logic signed [10:0] header_end;
  logic signed [10:0] digest_end;
  logic signed [10:0] data_start;
  logic        next_near_here;
  logic [6:0]  next_pos_here;
  logic signed [8:0] data_end;

  assign count = s4_count;
  assign cut = framing_in.missing != 3'd0;
  assign seen = 4'd8 - {1'b0, framing_in.missing};

  for (genvar index = 0; index < 7; index++) begin : g_beat_byte
    assign beat_byte[index] = s4_data[8*index +: 8];
  end

  always_comb begin
    current.kind = {6'd0, framing_in.term, 1'b0};
    current.flags = {6'd0, framing_in.flag_d, framing_in.flag_h};
    current.hlen = framing_in.hlen;
    current.pdo = framing_in.pdo;
    current.plen = framing_in.plen;
    if (cut) begin
      if (seen < 4'd2) begin
        current.flags = beat_byte[0];
      end
      if (seen < 4'd3) begin
        current.hlen = beat_byte[3'(4'd2 - seen)];
      end
      if (seen < 4'd4) begin
        current.pdo = beat_byte[3'(4'd3 - seen)];
      end
      for (int index = 0; index < 4; index++) begin
        if (seen <= 4'(4 + index)) begin
          current.plen[8*index +: 8] = beat_byte[3'(4'(4 + index) - seen)];
        end
      end
    end
  end

  // The term class is kept as a bit, so the check sees type 02h for it.
  assign current_known = !cut || {3'd0, seen} + count >= 7'd8;
  assign current_bad = cut && current_known && !header_valid(current);
  assign flags_known = !cut || seen >= 4'd2 || count >= 7'd1;
  assign hlen_known = !cut || seen >= 4'd3 || count >= 7'(4'd3 - seen);
  assign flag_h = flags_known && current.flags[0];
  assign flag_d = flags_known && current.flags[1];

  assign header_end = $signed({3'd0, current.hlen}) + $signed({bias_in[9], bias_in});
  assign digest_end = header_end + $signed({8'd0, flag_h, 2'd0});
  assign data_start = $signed({3'd0, current.pdo}) + $signed({bias_in[9], bias_in});

  always_comb begin
    if (!cut) begin
      next_near_here = near_in;
      next_pos_here = near_pos_in;
    end else if (seen <= 4'd4) begin
      next_near_here = s4_cut_near[3'(seen)];
      next_pos_here = s4_cut_pos[3'(seen)];
    end else begin
      next_near_here = near_in && s4_cut_high_zero[3'(seen)];
      next_pos_here = near_pos_in;
    end
  end

  assign data_end = $signed({2'd0, next_pos_here}) - $signed({6'd0, flag_d, 2'd0});

  // ------------------------------------------------------------------
  // Stage 4: loop lookup at the first start of the beat
  logic       start_in;
  logic [5:0] start_pos;
  logic [5:0] second;
  logic       second_in;
  logic [5:0] third;
  logic       third_in;
  logic [5:0] terminal;
  logic [4:0] chain_regions;
  logic       early;
  logic [1:0] chain_bad;
  logic       current_live;

  assign current_live = live && !restart && !current_bad;
  assign start_pos = restart ? 6'd0 : next_pos_here[5:0];
  assign start_in = live && (restart || (!current_bad && next_near_here && next_pos_here < count));
  assign early = start_pos < 6'd40;
  assign second = early ? s4_next_pos[start_pos] : 6'd0;
  assign second_in = early && s4_next_in[start_pos];
  assign third = s4_second_pos[start_pos[3:0]];
  assign third_in = !start_pos[5] && !start_pos[4] && s4_second_in[start_pos[3:0]];
  assign chain_regions = {s4_first_regions[start_pos], early ? s4_second_regions[start_pos] : 2'd0,
                          !start_pos[5] && !start_pos[4] && s4_third_header[start_pos[3:0]]};
  assign chain_bad = s4_bad[start_pos];

  // ------------------------------------------------------------------
  // Stage 4: regions of the current PDU
  logic current_header;
  logic current_header_ends;
  logic current_data;
  logic current_data_continues;
  logic current_data_ends;
  logic pending_header;
  logic pending_data;

  assign current_header = current_live && count != 7'd0 && flag_h && (!hlen_known || header_end > 0);
  assign current_header_ends = hlen_known && header_end <= $signed({4'd0, count});
  assign current_data = current_live && count != 7'd0 && current_known && flag_d && current.pdo != 8'd0
                        && data_start < $signed({4'd0, count}) && (!next_near_here || data_end > 0);
  assign current_data_continues = data_start < 0;
  assign current_data_ends = next_near_here && data_end <= $signed({2'd0, count});

  assign pending_header = current_live && current_known && flag_h && header_end <= 0 && digest_end > 0;
  assign pending_data = current_live && current_known && flag_d && current.pdo != 8'd0 && next_near_here
                        && data_end <= 0 && next_pos_here != 7'd0;

  // ------------------------------------------------------------------
  // Stage 4: headers of the PDUs that start in the beat
  header_t    start_header [3];
  logic [5:0] start_at [3];
  logic       start_exists [3];

  assign start_at[0] = start_pos;
  assign start_at[1] = second;
  assign start_at[2] = third;
  assign start_exists[0] = start_in;
  assign start_exists[1] = start_in && second_in && chain_bad != 2'd0;
  assign start_exists[2] = start_in && second_in && third_in && chain_bad != 2'd0 && chain_bad != 2'd1;

  // Region flags of the chain, from the composed table
  logic [4:0] chain_flags;

  assign chain_flags = start_in ? chain_regions : 5'd0;

  for (genvar member = 0; member < 3; member++) begin : g_member
    logic [575:0] shifted;

    assign shifted = {64'd0, s4_data} >> {start_at[member], 3'd0};
    assign start_header[member] = shifted[63:0];
  end

  logic [CANDIDATES-1:0] exists;
  logic [CANDIDATES-1:0] starts_here;
  logic [CANDIDATES-1:0] ends_here;
  logic [5:0]            low [CANDIDATES];
  logic [5:0]            high [CANDIDATES];

  always_comb begin
    exists = '0;
    starts_here = '0;
    ends_here = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      low[index] = 6'd0;
      high[index] = 6'd0;
    end

    exists[HEADER_OPEN] = current_header;
    ends_here[HEADER_OPEN] = current_header_ends;
    high[HEADER_OPEN] = current_header_ends ? 6'(header_end - 1) : 6'(count - 7'd1);

    exists[HEADER_DATA] = current_data;
    starts_here[HEADER_DATA] = !current_data_continues;
    ends_here[HEADER_DATA] = current_data_ends;
    low[HEADER_DATA] = current_data_continues ? 6'd0 : 6'(data_start);
    high[HEADER_DATA] = current_data_ends ? 6'(data_end - 1) : 6'(count - 7'd1);

    for (int member = 0; member < 3; member++) begin
      logic [8:0] member_header_end;
      logic [8:0] member_data_start;
      logic [8:0] member_data_end;
      logic       member_hlen_seen;
      logic       member_plen_small;

      member_hlen_seen = {3'd0, start_at[member]} + 9'd2 < {2'd0, count};
      member_plen_small = start_header[member].plen[31:8] == 24'd0;
      member_header_end = {3'd0, start_at[member]} + {1'b0, start_header[member].hlen};
      member_data_start = {3'd0, start_at[member]} + {1'b0, start_header[member].pdo};
      member_data_end = {3'd0, start_at[member]} + {1'b0, start_header[member].plen[7:0]}
                        - {6'd0, start_header[member].flags[1], 2'd0};

      exists[FIRST_HEADER + 2*member] = chain_flags[4 - 2*member];
      starts_here[FIRST_HEADER + 2*member] = 1'b1;
      ends_here[FIRST_HEADER + 2*member] = member_hlen_seen && member_header_end <= {2'd0, count};
      low[FIRST_HEADER + 2*member] = start_at[member];
      high[FIRST_HEADER + 2*member] = ends_here[FIRST_HEADER + 2*member] ? 6'(member_header_end - 9'd1)
                                                                        : 6'(count - 7'd1);

      if (member < 2) begin
        exists[FIRST_DATA + 2*member] = chain_flags[3 - 2*member];
        starts_here[FIRST_DATA + 2*member] = 1'b1;
        ends_here[FIRST_DATA + 2*member] = member_plen_small && member_data_end <= {2'd0, count};
        low[FIRST_DATA + 2*member] = 6'(member_data_start);
        high[FIRST_DATA + 2*member] = ends_here[FIRST_DATA + 2*member] ? 6'(member_data_end - 9'd1)
                                                                        : 6'(count - 7'd1);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: charge and passes
  // The count for the charge comes from the composed table, so the hold is
  // known early in the cycle. It must agree with the list above.
  logic [2:0] region_count;
  logic       type_only;
  logic [3:0] charged_count;
  logic [2:0] charge;
  logic [2:0] pass_index;
  logic       continuing;
  logic       charging;

  assign region_count = 3'(current_header) + 3'(current_data) + 3'(chain_flags[4]) + 3'(chain_flags[3])
                        + 3'(chain_flags[2]) + 3'(chain_flags[1]) + 3'(chain_flags[0]);

  // A start at the last valid byte counts as an open region for the charge,
  // since its flags are not known at the end of the beat, though it needs no
  // fold unit here.
  assign charged_count = {1'b0, region_count} + 4'(start_in && s4_type_end[start_pos]);
  assign charge = charged_count > 4'(UNITS) ? 3'(charged_count - 4'(UNITS)) : 3'd0;
  assign charging = s4_valid && pass_index < charge;
  assign hold = stall || charging;
  assign leave = !stall && !charging;
  assign continuing = current_header || (current_data && current_data_continues);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_index <= 3'd0;
    end else if (!stall) begin
      pass_index <= charging ? pass_index + 3'd1 : 3'd0;
    end
  end

  // Rank of each region in byte order
  logic [2:0] rank [CANDIDATES];

  always_comb begin
    logic [2:0] sum;
    sum = 3'd0;
    for (int index = 0; index < CANDIDATES; index++) begin
      rank[index] = sum;
      sum = sum + 3'(exists[index]);
    end
  end

  // The beat pass gives unit 0 the continuing region, or else the last one,
  // and the lanes the rest after the regions that extra passes take. Extra
  // pass i folds region continuing+i-1 alone in lane 1.
  unit_t [UNITS-1:0] units;
  logic  [2:0]       wanted [UNITS];
  logic  [UNITS-1:0] wanted_valid;
  logic  [6:0]       empty_bytes;

  assign empty_bytes = 7'd64 - count;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      wanted[unit] = 3'd0;
      wanted_valid[unit] = 1'b0;
    end
    if (pass_index == 3'd0) begin
      wanted[0] = continuing ? 3'd0 : region_count - 3'd1;
      wanted_valid[0] = region_count != 3'd0;
      for (int unit = 1; unit < UNITS; unit++) begin
        wanted[unit] = 3'(continuing) + charge + 3'(unit - 1);
        wanted_valid[unit] = {1'b0, wanted[unit]} < {1'b0, region_count} - 4'(!continuing);
      end
    end else begin
      wanted[1] = 3'(continuing) + pass_index - 3'd1;
      wanted_valid[1] = 1'b1;
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      units[unit] = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        if (wanted_valid[unit] && exists[index] && rank[index] == wanted[unit]) begin
          units[unit].active = 1'b1;
          units[unit].low = low[index];
          units[unit].high = high[index];
          units[unit].starts = starts_here[index];
          units[unit].ends = ends_here[index];
          units[unit].align = ends_here[index] ? 6'd63 - high[index] : empty_bytes[5:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: what the next beat of the queue inherits
  // A start at the last valid byte shows only its type byte: its header
  // region opens from a one-byte CRC rather than from a fold unit.
  logic [1:0]  last_member;
  header_t     terminal_header;
  logic [6:0]  terminal_seen;
  logic        continuing_open;
  carry_t      carry_kind;

  assign last_member = start_exists[2] ? 2'd2 : (start_exists[1] ? 2'd1 : 2'd0);
  assign terminal = start_at[last_member];
  assign terminal_header = start_header[last_member];
  assign terminal_seen = count - {1'b0, terminal};
  assign type_only = start_in && s4_type_end[start_pos];

  // Where the PDU after each member starts, looked up for all three so the
  // choice of the last member comes after the lookups
  logic [7:0] member_near [3];

  for (genvar member = 0; member < 3; member++) begin : g_member_near
    assign member_near[member] = {s4_near[start_at[member]], s4_near_pos[start_at[member]]};
  end
  assign continuing_open = (current_header && !current_header_ends)
                           || (current_data && current_data_continues && !current_data_ends);

  // Which unit holds the region left open is settled in stage 5. A replay
  // beat with no valid bytes that continues the stream hands the residue on
  // as it came.
  logic passes_through;

  assign passes_through = !live || (count == 7'd0 && !restart);

  always_comb begin
    if (!live) begin
      carry_kind = s4_cut ? CARRY_NONE : CARRY_PASS;
    end else if (passes_through) begin
      carry_kind = CARRY_PASS;
    end else if (type_only) begin
      carry_kind = CARRY_TYPE;
    end else begin
      carry_kind = CARRY_UNIT;
    end
  end

  // Framing after the beat
  // A restart on a beat with no valid bytes leaves the next beat at a PDU
  // start, which reads as a finished header of PLEN 0.
  logic [32:0] next_after;
  logic [3:0]  seen_after;
  logic [7:0]  cut_after;
  logic [10:0] bias_after;

  assign next_after = {1'b0, current.plen} - {1'b0, framing_in.offset} - 33'(count);
  assign seen_after = 4'(seen + count[3:0]);
  assign cut_after = current.plen[7:0] - {4'd0, seen_after};
  assign bias_after = {bias_in[9], bias_in} - {4'd0, count};

  always_comb begin
    carry_next = framing_in;
    bias_next = bias_in;
    near_next = {near_in, near_pos_in};
    if (live) begin
      carry_next.in_step = !bad_found;
      carry_next.expected = s4_seq_end;
      if (start_in) begin
        carry_next.term = is_term(terminal_header.kind);
        carry_next.flag_h = terminal_seen >= 7'd2 && terminal_header.flags[0];
        carry_next.flag_d = terminal_seen >= 7'd2 && terminal_header.flags[1];
        carry_next.hlen = terminal_seen >= 7'd3 ? terminal_header.hlen : 8'd0;
        carry_next.pdo = terminal_seen >= 7'd4 ? terminal_header.pdo : 8'd0;
        for (int index = 0; index < 4; index++) begin
          carry_next.plen[8*index +: 8] = terminal_seen >= 7'(5 + index) ? terminal_header.plen[8*index +: 8] : 8'd0;
        end
        carry_next.offset = 32'(terminal_seen);
        carry_next.missing = terminal_seen >= 7'd8 ? 3'd0 : 3'(7'd8 - terminal_seen);
        bias_next = 10'd0 - {3'd0, terminal_seen};
        near_next = terminal_seen == 7'd0 ? 8'h80 : member_near[last_member];
      end else if (!current_known) begin
        carry_next.flag_h = seen_after >= 4'd2 && current.flags[0];
        carry_next.flag_d = seen_after >= 4'd2 && current.flags[1];
        carry_next.hlen = seen_after >= 4'd3 ? current.hlen : 8'd0;
        carry_next.pdo = seen_after >= 4'd4 ? current.pdo : 8'd0;
        for (int index = 0; index < 4; index++) begin
          carry_next.plen[8*index +: 8] = seen_after >= 4'(5 + index) ? current.plen[8*index +: 8] : 8'd0;
        end
        carry_next.offset = 32'(seen_after);
        carry_next.missing = 3'(4'd8 - seen_after);
        bias_next = 10'd0 - {6'd0, seen_after};
        near_next = {!cut_after[7]
                     && (seen_after < 4'd6 || current.plen[15:8] == 8'd0)
                     && (seen_after < 4'd7 || current.plen[23:16] == 8'd0), cut_after[6:0]};
      end else begin
        carry_next.flag_h = current.flags[0];
        carry_next.flag_d = current.flags[1];
        carry_next.hlen = current.hlen;
        carry_next.pdo = current.pdo;
        carry_next.plen = current.plen;
        carry_next.offset = framing_in.offset + 32'(count);
        carry_next.missing = 3'd0;
        bias_next = bias_after[10] && bias_after[9] == 1'b0 ? 10'h200 : bias_after[9:0];
        near_next = {!next_after[32] && next_after[31:7] == 25'd0, next_after[6:0]};
      end
    end
  end

  // Invalid headers: the chain's own, or the current PDU's completed here
  assign bad_found = (live && !restart && current_bad) || (start_in && chain_bad != 2'd3);

  // Digest bytes left over from before the beat
  logic [6:0] pending_end;
  logic       pending_stays;
  logic [1:0] pending_index;

  always_comb begin
    if (pending_header) begin
      pending_index = 2'(-header_end);
      pending_stays = digest_end > $signed({4'd0, count});
      pending_end = pending_stays ? count : 7'(digest_end);
    end else begin
      pending_index = 2'(-data_end);
      pending_stays = next_pos_here > count;
      pending_end = pending_stays ? count : next_pos_here;
    end
  end

  // ------------------------------------------------------------------
  // Stage 4 to 5: misalignment of the residue handed to the next beat
  logic       tail_valid;
  logic [9:0] tail_queue;
  logic [5:0] tail_skew;
  logic       tail_wrap;
  logic       from_loop;
  logic [5:0] skew_in;
  logic       wrap_in;
  logic [5:0] skew_out;
  logic       wrap_out;
  logic [6:0] skew_sum;

  assign beat_pass = s4_valid && !stall && pass_index == 3'd0;
  assign from_loop = tail_valid && !s4_cut && tail_queue == s4_queue;
  assign skew_in = from_loop ? tail_skew : 6'd0;
  assign wrap_in = from_loop && tail_wrap;
  assign skew_sum = {1'b0, skew_in} + empty_bytes;

  // A region opened in this beat is misaligned by the empty bytes alone,
  // and when nothing stays open the value is not used.
  always_comb begin
    skew_out = empty_bytes[5:0];
    wrap_out = 1'b0;
    if (passes_through) begin
      skew_out = skew_in;
      wrap_out = wrap_in;
    end else if (type_only) begin
      skew_out = 6'd0;
    end else if (continuing_open) begin
      skew_out = skew_sum[5:0];
      wrap_out = skew_sum[6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_clear) begin
      tail_valid <= 1'b0;
    end else if (beat_pass && !s4_cut) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pass && !s4_cut) begin
      tail_queue <= s4_queue;
      tail_skew <= skew_out;
      tail_wrap <= wrap_out;
    end
  end

  // ------------------------------------------------------------------
  // Loop register
  always_ff @(posedge clk) begin
    if (rst || load_clear) begin
      owner_valid <= 1'b0;
    end else if (s4_valid && leave && !s4_cut) begin
      owner_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && leave && !s4_cut) begin
      owner_queue <= s4_queue;
      carry <= carry_next;
      carry_bias <= bias_next;
      carry_near <= near_next[7];
      carry_pos <= near_next[6:0];
    end
  end

  // ------------------------------------------------------------------
  // Stage 5 register
  pass_t pass;
  logic  gated_pass;

  always_comb begin
    pass = '0;
    pass.beat = pass_index == 3'd0;
    pass.owner = pass_index == 3'd0 && !s4_cut;
    pass.drop = s4_replay || s4_drop;
    pass.error = beat_error;
    pass.live = live;
    pass.last = s4_last;
    pass.write_back = s4_last && !s4_cut;
    pass.extras = charge;
    pass.queue = s4_queue;
    pass.seq = s4_seq;
    pass.keep = s4_keep;
    pass.count = count;
    pass.continuing = continuing && pass_index == 3'd0;
    pass.carry = carry_kind;
    pass.type_byte = terminal_header.kind;
    pass.from_loop = from_loop;
    pass.skew = skew_in;
    pass.skew_wrap = wrap_in;
    pass.skew_out = skew_out;
    pass.skew_out_wrap = wrap_out;
    pass.pending = (pending_header || pending_data) && pass_index == 3'd0;
    pass.pending_index = pending_index;
    pass.pending_end = pending_end;
    pass.pending_stays = (pending_header || pending_data) && pending_stays;
    pass.framing = carry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (!stall) begin
      s5_valid <= s4_valid;
    end
  end

  clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (!stall && s4_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_pass)
  );

  always_ff @(posedge gated_pass) begin
    s5_pass <= pass;
    s5_data <= s4_data;
    s5_units <= units;
  end

  always_ff @(posedge clk) begin
    if (!stall && s4_valid) begin
      s5_residue <= back_hit(s4_queue) ? back_residue : s4_residue;
    end else if (back_hit(s5_pass.queue)) begin
      s5_residue <= back_residue;
    end
  end

  assign front_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;

endmodule
