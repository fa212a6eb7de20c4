// Stage 3 start table of the locator. For every byte position j of the beat
// we assume a PDU starts there, read its common header from the beat's own
// bytes, and work out where the next PDU would start and what regions it
// opens. Because a valid PDU is at least 24 bytes long, a chain of starts has
// at most three members, and the table is composed once so that the stage 4
// loop needs a single lookup at the first start.

module header_table (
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
  output logic [63:0]                   near,
  output logic [63:0][6:0]              near_pos
);

  import digest_pkg::*;

  localparam int SHORTEST = 24;

  logic [575:0] padded;
  logic [63:0]  bad;
  logic [63:0][1:0] regions;
  logic [63:0]  opens_header;
  logic [63:0][5:0] next_all;
  logic [63:0]  next_in_all;

  assign padded = {64'd0, data};

  // Per-position header
  for (genvar position = 0; position < 64; position++) begin : g_position
    header_t    header;
    logic       flags_seen;
    logic       full;
    logic       valid;
    logic       flag_h;
    logic       flag_d;
    logic       plen_small;
    logic [7:0] next_sum;
    logic [8:0] data_start;
    logic       data_in;
    logic [9:0] distance;
    logic [2:0] cut_seen;
    logic [7:0] cut_distance;
    logic       cut_small;

    assign header = padded[8*position +: 64];
    assign flags_seen = position + 1 < count;
    assign full = position + 8 <= count;
    assign valid = header_valid(header);
    assign bad[position] = full && !valid;
    assign flag_h = flags_seen && header.flags[0];
    assign flag_d = flags_seen && header.flags[1];

    // Next start
    assign plen_small = header.plen[31:7] == 25'd0;
    assign next_sum = 8'(position) + {1'b0, header.plen[6:0]};
    assign next_in_all[position] = full && valid && plen_small && next_sum < {1'b0, count};
    assign next_all[position] = next_sum[5:0];

    // A valid PDU is 24 bytes or more, so only starts below 40 can have a
    // next start in the beat.
    if (position < 64 - SHORTEST) begin : g_next
      assign next_in[position] = next_in_all[position];
      assign next_pos[position] = next_all[position];
    end

    // Regions of this PDU that reach into the beat
    // The header region counts as soon as the flags byte is in the beat. A
    // start at the last valid byte opens nothing here, because its flags are
    // still unknown, and its first byte reaches the next beat another way.
    assign data_start = 9'(position) + {1'b0, header.pdo};
    assign data_in = full && flag_d && header.pdo != 8'd0 && data_start < {2'b0, count};
    assign regions[position] = bad[position] ? 2'd0 : {flag_h, data_in};
    assign opens_header[position] = !bad[position] && flag_h;

    // Start of the next PDU in the next beat, if this PDU is the last one
    // With five to seven header bytes in the beat, the low PLEN bytes are
    // known and the next beat adds the rest, which must then be zero.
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

  // Chain composition
  // A valid PLEN is at least 24, so the next start from j lies at j+24 or
  // later and only the candidates from there are looked at.
  for (genvar position = 0; position < 64; position++) begin : g_chain
    logic [1:0] member_regions;
    logic       first_bad;
    logic       first_next_in;
    logic [5:0] first_next_pos;
    logic       second_header;
    logic       second_bad;
    logic       has_second;
    logic [5:0] second_target;

    // Only a next start below 40 can be followed by a third in the beat.
    always_comb begin
      member_regions = 2'd0;
      first_bad = 1'b0;
      first_next_in = 1'b0;
      first_next_pos = 6'd0;
      for (int target = position + SHORTEST; target < 64; target++) begin
        if (next_all[position] == 6'(target)) begin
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
    assign has_second = position < 16 && next_in_all[position] && first_next_in;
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
      end else if (!next_in_all[position]) begin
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

    if (position < 64 - SHORTEST) begin : g_second_regions
      assign second_regions[position] = chain[2:1];
    end

    if (position < 64 - 2 * SHORTEST) begin : g_third_header
      assign third_header[position] = chain[0];
    end
  end

endmodule
