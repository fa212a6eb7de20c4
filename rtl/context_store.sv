// Queue context store: four banks of two framing macros and one residue
// macro, with a read register and a one-entry write buffer per bank. A read
// always wins the bank; a buffered write drains in the next cycle the bank is
// idle, and a write-back arriving at an idle bank with an empty buffer goes
// straight in. A write-back also loads a read register holding its address.
// Stage 3 takes the youngest copy of its queue's context from the later
// stages, the bank's write buffer or the read register.

module context_store
  import digest_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [9:0]   read_queue,

  input  logic         write_valid,
  input  logic [9:0]   write_queue,
  input  framing_t     write_framing,
  input  logic [31:0]  write_residue,
  input  logic         write_header_phase,

  input  logic         load_valid,
  input  logic [9:0]   load_queue,
  input  logic [31:0]  load_seq,
  input  logic         pipeline_empty,
  output logic         load_done,

  input  logic [9:0]   context_queue,
  input  logic [4:0]   stage_match,
  input  framing_t     stage_framing [5],
  input  logic [31:0]  stage_residue,
  output framing_t     context_framing,
  output logic [31:0]  context_residue
);

  logic         load_write;
  logic         buffers_empty;
  logic         load_once;
  framing_t     load_framing;

  logic [3:0]         buffer_valid;
  logic [7:0]         buffer_address [4];
  framing_t           buffer_framing [4];
  logic [63:0]        buffer_residue [4];
  logic [7:0]         read_address [4];
  logic [3:0]         read_capture;
  framing_t           read_framing [4];
  logic [63:0]        read_residue [4];

  logic [63:0] write_word_residue;
  logic [7:0]  read_queue_before;

  always_ff @(posedge clk) begin
    read_queue_before <= read_queue[7:0];
  end

  assign write_word_residue = write_header_phase ? {32'd0, write_residue} : {write_residue, 32'd0};

  // Ring context load
  // It waits for an empty pipeline and empty buffers, so no read, drain or
  // write-back can meet it in the bank. load_done is given once per load.
  always_comb begin
    load_framing = '0;
    load_framing.in_step = 1'b1;
    load_framing.expected = load_seq;
  end
  assign buffers_empty = buffer_valid == 4'd0;
  assign load_write = load_valid && !load_once && pipeline_empty && buffers_empty && !rst;
  assign load_done = load_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_once <= 1'b0;
    end else begin
      load_once <= load_write;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         read_here;
    logic         write_here;
    logic         load_here;
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [191:0] write_data;
    logic [191:0] read_data;
    logic         buffer_take;
    logic         back_hits_read;
    logic         gated_buffer;
    logic         gated_read;
    logic [7:0]   held_address;
    framing_t     held_framing;
    logic [63:0]  held_residue;
    framing_t     read_word_framing;
    logic [63:0]  read_word_residue;

    assign read_here = read_valid && read_queue[9:8] == 2'(bank);
    assign write_here = write_valid && write_queue[9:8] == 2'(bank);
    assign load_here = load_write && load_queue[9:8] == 2'(bank);

    // Port arbitration
    // The read decision comes late in the cycle from the stage 4 hold, and
    // the load decision from the reset, so they only switch the enables and
    // the address. The write data and the read register match are settled
    // without them.
    logic         back_pending;
    logic         write_pending;
    logic [7:0]   write_address;

    always_comb begin
      write_address = load_queue[7:0];
      write_data = {64'd0, 9'd0, load_framing};
      if (buffer_valid[bank]) begin
        write_address = buffer_address[bank];
        write_data = {buffer_residue[bank], 9'd0, buffer_framing[bank]};
      end else if (write_here) begin
        write_address = write_queue[7:0];
        write_data = {write_word_residue, 9'd0, write_framing};
      end
    end

    assign back_pending = buffer_valid[bank] || write_here;
    assign write_pending = back_pending || load_here;
    assign chip_enable = read_here || write_pending;
    assign write_enable = !read_here && write_pending;
    assign address = read_here ? read_queue[7:0] : write_address;

    sram_256x64 u_framing_low (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[63:0]),
      .rdata (read_data[63:0])
    );

    sram_256x64 u_framing_high (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[127:64]),
      .rdata (read_data[127:64])
    );

    sram_256x64 u_residue (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[191:128]),
      .rdata (read_data[191:128])
    );

    // Write buffer
    // A write-back that meets a read or a full buffer waits here. The buffer
    // can never be full and read when a second write-back arrives, because
    // reads never fall on two edges in a row.
    assign buffer_take = write_here && (read_here || buffer_valid[bank]);

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[bank] <= 1'b0;
      end else if (buffer_take) begin
        buffer_valid[bank] <= 1'b1;
      end else if (!read_here) begin
        buffer_valid[bank] <= 1'b0;
      end
    end

    clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      (buffer_take),
      .test_enable (scan_en),
      .gated_clk   (gated_buffer)
    );

    always_ff @(posedge gated_buffer) begin
      held_address <= write_queue[7:0];
      held_framing <= write_framing;
      held_residue <= write_word_residue;
    end

    assign buffer_address[bank] = held_address;
    assign buffer_framing[bank] = held_framing;
    assign buffer_residue[bank] = held_residue;

    // Read register
    // It takes the macro output in the cycle after the read, whatever the
    // stall does, because the macro does not hold it. A write-back to the
    // address it holds replaces it, since it is newer than the read. At an
    // edge that reads the bank the write-back is only buffered, and the
    // register takes it early, which is harmless: the beat that used the
    // register has moved on, and the new read data arrives at the next edge.
    // A ring load needs no update, because stages 1 to 9 are empty then.
    always_ff @(posedge clk) begin
      if (rst) begin
        read_capture[bank] <= 1'b0;
      end else begin
        read_capture[bank] <= read_here;
      end
    end

    // The address is taken over at the capture from the stage 1 queue of the
    // edge before, so that the read decision, which comes late, reaches no
    // register here but the capture flag and the buffer state.
    logic [7:0] match_address;

    always_ff @(posedge clk) begin
      if (read_capture[bank]) begin
        read_address[bank] <= read_queue_before;
      end
    end

    assign match_address = read_capture[bank] ? read_queue_before : read_address[bank];
    assign back_hits_read = back_pending && write_address == match_address;

    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_capture[bank] || back_hits_read),
      .test_enable (scan_en),
      .gated_clk   (gated_read)
    );

    always_ff @(posedge gated_read) begin
      if (back_hits_read) begin
        read_word_framing <= write_data[118:0];
        read_word_residue <= write_data[191:128];
      end else begin
        read_word_framing <= read_data[118:0];
        read_word_residue <= read_data[191:128];
      end
    end

    assign read_framing[bank] = read_word_framing;
    assign read_residue[bank] = read_word_residue;
  end

  // Stage 3 context
  // The youngest matching stage wins; after them the bank's write buffer,
  // then its read register.
  logic [1:0] context_bank;
  logic       buffer_match;

  assign context_bank = context_queue[9:8];
  assign buffer_match = buffer_valid[context_bank] && buffer_address[context_bank] == context_queue[7:0];

  always_comb begin
    context_framing = read_framing[context_bank];
    context_residue = read_residue[context_bank][31:0] | read_residue[context_bank][63:32];
    if (buffer_match) begin
      context_framing = buffer_framing[context_bank];
      context_residue = buffer_residue[context_bank][31:0] | buffer_residue[context_bank][63:32];
    end
    for (int stage = 4; stage >= 0; stage--) begin
      if (stage_match[stage]) begin
        context_framing = stage_framing[stage];
        if (stage == 4) begin
          context_residue = stage_residue;
        end
      end
    end
  end

endmodule
