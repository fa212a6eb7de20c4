// Initial value carried from byte first_byte to the end of the beat

module crc32c_init_term (
  input  logic [5:0]  first_byte,
  output logic [31:0] term
);

  localparam crc32c_pkg::term_table_t TERMS = crc32c_pkg::init_terms();

  assign term = TERMS[first_byte];

endmodule
