// Register contribution of one beat's enabled bytes, from a zero state.
// Byte i is weighted by Z^(BYTES-i+TAIL), so 32 bytes with TAIL = 32 give the
// first half of a beat and 32 bytes with TAIL = 0 the second half.
// Each output bit is a flat XOR of the masked data bits that its selection
// row names, which synthesis builds as a balanced tree.

module crc32c_fold #(
  parameter int BYTES = 64,
  parameter int TAIL = 0
) (
  input  logic [8*BYTES-1:0] data,
  input  logic [BYTES-1:0]   byte_enable,
  output logic [31:0]        fold
);

  logic [8*BYTES-1:0] masked;

  for (genvar index = 0; index < BYTES; index++) begin : g_mask
    assign masked[8*index +: 8] = data[8*index +: 8] & {8{byte_enable[index]}};
  end

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [8*crc32c_pkg::BEAT_BYTES-1:0] SELECT = crc32c_pkg::fold_row(BYTES, TAIL, 5'(row));

    assign fold[row] = ^(masked & SELECT[8*BYTES-1:0]);
  end

endmodule
