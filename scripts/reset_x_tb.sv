// Control outputs after both resets, and the answer to a ring request, in four states from
// an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  // At power-up both resets are held together for twenty cycles of the
  // slower clock.
  localparam int RESET_RING_CYCLES = 20;
  // A synchronized reset acts at the third rising edge of its clock, so the
  // outputs are judged from the fourth on.
  localparam int ACT_CYCLES = 4;
  localparam int OUTPUTS = 5;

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

  // Clocks, ring_clk offset so that no edges meet
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3 * CLK_PERIOD);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_error", "ring_out_valid"};
  int    unknown_samples [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  int    samples [OUTPUTS];
  bit    judging_clk;
  bit    judging_ring;
  int    idle_cycles;
  int    answer_cycles;
  logic [63:0] answer_word;

  function automatic void judge(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown_samples[index]++;
    end
  endfunction

  // Outputs are judged between the edges of their own clock.
  always @(negedge clk) begin
    if (judging_clk) begin
      judge(0, s_axis_tready);
      judge(1, m_axis_tvalid);
      judge(2, m_axis_tlast);
      judge(3, m_axis_error);
    end
  end

  always @(negedge ring_clk) begin
    if (judging_ring) begin
      judge(4, ring_out_valid);
    end
  end

  initial begin
    idle_cycles = 200;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    judging_clk = 1'b0;
    judging_ring = 1'b0;

    // Idle inputs, both resets asserted together
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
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
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    fork
      begin
        repeat (ACT_CYCLES) @(posedge clk);
        judging_clk = 1'b1;
      end
      begin
        repeat (ACT_CYCLES) @(posedge ring_clk);
        judging_ring = 1'b1;
      end
    join

    // Release after the ring reset was held long enough, then stay idle
    repeat (RESET_RING_CYCLES - ACT_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("XSTATE released at %0.3f ns", $realtime);
    repeat (idle_cycles) @(posedge clk);

    // A counter read of RING_DROPPED, which the node must answer with a
    // defined response once both resets are over. An echo of either reset
    // handshake left unknown by the reset shows here.
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {ring_node_id, 2'd1, 8'd0, 2'd3, 46'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    answer_cycles = -1;
    for (int cycle = 1; cycle <= 40 && answer_cycles < 0; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        answer_cycles = cycle;
        answer_word = ring_out_data;
      end
    end
    if (answer_cycles < 0) begin
      $display("XSTATE answer none");
    end else begin
      $display("XSTATE answer %b %0d cycles %h", ^answer_word === 1'bx ? 1'b0 : 1'b1, answer_cycles, answer_word);
    end
    @(negedge clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("XSTATE %s samples %0d unknown 0", names[index], samples[index]);
      end else begin
        $display("XSTATE %s samples %0d unknown %0d first %0.3f ns", names[index], samples[index],
                 unknown_samples[index], first_unknown_ns[index]);
      end
    end
    $display("XSTATE done after %0d idle cycles", idle_cycles);
    $finish;
  end

endmodule
