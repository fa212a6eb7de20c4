// Survivor 109's load_queue against the ring server's, at every read
`timescale 1ns/1ps

module load_queue_checks (
  input logic        clk,
  input logic        capture,
  input logic        frozen,
  input logic        load_valid,
  input logic        load_done,
  input logic        read_valid,
  input logic [9:0]  load_queue,
  input logic [56:0] request_word
);

  logic [9:0] survivor_queue;
  longint     loads = 0;
  longint     reads = 0;

  always @(posedge clk) begin
    if (load_valid && load_done) begin
      loads++;
      if (survivor_queue != load_queue) begin
        $error("load_queue checks: load written to queue %0h, survivor 109 would write %0h", load_queue,
               survivor_queue);
      end
    end
    if (read_valid && !frozen) begin
      reads++;
      if (survivor_queue[1:0] != load_queue[1:0]) begin
        $error("load_queue checks: counter %0d sampled, survivor 109 would sample %0d", load_queue[1:0],
               survivor_queue[1:0]);
      end
    end
    if (!capture) begin
      survivor_queue <= request_word[55:46];
    end
  end

  final begin
    $display("load_queue checked: %0d loads written, %0d counter reads", loads, reads);
  end

endmodule

// The sign-off's bench may not reach inside the block, so this file is
// compiled only into the bench builds of the survivor's own checks.
bind ring_server load_queue_checks u_load_queue_checks (
  .clk          (clk),
  .capture      (capture),
  .frozen       (frozen),
  .load_valid   (load_valid),
  .load_done    (load_done),
  .read_valid   (read_valid),
  .load_queue   (load_queue),
  .request_word (request_word)
);
