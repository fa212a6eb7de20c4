// Stage 10 and the output buffer. m_axis_tready is registered here, and when
// it was low at an edge no stage moves at the next one. The beat that stage 9
// hands over while that stall takes effect waits in the second entry, and the
// older of the two entries is always the one shown.

module output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         stall,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_last,
  input  logic [9:0]   in_queue,
  input  logic [31:0]  in_seq,
  input  logic         in_error,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [9:0]   m_axis_queue,
  output logic [31:0]  m_axis_seq,
  output logic         m_axis_error
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   queue;
    logic [31:0]  seq;
    logic         error;
  } beat_t;

  logic  ready_seen;
  logic  move;
  logic  take;
  logic  stage_valid;
  logic  spare_valid;
  beat_t stage_beat;
  beat_t spare_beat;
  logic  spare_load;
  logic  gated_stage;
  logic  gated_spare;

  always_ff @(posedge clk) begin
    ready_seen <= m_axis_tready;
  end

  assign stall = !ready_seen;
  assign move = ready_seen;
  assign take = m_axis_tvalid && m_axis_tready;

  // The stage 10 beat moves to the spare entry when the pipeline moves and
  // it is not taken, or when the spare entry is taken at that edge.
  assign spare_load = move && stage_valid && (spare_valid || !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (move) begin
        stage_valid <= in_valid;
      end else if (take && !spare_valid) begin
        stage_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b0;
      end
    end
  end

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (move && in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_stage)
  );

  clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (gated_spare)
  );

  always_ff @(posedge gated_stage) begin
    stage_beat <= '{
      data:  in_data,
      keep:  in_keep,
      last:  in_last,
      queue: in_queue,
      seq:   in_seq,
      error: in_error
    };
  end

  always_ff @(posedge gated_spare) begin
    spare_beat <= stage_beat;
  end

  // Outputs
  assign m_axis_tvalid = stage_valid || spare_valid;
  assign m_axis_tdata = spare_valid ? spare_beat.data : stage_beat.data;
  assign m_axis_tkeep = spare_valid ? spare_beat.keep : stage_beat.keep;
  assign m_axis_tlast = spare_valid ? spare_beat.last : stage_beat.last;
  assign m_axis_queue = spare_valid ? spare_beat.queue : stage_beat.queue;
  assign m_axis_seq = spare_valid ? spare_beat.seq : stage_beat.seq;
  assign m_axis_error = spare_valid ? spare_beat.error : stage_beat.error;

endmodule
