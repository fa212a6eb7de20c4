// sram_256x64 as the mutant comparison sees it: the address and data pins that
// the macro ignores are held at zero, so that only what it stores or reads counts.
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (ce && we),
    .addr_in (ce ? addr : 8'd0),
    .wd_in   (ce && we ? wdata : 64'd0),
    .rd_out  (rdata)
  );

endmodule
