package denc_ref_model;

  // SIZES
  localparam int WORDS = 4096;
  localparam int SLICES = 4;
  localparam int LANES = 8;
  localparam int BEATS = 128;
  localparam int BEAT_WORDS = 32;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 76;
  localparam int FRAME_BITS = 608;
  localparam int CAP_BITS = 2048;
  localparam int READOUT_BEATS = 512;
  localparam int READOUT_BITS = 512;
  localparam int RX_ENTRIES = 8;
  localparam int SCAN_CHAINS = 176;

  // FRAME KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // CONFIGURATION ADDRESSES
  localparam logic [11:0] ADDRESS_COMPARE_MASK = 12'h000;
  localparam logic [11:0] ADDRESS_KEYFRAME = 12'h001;

  // TAP
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_LINK_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DE5_C001;
  localparam int MBIST_STATUS_BITS = 62;
  localparam int LINK_STATUS_BITS = 65;

  typedef struct {
    logic [1:0]            kind;
    logic [7:0]            mask;
    logic [FRAME_BITS-1:0] data;
  } frame_t;

  // What the far end expects the block to do with a frame that it sends
  typedef enum int {
    RX_TAKEN,                                // sent on a credit
    RX_OVERFLOW,                             // sent with no credit onto a full buffer
    RX_IGNORED                               // sent while the block is in reset
  } rx_fate_t;

  // LINK_STATUS bits 64:1, first member at the top
  typedef struct packed {
    logic [7:0] markers_sent;
    logic [7:0] rx_overflow;
    logic [7:0] rx_reserved_kind;
    logic [7:0] rx_empty_frames;
    logic [7:0] missing_last;
    logic [7:0] late_beats;
    logic [7:0] early_last;
    logic [7:0] stray_beats;
  } counters_t;

  // FRAME FIELDS
  function automatic logic [11:0] slot_index(logic [FRAME_BITS-1:0] data, int slot);
    return data[SLOT_BITS*slot+64 +: 12];
  endfunction

  function automatic logic [63:0] slot_word(logic [FRAME_BITS-1:0] data, int slot);
    return data[SLOT_BITS*slot +: 64];
  endfunction

  function automatic void put_slot(ref frame_t frame, input int slot, input logic [11:0] index, input logic [63:0] word);
    frame.data[SLOT_BITS*slot +: SLOT_BITS] = {index, word};
    frame.mask[slot] = 1'b1;
  endfunction

  function automatic logic [7:0] saturate(logic [7:0] count);
    return (count == 8'hff) ? count : count + 8'd1;
  endfunction

  // MIRROR PLACEMENT
  function automatic logic [2:0] bank_of(logic [11:0] index);
    return index[2:0] ^ {index[7] ^ index[3], index[6], index[5]};
  endfunction

  function automatic logic [11:0] bank_word(logic [2:0] bank, logic [8:0] bank_address);
    return {bank_address, bank ^ {bank_address[4] ^ bank_address[0], bank_address[3], bank_address[2]}};
  endfunction

  // Word held at one address of mirror memory 2k+h
  function automatic logic [11:0] mirror_memory_word(int memory, int address);
    return bank_word(3'(memory >> 1), {1'(memory & 1), 8'(address)});
  endfunction

  // Word held at one address of a slice's lane memory
  function automatic logic [11:0] lane_memory_word(int slice, int lane, int address);
    return {7'(address), 2'(slice), 3'(lane)};
  endfunction

  // MBIST_STATUS after a finished run, with one lane memory faulty in each slice of fault_slices or one mirror memory faulty
  function automatic logic [MBIST_STATUS_BITS-1:0] mbist_status(logic [SLICES-1:0] fault_slices, int fault_lane, int fault_memory, int fault_address);
    logic [MBIST_STATUS_BITS-1:0] status;
    status = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      status[12*slice] = 1'b1;
      if (fault_slices[slice]) begin
        status[12*slice+1] = 1'b1;
        status[12*slice+2 +: 3] = 3'(fault_lane);
        status[12*slice+5 +: 7] = 7'(fault_address);
      end
    end
    status[48] = 1'b1;
    if (fault_memory >= 0) begin
      status[49] = 1'b1;
      status[50 +: 4] = 4'(fault_memory);
      status[54 +: 8] = 8'(fault_address);
    end
    return status;
  endfunction

  // RANDOM SOURCE
  // A local generator keeps every run repeatable whatever seed the simulator is given.
  class random_source;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [FRAME_BITS-1:0] frame_bits();
      logic [FRAME_BITS-1:0] bits;
      for (int part = 0; part < FRAME_BITS; part += 64) bits[part +: 64] = next();
      return bits;
    endfunction
  endclass

  // EXPECTED TRANSMIT STREAM
  class slot_stream;
    logic [11:0] index[$];
    logic [63:0] word[$];
    longint      cycle[$];                   // edge of the beat that brought the word
  endclass

  // Words owed between two markers
  class tx_epoch;
    slot_stream stream[SLICES];
    bit         closed;
    longint     close_cycle;
    bit         merged;                      // a missing cap_last joined two snapshots
    bit         timed;

    function new();
      foreach (stream[slice]) stream[slice] = new();
      closed = 0;
      close_cycle = 0;
      merged = 0;
      timed = 0;
    endfunction
  endclass

  class mirror_image;
    logic [63:0] word[WORDS];
    bit          known[WORDS];
  endclass

  // REFERENCE MODEL
  class denc_reference;

    // capture and compare
    logic [63:0] stored[WORDS];
    bit          stored_known[WORDS];
    logic [63:0] compare_mask;
    bit          keyframe_request;
    logic [63:0] snapshot_mask;
    bit          snapshot_keyframe;
    bit          snapshot_open;
    int          beat;
    tx_epoch     epochs[$];
    bit          tx_unchecked;

    // receive and mirror
    logic [63:0] mirror[WORDS];
    logic [63:0] mirror_before[WORDS];       // value under the last write, for messages
    bit          mirror_known[WORDS];
    mirror_image readouts[$];
    int          readout_beat;
    bit          rx_unchecked;

    counters_t   counters;

    // figures and totals
    bit          latency_window;
    longint      latency_worst;
    longint      latency_worst_full;
    longint      latency_worst_full_free;    // full groups not queued behind a marker
    longint      last_tx_cycle;
    bit          behind_marker;              // every frame since the last marker left back to back
    longint      latency_worst_partial;      // frames that end a snapshot, counted from its cap_last
    int          latency_frames;
    int          slots_checked;
    int          markers_checked;
    int          readouts_checked;
    int          unknown_compares;

    function new();
      foreach (stored[index]) stored[index] = '0;
      foreach (mirror[index]) mirror[index] = '0;
      foreach (mirror_before[index]) mirror_before[index] = '0;
      latency_window = 0;
      latency_worst = 0;
      latency_worst_full = 0;
      latency_worst_full_free = 0;
      last_tx_cycle = -2;
      behind_marker = 0;
      latency_worst_partial = 0;
      latency_frames = 0;
      slots_checked = 0;
      markers_checked = 0;
      readouts_checked = 0;
      unknown_compares = 0;
      link_reset();
    endfunction

    // rst_n keeps the memories, but a write in flight may be lost, so nothing stored is trusted
    function void link_reset();
      compare_mask = '1;
      keyframe_request = 1;
      snapshot_mask = '1;
      snapshot_keyframe = 0;
      snapshot_open = 0;
      beat = 0;
      epochs.delete();
      readouts.delete();
      readout_beat = 0;
      tx_unchecked = 0;
      rx_unchecked = 0;
      counters = '0;
      foreach (stored_known[index]) stored_known[index] = 0;
      foreach (mirror_known[index]) mirror_known[index] = 0;
    endfunction

    function void bist_started();
      tx_unchecked = 1;
      rx_unchecked = 1;
      readouts.delete();
      readout_beat = 0;
      foreach (stored_known[index]) stored_known[index] = 0;
      foreach (mirror_known[index]) mirror_known[index] = 0;
    endfunction

    // CAPTURE
    function void capture(bit first, bit last, logic [CAP_BITS-1:0] data, longint cycle);
      bit resend;
      resend = 0;
      if (first) begin
        if (snapshot_open) begin
          counters.missing_last = saturate(counters.missing_last);
          epochs[$].merged = 1;
          resend = 1;
          if (snapshot_keyframe) keyframe_request = 1;
        end else begin
          tx_epoch epoch;
          epoch = new();
          epoch.timed = latency_window;
          epochs.push_back(epoch);
        end
        snapshot_open = 1;
        beat = 0;
        snapshot_keyframe = keyframe_request;
        keyframe_request = 0;
        snapshot_mask = compare_mask;
        take_beat(data, resend || snapshot_keyframe, cycle);
      end else if (!snapshot_open) begin
        counters.stray_beats = saturate(counters.stray_beats);
        return;
      end else begin
        beat++;
        if (beat < BEATS) take_beat(data, snapshot_keyframe, cycle);
        else counters.late_beats = saturate(counters.late_beats);
      end
      if (last) begin
        if (beat < BEATS - 1) counters.early_last = saturate(counters.early_last);

        // only a keyframe that ends on beat 127 retires the request
        if (snapshot_keyframe && beat != BEATS - 1) keyframe_request = 1;
        snapshot_open = 0;
        epochs[$].closed = 1;
        epochs[$].close_cycle = cycle;
      end
    endfunction

    function void take_beat(logic [CAP_BITS-1:0] data, bit send_all, longint cycle);
      tx_epoch epoch;
      epoch = epochs[$];
      for (int position = 0; position < BEAT_WORDS; position++) begin
        logic [11:0] index;
        logic [63:0] word;
        bit          changed;
        index = {7'(beat), 5'(position)};
        word = data[64*position +: 64];
        if (!send_all && !stored_known[index] && !tx_unchecked) unknown_compares++;
        changed = send_all || (((word ^ stored[index]) & snapshot_mask) != '0);
        stored[index] = word;
        stored_known[index] = 1;
        if (changed) begin
          epoch.stream[position / LANES].index.push_back(index);
          epoch.stream[position / LANES].word.push_back(word);
          epoch.stream[position / LANES].cycle.push_back(cycle);
        end
      end
    endfunction

    // TRANSMIT
    function string check_tx(logic [1:0] kind, logic [7:0] mask, logic [FRAME_BITS-1:0] data, longint cycle);
      tx_epoch epoch;
      if (tx_unchecked) return "";
      if (kind == KIND_MARKER) begin
        if (mask != 0 || data != '0) return $sformatf("marker with mask %02h and nonzero data", mask);
        if (epochs.size() == 0) return "marker with no snapshot behind it";
        epoch = epochs[0];
        if (!epoch.closed) return "marker before the cap_last of its snapshot";
        foreach (epoch.stream[slice])
          if (epoch.stream[slice].index.size() != 0)
            return $sformatf("marker while slice %0d still owes %0d words, next %03h",
                             slice, epoch.stream[slice].index.size(), epoch.stream[slice].index[0]);
        void'(epochs.pop_front());
        last_tx_cycle = cycle;
        behind_marker = 1;
        counters.markers_sent = saturate(counters.markers_sent);
        markers_checked++;
        return "";
      end
      if (kind != KIND_DATA) return $sformatf("frame of kind %0d sent", kind);
      return check_data_frame(mask, data, cycle);
    endfunction

    function string check_data_frame(logic [7:0] mask, logic [FRAME_BITS-1:0] data, longint cycle);
      tx_epoch    epoch;
      slot_stream stream;
      int         count;
      int         slice;
      longint     completed;
      count = $countones(mask);
      if (count == 0 || mask != 8'((1 << count) - 1)) return $sformatf("data frame mask %08b is not 2**n-1", mask);
      if (epochs.size() == 0) return $sformatf("data frame %03h with no word owed", slot_index(data, 0));
      epoch = epochs[0];
      slice = int'(slot_index(data, 0) >> 3) & 3;
      stream = epoch.stream[slice];
      for (int slot = 0; slot < count; slot++) begin
        logic [11:0] index;
        logic [63:0] word;
        index = slot_index(data, slot);
        word = slot_word(data, slot);
        if (int'(index[4:3]) != slice) return $sformatf("slot %0d index %03h is not of slice %0d like slot 0", slot, index, slice);
        if (stream.index.size() == 0) return $sformatf("slot %0d index %03h not owed: slice %0d has nothing left before the marker", slot, index, slice);
        if (index != stream.index[0]) return $sformatf("slot %0d index %03h, expected %03h", slot, index, stream.index[0]);
        if (word != stream.word[0]) return $sformatf("slot %0d index %03h word %016h, expected %016h", slot, index, word, stream.word[0]);
        completed = stream.cycle[0];
        void'(stream.index.pop_front());
        void'(stream.word.pop_front());
        void'(stream.cycle.pop_front());
        slots_checked++;
      end
      if (count < SLOTS) begin
        if (!epoch.closed) return $sformatf("frame of %0d slots from slice %0d before the end of its snapshot", count, slice);
        if (stream.index.size() != 0) return $sformatf("frame of %0d slots from slice %0d while it owes %0d more", count, slice, stream.index.size());
        completed = epoch.close_cycle;
      end
      if (cycle != last_tx_cycle + 1) behind_marker = 0;
      last_tx_cycle = cycle;
      if (epoch.timed && !epoch.merged) begin
        latency_frames++;
        if (cycle - completed > latency_worst) latency_worst = cycle - completed;
        if (count == SLOTS && cycle - completed > latency_worst_full) latency_worst_full = cycle - completed;
        if (count == SLOTS && !behind_marker && cycle - completed > latency_worst_full_free)
          latency_worst_full_free = cycle - completed;
        if (count < SLOTS && cycle - completed > latency_worst_partial) latency_worst_partial = cycle - completed;
      end
      return "";
    endfunction

    // RECEIVE
    function void receive(frame_t frame, rx_fate_t fate);
      if (fate == RX_IGNORED || rx_unchecked) return;
      if (fate == RX_OVERFLOW) begin
        counters.rx_overflow = saturate(counters.rx_overflow);
        return;
      end
      case (frame.kind)
        KIND_DATA: begin
          if (frame.mask == 0) counters.rx_empty_frames = saturate(counters.rx_empty_frames);
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (frame.mask[slot]) begin
              mirror_before[slot_index(frame.data, slot)] = mirror[slot_index(frame.data, slot)];
              mirror[slot_index(frame.data, slot)] = slot_word(frame.data, slot);
              mirror_known[slot_index(frame.data, slot)] = 1;
            end
          end
        end
        KIND_MARKER: begin
          mirror_image image;
          image = new();
          image.word = mirror;
          image.known = mirror_known;
          readouts.push_back(image);
        end
        KIND_CONFIG: begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (frame.mask[slot] && slot_index(frame.data, slot) == ADDRESS_COMPARE_MASK) begin
              compare_mask = slot_word(frame.data, slot);
              keyframe_request = 1;
            end
            if (frame.mask[slot] && slot_index(frame.data, slot) == ADDRESS_KEYFRAME) keyframe_request = 1;
          end
        end
        default: counters.rx_reserved_kind = saturate(counters.rx_reserved_kind);
      endcase
    endfunction

    // READ-OUT
    function string check_readout(logic [READOUT_BITS-1:0] data, bit last);
      mirror_image image;
      int          beat_number;
      if (rx_unchecked) return "";
      if (readouts.size() == 0) return "read-out beat with no marker received";
      image = readouts[0];
      beat_number = readout_beat;
      readout_beat++;
      if (beat_number == READOUT_BEATS - 1) begin
        void'(readouts.pop_front());
        readout_beat = 0;
        readouts_checked++;
      end
      if (last != (beat_number == READOUT_BEATS - 1)) return $sformatf("readout_last %0d on beat %0d", last, beat_number);
      for (int bank = 0; bank < 8; bank++) begin
        int index;
        index = 8 * beat_number + bank;
        if (image.known[index] && data[64*bank +: 64] !== image.word[index])
          return $sformatf("read-out beat %0d word %03h is %016h, expected %016h%s", beat_number, index, data[64*bank +: 64], image.word[index],
                           data[64*bank +: 64] == mirror[index] && mirror[index] != image.word[index] ? " (a write received after the marker)" :
                           data[64*bank +: 64] == mirror_before[index] ? " (the value before the last write)" : "");
      end
      return "";
    endfunction

    // Words of the mirror that differ from the last stored snapshot
    function int mirror_differences();
      int count;
      count = 0;
      foreach (mirror[index])
        if (!mirror_known[index] || !stored_known[index] || mirror[index] != stored[index]) count++;
      return count;
    endfunction

    function int words_owed();
      int count;
      count = 0;
      foreach (epochs[position])
        foreach (epochs[position].stream[slice]) count += epochs[position].stream[slice].index.size();
      return count;
    endfunction

  endclass

  // FAR END AND PCS
  // Sends queued frames on its credits, and loops the block's own frames back when asked.
  class far_end_model;
    frame_t   queue[$];
    rx_fate_t fates[$];
    longint   credit_cycles[$];              // first edge at which each credit may carry a frame
    int       loop_delay;
    bit       loopback;
    bit       in_reset;
    bit       hold;
    int       credits_received;
    int       credited_frames;

    function new();
      loop_delay = 2;
      loopback = 1;
      in_reset = 1;
      hold = 0;
      reset();
    endfunction

    function void reset();
      queue.delete();
      fates.delete();
      credit_cycles.delete();
      credits_received = 0;
      credited_frames = 0;
    endfunction

    function void credit(longint cycle);
      credit_cycles.push_back(cycle + loop_delay);
      credits_received++;
    endfunction

    function int credits_in_hand();
      return credits_received - credited_frames;
    endfunction

    function void send(frame_t frame, rx_fate_t fate = RX_TAKEN);
      queue.push_back(frame);
      fates.push_back(fate);
    endfunction

    function bit next_frame(longint sample_cycle, output frame_t frame, output rx_fate_t fate);
      if (in_reset || hold || queue.size() == 0) return 0;
      if (fates[0] == RX_TAKEN) begin
        if (credit_cycles.size() == 0 || credit_cycles[0] > sample_cycle) return 0;
        void'(credit_cycles.pop_front());
        credited_frames++;
      end
      frame = queue.pop_front();
      fate = fates.pop_front();
      return 1;
    endfunction
  endclass

endpackage
