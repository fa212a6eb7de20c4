// Digest writer, stage 9. A beat writes the digests of the regions that end
// in it at the bytes after each region, and the bytes of a digest left over
// from the previous beat or segment of its queue at its start. A charged beat
// waits here while its extra passes arrive, one more digest each, and leaves
// for stage 10 when the last is in; its context is written back as it leaves.

module digest_writer
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       stall,

  input  logic                       s8_valid,
  input  pass_t                      s8_pass,
  input  logic [511:0]               s8_data,

  input  unit_t [FOLD_LANES:0]       s9_units,
  input  logic [FOLD_LANES:0][31:0]  s9_digests,
  input  logic [31:0]                s9_pending,
  input  logic [31:0]                s9_residue,

  output logic                       s9_valid,
  output pass_t                      s9_pass,

  output logic                       write_valid,
  output logic [9:0]                 write_queue,
  output framing_t                   write_framing,
  output logic [31:0]                write_residue,
  output logic                       write_header_phase,

  output logic                       out_valid,
  output logic [511:0]               out_data,
  output logic [63:0]                out_keep,
  output logic                       out_last,
  output logic [9:0]                 out_queue,
  output logic [31:0]                out_seq,
  output logic                       out_error
);

  localparam int UNITS = FOLD_LANES + 1;
  localparam int SOURCES = UNITS + 1;

  logic [511:0] s9_data;
  logic [2:0]   remaining;
  logic         at_beat;
  logic         leave;
  logic         refill;
  logic         gated_data;
  logic [511:0] written;

  assign leave = !stall && s9_valid && remaining == 3'd0;
  assign refill = !stall && (!s9_valid || remaining == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
      remaining <= 3'd0;
      at_beat <= 1'b0;
    end else if (!stall) begin
      at_beat <= refill;
      if (refill) begin
        s9_valid <= s8_valid && s8_pass.beat;
        remaining <= s8_pass.extras;
      end else begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      s9_pass <= s8_pass;
    end
  end

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (gated_data)
  );

  always_ff @(posedge gated_data) begin
    s9_data <= refill ? s8_data : written;
  end

  // Digest sources
  // Each source gives its four digest bytes rotated so that byte b of the
  // beat takes rotation entry b mod 4, and a byte range it covers.
  logic [SOURCES-1:0][3:0][7:0] rotated;
  logic [SOURCES-1:0][63:0]     covers;

  always_comb begin
    logic [6:0] start;
    logic [6:0] stop;
    logic [1:0] shift;
    for (int source = 0; source < SOURCES; source++) begin
      rotated[source] = '0;
      covers[source] = '0;
    end

    // The leftover digest, from byte 0 up to pending_end
    for (int lane = 0; lane < 4; lane++) begin
      shift = 2'(lane) + s9_pass.pending_index;
      rotated[0][lane] = s9_pending[8*shift +: 8];
    end
    for (int index = 0; index < 64; index++) begin
      covers[0][index] = at_beat && s9_pass.live && s9_pass.pending && 7'(index) < s9_pass.pending_end;
    end

    // Each ending region's digest, from the byte after it
    for (int unit = 0; unit < UNITS; unit++) begin
      start = {1'b0, s9_units[unit].high} + 7'd1;
      stop = start + 7'd4 > s9_pass.count ? s9_pass.count : start + 7'd4;
      for (int lane = 0; lane < 4; lane++) begin
        shift = 2'(lane) - start[1:0];
        rotated[unit + 1][lane] = s9_digests[unit][8*shift +: 8];
      end
      for (int index = 0; index < 64; index++) begin
        covers[unit + 1][index] = s9_pass.live && s9_units[unit].active && s9_units[unit].ends
                                  && 7'(index) >= start && 7'(index) < stop;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      written[8*index +: 8] = s9_data[8*index +: 8];
      for (int source = 0; source < SOURCES; source++) begin
        if (covers[source][index]) begin
          written[8*index +: 8] = rotated[source][index % 4];
        end
      end
    end
  end

  // Write-back and stage 10
  assign write_valid = leave && s9_pass.write_back;
  assign write_queue = s9_pass.queue;
  assign write_framing = s9_pass.framing;
  assign write_residue = s9_residue;
  assign write_header_phase = s9_pass.header_phase;

  assign out_valid = leave && !s9_pass.drop;
  assign out_data = written;
  assign out_keep = s9_pass.keep;
  assign out_last = s9_pass.last;
  assign out_queue = s9_pass.queue;
  assign out_seq = s9_pass.seq;
  assign out_error = s9_pass.error;

endmodule
