// Stimulus for the digest engine testbench: random source, CRC32C and PDU streams
package nvme_tx_digest_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import nvme_tx_digest_model_pkg::*;

  // PDU types of NVMe/TCP
  localparam logic [7:0] PDU_IC_REQ = 8'h00;
  localparam logic [7:0] PDU_IC_RESP = 8'h01;
  localparam logic [7:0] PDU_H2C_TERM = 8'h02;
  localparam logic [7:0] PDU_C2H_TERM = 8'h03;
  localparam logic [7:0] PDU_CAPSULE_CMD = 8'h04;
  localparam logic [7:0] PDU_CAPSULE_RESP = 8'h05;
  localparam logic [7:0] PDU_H2C_DATA = 8'h06;
  localparam logic [7:0] PDU_C2H_DATA = 8'h07;
  localparam logic [7:0] PDU_R2T = 8'h09;

  localparam int PROFILE_HOST = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_SMALL = 2;
  localparam int PROFILE_LARGE = 3;

  // What the generator expects of a segment, checked against the model
  typedef enum {
    INTENT_NORMAL,
    INTENT_REFUSED,
    INTENT_REPLAY,
    INTENT_MODEL
  } intent_t;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = high - low + 1;
      return low + int'((next() >> 20) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] octet();
      return next() >> 40;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int index = 0; index < 8; index++) begin
        value[64*index +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // Byte-serial CRC32C, one bit at a time
  function automatic logic [31:0] crc32c_update(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next_crc;
    next_crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next_crc[0]) begin
        next_crc = (next_crc >> 1) ^ 32'h82f63b78;
      end else begin
        next_crc = next_crc >> 1;
      end
    end
    return next_crc;
  endfunction

  function automatic logic [31:0] crc32c_text(string text);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32c_update(crc, text[index]);
    end
    return ~crc;
  endfunction

  // One queue's byte stream as the driver sends it, and as it must leave
  class pdu_stream;
    int          queue;
    logic [31:0] base;
    logic [7:0]  data [$];
    logic [7:0]  gold [$];
    longint      starts [$];
    longint      header_digest_at [$];
    longint      data_digest_at [$];
    longint      unchecked_from [$];
    longint      unchecked_to [$];
    longint      bad_headers [$];
    longint      sent;
    bit          out_of_step;
    bit          force_resync;
    int          profile;
    bit          header_digest_on;
    bit          data_digest_on;
    random_source random;

    function new(int queue_number, logic [31:0] base_seq, int stream_profile, random_source source);
      queue = queue_number;
      base = base_seq;
      profile = stream_profile;
      random = source;
      sent = 0;
      out_of_step = 0;
      force_resync = 0;
      header_digest_on = random.chance(70);
      data_digest_on = random.chance(70);
    endfunction

    function logic [31:0] seq_at(longint offset);
      return base + offset;
    endfunction

    function longint length();
      return data.size();
    endfunction

    // Start of the PDU that holds the byte at offset
    function longint pdu_start(longint offset);
      longint start;
      start = 0;
      foreach (starts[index]) begin
        if (starts[index] <= offset) begin
          start = starts[index];
        end
      end
      return start;
    endfunction

    function bit checked(longint first, longint count);
      foreach (unchecked_from[index]) begin
        if (first < unchecked_to[index] && first + count > unchecked_from[index]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Append one PDU. A header that the generator means to be invalid gets
    // total bytes in the stream and no golden output. A valid PDU with fewer
    // than PLEN bytes is the last of its stream, and has no DDGST in it.
    function void add_pdu(logic [7:0] pdu_type, logic [7:0] flags, int header_length, int data_offset,
                          longint pdu_length, bit valid = 1, longint total = -1);
      longint start;
      logic [31:0] crc;
      start = data.size();
      if (total < 0) begin
        total = pdu_length;
      end
      starts.push_back(start);
      for (longint index = 0; index < total; index++) begin
        data.push_back(random.octet());
      end
      data[start] = pdu_type;
      data[start + 1] = flags;
      data[start + 2] = header_length;
      data[start + 3] = data_offset;
      for (int index = 0; index < 4; index++) begin
        data[start + 4 + index] = pdu_length[8*index +: 8];
      end
      for (longint index = 0; index < total; index++) begin
        gold.push_back(data[start + index]);
      end
      if (!valid) begin
        bad_headers.push_back(start);
        unchecked_from.push_back(start);
        unchecked_to.push_back(start + total);
        return;
      end

      if (flags[0]) begin
        crc = 32'hffffffff;
        for (int index = 0; index < header_length; index++) begin
          crc = crc32c_update(crc, data[start + index]);
        end
        crc = ~crc;
        for (int index = 0; index < 4; index++) begin
          gold[start + header_length + index] = crc[8*index +: 8];
        end
        header_digest_at.push_back(start + header_length);
      end

      if (flags[1] && data_offset != 0 && total == pdu_length) begin
        crc = 32'hffffffff;
        for (longint index = data_offset; index < pdu_length - 4; index++) begin
          crc = crc32c_update(crc, data[start + index]);
        end
        crc = ~crc;
        for (int index = 0; index < 4; index++) begin
          gold[start + pdu_length - 4 + index] = crc[8*index +: 8];
        end
        data_digest_at.push_back(start + pdu_length - 4);
      end
    endfunction

    // PDU builders

    function void add_header_only(logic [7:0] pdu_type, int header_length, bit header_digest);
      logic [7:0] flags;
      flags = {6'd0, 1'b0, header_digest};
      add_pdu(pdu_type, flags, header_length, 0, header_length + 4 * header_digest);
    endfunction

    function void add_data_pdu(logic [7:0] pdu_type, int header_length, bit header_digest, bit data_digest,
                               int pad, longint data_length);
      logic [7:0] flags;
      int         data_offset;
      bit         last_pdu;
      bit         success;
      last_pdu = random.chance(30);
      success = random.chance(50);
      flags = {4'd0, success, last_pdu, data_digest, header_digest};
      data_offset = header_length + 4 * header_digest + pad;
      add_pdu(pdu_type, flags, header_length, data_offset, data_offset + data_length + 4 * data_digest);
    endfunction

    // A data PDU of which only the first count bytes are sent
    function void add_open_pdu(logic [7:0] pdu_type, int header_length, bit header_digest, int pad,
                               longint pdu_length, longint count);
      logic [7:0] flags;
      flags = {6'd0, 1'b1, header_digest};
      add_pdu(pdu_type, flags, header_length, header_length + 4 * header_digest + pad, pdu_length, 1, count);
    endfunction

    // A header-only PDU without digest that puts the next PDU at the given
    // byte lane of a beat, counted from the stream's end
    function void add_filler(int lane);
      add_header_only(PDU_CAPSULE_RESP, 24 + (lane + 40) % 64, 0);
    endfunction

    function void add_ic_req();
      add_pdu(PDU_IC_REQ, 8'h00, 128, 0, 128);
    endfunction

    function void add_term(logic [7:0] pdu_type, int pdu_length);
      add_pdu(pdu_type, 8'h00, 24, 0, pdu_length);
    endfunction

    function int random_pad();
      if (random.chance(70)) begin
        return 0;
      end
      if (random.chance(80)) begin
        return random.range(1, 32);
      end
      return random.range(33, 150);
    endfunction

    function bit flag(bit connection_setting);
      if (profile == PROFILE_HOST || profile == PROFILE_LARGE) begin
        return connection_setting;
      end
      return random.chance(60);
    endfunction

    // A data PDU with drawn flags, pad and length; pad_kind 0 draws the
    // usual pads, 1 none, 2 up to four bytes and 3 mostly none
    function void add_drawn_data(logic [7:0] pdu_type, int header_length, bit header_setting, bit data_setting,
                                 int pad_kind, int min_length, int max_length);
      bit     header_digest;
      bit     data_digest;
      int     pad;
      longint data_length;
      header_digest = flag(header_setting);
      data_digest = flag(data_setting);
      case (pad_kind)
        0: pad = random_pad();
        1: pad = 0;
        2: pad = random.range(0, 4);
        default: pad = random.chance(80) ? 0 : random.range(1, 8);
      endcase
      data_length = random.range(min_length, max_length);
      add_data_pdu(pdu_type, header_length, header_digest, data_digest, pad, data_length);
    endfunction

    function void add_random();
      int choice;
      choice = random.range(0, 99);
      case (profile)
        PROFILE_HOST: begin
          if (choice < 40) begin
            add_header_only(PDU_CAPSULE_CMD, 72, flag(header_digest_on));
          end else if (choice < 60) begin
            add_drawn_data(PDU_CAPSULE_CMD, 72, header_digest_on, data_digest_on, 0, 64, 2048);
          end else begin
            add_drawn_data(PDU_H2C_DATA, 24, header_digest_on, data_digest_on, 0, 64, 4096);
          end
        end
        PROFILE_LARGE: begin
          if (choice < 50) begin
            add_drawn_data(PDU_H2C_DATA, 24, header_digest_on, data_digest_on, 0, 2048, 8192);
          end else begin
            add_drawn_data(PDU_C2H_DATA, 24, header_digest_on, data_digest_on, 0, 2048, 8192);
          end
        end
        PROFILE_SMALL: begin
          if (choice < 40) begin
            add_header_only(PDU_CAPSULE_RESP, 24, 1);
          end else if (choice < 55) begin
            add_header_only(PDU_R2T, 24, flag(1));
          end else if (choice < 85) begin
            add_drawn_data(PDU_C2H_DATA, 24, 1, 1, 3, 1, 12);
          end else begin
            add_drawn_data(PDU_H2C_DATA, 24, 1, 1, 1, 13, 80);
          end
        end
        default: begin
          if (choice < 12) begin
            add_header_only(PDU_CAPSULE_CMD, 72, flag(1));
          end else if (choice < 22) begin
            add_drawn_data(PDU_CAPSULE_CMD, 72, 1, 1, 0, 1, 1024);
          end else if (choice < 40) begin
            add_drawn_data(PDU_H2C_DATA, 24, 1, 1, 0, 1, 3000);
          end else if (choice < 58) begin
            add_drawn_data(PDU_C2H_DATA, 24, 1, 1, 0, 1, 3000);
          end else if (choice < 72) begin
            add_header_only(PDU_CAPSULE_RESP, 24, flag(1));
          end else if (choice < 84) begin
            add_header_only(PDU_R2T, 24, flag(1));
          end else if (choice < 88) begin
            add_drawn_data(PDU_C2H_DATA, 24, 1, 1, 2, 1, 40);
          end else if (choice < 92) begin
            int header_length;
            header_length = random.range(24, 200);
            if (random.chance(50)) begin
              add_header_only(PDU_CAPSULE_RESP, header_length, flag(1));
            end else begin
              add_drawn_data(PDU_C2H_DATA, header_length, 1, 1, 2, 1, 200);
            end
          end else if (choice < 96) begin
            add_term(PDU_C2H_TERM, random.range(24, 152));
          end else begin
            add_pdu(PDU_IC_RESP, 8'h00, 128, 0, 128);
          end
        end
      endcase
    endfunction

    // Make sure the stream holds at least count bytes beyond offset
    function void extend(longint offset, longint count);
      while (data.size() < offset + count) begin
        add_random();
      end
    endfunction

    // Bytes up to the end of the stream's last PDU
    function longint unsent();
      return data.size() - sent;
    endfunction
  endclass

  typedef struct {
    in_beat_t     beat;
    intent_t      intent;
    logic [511:0] gold;
    int           idle_before;
  } bench_beat_t;

  typedef struct {
    int segments;
    int min_length;
    int max_length;
    int one_beat_percent;
    int idle_percent;
    int max_idle;
    int wrong_seq_percent;
    int bad_header_percent;
    int retransmit_percent;
    int resync_percent;
    int expected_replay_percent;
  } traffic_t;

  function traffic_t plain_traffic(int segments, int min_length, int max_length);
    traffic_t traffic;
    traffic.segments = segments;
    traffic.min_length = min_length;
    traffic.max_length = max_length;
    traffic.one_beat_percent = 0;
    traffic.idle_percent = 0;
    traffic.max_idle = 0;
    traffic.wrong_seq_percent = 0;
    traffic.bad_header_percent = 0;
    traffic.retransmit_percent = 0;
    traffic.resync_percent = 0;
    traffic.expected_replay_percent = 0;
    return traffic;
  endfunction

  // The driver's plan: beats to offer, built from the queues' streams
  class traffic_plan;
    random_source        random;
    nvme_tx_digest_model model;
    pdu_stream           streams [int];
    bench_beat_t         beats [$];

    function new(random_source source, nvme_tx_digest_model reference);
      random = source;
      model = reference;
    endfunction

    function pdu_stream new_stream(int queue, int profile);
      pdu_stream stream;
      stream = new(queue, random.next(), profile, random);
      streams[queue] = stream;
      return stream;
    endfunction

    // Push one segment of a stream's bytes, or an empty replay beat
    function void push(pdu_stream stream, logic [31:0] seq, bit replay_flag, longint offset,
                                         longint count, intent_t intent, int idle_before = 0);
      int beat_count;
      beat_count = (count == 0) ? 1 : int'((count + 63) / 64);
      for (int beat_index = 0; beat_index < beat_count; beat_index++) begin
        bench_beat_t item;
        item.beat.data = random.wide();
        item.beat.keep = 0;
        item.gold = item.beat.data;
        for (int lane = 0; lane < 64; lane++) begin
          longint position;
          position = 64 * beat_index + lane;
          if (position < count) begin
            item.beat.data[8*lane +: 8] = stream.data[offset + position];
            item.gold[8*lane +: 8] = stream.gold[offset + position];
            item.beat.keep[lane] = 1;
          end else begin
            item.gold[8*lane +: 8] = item.beat.data[8*lane +: 8];
          end
        end
        item.beat.last = (beat_index == beat_count - 1);
        item.beat.queue = stream.queue;
        item.beat.seq = seq;
        item.beat.replay = replay_flag;
        item.intent = intent;
        item.idle_before = (beat_index == 0) ? idle_before : 0;
        beats.push_back(item);
      end
    endfunction

    // Replay from the start of the PDU that holds the next byte, which sets the
    // queue in step whatever its context holds.
    function void resync(pdu_stream stream, int idle_before = 0, int pieces = 1);
      longint start;
      start = stream.pdu_start(stream.sent);
      foreach (stream.unchecked_from[index]) begin
        if (start >= stream.unchecked_from[index] && start < stream.unchecked_to[index]) begin
          start = stream.unchecked_to[index];
        end
      end
      stream.extend(start, 1);
      if (start > stream.sent) begin
        stream.sent = start;
      end
      replay(stream, start, stream.sent, idle_before, pieces);
      stream.out_of_step = 0;
    endfunction

    function void replay(pdu_stream stream, longint from, longint to, int idle_before, int pieces);
      if (from == to) begin
        push(stream, stream.seq_at(from), 1, from, 0, INTENT_REPLAY, idle_before);
        return;
      end
      while (from < to) begin
        longint count;
        count = to - from;
        if (pieces > 1) begin
          count = random.range(1, int'(count));
          pieces--;
        end
        push(stream, stream.seq_at(from), 1, from, count, INTENT_REPLAY, idle_before);
        idle_before = 0;
        from += count;
      end
    endfunction

    // A normal segment of count bytes from where the queue stands
    function void segment(pdu_stream stream, longint count, int idle_before = 0);
      intent_t intent;
      longint  offset;
      if (count <= 0) begin
        return;
      end
      if (!model.known(stream.queue) || stream.force_resync) begin
        resync(stream, idle_before);
        stream.force_resync = 0;
        idle_before = 0;
      end
      stream.extend(stream.sent, count);
      offset = stream.sent;
      if (stream.out_of_step) begin
        intent = INTENT_REFUSED;
      end else if (!stream.checked(offset, count)) begin
        intent = INTENT_MODEL;
        foreach (stream.bad_headers[index]) begin
          if (stream.bad_headers[index] + 7 >= offset && stream.bad_headers[index] + 7 < offset + count) begin
            stream.out_of_step = 1;
          end
        end
      end else begin
        intent = INTENT_NORMAL;
      end
      push(stream, stream.seq_at(offset), 0, offset, count, intent, idle_before);
      stream.sent += count;
    endfunction

    // A normal segment with a sequence number that the queue does not expect
    function void wrong_seq(pdu_stream stream, int idle_before = 0);
      longint count;
      int     shift;
      count = random.range(1, 200);
      stream.extend(stream.sent, count);
      shift = random.chance(50) ? random.range(1, 300) : -random.range(1, 3000);
      push(stream, stream.seq_at(stream.sent) + shift, 0, stream.sent, count, INTENT_REFUSED, idle_before);
    endfunction

    // Retransmit from inside the current PDU: replay its earlier bytes, then
    // send on from there.
    function void retransmit(pdu_stream stream, int idle_before = 0);
      longint start;
      longint point;
      if (stream.out_of_step || !model.known(stream.queue) || stream.sent == 0) begin
        return;
      end
      start = stream.pdu_start(stream.sent - 1);
      if (!stream.checked(start, stream.sent - start)) begin
        return;
      end
      point = start + random.range(0, int'(stream.sent - start));
      stream.sent = point;
      replay(stream, start, point, idle_before, random.range(1, 3));
    endfunction

    // Insert a PDU with an invalid header into the stream
    function void bad_header(pdu_stream stream);
      int choice;
      choice = random.range(0, 5);
      case (choice)
        0: stream.add_pdu(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 0, 40);
        1: stream.add_pdu(PDU_H2C_DATA, 8'h03, 23, 28, 200, 0, 90);
        2: stream.add_pdu(PDU_C2H_DATA, 8'h02, 24, 0, 28, 0, 28);
        3: stream.add_pdu(PDU_H2C_DATA, 8'h01, 24, 26, 300, 0, 64);
        4: stream.add_pdu(PDU_C2H_DATA, 8'h02, 24, 60, 64, 0, 64);
        default: stream.add_pdu(PDU_H2C_TERM, 8'h00, 24, 0, 153, 0, 153);
      endcase
    endfunction

    // Pick distinct queues, spread over the four banks
    function void pick_queues(int count, ref int queues [$]);
      int used [int];
      queues.delete();
      for (int index = 0; index < count; index++) begin
        int queue;
        do begin
          queue = (index % 4) * 256 + random.range(0, 255);
        end while (used.exists(queue));
        used[queue] = 1;
        queues.push_back(queue);
      end
    endfunction
  endclass

endpackage
