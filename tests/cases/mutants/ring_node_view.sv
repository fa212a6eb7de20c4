// Ring node with the chip's reset synchronizers, in the surroundings that the
// specification and the context store give it
module ring_node_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [5:0]  ring_node_id,

  output logic        load_write,
  output logic [9:0]  load_queue,
  output logic [31:0] load_seq,
  input  logic        load_ready,

  input  logic        count_seq_mismatch,
  input  logic        count_bad_header,
  input  logic        count_out_of_step
);

  logic        main_reset_n;
  logic [2:0]  low_cycles;
  logic [5:0]  node_id;
  logic        rst;
  logic        ring_rst;
  logic        load_valid;
  logic [9:0]  node_queue;
  logic [31:0] node_seq;

  // rst_n stays low for at least four ring_clk cycles.
  always_ff @(posedge ring_clk) begin
    if (main_reset_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  assign main_reset_n = rst_n && (low_cycles == 3'd0 || low_cycles >= 3'd4);

  // The strap is read during a ring reset and holds between them.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_id <= ring_node_id;
    end
  end

  reset_sync u_reset_main (
    .clk        (clk),
    .reset_n_in (main_reset_n),
    .scan_mode  (1'b0),
    .rst        (rst)
  );

  reset_sync u_reset_ring (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (1'b0),
    .rst        (ring_rst)
  );

  // The context store writes a load, and reads its queue and sequence
  // number, only in the cycle that it gives load_done.
  assign load_write = load_valid && load_ready && !rst;
  assign load_queue = load_write ? node_queue : 10'd0;
  assign load_seq = load_write ? node_seq : 32'd0;

  ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (node_id),
    .clk                (clk),
    .rst                (rst),
    .load_valid         (load_valid),
    .load_queue         (node_queue),
    .load_seq           (node_seq),
    .load_done          (load_write),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

endmodule
