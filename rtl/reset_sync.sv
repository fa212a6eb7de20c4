// Reset synchronizer: active-low port in, synchronous active-high reset out
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic reset_n_synced;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_n_in),
    .q   (reset_n_synced)
  );

  // In scan mode the tester drives the reset port straight through.
  assign rst = scan_mode ? ~reset_n_in : ~reset_n_synced;

endmodule
