// Model of sync_2ff for our own runs: a first stage that samples a bit
// changing since the last edge may resolve to the old value for one cycle.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] last_d;

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (rst) begin
        first_stage[bit_index] <= 1'b0;
      end else if (d[bit_index] !== last_d[bit_index] && $urandom_range(1) == 0) begin
        first_stage[bit_index] <= first_stage[bit_index];
      end else begin
        first_stage[bit_index] <= d[bit_index];
      end
    end
    last_d <= d;
    second_stage <= rst ? '0 : first_stage;
  end

  assign q = second_stage;

endmodule
