// Formal top: the ring server's load_queue against survivor 109's at every read
module load_queue_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  input  logic [5:0]  ring_node_id,
  input  logic        load_ready,

  input  logic        count_seq_mismatch,
  input  logic        count_bad_header,
  input  logic        count_out_of_step,

  // Server signals
  // The script turns these into wires and connects them to
  // u_view.u_ring.u_server after flattening, because the reader takes no
  // hierarchical names.
  input  logic        server_capture,
  input  logic        server_frozen,
  input  logic        server_load_valid,
  input  logic        server_read_valid,
  input  logic [9:0]  server_queue,
  input  logic [9:0]  word_queue
);

  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        load_write;
  logic [9:0]  load_queue;
  logic [31:0] load_seq;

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

  // Rounds
  // A round ends once each clock has risen since the last one, so n rounds
  // hold at least n cycles of the slower clock at any ratio. Counting each
  // clock alone would let one side run its whole reset while the other clock
  // stands still.
  logic clk_last;
  logic ring_clk_last;
  logic clk_rise;
  logic ring_clk_rise;
  logic clk_risen = 1'b0;
  logic ring_clk_risen = 1'b0;
  logic round;

  assign clk_rise = clk && !clk_last;
  assign ring_clk_rise = ring_clk && !ring_clk_last;
  assign round = (clk_risen || clk_rise) && (ring_clk_risen || ring_clk_rise);

  always @($global_clock) begin
    clk_last <= clk;
    ring_clk_last <= ring_clk;
    clk_risen <= !round && (clk_risen || clk_rise);
    ring_clk_risen <= !round && (ring_clk_risen || ring_clk_rise);
  end

  // Reset rules
  // Both resets are low at power-up. rst_n stays low for four rounds and
  // ring_rst_n for two ring_clk edges. Resets that overlap stay low until
  // they have been low together for twenty rounds, and a reset that does not
  // overlap the other comes four rounds or more after the other's release.
  logic       main_low_last = 1'b1;
  logic       ring_low_last = 1'b1;
  logic [2:0] main_low_rounds = '0;
  logic [1:0] ring_low_edges = '0;
  logic [4:0] together_rounds = '0;
  logic [2:0] main_free_rounds = '0;
  logic [2:0] ring_free_rounds = '0;
  logic       started = 1'b0;

  always @($global_clock) begin
    main_low_last <= !rst_n;
    ring_low_last <= !ring_rst_n;

    if (rst_n) begin
      main_low_rounds <= '0;
    end else if (round && main_low_rounds != 3'd4) begin
      main_low_rounds <= main_low_rounds + 3'd1;
    end

    if (ring_rst_n) begin
      ring_low_edges <= '0;
    end else if (ring_clk_rise && ring_low_edges != 2'd2) begin
      ring_low_edges <= ring_low_edges + 2'd1;
    end

    if (rst_n || ring_rst_n) begin
      together_rounds <= '0;
    end else if (round && together_rounds != 5'd20) begin
      together_rounds <= together_rounds + 5'd1;
    end

    if (!rst_n) begin
      main_free_rounds <= '0;
    end else if (round && main_free_rounds != 3'd4) begin
      main_free_rounds <= main_free_rounds + 3'd1;
    end

    if (!ring_rst_n) begin
      ring_free_rounds <= '0;
    end else if (round && ring_free_rounds != 3'd4) begin
      ring_free_rounds <= ring_free_rounds + 3'd1;
    end

    if (!rst_n && !ring_rst_n && together_rounds == 5'd20) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !ring_rst_n);
    end
    if (main_low_last && main_low_rounds != 3'd4) begin
      assume (!rst_n);
    end
    if (ring_low_last && ring_low_edges != 2'd2) begin
      assume (!ring_rst_n);
    end
    if (main_low_last && ring_low_last && together_rounds != 5'd20) begin
      assume (!rst_n && !ring_rst_n);
    end
    assume (!(!main_low_last && !rst_n && ring_rst_n && ring_free_rounds != 3'd4));
    assume (!(!ring_low_last && !ring_rst_n && rst_n && main_free_rounds != 3'd4));
  end

  // Survivor 109's register
  logic [9:0] mutant_queue;

  always_ff @(posedge clk) begin
    if (!server_capture) begin
      mutant_queue <= word_queue;
    end
  end

  // Word held while the server reads it
  logic [9:0] word_before;

  always_ff @(posedge clk) begin
    word_before <= word_queue;
  end

  // The context store reads load_queue only with load_done, and the counter
  // read takes bits 1..0 in the cycle after the capture.
  always_comb begin
    if (started) begin
      if (server_load_valid && load_write) begin
        assert (mutant_queue == server_queue);
      end
      if (server_read_valid && !server_frozen) begin
        assert (mutant_queue[1:0] == server_queue[1:0]);
      end
      if (server_capture) begin
        assert (word_queue == word_before);
      end
    end
  end

  // Reached cases
  always_comb begin
    if (started) begin
      cover (server_load_valid && load_write);
      cover (server_read_valid && !server_frozen);
    end
  end

endmodule
