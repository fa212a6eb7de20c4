// Unit testbench of the wrappers with our own models of the kit cells
`timescale 1ps/1ps

module wrappers_tb;

  localparam int PERIOD = 1000;

  logic clk = 1'b0;
  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endfunction

  initial begin
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  // Devices
  logic       sync_rst = 1'b1;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       reset_n_in = 1'b0;
  logic       scan_mode = 1'b0;
  logic       reset_out;
  logic       gate_enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic       ce = 1'b0;
  logic       we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  reset_sync u_reset (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .scan_mode  (scan_mode),
    .rst        (reset_out)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Inputs change a quarter period after the rising edge
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #(PERIOD / 4);
  endtask

  task automatic sram_access(bit write, logic [7:0] address, logic [63:0] data);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    step(1);
    ce = 1'b0;
    we = 1'b0;
  endtask

  initial begin
    logic [63:0] first_word;
    logic [63:0] second_word;
    int edges_before;

    // Synchronizer: two edges of latency, cleared by rst
    step(2);
    sync_rst = 1'b0;
    sync_d = 3'b101;
    step(1);
    check(sync_q == 3'b000, "sync_2ff holds the old value after one edge");
    step(1);
    check(sync_q == 3'b101, "sync_2ff passes the value after two edges");
    sync_rst = 1'b1;
    step(1);
    check(sync_q == 3'b000, "sync_2ff cleared by rst");
    sync_rst = 1'b0;

    // Reset synchronizer
    step(3);
    check(reset_out, "reset_sync asserted while the port is low");
    reset_n_in = 1'b1;
    step(1);
    check(reset_out, "reset_sync still asserted one edge after release");
    step(1);
    check(!reset_out, "reset_sync released two edges after the port");
    reset_n_in = 1'b0;
    #1;
    check(!reset_out, "reset_sync waits for the clock to assert in functional mode");
    step(2);
    check(reset_out, "reset_sync asserts two edges after the port falls");
    scan_mode = 1'b1;
    reset_n_in = 1'b1;
    #1;
    check(!reset_out, "reset_sync follows the port at once in scan mode");
    reset_n_in = 1'b0;
    #1;
    check(reset_out, "reset_sync asserts at once in scan mode");
    scan_mode = 1'b0;
    reset_n_in = 1'b1;

    // Clock gate
    step(3);
    edges_before = gated_edges;
    step(4);
    check(gated_edges == edges_before, "no gated edges while disabled");
    gate_enable = 1'b1;
    step(4);
    check(gated_edges == edges_before + 4, "one gated edge per cycle while enabled");
    // An enable that falls while the clock is high takes effect at the next cycle
    @(posedge clk);
    #(PERIOD / 4);
    gate_enable = 1'b0;
    check(gated_clk, "gated clock stays high for the rest of the cycle");
    edges_before = gated_edges;
    step(3);
    check(gated_edges == edges_before, "gated clock stops after the enable falls");
    test_enable = 1'b1;
    step(3);
    check(gated_edges == edges_before + 3, "test_enable opens the gate");
    test_enable = 1'b0;

    // SRAM: a write replaces the word and a read returns it after the edge
    first_word = 64'h0123_4567_89ab_cdef;
    second_word = 64'hf0f0_0000_1111_2222;
    sram_access(1'b1, 8'd17, first_word);
    sram_access(1'b1, 8'd18, ~first_word);
    sram_access(1'b0, 8'd17, '0);
    check(rdata == first_word, "SRAM read returns the written word");
    sram_access(1'b1, 8'd17, second_word);
    check(rdata == first_word, "SRAM write cycle shows the old word");
    sram_access(1'b0, 8'd17, '0);
    check(rdata == second_word, "SRAM write replaces the word");
    sram_access(1'b0, 8'd18, '0);
    check(rdata == ~first_word, "SRAM keeps other addresses");

    $display("wrappers_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("wrappers_tb failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
