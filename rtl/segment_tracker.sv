// Segment decision at stage 4. The first beat of a segment compares its
// sequence number with the queue's expected one and applies the replay rule;
// later beats inherit the outcome. An invalid header found in a processed
// segment puts every later beat of that segment in error. Counter pulses leave
// at the edge the beat's first pass goes on to stage 5.

module segment_tracker (
  input  logic clk,
  input  logic rst,

  input  logic valid,
  input  logic first,
  input  logic replay,
  input  logic cut,
  input  logic in_step,
  input  logic seq_equal,
  input  logic bad_found,
  input  logic leave,
  input  logic beat_pass,

  output logic live,
  output logic restart,
  output logic processed,
  output logic beat_error,

  output logic count_seq_mismatch,
  output logic count_bad_header,
  output logic count_out_of_step
);

  logic expected;
  logic segment_processed;
  logic segment_bad;

  assign expected = in_step && seq_equal;

  // Outcome of this beat's segment
  assign processed = valid && !cut && (first ? (replay || expected) : segment_processed);
  assign restart = valid && !cut && first && replay && !expected;
  assign live = processed && (first || !segment_bad);
  assign beat_error = cut || !live || bad_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_processed <= 1'b0;
      segment_bad <= 1'b0;
    end else if (valid && leave) begin
      segment_processed <= processed;
      segment_bad <= (!first && segment_bad) || (live && bad_found);
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      count_seq_mismatch <= 1'b0;
      count_bad_header <= 1'b0;
      count_out_of_step <= 1'b0;
    end else begin
      count_seq_mismatch <= beat_pass && !cut && first && !replay && in_step && !seq_equal;
      count_bad_header <= beat_pass && live && bad_found;
      count_out_of_step <= beat_pass && !cut && first && !replay && !in_step;
    end
  end

endmodule
