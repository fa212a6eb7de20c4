// Residue loop (stage 7) and finish (stage 8). Stage 7 carries the open CRC
// of a queue from beat to beat: the residue in, moved by one beat of zero
// bytes unless the misalignment wrapped, plus the moved beat fold. The residue
// in is the loop register when the previous beat was of the same queue, or else
// the newest copy of the queue's context. Stage 8 takes the beat fold's region
// back to its last byte, or to the beat's last valid byte while it stays open,
// which also undoes the misalignment; the lanes arrive there aligned already.

module residue_loop
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 2
) (
  input  logic                       clk,
  input  logic                       gated_clk,
  input  logic                       stall,

  input  pass_t                      s6_pass,
  input  unit_t [FOLD_LANES:0]       s6_units,
  input  logic [FOLD_LANES:0][31:0]  s6_values,
  input  logic [FOLD_LANES:1][31:0]  s6_aligned_low,
  input  logic [31:0]                s6_moved_low,
  input  logic                       s8_valid,
  input  pass_t                      s8_pass,

  input  logic                       s7_valid,
  input  pass_t                      s7_pass,
  input  logic [31:0]                s7_residue,

  output unit_t [FOLD_LANES:0]       s9_units,
  output logic [FOLD_LANES:0][31:0]  s9_digests,
  output logic [31:0]                s9_pending,
  output logic [31:0]                s9_residue
);

  import crc32c_pkg::*;

  localparam int UNITS = FOLD_LANES + 1;

  // One byte from the initial value, for a header of which only the type
  // byte has been seen
  function automatic logic [31:0] type_state(input logic [7:0] kind);
    logic [31:0] state;
    state = INIT ^ {24'd0, kind};
    for (int step = 0; step < 8; step++) begin
      state = state_step(state);
    end
    return state;
  endfunction

  // ------------------------------------------------------------------
  // Stage 6 to 7
  unit_t [UNITS-1:0]       s7_units;
  logic  [UNITS-1:0][31:0] s7_values;
  logic  [UNITS-1:1][31:0] s7_aligned_low;
  logic  [3:0][31:0]       s7_moved_low;
  logic                    s7_from_stage;
  logic  [31:0]            s9_beat_residue;

  always_ff @(posedge gated_clk) begin
    s7_units <= s6_units;
    s7_values <= s6_values;
    s7_aligned_low <= s6_aligned_low;
    s7_moved_low <= {4{s6_moved_low}};
    s7_from_stage <= s8_valid && s8_pass.owner && s8_pass.write_back && s8_pass.queue == s6_pass.queue;
  end

  // ------------------------------------------------------------------
  // Stage 7: residue loop
  // The high bits of the fold's move run beside the beat product, which
  // they meet only at the last XOR. The moved fold is held four times, each
  // copy feeding two of the eight constant products, because one register
  // driving all eight was the slowest start of the stage.
  logic [31:0] loop_residue;
  logic [31:0] context_in;
  logic [31:0] residue_in;
  logic [31:0] product;
  logic [3:0][31:0] moved_quarter;
  logic [31:0] moved;
  logic [31:0] carried;
  logic [31:0] residue_next;

  assign context_in = s7_from_stage ? s9_beat_residue : s7_residue;
  assign residue_in = s7_pass.from_loop ? loop_residue : context_in;

  crc32c_mul64 u_beat (
    .value   (residue_in),
    .product (product)
  );

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_skew_quarter
    crc32c_shift #(
      .AMOUNT_BITS (6),
      .BACKWARD    (1'b0),
      .GROUP_BITS  (3)
    ) u_skew_high (
      .value   (s7_moved_low[quarter]),
      .amount  ({2'(quarter), s7_pass.skew[3], 3'd0}),
      .shifted (moved_quarter[quarter])
    );
  end

  assign moved = moved_quarter[s7_pass.skew[5:4]];
  assign carried = (s7_pass.skew_wrap ? residue_in : product) ^ moved;

  always_comb begin
    case (s7_pass.carry)
      CARRY_UNIT: begin
        residue_next = s7_pass.carry_unit == 2'd0 && s7_pass.continuing ? carried : s7_values[s7_pass.carry_unit];
      end
      CARRY_TYPE: begin
        residue_next = type_state(s7_pass.type_byte);
      end
      CARRY_PASS: begin
        residue_next = residue_in;
      end
      default: begin
        residue_next = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!stall && s7_valid && s7_pass.owner) begin
      loop_residue <= residue_next;
    end
  end

  // Lanes: high bits of the alignment
  logic [UNITS-1:1][31:0] aligned;

  for (genvar unit = 1; unit < UNITS; unit++) begin : g_align
    crc32c_shift #(
      .AMOUNT_BITS (6),
      .BACKWARD    (1'b1),
      .GROUP_BITS  (3)
    ) u_align_high (
      .value   (s7_aligned_low[unit]),
      .amount  ({s7_units[unit].align[5:3], 3'd0}),
      .shifted (aligned[unit])
    );
  end

  // The beat fold's value for stage 8: the loop sum of a continuing region,
  // which still holds the misalignment, or the value of a region it started.
  // Its move back is decoded here into one-hot selects for the three high and
  // the four low bits, so that stage 8 starts from registered selects.
  logic [31:0] beat_value;
  logic [6:0]  beat_amount;
  logic [15:0] beat_low_select;
  logic [7:0]  beat_high_select;

  assign beat_value = s7_pass.continuing ? carried : s7_values[0];
  assign beat_amount = {1'b0, s7_units[0].align} + (s7_pass.continuing ? {1'b0, s7_pass.skew} : 7'd0);
  assign beat_low_select = 16'd1 << beat_amount[3:0];
  assign beat_high_select = 8'd1 << beat_amount[6:4];

  // ------------------------------------------------------------------
  // Stage 7 to 8
  unit_t [UNITS-1:0]       s8_units;
  logic  [UNITS-1:1][31:0] s8_aligned;
  logic  [31:0]            s8_residue;
  logic  [31:0]            s8_context;
  logic  [31:0]            s8_beat_value;
  logic  [3:0][7:0]        s8_high_select;
  logic  [15:0]            s8_low_select;

  always_ff @(posedge gated_clk) begin
    s8_units <= s7_units;
    s8_aligned <= aligned;
    s8_residue <= residue_next;
    s8_context <= context_in;
    s8_beat_value <= beat_value;
    s8_high_select <= {4{beat_high_select}};
    s8_low_select <= beat_low_select;
  end

  // ------------------------------------------------------------------
  // Stage 8: finish
  // The previous beat's context is the aligned residue it left, or the
  // digest it left pending, from the loop when it was of the same queue.
  logic [31:0] output_loop;
  logic [31:0] previous;
  logic [31:0] beat_aligned;
  logic [UNITS-1:0][31:0] ended;
  logic [UNITS-1:0][31:0] digest;
  logic [31:0] residue_out;

  assign previous = s8_pass.from_loop ? output_loop : s8_context;

  // Beat fold alignment: back by the three high amount bits, then by the
  // four low ones, each a set of constant products and a one-hot select.
  // The first select is needed early in every row, so it is held four times,
  // one copy for each eight rows.
  logic [7:0][31:0]  high_products;
  logic [15:0][31:0] low_products;
  logic [31:0]       high_moved;

  for (genvar choice = 0; choice < 8; choice++) begin : g_high_choice
    localparam crc32c_pkg::matrix_t ROWS = crc32c_pkg::power(-16 * choice);

    for (genvar row = 0; row < 32; row++) begin : g_row
      assign high_products[choice][row] = ^(s8_beat_value & ROWS[row]);
    end
  end

  always_comb begin
    high_moved = 32'd0;
    for (int row = 0; row < 32; row++) begin
      for (int choice = 0; choice < 8; choice++) begin
        high_moved[row] = high_moved[row] | (high_products[choice][row] & s8_high_select[row / 8][choice]);
      end
    end
  end

  for (genvar choice = 0; choice < 16; choice++) begin : g_low_choice
    localparam crc32c_pkg::matrix_t ROWS = crc32c_pkg::power(-choice);

    for (genvar row = 0; row < 32; row++) begin : g_row
      assign low_products[choice][row] = ^(high_moved & ROWS[row]);
    end
  end

  always_comb begin
    beat_aligned = 32'd0;
    for (int choice = 0; choice < 16; choice++) begin
      beat_aligned = beat_aligned | (low_products[choice] & {32{s8_low_select[choice]}});
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_digest
    if (unit == 0) begin : g_beat
      assign ended[unit] = beat_aligned;
    end else begin : g_lane
      assign ended[unit] = s8_aligned[unit];
    end
    assign digest[unit] = ended[unit] ^ INIT;
  end

  // Residue to keep: the context passed on, the digest left pending, or the
  // open region's aligned register. The beat fold's aligned value arrives last,
  // so its choice is made from the pass alone and it meets one select.
  logic        beat_kept;
  logic        beat_as_digest;
  logic [31:0] other_kept;

  always_comb begin
    beat_kept = 1'b0;
    beat_as_digest = 1'b0;
    if (s8_pass.carry != CARRY_PASS) begin
      if (s8_pass.spill) begin
        beat_kept = s8_pass.spill_unit == 2'd0;
        beat_as_digest = 1'b1;
      end else if (!s8_pass.pending_stays) begin
        beat_kept = s8_pass.carry == CARRY_UNIT && s8_pass.carry_unit == 2'd0;
      end
    end
  end

  // The lanes' values only, so that no path from the beat fold runs here
  logic [UNITS-1:0][31:0] lane_ended;
  logic [UNITS-1:0][31:0] lane_digest;

  always_comb begin
    lane_ended = ended;
    lane_digest = digest;
    lane_ended[0] = 32'd0;
    lane_digest[0] = 32'd0;
  end

  always_comb begin
    if (s8_pass.carry == CARRY_PASS) begin
      other_kept = previous;
    end else if (s8_pass.spill) begin
      other_kept = lane_digest[s8_pass.spill_unit];
    end else if (s8_pass.pending_stays) begin
      other_kept = previous;
    end else if (s8_pass.carry == CARRY_UNIT) begin
      other_kept = lane_ended[s8_pass.carry_unit];
    end else begin
      other_kept = s8_residue;
    end
  end

  assign residue_out = beat_kept ? beat_aligned ^ (beat_as_digest ? INIT : 32'd0) : other_kept;

  always_ff @(posedge clk) begin
    if (!stall && s8_valid && s8_pass.owner) begin
      output_loop <= residue_out;
    end
  end

  // ------------------------------------------------------------------
  // Stage 8 to 9
  // The residue of a beat stays while the extra passes of its charge go by.
  always_ff @(posedge gated_clk) begin
    s9_units <= s8_units;
    s9_digests <= digest;
    s9_pending <= previous;
  end

  always_ff @(posedge clk) begin
    if (!stall && s8_valid && s8_pass.beat) begin
      s9_beat_residue <= residue_out;
    end
  end

  assign s9_residue = s9_beat_residue;

endmodule
