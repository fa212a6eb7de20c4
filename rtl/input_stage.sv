// Input skid and stage 1. A beat taken on s_axis enters stage 1 at the same
// edge when the two-entry skid is empty, otherwise the oldest skid entry does.
// Stage 1 loads at every edge at which stages 1 to 4 are not held, and stays
// empty when the single-beat rule, a waiting ring load or the load write blocks
// it. s_axis_tready is a register computed from the skid fill after the edge.

module input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [9:0]   s_axis_queue,
  input  logic [31:0]  s_axis_seq,
  input  logic         s_axis_replay,

  input  logic         hold,
  input  logic         load_pending,
  input  logic         load_write,

  output logic         s1_valid,
  output logic [511:0] s1_data,
  output logic [63:0]  s1_keep,
  output logic         s1_last,
  output logic         s1_first,
  output logic [9:0]   s1_queue,
  output logic [31:0]  s1_seq,
  output logic         s1_replay,
  output logic         s1_cut,
  output logic         s1_drop,
  output logic         segment_open
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   queue;
    logic [31:0]  seq;
    logic         replay;
  } entry_t;

  entry_t      incoming;
  entry_t      entry_first;
  entry_t      entry_second;
  entry_t      candidate;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        taken;
  logic        candidate_valid;
  logic        block;
  logic        load;
  logic        push;
  logic        pop;
  logic        write_first;
  logic        write_second;
  logic        next_first;
  logic        in_cut;
  logic        cut_drop;
  logic [9:0]  segment_queue;
  logic [31:0] segment_seq;
  logic        segment_replay;
  logic        gated_first;
  logic        gated_second;
  logic        gated_stage;

  assign incoming = '{
    data:   s_axis_tdata,
    keep:   s_axis_tkeep,
    last:   s_axis_tlast,
    queue:  s_axis_queue,
    seq:    s_axis_seq,
    replay: s_axis_replay
  };

  // Load decision
  assign taken = s_axis_tvalid && s_axis_tready;
  assign candidate_valid = fill != 2'd0 || taken;
  assign candidate = fill != 2'd0 ? entry_first : incoming;

  // A one-beat segment leaves stage 1 with nothing behind it, which gives its
  // bank a free cycle for the write buffer. The rule applies at the edge the
  // beat leaves, so a hold in between does not use it up.
  assign block = (s1_valid && s1_first && s1_last) || (load_pending && next_first) || load_write;
  assign load = !hold && !block && candidate_valid;

  // Skid fill
  assign pop = load && fill != 2'd0;
  assign push = taken && !(load && fill == 2'd0);
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  assign write_first = (fill == 2'd0 && push) || (fill == 2'd1 && pop && push) || (fill == 2'd2 && pop);
  assign write_second = push && fill_next == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      fill <= fill_next;
      s_axis_tready <= fill_next <= 2'd1;
    end
  end

  // Skid entries
  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (write_first),
    .test_enable (scan_en),
    .gated_clk   (gated_first)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (write_second),
    .test_enable (scan_en),
    .gated_clk   (gated_second)
  );

  always_ff @(posedge gated_first) begin
    entry_first <= fill == 2'd2 ? entry_second : incoming;
  end

  always_ff @(posedge gated_second) begin
    entry_second <= incoming;
  end

  // Segment tracking at stage 1 entry
  // After every reset the beats up to the first tlast are the rest of a cut
  // segment. They keep the sideband of their first beat like any segment.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_first <= 1'b1;
      in_cut <= 1'b1;
      cut_drop <= 1'b0;
    end else if (load) begin
      next_first <= candidate.last;
      if (candidate.last) begin
        in_cut <= 1'b0;
      end
      if (next_first) begin
        cut_drop <= candidate.replay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && next_first) begin
      segment_queue <= candidate.queue;
      segment_seq <= candidate.seq;
      segment_replay <= candidate.replay;
    end
  end

  // The rest of a segment cut by the reset is not a segment in progress for
  // a ring load, which would otherwise wait for a tlast that may never come.
  assign segment_open = !next_first && !in_cut;

  // Stage 1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (!hold) begin
      s1_valid <= load;
    end
  end

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_stage)
  );

  always_ff @(posedge gated_stage) begin
    s1_data <= candidate.data;
    s1_keep <= candidate.keep;
    s1_last <= candidate.last;
    s1_first <= next_first;
    s1_queue <= next_first ? candidate.queue : segment_queue;
    s1_seq <= next_first ? candidate.seq : segment_seq;
    s1_replay <= next_first ? candidate.replay : segment_replay;
    s1_cut <= in_cut;
    s1_drop <= in_cut && (next_first ? candidate.replay : cut_drop);
  end

endmodule
