// Stages 6 to 8 of the pass records and beat data, which all move together
// unless the output stalls. The context residue of a segment's first beat
// follows every write-back of its queue until stage 7 uses it.

module pass_pipe
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         gated_clk,
  input  logic         stall,

  input  logic         s5_valid,
  input  pass_t        s5_pass,
  input  unit_t [FOLD_LANES:0] s5_units,
  input  logic [511:0] s5_data,
  input  logic [31:0]  s5_residue,

  input  logic         back_valid,
  input  logic [9:0]   back_queue,
  input  logic [31:0]  back_residue,

  output logic         s6_valid,
  output pass_t        s6_pass,
  output logic         s7_valid,
  output pass_t        s7_pass,
  output logic [31:0]  s7_residue,
  output logic         s8_valid,
  output pass_t        s8_pass,
  output logic [511:0] s8_data
);

  logic [511:0] s6_data;
  logic [511:0] s7_data;
  logic [31:0]  s6_residue;
  pass_t        s5_marked;

  // A digest cut at the end of the beat belongs to the last region that
  // ends there, which is always in the beat pass. The unit whose region stays
  // open carries the residue, and with none the carry is empty. The residue
  // slot to write follows from the framing left by the beat.
  always_comb begin
    logic [6:0] last_high;
    logic       found;
    logic       open;
    s5_marked = s5_pass;
    open = 1'b0;
    s5_marked.carry_unit = 2'd0;
    for (int unit = 0; unit <= FOLD_LANES; unit++) begin
      if (s5_units[unit].active && !s5_units[unit].ends) begin
        open = 1'b1;
        s5_marked.carry_unit = 2'(unit);
      end
    end
    if (s5_pass.carry == CARRY_UNIT && !open) begin
      s5_marked.carry = CARRY_NONE;
    end
    s5_marked.header_phase = s5_pass.framing.missing != 3'd0
                             || (s5_pass.framing.flag_h
                                 && {1'b0, s5_pass.framing.offset} < 33'(s5_pass.framing.hlen) + 33'd4);
    last_high = 7'd0;
    found = 1'b0;
    s5_marked.spill_unit = 2'd0;
    for (int unit = 0; unit <= FOLD_LANES; unit++) begin
      if (s5_units[unit].active && s5_units[unit].ends && (!found || {1'b0, s5_units[unit].high} > last_high)) begin
        last_high = {1'b0, s5_units[unit].high};
        s5_marked.spill_unit = 2'(unit);
        found = 1'b1;
      end
    end
    s5_marked.spill = found && s5_pass.beat && last_high + 7'd5 > s5_pass.count;
  end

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
    s6_pass <= s5_marked;
    s6_data <= s5_data;
    s7_pass <= s6_pass;
    s7_data <= s6_data;
    s8_pass <= s7_pass;
    s8_data <= s7_data;
  end

  // Context residue
  function automatic logic back_hit(input logic [9:0] queue);
    return back_valid && back_queue == queue;
  endfunction

  always_ff @(posedge clk) begin
    if (!stall) begin
      s6_residue <= back_hit(s5_pass.queue) ? back_residue : s5_residue;
      s7_residue <= back_hit(s6_pass.queue) ? back_residue : s6_residue;
    end else begin
      if (back_hit(s6_pass.queue)) begin
        s6_residue <= back_residue;
      end
      if (back_hit(s7_pass.queue)) begin
        s7_residue <= back_residue;
      end
    end
  end

endmodule
