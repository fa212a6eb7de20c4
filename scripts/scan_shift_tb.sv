// Scan shift of every chain of the placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int SETTLE_CYCLES = 64;
  localparam real PERIOD = 10.0;

  logic         clk;
  logic         rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [9:0]   s_axis_queue;
  logic [31:0]  s_axis_seq;
  logic         s_axis_replay;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [9:0]   m_axis_queue;
  logic [31:0]  m_axis_seq;
  logic         m_axis_error;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [5:0]   ring_node_id;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  nvme_tx_digest dut (.*);

  // Shift clocks: both at the shift period, in phase
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  logic applied [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   cycles;

  // Smallest delay at which every later output bit is the applied bit,
  // straight or inverted; -1 when none is.
  function automatic int delay_of(int chain, output bit inverted);
    for (int delay = 0; delay + SETTLE_CYCLES <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same;
        same = 1'b1;
        for (int cycle = delay; cycle < cycles && same; cycle++) begin
          if (seen[chain][cycle] !== (applied[chain][cycle - delay] ^ polarity[0])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles) || cycles > MAX_CYCLES || cycles < SETTLE_CYCLES) begin
      $fatal(1, "shift_cycles must be given, from %0d to %0d", SETTLE_CYCLES, MAX_CYCLES);
    end

    // Functional inputs idle, resets released
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_queue = '0;
    s_axis_seq = '0;
    s_axis_replay = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_node_id = 6'd5;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    // One bit a cycle into each chain, set after the falling edge and
    // sampled at the outputs before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = 1'($urandom);
        scan_in[chain] = applied[chain][cycle];
      end
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit inverted;
      delay = delay_of(chain, inverted);
      if (delay < 0) begin
        $display("SHIFT chain %0d none", chain);
      end else begin
        $display("SHIFT chain %0d length %0d inverted %0d", chain, delay, inverted);
      end
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
