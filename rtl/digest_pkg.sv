// Queue context layout and the header validity rule

package digest_pkg;

  // Framing word, bits 118:0 of the two framing macros of a bank; bits 127:119
  // are written as zero. A PDU whose common header is cut keeps the bytes seen
  // so far in its fields, and offset then equals the number of those bytes.
  typedef struct packed {
    logic [2:0]  missing;
    logic [31:0] plen;
    logic [7:0]  pdo;
    logic [7:0]  hlen;
    logic        flag_d;
    logic        flag_h;
    logic        term;
    logic [31:0] offset;
    logic [31:0] expected;
    logic        in_step;
  } framing_t;

  // Common header of one PDU, as read from the stream
  typedef struct packed {
    logic [31:0] plen;
    logic [7:0]  pdo;
    logic [7:0]  hlen;
    logic [7:0]  flags;
    logic [7:0]  kind;
  } header_t;

  // One fold unit's region in a pass: first and last byte, whether the
  // region starts in this beat (init term) and whether it ends here (digest),
  // and the zero bytes to take back to align its value: those after its last
  // byte, or the empty bytes of the beat for a region that stays open
  typedef struct packed {
    logic       active;
    logic [5:0] low;
    logic [5:0] high;
    logic       starts;
    logic       ends;
    logic [5:0] align;
  } unit_t;

  // Residue carried to the next beat of the queue
  typedef enum logic [1:0] {
    CARRY_NONE = 2'd0,
    CARRY_UNIT = 2'd1,
    CARRY_TYPE = 2'd2,
    CARRY_PASS = 2'd3
  } carry_t;

  // A pass from stage 4: the beat itself, or an extra pass of a charged beat
  // that only folds one more ending region
  typedef struct packed {
    logic        beat;
    logic        owner;
    logic        drop;
    logic        error;
    logic        live;
    logic        last;
    logic        write_back;
    logic [2:0]  extras;
    logic [9:0]  queue;
    logic [31:0] seq;
    logic [63:0] keep;
    logic [6:0]  count;
    logic        continuing;
    carry_t      carry;
    logic [1:0]  carry_unit;
    logic [7:0]  type_byte;
    logic        from_loop;
    logic [5:0]  skew;
    logic        skew_wrap;
    logic [5:0]  skew_out;
    logic        skew_out_wrap;
    logic        pending;
    logic [1:0]  pending_index;
    logic [6:0]  pending_end;
    logic        pending_stays;
    logic        spill;
    logic [1:0]  spill_unit;
    logic        header_phase;
    framing_t    framing;
  } pass_t;

  function automatic logic is_term(input logic [7:0] kind);
    return kind == 8'h02 || kind == 8'h03;
  endfunction

  function automatic logic header_valid(input header_t header);
    logic [8:0] header_end;
    logic [8:0] data_end;
    logic       plen_high;
    logic       term_ok;
    logic       bare_ok;
    logic       data_ok;
    header_end = {1'b0, header.hlen} + {6'd0, header.flags[0], 2'd0};
    data_end = {1'b0, header.pdo} + {6'd0, header.flags[1], 2'd0};
    plen_high = |header.plen[31:9];
    term_ok = header.hlen == 8'd24 && header.pdo == 8'd0 && header.flags[1:0] == 2'b00
              && !plen_high && header.plen[8:0] >= 9'd24 && header.plen[8:0] <= 9'd152;
    bare_ok = header.pdo == 8'd0 && !header.flags[1] && !plen_high && header.plen[8:0] == header_end;
    data_ok = header.pdo != 8'd0 && header_end <= {1'b0, header.pdo} && (plen_high || data_end < header.plen[8:0]);
    if (is_term(header.kind)) begin
      return term_ok;
    end
    return header.hlen >= 8'd24 && (bare_ok || data_ok);
  endfunction

endpackage
