// The ring node view with ring_clk made from clk at the specified ratio
module ring_node_paced (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_early,
  input  logic        ring_late,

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

  // ring_clk rises every five clk cycles, or four or six where ring_early or
  // ring_late asks, which covers the phase drift of two asynchronous clocks.
  logic [2:0] ring_count;
  logic       ring_clk;

  always_ff @(posedge clk) begin
    if (ring_count >= 3'd5 || (ring_count == 3'd4 && !ring_late) || (ring_count == 3'd3 && ring_early)) begin
      ring_count <= 3'd0;
    end else begin
      ring_count <= ring_count + 3'd1;
    end
    ring_clk <= ring_count == 3'd0;
  end

  ring_node_view u_view (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .load_write         (load_write),
    .load_queue         (load_queue),
    .load_seq           (load_seq),
    .load_ready         (load_ready),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

endmodule
