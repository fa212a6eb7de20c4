// Register moved by a variable number of zero bytes, forward or back.
// The amount is taken in groups of GROUP_BITS bits, lowest group first. Each
// group forms every constant product of its input in parallel and the group's
// amount bits select one, so the amount only drives mux selects. Seven amount
// bits should use GROUP_BITS = 4, because groups of 3, 3 and 1 add a third
// XOR tree and mux to the path.

module crc32c_shift #(
  parameter int AMOUNT_BITS = 6,
  parameter bit BACKWARD = 1'b0,
  parameter int GROUP_BITS = 3
) (
  input  logic [31:0]            value,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0]            shifted
);

  localparam int GROUPS = (AMOUNT_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int DIRECTION = BACKWARD ? -1 : 1;

  logic [31:0] stage [GROUPS+1];

  assign stage[0] = value;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_BITS;
    localparam int WIDTH = AMOUNT_BITS - LOW < GROUP_BITS ? AMOUNT_BITS - LOW : GROUP_BITS;

    logic [31:0] product [2**WIDTH];

    for (genvar choice = 0; choice < 2**WIDTH; choice++) begin : g_choice
      localparam crc32c_pkg::matrix_t ROWS = crc32c_pkg::power(DIRECTION * (choice << LOW));

      for (genvar row = 0; row < 32; row++) begin : g_row
        assign product[choice][row] = ^(stage[group] & ROWS[row]);
      end
    end

    assign stage[group+1] = product[amount[LOW +: WIDTH]];
  end

  assign shifted = stage[GROUPS];

endmodule
