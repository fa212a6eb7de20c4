// Behavioural model of fakeram_256x64, for our own simulator runs only
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // A write replaces the word, where the kit's model ORs it into the old one.
  // The read port shows the old word on a write and goes unknown on an idle
  // cycle, so a design that relies on the read data being held will fail.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
