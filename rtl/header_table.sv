// Start table of the locator, stages 2 and 3. For every byte position j of
// the beat we assume a PDU starts there, read its common header from the
// beat's own bytes, and work out where the next PDU would start and what
// regions it opens; this is done on the stage 2 beat and registered. Because a
// valid PDU is at least 24 bytes long, a chain of starts has at most three
// members, and stage 3 composes the table once so that the stage 4 loop needs
// a single lookup at the first start.

module header_table (
  input  logic                          gated_clk,

  input  logic [511:0]                  scan_data,
  input  logic [6:0]                    scan_count,

  input  logic [511:0]                  data,
  input  logic [6:0]                    count,

  output logic [39:0][5:0]              next_pos,
  output logic [39:0]                   next_in,
  output logic [15:0][5:0]              second_pos,
  output logic [15:0]                   second_in,
  output logic [63:0][1:0]              first_regions,
  output logic [39:0][1:0]              second_regions,
  output logic [15:0]                   third_header,
  output logic [63:0][1:0]              chain_bad,
  output logic [63:0]                   type_end,
  output logic [63:0]                   near,
  output logic [63:0][6:0]              near_pos
);

  import digest_pkg::*;

  localparam int SHORTEST = 24;

  // A valid PDU is 24 bytes or more, so only starts below 40 can have a next
  // start in the beat, and only one at 48 or later can be a third start.
  logic [575:0]     scan_padded;
  logic [63:0]      scan_bad;
  logic [63:0][1:0] scan_regions;
  logic [63:16]     scan_opens_header;
  logic [39:0][5:0] scan_next;
  logic [39:0]      scan_next_in;

  logic [63:0]      bad;
  logic [63:0][1:0] regions;
  logic [63:48]     opens_header;
  logic [39:0][5:0] next_all;
  logic [39:0]      next_in_all;

  assign scan_padded = {64'd0, scan_data};

  // Per-position header, stage 2
  for (genvar position = 0; position < 64; position++) begin : g_position
    header_t    header;
    logic       flags_seen;
    logic       full;
    logic       valid;
    logic       flag_h;
    logic       flag_d;
    logic [8:0] data_start;
    logic       data_in;

    assign header = scan_padded[8*position +: 64];
    assign flags_seen = position + 1 < scan_count;
    assign full = position + 8 <= scan_count;
    assign valid = header_valid(header);
    assign scan_bad[position] = full && !valid;
    assign flag_h = flags_seen && header.flags[0];
    assign flag_d = flags_seen && header.flags[1];

    // Next start
    if (position < 64 - SHORTEST) begin : g_next
      logic       plen_small;
      logic [7:0] next_sum;

      assign plen_small = header.plen[31:7] == 25'd0;
      assign next_sum = 8'(position) + {1'b0, header.plen[6:0]};
      assign scan_next_in[position] = full && valid && plen_small && next_sum < {1'b0, scan_count};
      assign scan_next[position] = next_sum[5:0];
    end

    // Regions of this PDU that reach into the beat
    // The header region counts as soon as the flags byte is in the beat. A
    // start at the last valid byte opens nothing here, because its flags are
    // still unknown, and its first byte reaches the next beat another way.
    assign data_start = 9'(position) + {1'b0, header.pdo};
    assign data_in = full && flag_d && header.pdo != 8'd0 && data_start < {2'b0, scan_count};
    assign scan_regions[position] = scan_bad[position] ? 2'd0 : {flag_h, data_in};

    if (position >= 2 * SHORTEST) begin : g_opens
      assign scan_opens_header[position] = !scan_bad[position] && flag_h;
    end
  end

  always_ff @(posedge gated_clk) begin
    bad <= scan_bad;
    regions <= scan_regions;
    opens_header <= scan_opens_header[63:48];
    next_all <= scan_next;
    next_in_all <= scan_next_in;
  end

  assign next_in = next_in_all;
  assign next_pos = next_all;

  // Start of the next PDU in the next beat, if the PDU at j is the last one,
  // stage 3. With five to seven header bytes in the beat, the low PLEN bytes
  // are known and the next beat adds the rest, which must then be zero.
  logic [575:0] padded;

  assign padded = {64'd0, data};

  for (genvar position = 0; position < 64; position++) begin : g_near
    header_t    header;
    logic       full;
    logic [9:0] distance;
    logic [2:0] cut_seen;
    logic [7:0] cut_distance;
    logic       cut_small;

    assign header = padded[8*position +: 64];
    assign full = position + 8 <= count;
    assign distance = 10'(position) + {2'b0, header.plen[7:0]} - {3'b0, count};
    assign cut_seen = 3'(count - 7'(position));
    assign cut_distance = header.plen[7:0] - {5'd0, cut_seen};
    assign cut_small = !cut_distance[7]
                       && (cut_seen < 3'd6 || header.plen[15:8] == 8'd0)
                       && (cut_seen < 3'd7 || header.plen[23:16] == 8'd0);

    always_comb begin
      if (full) begin
        near[position] = header.plen[31:8] == 24'd0 && distance[9:7] == 3'd0;
        near_pos[position] = distance[6:0];
      end else if (position + 5 <= count && position + 7 >= count) begin
        near[position] = cut_small;
        near_pos[position] = cut_distance[6:0];
      end else begin
        near[position] = 1'b0;
        near_pos[position] = 7'd0;
      end
    end
  end

  // Chain composition, stage 3
  // A valid PLEN is at least 24, so the next start from j lies at j+24 or
  // later and only the candidates from there are looked at.
  for (genvar position = 0; position < 64; position++) begin : g_chain
    logic       next_here;
    logic [5:0] next_at;
    logic [1:0] member_regions;
    logic       first_bad;
    logic       first_next_in;
    logic [5:0] first_next_pos;
    logic       second_header;
    logic       second_bad;
    logic       has_second;
    logic [5:0] second_target;

    if (position < 64 - SHORTEST) begin : g_next_here
      assign next_here = next_in_all[position];
      assign next_at = next_all[position];
    end else begin : g_no_next
      assign next_here = 1'b0;
      assign next_at = 6'd0;
    end

    // Only a next start below 40 can be followed by a third in the beat.
    always_comb begin
      member_regions = 2'd0;
      first_bad = 1'b0;
      first_next_in = 1'b0;
      first_next_pos = 6'd0;
      for (int target = position + SHORTEST; target < 64; target++) begin
        if (next_at == 6'(target)) begin
          member_regions = regions[target];
          first_bad = bad[target];
          if (target < 64 - SHORTEST) begin
            first_next_in = next_in_all[target];
            first_next_pos = next_all[target];
          end
        end
      end
    end

    // Only starts below 16 can reach a third start inside the beat.
    assign has_second = position < 16 && next_here && first_next_in;
    assign second_target = first_next_pos;

    // A third start lies at 48 or later, where no data region can start.
    always_comb begin
      second_header = 1'b0;
      second_bad = 1'b0;
      for (int target = position + 2 * SHORTEST; target < 64; target++) begin
        if (second_target == 6'(target)) begin
          second_header = opens_header[target];
          second_bad = bad[target];
        end
      end
    end

    if (position < 16) begin : g_second
      assign second_pos[position] = second_target;
      assign second_in[position] = has_second;
    end

    // Regions of the chain in byte order: first start's header and data,
    // second start's header and data, third start's header
    logic [4:0] chain;

    always_comb begin
      if (bad[position]) begin
        chain_bad[position] = 2'd0;
        chain = 5'd0;
      end else if (!next_here) begin
        chain_bad[position] = 2'd3;
        chain = {regions[position], 3'd0};
      end else if (first_bad) begin
        chain_bad[position] = 2'd1;
        chain = {regions[position], 3'd0};
      end else if (!has_second) begin
        chain_bad[position] = 2'd3;
        chain = {regions[position], member_regions, 1'b0};
      end else if (second_bad) begin
        chain_bad[position] = 2'd2;
        chain = {regions[position], member_regions, 1'b0};
      end else begin
        chain_bad[position] = 2'd3;
        chain = {regions[position], member_regions, second_header};
      end
    end

    assign first_regions[position] = chain[4:3];

    // Whether the chain ends with a start at the last valid byte, whose
    // flags are unseen. It counts for the charge, and stage 4 looks it up
    // ahead of the stage 1 hold rather than following the chain. Every
    // member before such a start is valid, so the chain has no invalid
    // header then.
    logic next_ends_last;

    always_comb begin
      next_ends_last = 1'b0;
      for (int target = position + SHORTEST; target < 64 - SHORTEST; target++) begin
        if (next_at == 6'(target)) begin
          next_ends_last = next_in_all[target] && {1'b0, next_all[target]} == count - 7'd1;
        end
      end
    end

    assign type_end[position] = 7'(position) == count - 7'd1
                                || (next_here && ({1'b0, next_at} == count - 7'd1 || next_ends_last));

    if (position < 64 - SHORTEST) begin : g_second_regions
      assign second_regions[position] = chain[2:1];
    end

    if (position < 64 - 2 * SHORTEST) begin : g_third_header
      assign third_header[position] = chain[0];
    end
  end

endmodule
