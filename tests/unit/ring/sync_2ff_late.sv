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

  // Late or not, at a change of the input
  // +late=u_sync_main_echo,u_ring_reset names the instances that resolve
  // late at every change: a listed synchronizer, or every synchronizer
  // inside a listed instance such as a testbench's reset_sync. All others
  // then resolve at their first edge with no random draw. The list is read
  // again at each change, because an initial block or an initial value in
  // this module would change the random draws of every run without it. %m
  // in a function ends in the function's name, which is no instance.
  function automatic bit resolves_late();
    string names;
    string path;
    string name;
    int start;
    if (!$value$plusargs("late=%s", names)) begin
      return $urandom_range(1) == 0;
    end
    path = $sformatf("%m");
    start = 0;
    for (int position = 0; position <= names.len(); position++) begin
      if (position == names.len() || names[position] == ",") begin
        if (position > start) begin
          name = names.substr(start, position - 1);
          for (int first = 0; first + name.len() < path.len(); first++) begin
            if ((first == 0 || path[first - 1] == ".") && path[first + name.len()] == "."
                && path.substr(first, first + name.len() - 1) == name) begin
              return 1'b1;
            end
          end
        end
        start = position + 1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (rst) begin
        first_stage[bit_index] <= 1'b0;
      end else if (d[bit_index] !== last_d[bit_index] && resolves_late()) begin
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
