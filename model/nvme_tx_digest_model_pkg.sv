// Reference model of the transmit digest engine, stepped once per clk edge
package nvme_tx_digest_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Same as the design's default, which the testbench never overrides
  localparam int FOLD_LANES = 1;
  localparam int STAGES = 9;
  localparam int RECENT_CYCLES = 64;

  // Types under the termination request rule
  localparam logic [7:0] TERM_TYPE_H2C = 8'h02;
  localparam logic [7:0] TERM_TYPE_C2H = 8'h03;

  localparam int COUNT_SEQ_MISMATCH = 0;
  localparam int COUNT_BAD_HEADER = 1;
  localparam int COUNT_OUT_OF_STEP = 2;
  localparam int COUNT_RING_DROPPED = 3;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   queue;
    logic [31:0]  seq;
    logic         replay;
  } in_beat_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   queue;
    logic [31:0]  seq;
    logic         error;
    bit           dropped;
    bit           single;
    int           ends;
    int           charge;
    bit           open;
    longint       position;
    longint       id;
    longint       take_cycle;
  } out_beat_t;

  typedef enum {
    SEGMENT_PROCESS,
    SEGMENT_FAILED,
    SEGMENT_REFUSED,
    SEGMENT_CUT
  } segment_mode_t;

  typedef struct {
    bit          loaded;
    bit          in_step;
    bit          unknown;
    logic [31:0] expected;
    longint      position;
    logic [7:0]  header [8];
    bit          header_digest;
    bit          data_digest;
    int          header_length;
    int          data_offset;
    longint      pdu_length;
    logic [31:0] header_crc;
    logic [31:0] data_crc;
    logic [31:0] header_value;
    logic [31:0] data_value;
  } context_t;

  class nvme_tx_digest_model;

    // CRC32C by table, one byte a step
    logic [31:0] crc_table [256];

    context_t    contexts [int];
    longint      last_take [int];
    logic [31:0] counters [4];

    // segment in progress, in take order
    bit            in_segment;
    bit            after_reset;
    segment_mode_t segment_mode;
    logic [9:0]    segment_queue;
    logic [31:0]   segment_seq;
    logic          segment_replay;

    // beats taken and not yet left, oldest first
    out_beat_t pending [$];
    out_beat_t beats [longint];
    longint    next_id;
    longint    cycle;

    // flow control state
    bit     follow;
    bit     ready;
    bit     stall;
    bit     bubble;
    int     charge_left;
    longint stage [1:STAGES];
    longint input_buffer [$];
    longint output_pair [$];

    // what the last edge did
    bit        taken;
    longint    taken_id;
    out_beat_t taken_beat;
    bit        delivered;
    longint    delivered_id;

    string     problems [$];

    // what the flow control met, for the run's summary
    int        seen_charges;
    int        seen_singles;
    int        seen_bubble_stalled;
    int        seen_bubble_held;
    int        seen_charge_stalled;

    function new();
      for (int index = 0; index < 256; index++) begin
        logic [31:0] value;
        value = index;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          value = value[0] ? ((value >> 1) ^ 32'h82f63b78) : (value >> 1);
        end
        crc_table[index] = value;
      end
      next_id = 0;
      cycle = 0;
      seen_charges = 0;
      seen_singles = 0;
      seen_bubble_stalled = 0;
      seen_bubble_held = 0;
      seen_charge_stalled = 0;
      follow = 1;
      clear_state();
      for (int index = 0; index < 4; index++) begin
        counters[index] = 0;
      end
      after_reset = 0;
      if (crc_string("123456789") != 32'he3069283) begin
        problems.push_back("model CRC32C check value is wrong");
      end
    endfunction

    function logic [31:0] crc_step(logic [31:0] crc, logic [7:0] value);
      return crc_table[(crc ^ value) & 8'hff] ^ (crc >> 8);
    endfunction

    function logic [31:0] crc_string(string text);
      logic [31:0] crc;
      crc = 32'hffffffff;
      for (int index = 0; index < text.len(); index++) begin
        crc = crc_step(crc, text[index]);
      end
      return ~crc;
    endfunction

    function void clear_state();
      in_segment = 0;
      pending.delete();
      beats.delete();
      input_buffer.delete();
      output_pair.delete();
      for (int index = 1; index <= STAGES; index++) begin
        stage[index] = -1;
      end
      ready = 0;
      stall = 0;
      bubble = 0;
      charge_left = 0;
      taken = 0;
      delivered = 0;
    endfunction

    function void count(int index);
      if (counters[index] != 32'hffffffff) begin
        counters[index] = counters[index] + 1;
      end
    endfunction

    // Context access

    function void load(int queue, logic [31:0] seq);
      context_t fresh;
      fresh.loaded = 1;
      fresh.unknown = 0;
      contexts[queue] = fresh;
      restart(queue, seq);
    endfunction

    function void restart(int queue, logic [31:0] seq);
      contexts[queue].in_step = 1;
      contexts[queue].unknown = 0;
      contexts[queue].expected = seq;
      contexts[queue].position = 0;
      contexts[queue].header_crc = 32'hffffffff;
      contexts[queue].data_crc = 32'hffffffff;
    endfunction

    function bit known(int queue);
      if (!contexts.exists(queue)) begin
        return 0;
      end
      return contexts[queue].loaded && !contexts[queue].unknown;
    endfunction

    // Main reset: flush everything in flight. Queues with recent or pending
    // beats lose a known context, because their write-back may or may not
    // have committed.
    function void reset();
      foreach (last_take[queue]) begin
        if (cycle - last_take[queue] <= RECENT_CYCLES && contexts.exists(queue)) begin
          contexts[queue].unknown = 1;
        end
      end
      foreach (pending[index]) begin
        if (contexts.exists(pending[index].queue)) begin
          contexts[pending[index].queue].unknown = 1;
        end
      end
      clear_state();
      for (int index = 0; index < 4; index++) begin
        counters[index] = 0;
      end
      after_reset = 1;
      follow = 1;
    endfunction

    // Header rules

    function bit header_valid(context_t queue_state);
      logic [7:0] pdu_type;
      longint     header_length;
      longint     data_offset;
      longint     pdu_length;
      longint     header_end;
      pdu_type = queue_state.header[0];
      header_length = queue_state.header[2];
      data_offset = queue_state.header[3];
      pdu_length = {queue_state.header[7], queue_state.header[6], queue_state.header[5], queue_state.header[4]};
      header_end = header_length + 4 * queue_state.header[1][0];
      if (pdu_type == TERM_TYPE_H2C || pdu_type == TERM_TYPE_C2H) begin
        return header_length == 24 && data_offset == 0 && queue_state.header[1][1:0] == 2'b00
               && pdu_length >= 24 && pdu_length <= 152;
      end
      if (header_length < 24) begin
        return 0;
      end
      if (data_offset == 0) begin
        return !queue_state.header[1][1] && pdu_length == header_end;
      end
      return header_end <= data_offset && data_offset < pdu_length - 4 * queue_state.header[1][1];
    endfunction

    // One beat taken on s_axis
    function out_beat_t accept(in_beat_t beat);
      out_beat_t result;
      bit        first;
      int        valid_bytes;

      first = !in_segment;
      valid_bytes = $countones(beat.keep);
      check_keep(beat, first);

      if (first) begin
        segment_queue = beat.queue;
        segment_seq = beat.seq;
        segment_replay = beat.replay;
        if (after_reset) begin
          segment_mode = SEGMENT_CUT;
          after_reset = 0;
        end else begin
          segment_mode = decide(beat);
        end
      end

      result.data = beat.data;
      result.keep = beat.keep;
      result.last = beat.last;
      result.queue = segment_queue;
      result.seq = segment_seq;
      result.error = 0;
      result.dropped = segment_replay;
      result.single = first && beat.last;
      result.ends = 0;
      result.charge = 0;
      result.open = 0;
      result.position = 0;
      result.id = next_id;
      result.take_cycle = cycle;
      next_id++;
      last_take[segment_queue] = cycle;

      if (segment_mode == SEGMENT_PROCESS) begin
        process(result, valid_bytes);
      end else begin
        result.error = 1;
      end

      in_segment = !beat.last;
      return result;
    endfunction

    function void check_keep(in_beat_t beat, bit first);
      int valid_bytes;
      valid_bytes = $countones(beat.keep);
      if (!beat.last && beat.keep != '1) begin
        problems.push_back($sformatf("beat of queue %0d before tlast has tkeep %h", beat.queue, beat.keep));
      end
      if (beat.last && valid_bytes != 64 && beat.keep != ((64'd1 << valid_bytes) - 1)) begin
        problems.push_back($sformatf("last beat of queue %0d has tkeep %h", beat.queue, beat.keep));
      end
      if (valid_bytes == 0 && !(first && beat.last && beat.replay)) begin
        problems.push_back($sformatf("empty beat of queue %0d outside a one-beat replay", beat.queue));
      end
    endfunction

    function segment_mode_t decide(in_beat_t beat);
      int queue;
      queue = beat.queue;
      if (!contexts.exists(queue) || !contexts[queue].loaded) begin
        problems.push_back($sformatf("queue %0d carries a segment before any load", queue));
        contexts[queue].loaded = 1;
        contexts[queue].unknown = 1;
      end
      if (beat.replay) begin
        if (contexts[queue].unknown || !contexts[queue].in_step || beat.seq != contexts[queue].expected) begin
          restart(queue, beat.seq);
        end
        return SEGMENT_PROCESS;
      end
      if (contexts[queue].unknown) begin
        problems.push_back($sformatf("normal segment of queue %0d while a reset left its queue_state open", queue));
      end
      if (!contexts[queue].in_step) begin
        count(COUNT_OUT_OF_STEP);
        return SEGMENT_REFUSED;
      end
      if (beat.seq != contexts[queue].expected) begin
        count(COUNT_SEQ_MISMATCH);
        return SEGMENT_REFUSED;
      end
      return SEGMENT_PROCESS;
    endfunction

    // Byte walk through the framing of one queue
    function void process(inout out_beat_t result, input int valid_bytes);
      context_t queue_state;
      bit       open;

      queue_state = contexts[segment_queue];

      for (int index = 0; index < valid_bytes; index++) begin
        logic [7:0] value;
        longint     position;
        value = result.data[8*index +: 8];
        position = queue_state.position;

        if (position < 8) begin
          queue_state.header[position] = value;
        end
        if (position < 8 || position < queue_state.header_length) begin
          queue_state.header_crc = crc_step(queue_state.header_crc, value);
        end

        if (position == 7) begin
          if (!header_valid(queue_state)) begin
            queue_state.in_step = 0;
            contexts[segment_queue] = queue_state;
            count(COUNT_BAD_HEADER);
            segment_mode = SEGMENT_FAILED;
            result.error = 1;
            result.charge = charge(result.ends, 0);
            return;
          end
          queue_state.header_digest = queue_state.header[1][0];
          queue_state.data_digest = queue_state.header[1][1];
          queue_state.header_length = queue_state.header[2];
          queue_state.data_offset = queue_state.header[3];
          queue_state.pdu_length = {queue_state.header[7], queue_state.header[6], queue_state.header[5], queue_state.header[4]};
        end

        if (position >= 8) begin
          // header digest
          if (queue_state.header_digest && position == queue_state.header_length - 1) begin
            queue_state.header_value = ~queue_state.header_crc;
            result.ends++;
          end
          if (queue_state.header_digest && position >= queue_state.header_length && position < queue_state.header_length + 4) begin
            result.data[8*index +: 8] = queue_state.header_value[8*(position - queue_state.header_length) +: 8];
          end

          // data region and its digest
          if (queue_state.data_offset != 0 && position >= queue_state.data_offset
              && position < queue_state.pdu_length - 4 * queue_state.data_digest) begin
            queue_state.data_crc = crc_step(queue_state.data_crc, value);
            if (queue_state.data_digest && position == queue_state.pdu_length - 5) begin
              queue_state.data_value = ~queue_state.data_crc;
              result.ends++;
            end
          end
          if (queue_state.data_digest && position >= queue_state.pdu_length - 4) begin
            result.data[8*index +: 8] = queue_state.data_value[8*(position - (queue_state.pdu_length - 4)) +: 8];
          end
        end

        queue_state.position = position + 1;
        if (queue_state.position >= 8 && queue_state.position == queue_state.pdu_length) begin
          queue_state.position = 0;
          queue_state.header_crc = 32'hffffffff;
          queue_state.data_crc = 32'hffffffff;
        end
      end

      queue_state.expected = queue_state.expected + valid_bytes;
      contexts[segment_queue] = queue_state;

      open = region_open(queue_state);
      result.open = open;
      result.position = queue_state.position;
      result.charge = charge(result.ends, open);
    endfunction

    // A header whose flags byte has not been seen yet counts as open, since
    // its digest flag cannot be known at the end of the beat.
    function bit region_open(context_t queue_state);
      longint position;
      position = queue_state.position;
      if (position == 0) begin
        return 0;
      end
      if (position == 1) begin
        return 1;
      end
      if (position < 8) begin
        return queue_state.header[1][0];
      end
      if (queue_state.header_digest && position < queue_state.header_length) begin
        return 1;
      end
      return queue_state.data_digest && queue_state.data_offset != 0
             && position > queue_state.data_offset && position < queue_state.pdu_length - 4;
    endfunction

    function int charge(int ends, bit open);
      int capacity;
      capacity = FOLD_LANES + (open ? 0 : 1);
      return (ends > capacity) ? ends - capacity : 0;
    endfunction

    // Cycle interface

    function bit out_valid();
      return output_pair.size() > 0;
    endfunction

    function out_beat_t out_head();
      return beats[output_pair[0]];
    endfunction

    // Start predicting the flow control; the design must be empty and idle.
    function void predict();
      input_buffer.delete();
      output_pair.delete();
      for (int index = 1; index <= STAGES; index++) begin
        stage[index] = -1;
      end
      charge_left = 0;
      bubble = 0;
      ready = 1;
      follow = 0;
    endfunction

    // Stop predicting; beats are then taken and delivered as the design does.
    function void track();
      follow = 1;
    endfunction

    // One rising edge of clk. offer, beat and m_ready are the inputs sampled
    // at the edge. design_ready and design_valid are the design's outputs
    // before the edge and are used only while tracking.
    function void clock_edge(bit offer, in_beat_t beat, bit m_ready, bit design_ready, bit design_valid);
      out_beat_t result;
      bit        bypass;
      bit        hold;

      taken = 0;
      delivered = 0;

      if (follow) begin
        if (offer && design_ready) begin
          result = accept(beat);
          taken = 1;
          taken_id = result.id;
          taken_beat = result;
          if (!result.dropped) begin
            pending.push_back(result);
          end
        end
        if (design_valid && m_ready) begin
          delivered = 1;
          if (pending.size() > 0) begin
            delivered_id = pending[0].id;
            void'(pending.pop_front());
          end else begin
            delivered_id = -1;
          end
        end
        stall = !m_ready;
        cycle++;
        return;
      end

      if (offer && ready) begin
        result = accept(beat);
        seen_charges += (result.charge > 0);
        seen_singles += result.single;
        beats[result.id] = result;
        taken = 1;
        taken_id = result.id;
        taken_beat = result;
        if (!result.dropped) begin
          pending.push_back(result);
        end
      end

      if (output_pair.size() > 0 && m_ready) begin
        delivered = 1;
        delivered_id = output_pair.pop_front();
        if (pending.size() > 0 && pending[0].id == delivered_id) begin
          void'(pending.pop_front());
        end else begin
          problems.push_back($sformatf("model delivered beat %0d out of order", delivered_id));
        end
        beats.delete(delivered_id);
      end

      // The single-beat bubble waits for the next edge at which stage 1
      // loads, so a stall or a hold in between leaves it in place.
      bypass = 0;
      if (stall) begin
        seen_bubble_stalled += bubble;
        seen_charge_stalled += (stage[4] >= 0 && charge_left > 0);
      end else begin
        hold = stage[4] >= 0 && charge_left > 0;
        seen_bubble_held += bubble && hold;

        if (stage[STAGES] >= 0) begin
          if (!beats[stage[STAGES]].dropped) begin
            output_pair.push_back(stage[STAGES]);
          end else begin
            beats.delete(stage[STAGES]);
          end
        end
        for (int index = STAGES; index > 5; index--) begin
          stage[index] = stage[index - 1];
        end

        if (hold) begin
          stage[5] = -1;
          charge_left--;
        end else begin
          stage[5] = stage[4];
          stage[4] = stage[3];
          stage[3] = stage[2];
          stage[2] = stage[1];
          charge_left = (stage[4] >= 0) ? beats[stage[4]].charge : 0;
          if (bubble) begin
            stage[1] = -1;
          end else if (input_buffer.size() > 0) begin
            stage[1] = input_buffer.pop_front();
          end else if (taken) begin
            stage[1] = taken_id;
            bypass = 1;
          end else begin
            stage[1] = -1;
          end
          bubble = stage[1] >= 0 && beats[stage[1]].single;
        end
      end

      if (taken && !bypass) begin
        input_buffer.push_back(taken_id);
      end
      if (input_buffer.size() > 2) begin
        problems.push_back($sformatf("model input buffer holds %0d beats", input_buffer.size()));
      end
      if (output_pair.size() > 2) begin
        problems.push_back($sformatf("model output holds %0d beats", output_pair.size()));
      end

      ready = input_buffer.size() <= 1;
      stall = !m_ready;
      cycle++;
    endfunction

    function bit empty();
      return pending.size() == 0;
    endfunction

  endclass

endpackage
