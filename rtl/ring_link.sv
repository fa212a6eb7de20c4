// Ring node, ring_clk side: forwards words, takes requests for this node and
// sends the answers. A taken request opens a phase by flipping
// request_toggle, and the phase is closed when the main side flips its
// acknowledge toggle back to the same value. Either reset starts a reset
// handshake (ring_down here, main_down on the other side) that freezes both
// sides until each has seen the other's toggle settle.
module ring_link (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [5:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        request_toggle,
  output logic [56:0] request_word,
  output logic        ring_down,
  output logic        ring_dropped,
  output logic        main_echo,
  input  logic        dropped_echo_seen,
  input  logic        acknowledge_seen,
  input  logic        main_down_seen,
  input  logic        ring_echo_seen,
  input  logic [31:0] answer_value
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  logic        request_here;
  logic        slot_free;
  logic        main_down_history;
  logic        main_echo_raise;
  logic        ring_down_release;
  logic        frozen_own;
  logic        frozen_main;
  logic        phase_idle;
  logic        held;
  logic        opened;
  logic        closure;
  logic        accept;
  logic        open_held;
  logic        open_phase;
  logic        incoming_error;
  logic        internal_valid;
  logic [63:0] internal_word;
  logic [63:0] incoming_error_word;
  logic        answer_valid;
  logic [63:0] answer_word;

  // Word decode
  assign request_here = ring_in_valid && ring_in_data[63:58] == ring_node_id && !ring_in_data[57];
  assign slot_free = !ring_in_valid || request_here;

  // Main reset seen from here
  always_ff @(posedge ring_clk) begin
    main_down_history <= main_down_seen;
  end

  // We echo main_down only after seeing it for two cycles, so that every
  // change the main side made before raising it has crossed as well.
  assign main_echo_raise = !ring_rst && !main_echo && main_down_seen && main_down_history;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      main_echo <= 1'b0;
    end else if (main_down_seen && main_down_history) begin
      main_echo <= 1'b1;
    end else if (!main_down_seen && !main_down_history) begin
      main_echo <= 1'b0;
    end
  end

  // Own reset handshake
  // ring_down may rise again while the echo of an earlier handshake is
  // still seen, and then fall at once. That is safe because the main side
  // keeps its toggle equal to ours until it drops its echo, and no phase
  // opens here before then.
  assign ring_down_release = ring_down && !ring_rst && ring_echo_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_down <= 1'b1;
    end else if (ring_down_release) begin
      ring_down <= 1'b0;
    end
  end

  // A request taken while we were frozen by our own reset is lost if
  // ring_rst comes again before its phase opens. ring_dropped, which ring_rst
  // sets rather than clears, reports it to the main side and stays up until
  // echoed there. No request is taken into that state while it is busy.
  always_ff @(posedge ring_clk) begin
    if (ring_rst && main_down_seen) begin
      ring_dropped <= 1'b0;
    end else if (ring_rst && held && !opened) begin
      ring_dropped <= 1'b1;
    end else if (dropped_echo_seen) begin
      ring_dropped <= 1'b0;
    end
  end

  // Phase state
  assign frozen_own = ring_rst || ring_down || ring_echo_seen;
  assign frozen_main = main_down_seen || main_echo;
  assign phase_idle = request_toggle == acknowledge_seen;
  assign closure = held && opened && phase_idle;

  // While our own handshake runs, a request is taken into hold only when
  // the main side cannot be capturing the held word: the phase is idle, or
  // its echo shows that it is frozen. ring_clk may be the faster clock.
  assign accept = request_here && !ring_rst && !frozen_main && !held
                  && (frozen_own ? (phase_idle || ring_echo_seen) && !ring_dropped && !dropped_echo_seen
                                 : phase_idle);
  assign open_held = held && !opened && !frozen_own && !frozen_main && phase_idle;
  assign open_phase = (accept && !frozen_own) || open_held;
  assign incoming_error = request_here && !ring_rst && !accept;

  // ring_rst leaves the toggle alone. It is cleared only when we echo a main
  // reset, while the main side is frozen.
  always_ff @(posedge ring_clk) begin
    if (main_echo_raise) begin
      request_toggle <= 1'b0;
    end else if (open_phase) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held <= 1'b0;
      opened <= 1'b0;
    end else if (closure || (main_echo_raise && held)) begin
      held <= 1'b0;
      opened <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
      opened <= !frozen_own;
    end else if (open_held) begin
      opened <= 1'b1;
    end
  end

  // Held request, read by the main side while the phase is open
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_word <= ring_in_data[56:0];
    end
  end

  // Answers
  // A closure answers the held request. At the main side's echo a request
  // still held was dropped by the main reset, and gets an error response.
  assign internal_valid = closure || (main_echo_raise && held);
  assign incoming_error_word = {ring_node_id, KIND_ERROR, ring_in_data[55:0]};

  always_comb begin
    if (!closure) begin
      internal_word = {ring_node_id, KIND_ERROR, request_word[55:0]};
    end else if (request_word[56]) begin
      internal_word = {ring_node_id, KIND_RESPONSE, request_word[55:32], answer_value};
    end else begin
      internal_word = {ring_node_id, KIND_RESPONSE, request_word[55:0]};
    end
  end

  // Output slot
  // A word to forward always has the slot. Otherwise the oldest answer goes
  // and at most one other waits in answer_word: while a request is held the
  // waiting place is empty, so a closure never meets a waiting answer.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else if (!slot_free) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
      if (internal_valid) begin
        answer_valid <= 1'b1;
        answer_word <= internal_word;
      end
    end else if (answer_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer_word;
      answer_valid <= internal_valid || incoming_error;
      answer_word <= internal_valid ? internal_word : incoming_error_word;
    end else if (internal_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= internal_word;
      answer_valid <= incoming_error;
      answer_word <= incoming_error_word;
    end else begin
      ring_out_valid <= incoming_error;
      ring_out_data <= incoming_error_word;
    end
  end

endmodule
