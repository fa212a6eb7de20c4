// Ring node, clk side: executes the requests that ring_link hands over and
// keeps the four error counters. A request is pending while request_seen
// differs from acknowledge_toggle. It is captured, executed (a context load
// through load_valid/load_done, or a counter sample), and closed by flipping
// acknowledge_toggle in the same cycle, so an executed request is never left
// open across a reset.
module ring_server (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_seen,
  input  logic [56:0] request_word,
  input  logic        ring_down_seen,
  input  logic        ring_dropped_seen,
  input  logic        main_echo_seen,
  output logic        acknowledge_toggle,
  output logic        main_down,
  output logic        ring_echo,
  output logic        dropped_echo,
  output logic [31:0] answer_value,

  output logic        load_valid,
  output logic [9:0]  load_queue,
  output logic [31:0] load_seq,
  input  logic        load_done,

  input  logic        count_seq_mismatch,
  input  logic        count_bad_header,
  input  logic        count_out_of_step
);

  logic        ring_down_history;
  logic        ring_echo_raise;
  logic        frozen;
  logic        pending;
  logic        capture;
  logic        read_valid;
  logic        close;
  logic [1:0]  count_ring_dropped;
  logic [1:0]  increment [4];
  logic [31:0] counter [4];

  // Own reset handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      main_down <= 1'b1;
    end else if (main_down && main_echo_seen && !acknowledge_toggle) begin
      main_down <= 1'b0;
    end
  end

  // Ring reset seen from here
  always_ff @(posedge clk) begin
    ring_down_history <= ring_down_seen;
  end

  // We echo ring_down only after seeing it for two cycles, so that a request
  // toggled just before it has crossed as well and is counted.
  assign ring_echo_raise = !rst && !ring_echo && ring_down_seen && ring_down_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_echo <= 1'b0;
    end else if (ring_down_seen && ring_down_history) begin
      ring_echo <= 1'b1;
    end else if (!ring_down_seen && !ring_down_history) begin
      ring_echo <= 1'b0;
    end
  end

  // Request execution
  assign frozen = rst || main_down || main_echo_seen || ring_down_seen || ring_echo;
  assign pending = request_seen != acknowledge_toggle;
  assign capture = !frozen && pending && !load_valid && !read_valid;
  assign close = (load_valid && load_done) || (read_valid && !frozen);

  always_ff @(posedge clk) begin
    if (capture) begin
      load_queue <= request_word[55:46];
      load_seq <= request_word[31:0];
    end
  end

  // A freeze withdraws a load that is not being written in this cycle.
  always_ff @(posedge clk) begin
    if (load_done || frozen) begin
      load_valid <= 1'b0;
    end else if (capture && !request_word[56]) begin
      load_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= capture && request_word[56];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !frozen) begin
      answer_value <= counter[load_queue[1:0]];
    end
  end

  // rst leaves the toggle alone. It is cleared once ring_link has cleared
  // its own in our handshake. In a ring reset handshake it follows
  // request_seen, which closes an open phase without executing it.
  always_ff @(posedge clk) begin
    if (main_down && main_echo_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (ring_echo_raise || ring_echo) begin
      acknowledge_toggle <= request_seen;
    end else if (close) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Ring drops
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_echo <= 1'b0;
    end else begin
      dropped_echo <= ring_dropped_seen;
    end
  end

  // A request dropped by ring_rst is counted when its phase is still open as
  // we echo the ring reset, or when ring_link reports one that it held
  // unopened. Both can fall in one cycle, so this counter may add two.
  assign count_ring_dropped = main_down ? 2'd0
                              : 2'(ring_echo_raise && pending) + 2'(ring_dropped_seen && !dropped_echo);

  // Counters
  // The saturated sums come from the counter alone, so the late count pulses
  // only pick one of them.
  assign increment[0] = {1'b0, count_seq_mismatch};
  assign increment[1] = {1'b0, count_bad_header};
  assign increment[2] = {1'b0, count_out_of_step};
  assign increment[3] = count_ring_dropped;

  for (genvar index = 0; index < 4; index++) begin : gen_counter
    logic [31:0] plus_one;
    logic [31:0] plus_two;

    assign plus_one = counter[index] == '1 ? '1 : counter[index] + 32'd1;
    assign plus_two = counter[index][31:1] == '1 ? '1 : counter[index] + 32'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[index] <= '0;
      end else if (increment[index] == 2'd1) begin
        counter[index] <= plus_one;
      end else if (increment[index] == 2'd2) begin
        counter[index] <= plus_two;
      end
    end
  end

endmodule
