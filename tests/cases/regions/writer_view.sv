// Stages 9 and 10 with the units that reach the digest writer held to the region rules
module writer_view
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 1,
  parameter int LANE_ENDS_HIGH = 0,
  parameter bit SOUND_ENDS = 1'b0,
  parameter bit SOUND_OPEN = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       s8_valid,
  input  pass_t                      s8_pass,
  input  logic [511:0]               s8_data,
  input  unit_t [FOLD_LANES:0]       s9_units,
  input  logic [FOLD_LANES:0][31:0]  s9_digests,
  input  logic [31:0]                s9_pending,
  input  logic [31:0]                s9_residue,

  output logic                       s9_valid,
  output pass_t                      s9_pass,
  output logic                       write_valid,
  output logic [9:0]                 write_queue,
  output framing_t                   write_framing,
  output logic [31:0]                write_residue,
  output logic                       write_header_phase,

  output logic [511:0]               m_axis_tdata,
  output logic [63:0]                m_axis_tkeep,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [9:0]                 m_axis_queue,
  output logic [31:0]                m_axis_seq,
  output logic                       m_axis_error
);

  logic                 stall;
  unit_t [FOLD_LANES:0] kept_units;
  logic                 out_valid;
  logic [511:0]         out_data;
  logic [63:0]          out_keep;
  logic                 out_last;
  logic [9:0]           out_queue;
  logic [31:0]          out_seq;
  logic                 out_error;

  // Region rules of a written beat. A unit that breaks a rule gets the ends
  // flag that makes the byte select agree with the rule, so the writer sees
  // exactly the input sequences that keep the rules. The ends flag of lane
  // LANE_ENDS_HIGH then comes stuck at 1, as survivor 14's lane register
  // hands it on.
  always_comb begin
    kept_units = s9_units;
    for (int unit = 0; unit <= FOLD_LANES; unit++) begin
      if (SOUND_ENDS && s9_valid && !(s9_pass.live && s9_units[unit].active)) begin
        kept_units[unit].ends = 1'b0;
      end
      if (SOUND_OPEN && s9_valid && s9_units[unit].active
          && {1'b0, s9_units[unit].high} + 7'd1 < s9_pass.count) begin
        kept_units[unit].ends = 1'b1;
      end
    end
    if (LANE_ENDS_HIGH > 0) begin
      kept_units[LANE_ENDS_HIGH].ends = 1'b1;
    end
  end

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
    .s9_units           (kept_units),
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

endmodule
