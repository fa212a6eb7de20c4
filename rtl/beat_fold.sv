// Beat fold, stages 5 and 6: a fold lane that also takes the region which
// continues from the previous beat. That region's fold must be moved by the
// residue's misalignment before the residue loop adds it; the low three bits
// of the move are done here and the rest in stage 7, beside the loop.

module beat_fold
  import digest_pkg::*;
(
  input  logic         gated_clk,

  input  logic [511:0] data,
  input  unit_t        unit,
  input  logic [5:0]   skew,

  output unit_t        stage_unit,
  output logic [31:0]  value,
  output logic [31:0]  moved_low
);

  logic [31:0] fold;

  fold_lane #(
    .ALIGN (1'b0)
  ) u_lane (
    .gated_clk   (gated_clk),
    .data        (data),
    .unit        (unit),
    .stage_unit  (stage_unit),
    .fold        (fold),
    .value       (value),
    .aligned_low ()
  );

  crc32c_shift #(
    .AMOUNT_BITS (6),
    .BACKWARD    (1'b0),
    .GROUP_BITS  (3)
  ) u_skew_low (
    .value   (fold),
    .amount  ({3'd0, skew[2:0]}),
    .shifted (moved_low)
  );

endmodule
