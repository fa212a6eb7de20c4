// NVMe/TCP transmit digest engine of one 400G port

module nvme_tx_digest
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [9:0]   s_axis_queue,
  input  logic [31:0]  s_axis_seq,
  input  logic         s_axis_replay,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [9:0]   m_axis_queue,
  output logic [31:0]  m_axis_seq,
  output logic         m_axis_error,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int UNITS = FOLD_LANES + 1;

  // Resets
  logic rst;
  logic ring_rst;

  reset_sync u_reset_main (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .rst        (rst)
  );

  reset_sync u_reset_ring (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst        (ring_rst)
  );

  // Ring node
  logic        load_valid;
  logic [9:0]  load_queue;
  logic [31:0] load_seq;
  logic        load_done;
  logic        count_seq_mismatch;
  logic        count_bad_header;
  logic        count_out_of_step;

  ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .clk                (clk),
    .rst                (rst),
    .load_valid         (load_valid),
    .load_queue         (load_queue),
    .load_seq           (load_seq),
    .load_done          (load_done),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

  // Stage 1
  logic         stall;
  logic         hold;
  logic         s1_valid;
  logic [511:0] s1_data;
  logic [63:0]  s1_keep;
  logic         s1_last;
  logic         s1_first;
  logic [9:0]   s1_queue;
  logic [31:0]  s1_seq;
  logic         s1_replay;
  logic         s1_cut;
  logic         s1_drop;
  logic         segment_open;

  input_stage u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_queue  (s_axis_queue),
    .s_axis_seq    (s_axis_seq),
    .s_axis_replay (s_axis_replay),
    .hold          (hold),
    .load_pending  (load_valid),
    .load_write    (load_done),
    .s1_valid      (s1_valid),
    .s1_data       (s1_data),
    .s1_keep       (s1_keep),
    .s1_last       (s1_last),
    .s1_first      (s1_first),
    .s1_queue      (s1_queue),
    .s1_seq        (s1_seq),
    .s1_replay     (s1_replay),
    .s1_cut        (s1_cut),
    .s1_drop       (s1_drop),
    .segment_open  (segment_open)
  );

  // Stages 2 to 4
  logic                 read_valid;
  logic [9:0]           read_queue;
  logic [9:0]           s3_queue;
  framing_t             context_framing;
  logic [31:0]          context_residue;
  logic                 s5_valid;
  pass_t                s5_pass;
  logic [511:0]         s5_data;
  unit_t [UNITS-1:0]    s5_units;
  logic [31:0]          s5_residue;
  logic                 front_empty;

  // The write-back leaving stage 9 updates every residue copy of its queue
  // in stages 3 to 7.
  logic                 write_valid;
  logic [9:0]           write_queue;
  logic [31:0]          write_residue;

  pdu_locator #(
    .FOLD_LANES (FOLD_LANES)
  ) u_locator (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .hold               (hold),
    .s1_valid           (s1_valid),
    .s1_data            (s1_data),
    .s1_keep            (s1_keep),
    .s1_last            (s1_last),
    .s1_first           (s1_first),
    .s1_queue           (s1_queue),
    .s1_seq             (s1_seq),
    .s1_replay          (s1_replay),
    .s1_cut             (s1_cut),
    .s1_drop            (s1_drop),
    .read_valid         (read_valid),
    .read_queue         (read_queue),
    .s3_queue           (s3_queue),
    .context_framing    (context_framing),
    .context_residue    (context_residue),
    .back_valid         (write_valid),
    .back_queue         (write_queue),
    .back_residue       (write_residue),
    .load_clear         (load_done),
    .s5_valid           (s5_valid),
    .s5_pass            (s5_pass),
    .s5_data            (s5_data),
    .s5_units           (s5_units),
    .s5_residue         (s5_residue),
    .front_empty        (front_empty),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

  // Stages 5 to 8
  logic                     gated_back;
  logic                     s6_valid;
  pass_t                    s6_pass;
  logic                     s7_valid;
  pass_t                    s7_pass;
  logic [31:0]              s7_residue;
  logic                     s8_valid;
  pass_t                    s8_pass;
  logic [511:0]             s8_data;
  unit_t [UNITS-1:0]        s6_units;
  logic [UNITS-1:0][31:0]   s6_values;
  logic [UNITS-1:1][31:0]   s6_aligned_low;
  logic [31:0]              s6_moved_low;

  clock_gate u_gate_back (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (gated_back)
  );

  pass_pipe #(
    .FOLD_LANES (FOLD_LANES)
  ) u_pipe (
    .clk            (clk),
    .rst            (rst),
    .gated_clk      (gated_back),
    .stall          (stall),
    .s5_valid       (s5_valid),
    .s5_pass        (s5_pass),
    .s5_units       (s5_units),
    .s5_data        (s5_data),
    .s5_residue     (s5_residue),
    .back_valid     (write_valid),
    .back_queue     (write_queue),
    .back_residue   (write_residue),
    .s6_valid       (s6_valid),
    .s6_pass        (s6_pass),
    .s7_valid       (s7_valid),
    .s7_pass        (s7_pass),
    .s7_residue     (s7_residue),
    .s8_valid       (s8_valid),
    .s8_pass        (s8_pass),
    .s8_data        (s8_data)
  );

  beat_fold u_beat_fold (
    .gated_clk  (gated_back),
    .data       (s5_data),
    .unit       (s5_units[0]),
    .skew       (s6_pass.skew),
    .stage_unit (s6_units[0]),
    .value      (s6_values[0]),
    .moved_low  (s6_moved_low)
  );

  for (genvar lane = 1; lane < UNITS; lane++) begin : g_lane
    fold_lane u_lane (
      .gated_clk   (gated_back),
      .data        (s5_data),
      .unit        (s5_units[lane]),
      .stage_unit  (s6_units[lane]),
      .fold        (),
      .value       (s6_values[lane]),
      .aligned_low (s6_aligned_low[lane])
    );
  end

  unit_t [UNITS-1:0]       s9_units;
  logic [UNITS-1:0][31:0]  s9_digests;
  logic [31:0]             s9_pending;
  logic [31:0]             s9_residue;

  residue_loop #(
    .FOLD_LANES (FOLD_LANES)
  ) u_residue (
    .clk            (clk),
    .gated_clk      (gated_back),
    .stall          (stall),
    .s6_pass        (s6_pass),
    .s6_units       (s6_units),
    .s6_values      (s6_values),
    .s6_aligned_low (s6_aligned_low),
    .s6_moved_low   (s6_moved_low),
    .s8_valid       (s8_valid),
    .s8_pass        (s8_pass),
    .s7_valid       (s7_valid),
    .s7_pass        (s7_pass),
    .s7_residue     (s7_residue),
    .s9_units       (s9_units),
    .s9_digests     (s9_digests),
    .s9_pending     (s9_pending),
    .s9_residue     (s9_residue)
  );

  // Stage 9
  logic         s9_valid;
  pass_t        s9_pass;
  framing_t     write_framing;
  logic         write_header_phase;
  logic         out_valid;
  logic [511:0] out_data;
  logic [63:0]  out_keep;
  logic         out_last;
  logic [9:0]   out_queue;
  logic [31:0]  out_seq;
  logic         out_error;

  digest_writer #(
    .FOLD_LANES (FOLD_LANES)
  ) u_writer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .s8_valid           (s8_valid),
    .s8_pass            (s8_pass),
    .s8_data            (s8_data),
    .s9_units           (s9_units),
    .s9_digests         (s9_digests),
    .s9_pending         (s9_pending),
    .s9_residue         (s9_residue),
    .s9_valid           (s9_valid),
    .s9_pass            (s9_pass),
    .write_valid        (write_valid),
    .write_queue        (write_queue),
    .write_framing      (write_framing),
    .write_residue      (write_residue),
    .write_header_phase (write_header_phase),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_keep           (out_keep),
    .out_last           (out_last),
    .out_queue          (out_queue),
    .out_seq            (out_seq),
    .out_error          (out_error)
  );

  // Context store
  // Stage 3 looks for its queue's context in the later stages, youngest first.
  logic [4:0] stage_match;
  framing_t   stage_framing [5];
  logic       pipeline_empty;

  assign stage_match[0] = s5_valid && s5_pass.owner && s5_pass.write_back && s5_pass.queue == s3_queue;
  assign stage_match[1] = s6_valid && s6_pass.owner && s6_pass.write_back && s6_pass.queue == s3_queue;
  assign stage_match[2] = s7_valid && s7_pass.owner && s7_pass.write_back && s7_pass.queue == s3_queue;
  assign stage_match[3] = s8_valid && s8_pass.owner && s8_pass.write_back && s8_pass.queue == s3_queue;
  assign stage_match[4] = s9_valid && s9_pass.write_back && s9_pass.queue == s3_queue;
  assign stage_framing[0] = s5_pass.framing;
  assign stage_framing[1] = s6_pass.framing;
  assign stage_framing[2] = s7_pass.framing;
  assign stage_framing[3] = s8_pass.framing;
  assign stage_framing[4] = s9_pass.framing;

  assign pipeline_empty = front_empty && !s5_valid && !s6_valid && !s7_valid && !s8_valid && !s9_valid
                          && !segment_open;

  context_store u_context (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_queue         (read_queue),
    .write_valid        (write_valid),
    .write_queue        (write_queue),
    .write_framing      (write_framing),
    .write_residue      (write_residue),
    .write_header_phase (write_header_phase),
    .load_valid         (load_valid),
    .load_queue         (load_queue),
    .load_seq           (load_seq),
    .pipeline_empty     (pipeline_empty),
    .load_done          (load_done),
    .context_queue      (s3_queue),
    .stage_match        (stage_match),
    .stage_framing      (stage_framing),
    .stage_residue      (s9_residue),
    .context_framing    (context_framing),
    .context_residue    (context_residue)
  );

  // Stage 10
  output_stage u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stall         (stall),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_keep       (out_keep),
    .in_last       (out_last),
    .in_queue      (out_queue),
    .in_seq        (out_seq),
    .in_error      (out_error),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_queue  (m_axis_queue),
    .m_axis_seq    (m_axis_seq),
    .m_axis_error  (m_axis_error)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

endmodule
