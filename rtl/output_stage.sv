// Stage 10 and the output buffer. m_axis_tready is registered here, and when
// it was low at an edge no stage moves at the next one. The beat that stage 9
// hands over while that stall takes effect waits in the spare entry, and the
// older beat is always in the shown entry, which drives m_axis directly.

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

  logic         ready_seen;
  logic         move;
  logic         take;
  logic         arriving;
  logic         keep_shown;
  logic         shown_valid;
  logic         spare_valid;
  beat_t        spare_beat;
  beat_t        incoming;
  beat_t        shown_next;
  logic         shown_load;
  logic         spare_load;
  logic         gated_shown;
  logic         gated_spare;
  logic [511:0] shown_data;
  logic [63:0]  shown_keep;
  logic [9:0]   shown_queue;
  logic [31:0]  shown_seq;
  logic         shown_last;
  logic         shown_error;

  always_ff @(posedge clk) begin
    ready_seen <= m_axis_tready;
  end

  assign stall = !ready_seen;
  assign move = ready_seen;
  assign take = shown_valid && m_axis_tready;
  assign arriving = move && in_valid;
  assign keep_shown = shown_valid && !take;

  assign incoming = '{
    data:  in_data,
    keep:  in_keep,
    last:  in_last,
    queue: in_queue,
    seq:   in_seq,
    error: in_error
  };

  // The shown entry keeps its beat until taken, then takes the spare one or
  // the arriving one. The spare entry takes the arriving beat when the shown
  // one stays or the spare moves up.
  assign shown_load = !keep_shown && (spare_valid || arriving);
  assign spare_load = arriving && (keep_shown || spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      shown_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      shown_valid <= keep_shown || spare_valid || arriving;
      spare_valid <= (keep_shown && spare_valid) || spare_load;
    end
  end

  clock_gate u_gate_shown (
    .clk         (clk),
    .enable      (shown_load),
    .test_enable (scan_en),
    .gated_clk   (gated_shown)
  );

  clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (gated_spare)
  );

  assign shown_next = spare_valid ? spare_beat : incoming;

  always_ff @(posedge gated_shown) begin
    shown_data <= shown_next.data;
    shown_keep <= shown_next.keep;
    shown_queue <= shown_next.queue;
    shown_seq <= shown_next.seq;
  end

  always_ff @(posedge gated_spare) begin
    spare_beat <= incoming;
  end

  // The shown beat's data has no reset, so tlast and error are kept apart
  // with one. They must be known while the block is idle after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      shown_last <= 1'b0;
      shown_error <= 1'b0;
    end else if (shown_load) begin
      shown_last <= shown_next.last;
      shown_error <= shown_next.error;
    end
  end

  // Outputs
  assign m_axis_tvalid = shown_valid;
  assign m_axis_tdata = shown_data;
  assign m_axis_tkeep = shown_keep;
  assign m_axis_tlast = shown_last;
  assign m_axis_queue = shown_queue;
  assign m_axis_seq = shown_seq;
  assign m_axis_error = shown_error;

endmodule
