// One node of the chip register ring. ring_link runs on ring_clk, forwards
// the words that are not for us and answers the requests that are, and
// ring_server runs on clk, executes them and keeps the error counters. Every
// control signal between the two crosses through its own sync_2ff, and the
// request and answer data are held stable while their toggles are seen.
//
// We hand requests over with a toggle pair rather than a four-phase
// handshake, so the node is free again as soon as an answer is back and a
// request sent right after an answer is served. A reset of one side never
// touches the toggles itself but starts a reset handshake (ring_down and
// ring_echo, main_down and main_echo) that freezes both sides and aligns or
// clears the toggles only while the other side is frozen, so no side can see
// a request that was never made or lose the phase of one that was.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [5:0]  ring_node_id,

  input  logic        clk,
  input  logic        rst,

  output logic        load_valid,
  output logic [9:0]  load_queue,
  output logic [31:0] load_seq,
  input  logic        load_done,

  input  logic        count_seq_mismatch,
  input  logic        count_bad_header,
  input  logic        count_out_of_step
);

  logic        request_toggle;
  logic [56:0] request_word;
  logic        ring_down;
  logic        ring_dropped;
  logic        main_echo;
  logic        acknowledge_toggle;
  logic        main_down;
  logic        ring_echo;
  logic        dropped_echo;
  logic [31:0] answer_value;

  logic        request_seen;
  logic        ring_down_seen;
  logic        ring_dropped_seen;
  logic        main_echo_seen;
  logic        acknowledge_seen;
  logic        main_down_seen;
  logic        ring_echo_seen;
  logic        dropped_echo_seen;

  ring_link u_link (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request_toggle   (request_toggle),
    .request_word     (request_word),
    .ring_down        (ring_down),
    .ring_dropped     (ring_dropped),
    .main_echo        (main_echo),
    .dropped_echo_seen (dropped_echo_seen),
    .acknowledge_seen (acknowledge_seen),
    .main_down_seen   (main_down_seen),
    .ring_echo_seen   (ring_echo_seen),
    .answer_value     (answer_value)
  );

  ring_server u_server (
    .clk                (clk),
    .rst                (rst),
    .request_seen       (request_seen),
    .request_word       (request_word),
    .ring_down_seen     (ring_down_seen),
    .ring_dropped_seen  (ring_dropped_seen),
    .main_echo_seen     (main_echo_seen),
    .acknowledge_toggle (acknowledge_toggle),
    .main_down          (main_down),
    .ring_echo          (ring_echo),
    .dropped_echo       (dropped_echo),
    .answer_value       (answer_value),
    .load_valid         (load_valid),
    .load_queue         (load_queue),
    .load_seq           (load_seq),
    .load_done          (load_done),
    .count_seq_mismatch (count_seq_mismatch),
    .count_bad_header   (count_bad_header),
    .count_out_of_step  (count_out_of_step)
  );

  // Ring to clk
  // The synchronizers are never reset, so each side always sees the other's
  // real levels. Both resets are asserted together at power-up.
  sync_2ff u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_seen)
  );

  sync_2ff u_sync_ring_down (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_down),
    .q   (ring_down_seen)
  );

  sync_2ff u_sync_ring_dropped (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_dropped),
    .q   (ring_dropped_seen)
  );

  sync_2ff u_sync_main_echo (
    .clk (clk),
    .rst (1'b0),
    .d   (main_echo),
    .q   (main_echo_seen)
  );

  // Clk to ring
  sync_2ff u_sync_acknowledge (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  sync_2ff u_sync_main_down (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (main_down),
    .q   (main_down_seen)
  );

  sync_2ff u_sync_ring_echo (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_echo),
    .q   (ring_echo_seen)
  );

  sync_2ff u_sync_dropped_echo (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (dropped_echo),
    .q   (dropped_echo_seen)
  );

endmodule
