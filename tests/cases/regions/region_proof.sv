// Formal top: the region rules of the beats that the digest writer writes
module region_proof
  import digest_pkg::*;
#(
  parameter int FOLD_LANES = 1,
  parameter int LANE_ENDS_HIGH = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic [511:0] s_axis_tdata,
  input logic [63:0]  s_axis_tkeep,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic [9:0]   s_axis_queue,
  input logic [31:0]  s_axis_seq,
  input logic         s_axis_replay,
  input logic         m_axis_tready,
  input logic         ring_rst_n,
  input logic         ring_in_valid,
  input logic [63:0]  ring_in_data,
  input logic [5:0]   ring_node_id
);

  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [9:0]   m_axis_queue;
  logic [31:0]  m_axis_seq;
  logic         m_axis_error;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [15:0]  scan_out;

  // The ring node's load signals are cut free by the script, so the ring
  // clock only has to exist.
  nvme_tx_digest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_queue   (s_axis_queue),
    .s_axis_seq     (s_axis_seq),
    .s_axis_replay  (s_axis_replay),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_queue   (m_axis_queue),
    .m_axis_seq     (m_axis_seq),
    .m_axis_error   (m_axis_error),
    .ring_clk       (clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  localparam int UNITS = FOLD_LANES + 1;

  // Start in reset, with every input free from then on
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (dut.rst);
    end
  end

  // Pass records and units of stages 5 to 9
  logic              valid [5:9];
  pass_t             pass [5:9];
  unit_t [UNITS-1:0] units [5:9];
  logic [2:0]        remaining;
  logic [2:0]        pass_index;
  logic [2:0]        charge;
  logic              written;

  assign valid[5] = dut.s5_valid;
  assign valid[6] = dut.s6_valid;
  assign valid[7] = dut.s7_valid;
  assign valid[8] = dut.s8_valid;
  assign valid[9] = dut.s9_valid;
  assign pass[5] = dut.s5_pass;
  assign pass[6] = dut.s6_pass;
  assign pass[7] = dut.s7_pass;
  assign pass[8] = dut.s8_pass;
  assign pass[9] = dut.u_writer.s9_pass;
  assign units[5] = dut.s5_units;
  assign units[6] = dut.s6_units;
  assign units[7] = dut.u_residue.s7_units;
  assign units[8] = dut.u_residue.s8_units;
  assign units[9] = dut.s9_units;
  assign remaining = dut.u_writer.remaining;
  assign pass_index = dut.u_locator.pass_index;
  assign charge = dut.u_locator.charge;

  // Stage 9 writes its beat at every edge without a stall: into the beat it
  // holds while extra passes arrive, or out to stage 10.
  assign written = started && !dut.rst && valid[9] && !dut.stall;

  // A unit ends a region only for a live beat and only when it is active,
  // and a region left open runs to the beat's last valid byte.
  function automatic logic regions_sound(unit_t [UNITS-1:0] beat_units, logic live, logic [6:0] count);
    logic sound;
    sound = 1'b1;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (beat_units[unit].ends && !(live && beat_units[unit].active)) begin
        sound = 1'b0;
      end
      if (beat_units[unit].active && !beat_units[unit].ends
          && {1'b0, beat_units[unit].high} + 7'd1 < count) begin
        sound = 1'b0;
      end
    end
    return sound;
  endfunction

  // Extra pass i of a charged beat follows it i stages behind, or is still
  // to leave stage 4, which then holds the beat with the same count.
  function automatic logic extra_at(int stage, logic [6:0] count);
    return valid[stage] && !pass[stage].beat && pass[stage].count == count;
  endfunction

  function automatic logic held_in_stage_4(logic [2:0] next_extra, logic [2:0] extras, logic [6:0] count);
    return dut.u_locator.s4_valid && pass_index == next_extra && charge == extras
           && dut.u_locator.s4_count == count;
  endfunction

  // Pass records: counts, charges and extra passes
  always_comb begin
    if (started) begin
      count_2: assert (!dut.u_locator.s2_valid || dut.u_locator.s2_count <= 7'd64);
      count_3: assert (!dut.u_locator.s3_valid || dut.u_locator.s3_count <= 7'd64);
      count_4: assert (!dut.u_locator.s4_valid || dut.u_locator.s4_count <= 7'd64);
      index_held: assert (pass_index == 3'd0 || (dut.u_locator.s4_valid && pass_index <= charge));
      remaining_bound: assert (remaining <= pass[9].extras);
      writer_beat: assert (!valid[9] || pass[9].beat);
      writer_count: assert (!valid[9] || pass[9].count <= 7'd64);
      writer_live: assert (!valid[9] || pass[9].extras == 3'd0 || pass[9].live);
    end
  end

  for (genvar stage = 5; stage <= 8; stage++) begin : g_stage
    always_comb begin
      if (started && valid[stage]) begin
        stage_live: assert (pass[stage].extras == 3'd0 || pass[stage].live);
        stage_count: assert (pass[stage].count <= 7'd64);
      end
    end

    for (genvar extra = 1; extra <= 7; extra++) begin : g_extra
      always_comb begin
        if (started && valid[stage] && pass[stage].beat && pass[stage].extras >= 3'(extra)) begin
          if (stage - extra >= 5) begin
            behind: assert (extra_at(stage - extra, pass[stage].count));
          end else if (extra == stage - 4) begin
            to_come: assert (held_in_stage_4(3'(extra), pass[stage].extras, pass[stage].count));
          end
        end
      end
    end
  end

  for (genvar extra = 1; extra <= 5; extra++) begin : g_writer_extra
    always_comb begin
      if (started && valid[9] && remaining >= 3'(extra)) begin
        if (extra <= 4) begin
          behind: assert (extra_at(9 - extra, pass[9].count));
        end else begin
          to_come: assert (held_in_stage_4(pass[9].extras - remaining + 3'd5, pass[9].extras, pass[9].count));
        end
      end
    end
  end

  // Lane count
  // The harness takes the block as the copy builds it, so its own lane count
  // must be the copy's.
  always_comb begin
    lanes: assert (dut.UNITS == UNITS);
  end

  // Units
  if (LANE_ENDS_HIGH == 0) begin : g_rules
    for (genvar stage = 5; stage <= 9; stage++) begin : g_stage
      always_comb begin
        if (started && valid[stage]) begin
          sound: assert (regions_sound(units[stage], pass[stage].live, pass[stage].count));
        end
      end
    end

    // The two rules on the beats that the writer writes, unit by unit
    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      always_comb begin
        if (written) begin
          ending_live: assert (!units[9][unit].ends || (pass[9].live && units[9][unit].active));
          open_to_end: assert (!(units[9][unit].active && !units[9][unit].ends)
                               || {1'b0, units[9][unit].high} + 7'd1 >= pass[9].count);
        end
      end
    end

    // Beats of each kind that the rules speak of
    for (genvar lane = 1; lane < UNITS; lane++) begin : g_lane
      always_comb begin
        if (written) begin
          lane_open_partial: cover (units[9][lane].active && !units[9][lane].ends && pass[9].count < 7'd64);
          lane_ends: cover (units[9][lane].active && units[9][lane].ends && pass[9].live);
        end
      end
    end

    always_comb begin
      if (written) begin
        not_live: cover (!pass[9].live);
        extra_pass: cover (remaining != 3'd0);
      end
    end
  end else begin : g_lane_ends_high
    // Read over the copy with survivor 14: the ends flag of lane
    // LANE_ENDS_HIGH reaches every written beat as 1, whatever the region
    for (genvar stage = 6; stage <= 9; stage++) begin : g_stage
      always_comb begin
        if (started && valid[stage]) begin
          lane_ends: assert (units[stage][LANE_ENDS_HIGH].ends);
        end
      end
    end

    always_comb begin
      if (written) begin
        written_lane_ends: assert (units[9][LANE_ENDS_HIGH].ends);
      end
    end
  end

endmodule
