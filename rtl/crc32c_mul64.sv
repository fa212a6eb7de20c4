// Register carried through one full beat of zero bytes

module crc32c_mul64 (
  input  logic [31:0] value,
  output logic [31:0] product
);

  localparam crc32c_pkg::matrix_t ROWS = crc32c_pkg::power(crc32c_pkg::BEAT_BYTES);

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign product[row] = ^(value & ROWS[row]);
  end

endmodule
