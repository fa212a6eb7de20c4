// Beat fold, stages 5 and 6: a fold lane that also takes the region which
// continues from the previous beat. That region's fold is moved by the
// residue's misalignment here, off the residue loop, so the loop only adds it.

module beat_fold
  import digest_pkg::*;
(
  input  logic         gated_clk,

  input  logic [511:0] data,
  input  unit_t        unit,
  input  logic [5:0]   skew,

  output unit_t        stage_unit,
  output logic [31:0]  fold,
  output logic [31:0]  value,
  output logic [31:0]  moved
);

  fold_lane u_lane (
    .gated_clk  (gated_clk),
    .data       (data),
    .unit       (unit),
    .stage_unit (stage_unit),
    .fold       (fold),
    .value      (value)
  );

  crc32c_shift #(
    .AMOUNT_BITS (6),
    .BACKWARD    (1'b0),
    .GROUP_BITS  (3)
  ) u_skew (
    .value   (fold),
    .amount  (skew),
    .shifted (moved)
  );

endmodule
