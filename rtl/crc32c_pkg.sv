// CRC32C constants and the constant functions behind the CRC matrices

package crc32c_pkg;

  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;
  localparam int BEAT_BYTES = 64;

  // Image of bit 31 under the inverse bit step
  localparam logic [31:0] UNDO_POLY = {POLY[30:0], 1'b1};

  // Row k of a matrix lists the input bits that feed output bit k.
  typedef logic [31:0][31:0] matrix_t;

  // Bit steps
  // The forward step shifts right and adds POLY when a one leaves. Because
  // bit 31 of POLY is set, bit 31 after a step tells which bit left, which
  // makes the step invertible. The functions below walk the transposed steps
  // on one row at a time, so no matrix product is ever formed.
  function automatic logic [31:0] state_step(input logic [31:0] state);
    return (state >> 1) ^ (POLY & {32{state[0]}});
  endfunction

  function automatic logic [31:0] row_step(input logic [31:0] row);
    return {row[30:0], ^(row & POLY)};
  endfunction

  function automatic logic [31:0] row_undo(input logic [31:0] row);
    return {^(row & UNDO_POLY), row[31:1]};
  endfunction

  // Z^count, or Z^-count for a negative count
  function automatic matrix_t power(input int count);
    matrix_t rows;
    logic [31:0] reach;
    for (int row = 0; row < 32; row++) begin
      reach = 32'd1 << row;
      for (int step = 0; step < 8 * count; step++)
        reach = row_step(reach);
      for (int step = 0; step < -8 * count; step++)
        reach = row_undo(reach);
      rows[row] = reach;
    end
    return rows;
  endfunction

  // Fold selection row
  // Bit 8*i+j is set when data bit j of byte i reaches register bit `row`
  // after bytes i+1 to bytes-1 and then tail zero bytes. Only bits below
  // 8*bytes are filled.
  function automatic logic [8*BEAT_BYTES-1:0] fold_row(input int bytes, input int tail, input logic [4:0] row);
    logic [8*BEAT_BYTES-1:0] selection;
    logic [31:0] reach;
    selection = '0;
    reach = 32'd1 << row;
    for (int step = 0; step < 8 * (tail + 1); step++)
      reach = row_step(reach);
    for (int byte_index = bytes - 1; byte_index >= 0; byte_index--) begin
      selection[8*byte_index +: 8] = reach[7:0];
      for (int step = 0; step < 8; step++)
        reach = row_step(reach);
    end
    return selection;
  endfunction

  // Init term table
  // Entry b is the initial value carried through bytes b to 63 of a beat.
  typedef logic [BEAT_BYTES-1:0][31:0] term_table_t;

  function automatic term_table_t init_terms();
    term_table_t terms;
    logic [31:0] state;
    state = INIT;
    for (int first = BEAT_BYTES - 1; first >= 0; first--) begin
      for (int step = 0; step < 8; step++)
        state = state_step(state);
      terms[first] = state;
    end
    return terms;
  endfunction

endpackage
