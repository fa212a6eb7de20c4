// Unit test of the CRC32C arithmetic against a byte-serial CRC

module crc32c_tb;

  localparam int ROUNDS = 2000;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  int passed = 0;
  int failed = 0;

  // Byte-serial reference
  function automatic logic [31:0] serial_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] result;
    result = state ^ {24'b0, data};
    for (int step = 0; step < 8; step++)
      if (result[0])
        result = (result >> 1) ^ 32'h82F63B78;
      else
        result = result >> 1;
    return result;
  endfunction

  function automatic logic [31:0] serial_zeros(input logic [31:0] state, input int count);
    logic [31:0] result;
    result = state;
    for (int index = 0; index < count; index++)
      result = serial_byte(result, 8'h00);
    return result;
  endfunction

  // Bytes first to last of a beat from a given state, disabled bytes as zero
  function automatic logic [31:0] serial_beat(input logic [31:0] state, input logic [511:0] data,
                                              input logic [63:0] enable, input int first, input int last);
    logic [31:0] result;
    result = state;
    for (int index = first; index <= last; index++)
      result = serial_byte(result, enable[index] ? data[8*index +: 8] : 8'h00);
    return result;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] result;
    for (int word = 0; word < 16; word++)
      result[32*word +: 32] = $urandom();
    return result;
  endfunction

  function automatic logic [63:0] span_mask(input int first, input int last);
    logic [63:0] result;
    result = '0;
    for (int index = first; index <= last; index++)
      result[index] = 1'b1;
    return result;
  endfunction

  // Random byte enables, also all on and spans
  function automatic logic [63:0] random_enable();
    int first;
    int last;
    case ($urandom_range(3, 0))
      0: return '1;
      1: begin
        first = $urandom_range(63, 0);
        last = $urandom_range(63, first);
        return span_mask(first, last);
      end
      default: return {$urandom(), $urandom()};
    endcase
  endfunction

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %s: got %08h, expected %08h", name, got, want);
    end
  endtask

  // Devices under test
  logic [511:0] beat;
  logic [63:0] enable;
  logic [31:0] fold_full;
  logic [31:0] fold_low;
  logic [31:0] fold_high;

  crc32c_fold #(.BYTES(64), .TAIL(0)) u_fold_full (
    .data(beat),
    .byte_enable(enable),
    .fold(fold_full)
  );

  crc32c_fold #(.BYTES(32), .TAIL(32)) u_fold_low (
    .data(beat[255:0]),
    .byte_enable(enable[31:0]),
    .fold(fold_low)
  );

  crc32c_fold #(.BYTES(32), .TAIL(0)) u_fold_high (
    .data(beat[511:256]),
    .byte_enable(enable[63:32]),
    .fold(fold_high)
  );

  logic [31:0] residue;
  logic [31:0] carried;

  crc32c_mul64 u_mul64 (
    .value(residue),
    .product(carried)
  );

  logic [5:0] first_byte;
  logic [31:0] term;

  crc32c_init_term u_init_term (
    .first_byte(first_byte),
    .term(term)
  );

  logic [31:0] shift_value;
  logic [5:0] amount;
  logic [31:0] forward;
  logic [31:0] forward_back;
  logic [31:0] backward;
  logic [31:0] backward_forward;

  crc32c_shift #(.AMOUNT_BITS(6), .BACKWARD(0)) u_forward (
    .value(shift_value),
    .amount(amount),
    .shifted(forward)
  );

  crc32c_shift #(.AMOUNT_BITS(6), .BACKWARD(1)) u_forward_back (
    .value(forward),
    .amount(amount),
    .shifted(forward_back)
  );

  crc32c_shift #(.AMOUNT_BITS(6), .BACKWARD(1)) u_backward (
    .value(shift_value),
    .amount(amount),
    .shifted(backward)
  );

  crc32c_shift #(.AMOUNT_BITS(6), .BACKWARD(0)) u_backward_forward (
    .value(backward),
    .amount(amount),
    .shifted(backward_forward)
  );

  // Seven amount bits in groups of four, three and two
  logic [6:0] wide_amount;
  logic [31:0] wide_forward;
  logic [31:0] wide_forward_back;
  logic [31:0] wide_backward;
  logic [31:0] narrow_forward;
  logic [31:0] narrow_backward;

  crc32c_shift #(.AMOUNT_BITS(7), .BACKWARD(0), .GROUP_BITS(4)) u_wide_forward (
    .value(shift_value),
    .amount(wide_amount),
    .shifted(wide_forward)
  );

  crc32c_shift #(.AMOUNT_BITS(7), .BACKWARD(1), .GROUP_BITS(4)) u_wide_forward_back (
    .value(wide_forward),
    .amount(wide_amount),
    .shifted(wide_forward_back)
  );

  crc32c_shift #(.AMOUNT_BITS(7), .BACKWARD(1), .GROUP_BITS(4)) u_wide_backward (
    .value(shift_value),
    .amount(wide_amount),
    .shifted(wide_backward)
  );

  crc32c_shift #(.AMOUNT_BITS(7), .BACKWARD(0), .GROUP_BITS(3)) u_narrow_forward (
    .value(shift_value),
    .amount(wide_amount),
    .shifted(narrow_forward)
  );

  crc32c_shift #(.AMOUNT_BITS(7), .BACKWARD(1), .GROUP_BITS(2)) u_narrow_backward (
    .value(shift_value),
    .amount(wide_amount),
    .shifted(narrow_backward)
  );

  // Region end alignment
  logic [31:0] unaligned;
  logic [5:0] last_byte;
  logic [31:0] aligned;

  crc32c_shift #(.AMOUNT_BITS(6), .BACKWARD(1)) u_align (
    .value(unaligned),
    .amount(6'd63 - last_byte),
    .shifted(aligned)
  );

  initial begin
    logic [31:0] want;
    logic [31:0] state;
    int first;
    int last;
    int beats;
    logic [511:0] message [4];
    string text;

    // Reference check value
    text = "123456789";
    state = INIT;
    for (int index = 0; index < text.len(); index++)
      state = serial_byte(state, text[index]);
    check("reference", state ^ INIT, 32'hE3069283);

    // Fold and its two halves
    for (int round = 0; round < ROUNDS; round++) begin
      beat = random_beat();
      enable = random_enable();
      #1;
      check("fold", fold_full, serial_beat('0, beat, enable, 0, 63));
      check("fold low half", fold_low, serial_zeros(serial_beat('0, beat, enable, 0, 31), 32));
      check("fold high half", fold_high, serial_beat('0, beat, enable, 32, 63));
      check("fold halves", fold_low ^ fold_high, fold_full);
    end

    // One beat of zero bytes
    for (int round = 0; round < ROUNDS; round++) begin
      residue = $urandom();
      #1;
      check("mul64", carried, serial_zeros(residue, 64));
    end

    // Init term for every first byte
    for (int index = 0; index < 64; index++) begin
      first_byte = 6'(index);
      #1;
      check("init term", term, serial_zeros(INIT, 64 - index));
    end

    // Shifts, every amount and then random ones
    for (int round = 0; round < ROUNDS; round++) begin
      shift_value = $urandom();
      amount = round < 64 ? 6'(round) : 6'($urandom());
      wide_amount = round < 128 ? 7'(round) : 7'($urandom());
      #1;
      check("shift forward", forward, serial_zeros(shift_value, int'(amount)));
      check("shift backward", serial_zeros(backward, int'(amount)), shift_value);
      check("forward then backward", forward_back, shift_value);
      check("backward then forward", backward_forward, shift_value);
      check("wide forward", wide_forward, serial_zeros(shift_value, int'(wide_amount)));
      check("wide backward", serial_zeros(wide_backward, int'(wide_amount)), shift_value);
      check("wide forward then backward", wide_forward_back, shift_value);
      check("narrow groups forward", narrow_forward, wide_forward);
      check("narrow groups backward", narrow_backward, wide_backward);
    end

    // A full beat from any state
    for (int round = 0; round < ROUNDS; round++) begin
      beat = random_beat();
      enable = '1;
      residue = $urandom();
      #1;
      check("beat from state", carried ^ fold_full, serial_beat(residue, beat, enable, 0, 63));
    end

    // A region inside one beat, final XOR included
    for (int round = 0; round < ROUNDS; round++) begin
      first = round < 64 ? round : $urandom_range(63, 0);
      last = round < 64 ? 63 : $urandom_range(63, first);
      if (round >= 64 && round < 128)
        last = first;
      beat = random_beat();
      enable = span_mask(first, last);
      first_byte = 6'(first);
      last_byte = 6'(last);
      #1;
      unaligned = term ^ fold_full;
      #1;
      want = serial_beat(INIT, beat, '1, first, last) ^ INIT;
      check("region in beat", aligned ^ INIT, want);
    end

    // A region over several beats, carried by the residue
    for (int round = 0; round < ROUNDS; round++) begin
      beats = $urandom_range(4, 2);
      first = $urandom_range(63, 0);
      last = $urandom_range(63, 0);
      for (int index = 0; index < beats; index++)
        message[index] = random_beat();
      want = serial_beat(INIT, message[0], '1, first, 63);
      for (int index = 1; index < beats - 1; index++)
        want = serial_beat(want, message[index], '1, 0, 63);
      want = serial_beat(want, message[beats-1], '1, 0, last) ^ INIT;

      beat = message[0];
      enable = span_mask(first, 63);
      first_byte = 6'(first);
      #1;
      residue = term ^ fold_full;
      for (int index = 1; index < beats; index++) begin
        beat = message[index];
        enable = index == beats - 1 ? span_mask(0, last) : '1;
        #1;
        residue = carried ^ fold_full;
      end
      unaligned = residue;
      last_byte = 6'(last);
      #1;
      check("region over beats", aligned ^ INIT, want);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "crc32c unit test failed");
    $finish;
  end

endmodule
