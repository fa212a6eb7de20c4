// Stages 6 to 8 of the pass records and beat data, which all move together
// unless the output stalls. The context residue of a segment's first beat
// follows every commit to its queue until stage 7 uses it.

module pass_pipe
  import digest_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         gated_clk,
  input  logic         stall,

  input  logic         s5_valid,
  input  pass_t        s5_pass,
  input  logic [511:0] s5_data,
  input  logic [31:0]  s5_residue,

  input  logic [3:0]        commit_valid,
  input  logic [3:0][7:0]   commit_address,
  input  logic [3:0][31:0]  commit_residue,

  output logic         s6_valid,
  output pass_t        s6_pass,
  output logic [31:0]  s6_residue,
  output logic         s7_valid,
  output pass_t        s7_pass,
  output logic [31:0]  s7_residue,
  output logic         s8_valid,
  output pass_t        s8_pass,
  output logic [511:0] s8_data
);

  logic [511:0] s6_data;
  logic [511:0] s7_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else if (!stall) begin
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s6_pass <= s5_pass;
    s6_data <= s5_data;
    s7_pass <= s6_pass;
    s7_data <= s6_data;
    s8_pass <= s7_pass;
    s8_data <= s7_data;
  end

  // Context residue
  function automatic logic commit_hit(input logic [9:0] queue);
    return commit_valid[queue[9:8]] && commit_address[queue[9:8]] == queue[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!stall) begin
      s6_residue <= commit_hit(s5_pass.queue) ? commit_residue[s5_pass.queue[9:8]] : s5_residue;
      s7_residue <= commit_hit(s6_pass.queue) ? commit_residue[s6_pass.queue[9:8]] : s6_residue;
    end else begin
      if (commit_hit(s6_pass.queue)) begin
        s6_residue <= commit_residue[s6_pass.queue[9:8]];
      end
      if (commit_hit(s7_pass.queue)) begin
        s7_residue <= commit_residue[s7_pass.queue[9:8]];
      end
    end
  end

endmodule
