// One fold lane, stages 5 and 6: the masked XOR reduction of one CRC region of
// the beat, in two halves registered between the stages. The value out is the
// region's register contribution at byte 63, plus its initial value when the
// region starts in this beat. Its alignment to the region's last byte starts
// here with the low three bits of the amount; stage 7 does the rest.

module fold_lane
  import digest_pkg::*;
#(
  parameter bit ALIGN = 1'b1
) (
  input  logic         gated_clk,

  input  logic [511:0] data,
  input  unit_t        unit,

  output unit_t        stage_unit,
  output logic [31:0]  fold,
  output logic [31:0]  value,
  output logic [31:0]  aligned_low
);

  logic [63:0] enable;
  logic [63:0] from_low;
  logic [63:0] to_high;
  logic [31:0] half_low;
  logic [31:0] half_high;
  logic [31:0] fold_low;
  logic [31:0] fold_high;
  logic [31:0] init_term;

  // Stage 5: byte mask and the two halves
  assign from_low = ~64'd0 << unit.low;
  assign to_high = ~64'd0 >> (6'd63 - unit.high);
  assign enable = unit.active ? from_low & to_high : 64'd0;

  crc32c_fold #(
    .BYTES (32),
    .TAIL  (32)
  ) u_fold_low (
    .data        (data[255:0]),
    .byte_enable (enable[31:0]),
    .fold        (half_low)
  );

  crc32c_fold #(
    .BYTES (32),
    .TAIL  (0)
  ) u_fold_high (
    .data        (data[511:256]),
    .byte_enable (enable[63:32]),
    .fold        (half_high)
  );

  always_ff @(posedge gated_clk) begin
    fold_low <= half_low;
    fold_high <= half_high;
    stage_unit <= unit;
  end

  // Stage 6: join the halves and add the initial value
  crc32c_init_term u_init_term (
    .first_byte (stage_unit.low),
    .term       (init_term)
  );

  assign fold = fold_low ^ fold_high;
  assign value = stage_unit.starts ? fold ^ init_term : fold;

  if (ALIGN) begin : g_align
    crc32c_shift #(
      .AMOUNT_BITS (6),
      .BACKWARD    (1'b1),
      .GROUP_BITS  (3)
    ) u_align_low (
      .value   (value),
      .amount  ({3'd0, stage_unit.align[2:0]}),
      .shifted (aligned_low)
    );
  end else begin : g_no_align
    assign aligned_low = value;
  end

endmodule
