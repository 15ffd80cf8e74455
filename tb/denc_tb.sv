`timescale 1ns/1ps

module denc_tb;
  import denc_ref_model::*;

  // CLOCKS AND RESETS
  real  period_ns = 0.8888;
  real  drive_delay = 0.2222;
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit   tck_running = 1'b1;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  bit   far_reset = 1'b1;                  // far end of the link in reset

  // CAPTURE
  logic                 cap_valid = 1'b0;
  logic                 cap_first = 1'b0;
  logic                 cap_last = 1'b0;
  logic [CAP_BITS-1:0]  cap_data = '0;
  wire                  cap_ready;

  // TRANSMIT
  wire                  tx_valid;
  wire [1:0]            tx_kind;
  wire [7:0]            tx_mask;
  wire [FRAME_BITS-1:0] tx_data;
  logic                 tx_ready = 1'b1;

  // RECEIVE
  logic                 rx_valid = 1'b0;
  logic [1:0]           rx_kind = 2'd0;
  logic [7:0]           rx_mask = 8'd0;
  logic [FRAME_BITS-1:0] rx_data = '0;
  wire                  rx_credit;
  logic                 rx_link_up = 1'b0;

  // READ-OUT
  wire                  readout_valid;
  wire                  readout_last;
  wire [READOUT_BITS-1:0] readout_data;
  logic                 readout_ready = 1'b1;

  // TAP AND SCAN
  logic                 tms = 1'b1;
  logic                 tdi = 1'b0;
  wire                  tdo;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  denc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cap_valid     (cap_valid),
    .cap_first     (cap_first),
    .cap_last      (cap_last),
    .cap_data      (cap_data),
    .cap_ready     (cap_ready),
    .tx_valid      (tx_valid),
    .tx_kind       (tx_kind),
    .tx_mask       (tx_mask),
    .tx_data       (tx_data),
    .tx_ready      (tx_ready),
    .rx_valid      (rx_valid),
    .rx_kind       (rx_kind),
    .rx_mask       (rx_mask),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit),
    .rx_link_up    (rx_link_up),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_data  (readout_data),
    .readout_ready (readout_ready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string         test_name = "throughput";
  int            seed = 1;
  random_source  rng;
  denc_reference model;
  far_end_model  far;
  longint        cycle = 0;
  longint        watchdog_clocks = 30000;
  int            errors = 0;
  bit            checks_armed = 1'b0;
  bit            finished = 1'b0;

  // PLANTED MEMORY FAULT
  int            fault_slices = 0;         // one bit a slice
  int            fault_lane = 0;
  int            fault_memory = -1;
  int            fault_address = 0;
  int            fault_bit = 0;
  logic [63:0]   fault_bits[WORDS];        // bits that read stuck at 1, by word

  // CAPTURE STIMULUS
  typedef struct {
    bit                  valid;
    bit                  first;
    bit                  last;
    logic [CAP_BITS-1:0] data;
  } beat_t;

  beat_t         capture_queue[$];
  bit            capture_front_driven = 1'b0;
  int            stimulus_generation = 0;
  logic [63:0]   presented[WORDS];         // what the block stores once the queued beats are taken
  int            active_slice = 1;
  bit            junk_when_idle = 1'b0;

  // FLOW CONTROL
  int            tx_ready_percent = 100;
  int            readout_ready_percent = 100;
  int            stall_clocks = 0;
  bit            tx_hold = 1'b0;
  int            hold_after_slice = -1;    // tx_hold rises once a frame of this slice transfers
  int            owed_at_hold = 0;
  int            link_up_delay = 2;
  int            link_up_count = 0;
  bit            link_up_in_reset = 1'b0;  // a PCS that keeps rx_link_up high through rst_n

  // RECEIVE DRIVE
  frame_t        rx_frame;
  rx_fate_t      rx_fate = RX_TAKEN;
  bit            forced_rx = 1'b0;
  frame_t        forced_frame;
  bit            rx_held_in_reset = 1'b0;  // rx_valid high in every clock of rst_n

  // EDGE CHECKS
  // The BIST start is a tck register that crosses into clk, so a tck cycle and a synchronizer are allowed
  localparam int BIST_STOP_CLOCKS = 32;
  localparam int MIRROR_BIST_MIN_CLOCKS = 10 * 256;  // March C- on a single-port memory of 256 words
  bit            last_taken = 1'b0;
  bit            reset_seen = 1'b0;
  bit            tx_held = 1'b0;
  logic [1:0]    held_kind = '0;
  logic [7:0]    held_mask = '0;
  logic [FRAME_BITS-1:0] held_data = '0;
  bit            readout_held = 1'b0;
  logic          held_last = 1'b0;
  logic [READOUT_BITS-1:0] held_readout = '0;
  bit            bist_quiet = 1'b0;
  bit            bist_requested = 1'b0;
  bit            quiet_reported = 1'b0;
  longint        bist_start_cycle = 0;

  // MEASUREMENTS
  longint        beats_taken = 0;
  longint        first_beat_cycles[$];
  longint        first_beat_counts[$];
  longint        tx_frames = 0;
  longint        rx_slots_sent = 0;
  longint        credits_seen = 0;
  longint        last_credit_cycle = 0;
  int            readout_position = 0;
  longint        readout_start_cycle = 0;
  bit            readout_steady = 1'b0;
  int            full_rate_readouts = 0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns (clock %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void stop_run(string text);
    if (finished) return;
    fail(text);
    finished = 1'b1;
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic string counters_text(counters_t value);
    return $sformatf("stray %0d early %0d late %0d missing %0d empty %0d reserved %0d overflow %0d markers %0d",
                     value.stray_beats, value.early_last, value.late_beats, value.missing_last,
                     value.rx_empty_frames, value.rx_reserved_kind, value.rx_overflow, value.markers_sent);
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A stopped tck rests low
  initial begin
    forever begin
      #10.0;
      if (tck_running || tck) tck = ~tck;
    end
  end

  // EDGE MONITOR
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_clocks) stop_run($sformatf("watchdog: run still busy after %0d clocks", watchdog_clocks));
    if (checks_armed && model != null) check_edge();
    #(drive_delay);
    if (model != null) drive_edge();
  end

  function automatic void check_edge();
    string message;

    // RESET
    if (rst_n !== 1'b1) begin
      if (cap_ready !== 1'b0 || tx_valid !== 1'b0 || readout_valid !== 1'b0 || rx_credit !== 1'b0)
        fail($sformatf("in reset: cap_ready %b tx_valid %b readout_valid %b rx_credit %b, all must be 0",
                       cap_ready, tx_valid, readout_valid, rx_credit));
      last_taken = 0;
      tx_held = 0;
      readout_held = 0;
      reset_seen = 1;
      return;
    end

    // the outputs come from registers that the reset has just cleared
    if (reset_seen) begin
      reset_seen = 0;
      if (cap_ready !== 1'b0 || tx_valid !== 1'b0 || readout_valid !== 1'b0 || rx_credit !== 1'b0)
        fail($sformatf("first clock after rst_n: cap_ready %b tx_valid %b readout_valid %b rx_credit %b, all must be 0",
                       cap_ready, tx_valid, readout_valid, rx_credit));
    end

    // CAPTURE
    if (last_taken && cap_ready !== 1'b0) fail("cap_ready is 1 in the clock after a cap_last transfer");
    last_taken = 0;
    if (capture_front_driven && capture_queue.size() > 0) begin
      if (!capture_queue[0].valid) begin
        void'(capture_queue.pop_front());
      end else if (cap_ready === 1'b1) begin
        if (cap_first) begin
          first_beat_cycles.push_back(cycle);
          first_beat_counts.push_back(beats_taken);
        end
        model.capture(cap_first, cap_last, cap_data, cycle);
        beats_taken++;
        last_taken = cap_last;
        void'(capture_queue.pop_front());
      end
    end
    if (bist_quiet && cap_ready !== 1'b0 && !quiet_reported) begin
      fail("cap_ready is 1 after a BIST start");
      quiet_reported = 1'b1;
    end

    // TRANSMIT
    if (tx_held && (tx_valid !== 1'b1 || tx_kind !== held_kind || tx_mask !== held_mask || tx_data !== held_data))
      fail($sformatf("tx frame dropped or changed while tx_ready was 0 (tx_valid %b kind %0d mask %02h)", tx_valid, tx_kind, tx_mask));
    if (tx_valid === 1'b1 && tx_ready) begin
      tx_frames++;
      message = model.check_tx(tx_kind, tx_mask, tx_data, cycle);
      if (message != "") fail({"tx: ", message});
      if (tx_kind == KIND_DATA && hold_after_slice == int'(slot_index(tx_data, 0) >> 3) % SLICES) begin
        tx_hold = 1'b1;
        hold_after_slice = -1;
        owed_at_hold = 0;
        foreach (model.epochs[position])
          foreach (model.epochs[position].stream[slice]) owed_at_hold += model.epochs[position].stream[slice].index.size();
      end
      if (far.loopback && !far.in_reset && !model.tx_unchecked) begin
        frame_t frame;
        frame.kind = tx_kind;
        frame.mask = tx_mask;
        frame.data = tx_data;
        far.send(frame);
      end
    end
    tx_held = (tx_valid === 1'b1) && !tx_ready;
    held_kind = tx_kind;
    held_mask = tx_mask;
    held_data = tx_data;

    // READ-OUT
    if (readout_held && !bist_requested &&
        (readout_valid !== 1'b1 || readout_last !== held_last || readout_data !== held_readout))
      fail($sformatf("read-out beat dropped or changed while readout_ready was 0 (readout_valid %b)", readout_valid));
    if (bist_quiet && readout_valid !== 1'b0 && !quiet_reported) begin
      fail("readout_valid is 1 after a BIST start");
      quiet_reported = 1'b1;
    end
    if (readout_position > 0 && !readout_ready) readout_steady = 0;
    if (readout_valid === 1'b1 && readout_ready) begin
      message = model.check_readout(readout_data, readout_last);
      if (message != "") fail({"read-out: ", message});
      if (readout_position == 0) begin
        readout_start_cycle = cycle;
        readout_steady = 1;
      end
      readout_position++;
      if (readout_position == READOUT_BEATS) begin
        if (readout_steady && !bist_requested) begin
          full_rate_readouts++;
          if (cycle - readout_start_cycle != READOUT_BEATS - 1)
            fail($sformatf("read-out took %0d clocks with readout_ready at 1", cycle - readout_start_cycle + 1));
        end
        readout_position = 0;
      end
    end
    readout_held = (readout_valid === 1'b1) && !readout_ready;
    held_last = readout_last;
    held_readout = readout_data;

    // RECEIVE
    if (rx_valid) begin
      model.receive(rx_frame, rx_fate);
      if (rx_frame.kind == KIND_DATA && rx_fate == RX_TAKEN) rx_slots_sent += $countones(rx_frame.mask);
    end
    if (rx_credit === 1'b1) begin
      credits_seen++;
      last_credit_cycle = cycle;
      if (rx_link_up !== 1'b1) fail("rx_credit while rx_link_up is 0");
      else if (bist_quiet) begin
        if (!quiet_reported) fail("rx_credit after a BIST start");
        quiet_reported = 1'b1;
      end
      else begin
        far.credit(cycle);
        if (far.credits_in_hand() > RX_ENTRIES)
          fail($sformatf("%0d credits outstanding, the buffer holds %0d", far.credits_in_hand(), RX_ENTRIES));
      end
    end else if (rx_credit !== 1'b0) begin
      fail("rx_credit unknown");
    end
  endfunction

  // INPUT DRIVE
  function automatic void drive_edge();

    // capture
    if (capture_queue.size() > 0 && capture_queue[0].valid) begin
      cap_valid = 1'b1;
      cap_first = capture_queue[0].first;
      cap_last = capture_queue[0].last;
      cap_data = capture_queue[0].data;
    end else begin
      cap_valid = 1'b0;
      if (junk_when_idle) begin
        cap_first = rng.chance(50);
        cap_last = rng.chance(50);
        for (int part = 0; part < CAP_BITS; part += 64) cap_data[part +: 64] = rng.next();
      end else begin
        cap_first = 1'b0;
        cap_last = 1'b0;
      end
    end
    capture_front_driven = capture_queue.size() > 0;

    // flow control
    if (tx_hold) begin
      tx_ready = 1'b0;
    end else if (stall_clocks > 0) begin
      stall_clocks--;
      tx_ready = 1'b0;
    end else if (tx_ready_percent >= 100) begin
      tx_ready = 1'b1;
    end else begin
      tx_ready = rng.chance(tx_ready_percent);
      if (rng.chance(2)) stall_clocks = 20 + rng.below(40);
    end
    readout_ready = (readout_ready_percent >= 100) ? 1'b1 : rng.chance(readout_ready_percent);

    // link up, as the PCS reports it
    if ((rst_n !== 1'b1 || far_reset) && !link_up_in_reset) begin
      rx_link_up = 1'b0;
      link_up_count = 0;
    end else if (link_up_count < link_up_delay) begin
      link_up_count++;
    end else begin
      rx_link_up = 1'b1;
    end

    // receive, with frames in reset that the block must ignore
    if (rst_n !== 1'b1) begin
      rx_frame.kind = 2'(rng.next());
      rx_frame.mask = 8'(rng.next());
      rx_frame.data = rng.frame_bits();
      rx_fate = RX_IGNORED;
      rx_valid = rx_held_in_reset || rng.chance(50);
    end else if (forced_rx) begin
      forced_rx = 1'b0;
      rx_frame = forced_frame;
      rx_fate = RX_IGNORED;
      rx_valid = 1'b1;
    end else begin
      rx_valid = far.next_frame(cycle + 1, rx_frame, rx_fate);
    end
    if (rx_valid) begin
      rx_kind = rx_frame.kind;
      rx_mask = rx_frame.mask;
      rx_data = rx_frame.data;
    end else if (junk_when_idle) begin
      rx_kind = 2'(rng.next());
      rx_mask = 8'(rng.next());
      rx_data = rng.frame_bits();
    end
  endfunction

  // CAPTURE STIMULUS
  function automatic logic [63:0] changed_word(int index, logic [63:0] old, logic [63:0] flip_bits);
    logic [63:0] usable;
    logic [63:0] flips;
    usable = flip_bits & ~fault_bits[index];
    flips = rng.next() & usable;
    if (flips == '0) flips = usable & (~usable + 64'd1);
    return old ^ flips;
  endfunction

  // A beat number outside 0 to 127 sends random data that the block must drop
  task automatic push_beat(int beat_number, bit first, bit last, logic [31:0] changes,
                           bit stores = 1'b1, logic [63:0] flip_bits = '1, int generation = -1);
    beat_t entry;
    if (generation < 0) generation = stimulus_generation;
    if (generation != stimulus_generation) return;
    entry.valid = 1'b1;
    entry.first = first;
    entry.last = last;
    for (int position = 0; position < BEAT_WORDS; position++) begin
      int          index;
      logic [63:0] value;
      if (beat_number < 0 || beat_number >= BEATS) begin
        value = rng.next();
      end else begin
        index = BEAT_WORDS * beat_number + position;
        value = presented[index];
        if (changes[position]) value = changed_word(index, value, flip_bits);
        value |= fault_bits[index];
        if (stores) presented[index] = value;
      end
      entry.data[64*position +: 64] = value;
    end
    while (capture_queue.size() >= 4 && generation == stimulus_generation) @(posedge clk);
    if (generation == stimulus_generation) capture_queue.push_back(entry);
  endtask

  task automatic push_idle(int clocks);
    beat_t entry;
    entry.valid = 1'b0;
    entry.first = 1'b0;
    entry.last = 1'b0;
    entry.data = '0;
    repeat (clocks) begin
      while (capture_queue.size() >= 4) @(posedge clk);
      capture_queue.push_back(entry);
    end
  endtask

  function automatic void abort_capture();
    stimulus_generation++;
    capture_queue.delete();
  endfunction

  function automatic logic [31:0] slice_changes(int slice, int count);
    logic [7:0] lanes;
    lanes = '0;
    while ($countones(lanes) < count && count <= LANES) lanes[rng.below(LANES)] = 1'b1;
    return 32'(lanes) << (LANES * slice);
  endfunction

  typedef enum int {
    CHANGE_NONE,
    CHANGE_ALL,
    CHANGE_TWO_EACH,                       // exactly two words of every slice
    CHANGE_SOME,
    CHANGE_ONE_SLICE,
    CHANGE_ONE_SLICE_ALL
  } pattern_t;

  function automatic logic [31:0] beat_changes(pattern_t pattern);
    logic [31:0] changes;
    changes = '0;
    case (pattern)
      CHANGE_ALL: changes = '1;
      CHANGE_TWO_EACH: for (int slice = 0; slice < SLICES; slice++) changes |= slice_changes(slice, 2);
      CHANGE_SOME: for (int position = 0; position < BEAT_WORDS; position++) changes[position] = rng.chance(6);
      CHANGE_ONE_SLICE: changes = slice_changes(active_slice, rng.chance(20) ? 8 : rng.below(LANES + 1));
      CHANGE_ONE_SLICE_ALL: changes = slice_changes(active_slice, LANES);
      default: changes = '0;
    endcase
    return changes;
  endfunction

  // A reset or a BIST start ends the snapshot being sent
  task automatic send_snapshot(pattern_t pattern, int beats = BEATS, bit with_last = 1'b1, int changing_beats = BEATS);
    int generation;
    generation = stimulus_generation;
    for (int beat = 0; beat < beats && generation == stimulus_generation; beat++)
      push_beat(beat, beat == 0, with_last && beat == beats - 1, beat < changing_beats ? beat_changes(pattern) : '0, 1'b1, '1, generation);
  endtask

  // Even beats change only masked bits, odd beats only compared ones
  task automatic send_masked_changes(logic [63:0] masked, output int masked_words);
    masked_words = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat % 2 == 0) begin
        push_beat(beat, beat == 0, beat == BEATS - 1, slice_changes(beat % SLICES, 2), 1'b1, masked);
        masked_words += 2;
      end else begin
        push_beat(beat, beat == 0, beat == BEATS - 1, slice_changes(beat % SLICES, 1), 1'b1, ~masked);
      end
    end
  endtask

  task automatic send_stray(int count, bit with_last = 1'b0);
    for (int beat = 0; beat < count; beat++) push_beat(-1, 1'b0, with_last && beat == count - 1, '0, 1'b0);
  endtask

  // WAITS
  task automatic wait_until_sent(int limit = 8000);
    longint start;
    start = cycle;
    while (capture_queue.size() != 0 || model.epochs.size() != 0) begin
      if (cycle - start > limit)
        stop_run($sformatf("timeout: %0d beats not taken, %0d snapshots and %0d words not sent",
                           capture_queue.size(), model.epochs.size(), model.words_owed()));
      @(posedge clk);
    end
  endtask

  task automatic wait_until_received(int limit = 8000);
    longint start;
    start = cycle;
    while (far.queue.size() != 0 || far.credits_in_hand() != RX_ENTRIES || model.readouts.size() != 0 || readout_position != 0) begin
      if (cycle - start > limit)
        stop_run($sformatf("timeout: %0d frames unsent at the far end, %0d credits in hand, %0d read-outs owed",
                           far.queue.size(), far.credits_in_hand(), model.readouts.size()));
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet();
    wait_until_sent();
    wait_until_received();
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // RESETS
  function automatic void enter_link_reset();
    rst_n = 1'b0;
    far_reset = 1'b1;
    rx_link_up = 1'b0;
    far.in_reset = 1'b1;
    far.reset();
    model.link_reset();
    abort_capture();
    bist_quiet = 1'b0;
    bist_requested = 1'b0;
    quiet_reported = 1'b0;
    readout_position = 0;
    stall_clocks = 0;
  endfunction

  task automatic check_outputs_forced_low();
    #(period_ns / 20.0);
    if (cap_ready !== 1'b0 || tx_valid !== 1'b0 || readout_valid !== 1'b0 || rx_credit !== 1'b0)
      fail($sformatf("rst_n asserted: cap_ready %b tx_valid %b readout_valid %b rx_credit %b not low at once",
                     cap_ready, tx_valid, readout_valid, rx_credit));
  endtask

  // The far end comes out of reset far_skew clocks after this end (before it when negative)
  // on_credit asserts it in the middle of a clock in which rx_credit is 1
  task automatic link_reset(int clocks = 16, int far_skew = 0, real phase = -1.0, bit access_after = 1'b1, bit on_credit = 1'b0);
    if (phase < 0.0) phase = 0.05 + 0.9 * real'(rng.below(100)) / 100.0;
    if (on_credit) begin
      @(negedge clk);
      while (rx_credit !== 1'b1) @(negedge clk);
    end else begin
      @(posedge clk);
      #(period_ns * phase);
    end
    enter_link_reset();
    check_outputs_forced_low();
    fork
      begin
        repeat (clocks) @(posedge clk);
        #(drive_delay / 2.0);
        rst_n = 1'b1;
        if (access_after) begin
          forced_frame.kind = KIND_RESERVED;
          forced_frame.mask = 8'hff;
          forced_frame.data = rng.frame_bits();
          forced_rx = 1'b1;
        end
      end
      begin
        repeat (clocks + far_skew) @(posedge clk);
        #(drive_delay / 2.0);
        far_reset = 1'b0;
        far.in_reset = 1'b0;
      end
    join
  endtask

  task automatic tap_reset(int tck_cycles = 2, bit stop_clock = 1'b0);
    #(real'(rng.below(20)));
    trst_n = 1'b0;
    if (stop_clock) tck_running = 1'b0;
    #(20.0 * tck_cycles);
    trst_n = 1'b1;
    tck_running = 1'b1;
    tms = 1'b1;
  endtask

  // Both resets at the longer minimum, from whatever state the run starts in
  task automatic power_up();
    #(1.0 + real'(rng.below(10)) / 10.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    enter_link_reset();
    checks_armed = 1'b1;
    check_outputs_forced_low();
    #40.0;
    @(posedge clk);
    #(drive_delay / 2.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    far_reset = 1'b0;
    far.in_reset = 1'b0;
    tap_enter_idle();
  endtask

  task automatic wait_link_up(int limit = 200);
    longint start;
    start = cycle;
    while (rx_link_up !== 1'b1 || far.credits_in_hand() != RX_ENTRIES) begin
      if (cycle - start > limit) stop_run($sformatf("link not up with 8 credits after %0d clocks (%0d in hand)", limit, far.credits_in_hand()));
      @(posedge clk);
    end
  endtask

  task automatic expect_ready_within(int limit);
    longint start;
    start = cycle;
    while (cap_ready !== 1'b1) begin
      if (cycle - start > limit) begin
        fail($sformatf("cap_ready still 0 %0d clocks after rst_n ended", limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // TEST ACCESS PORT
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Called on the falling edge in Update-IR or Update-DR
  task automatic tap_leave_update();
    #1.0;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  // tck rests low in an Update state and runs again into Run-Test/Idle
  task automatic tap_resume_to_idle();
    tms = 1'b0;
    tdi = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
  endtask

  task automatic tap_enter_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through one IR or DR scan; stop_in_update leaves the TAP in Update for the caller's next falling edge
  task automatic tap_scan(bit instruction, int length, logic [127:0] value, output logic [127:0] captured, input bit stop_in_update = 1'b0);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, value[position], out);
      captured[position] = out;
    end
    tap_step(1'b1, 1'b0, out);
    if (!stop_in_update) tap_step(1'b0, 1'b0, out);
  endtask

  // From Exit1 through two clocks of Pause to Exit2, then back to Shift or on to Update
  task automatic tap_pause(bit resume);
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(!resume, 1'b0, unused);
  endtask

  // As tap_scan, with a pause before bit pause_at (at 0 the TAP goes from Capture straight to Exit1) and
  // another before Update; a length of 0 shifts nothing
  task automatic tap_scan_paused(bit instruction, int length, logic [127:0] value, int pause_at, output logic [127:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(pause_at == 0, 1'b0, out);
    if (pause_at == 0) tap_pause(length > 0);
    for (int position = 0; position < length; position++) begin
      bit pause_next;
      pause_next = (position + 1 == pause_at) && (position != length - 1);
      tap_step(pause_next || position == length - 1, value[position], out);
      captured[position] = out;
      if (pause_next) tap_pause(1'b1);
    end
    if (length > 0) tap_pause(1'b0);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [127:0] captured;
    tap_scan(1'b1, 4, 128'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("Capture-IR shifted out %04b, expected 0001", captured[3:0]));
  endtask

  task automatic check_idcode(string when);
    logic [127:0] captured;
    tap_scan(1'b0, 32, 128'(32'h5A5A_0FF0), captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h %s, expected %08h", captured[31:0], when, IDCODE_VALUE));
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [127:0] captured;
    logic [127:0] pattern;
    pattern = 128'(rng.next());
    tap_instruction(code);
    tap_scan(1'b0, 12, pattern, captured);
    if (captured[11:0] !== {pattern[10:0], 1'b0})
      fail($sformatf("IR %04b: BYPASS shifted %03h for %03h, expected one bit of delay after a 0", code, captured[11:0], pattern[11:0]));
  endtask

  // Pause-IR and Pause-DR hold the shift registers, and an Update-IR with nothing shifted takes the captured 0001
  task automatic check_tap_pauses();
    logic [127:0] captured;
    logic [127:0] pattern;
    pattern = 128'(rng.next());
    tap_scan_paused(1'b1, 4, 128'(4'b1010), 2, captured);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("Capture-IR shifted out %04b around a pause, expected 0001", captured[3:0]));
    tap_scan_paused(1'b0, 12, pattern, 5, captured);
    if (captured[11:0] !== {pattern[10:0], 1'b0})
      fail($sformatf("IR 1010: BYPASS shifted %03h for %03h around a pause, expected one bit of delay after a 0", captured[11:0], pattern[11:0]));
    tap_scan_paused(1'b1, 0, '0, 0, captured);
    tap_scan_paused(1'b0, 32, 128'(32'h0FF0_5A5A), 0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h after an IR scan with nothing shifted, expected %08h", captured[31:0], IDCODE_VALUE));
  endtask

  // Every engine takes over a thousand clocks, so a read at once finds the status cleared; all are done within 3,000
  task automatic check_mbist_run(logic [MBIST_STATUS_BITS-1:0] expected);
    check_mbist_status('0, "just after the start");
    check_mirror_bist_running(expected);
    while (cycle < bist_start_cycle + 3000) @(posedge clk);
    check_mbist_status(expected, "after the run");
  endtask

  // The mirror engine cannot be done before its shortest run, so its fields must still read 0 just ahead
  // of it. Capture-DR is on the third rising tck edge of the scan, up to 68 clocks after the scan starts.
  task automatic check_mirror_bist_running(logic [MBIST_STATUS_BITS-1:0] expected);
    logic [127:0] captured;
    longint       capture_cycle;
    while (cycle < bist_start_cycle + MIRROR_BIST_MIN_CLOCKS - 160) @(posedge clk);
    fork
      tap_scan(1'b0, MBIST_STATUS_BITS, '0, captured);
      begin
        @(negedge tck);
        repeat (3) @(posedge tck);
        capture_cycle = cycle;
      end
    join
    if (capture_cycle >= bist_start_cycle + MIRROR_BIST_MIN_CLOCKS)
      fail($sformatf("bench: MBIST_STATUS captured %0d clocks after the start, too late to see the mirror engine running",
                     capture_cycle - bist_start_cycle));
    if (captured[61:48] !== '0)
      fail($sformatf("MBIST_STATUS mirror fields %04h %0d clocks after the start, the engine cannot finish before %0d",
                     captured[61:48], capture_cycle - bist_start_cycle, MIRROR_BIST_MIN_CLOCKS));
    for (int slice = 0; slice < SLICES; slice++)
      if (captured[12*slice +: 12] !== '0 && captured[12*slice +: 12] !== expected[12*slice +: 12])
        fail($sformatf("MBIST_STATUS slice %0d fields %03h while the mirror engine runs, expected 0 or %03h",
                       slice, captured[12*slice +: 12], expected[12*slice +: 12]));
    $display("MBIST_STATUS %016h %0d clocks after the start", captured[MBIST_STATUS_BITS-1:0], capture_cycle - bist_start_cycle);
  endtask

  // MBIST_STATUS must already be selected; a shorter scan reads only the low length bits
  task automatic read_mbist_status(logic [MBIST_STATUS_BITS-1:0] expected, string when, int length = MBIST_STATUS_BITS);
    logic [127:0]                 captured;
    logic [MBIST_STATUS_BITS-1:0] read_mask;
    logic [MBIST_STATUS_BITS-1:0] seen;
    read_mask = ~({MBIST_STATUS_BITS{1'b1}} << length);
    tap_scan(1'b0, length, '0, captured);
    seen = captured[MBIST_STATUS_BITS-1:0] & read_mask;
    if (seen !== (expected & read_mask))
      fail($sformatf("MBIST_STATUS %016h %s, expected %016h", seen, when, expected & read_mask));
    else
      $display("MBIST_STATUS %016h %s", seen, when);
  endtask

  task automatic check_mbist_status(logic [MBIST_STATUS_BITS-1:0] expected, string when);
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(expected, when);
  endtask

  task automatic note_bist_start();
    bist_requested = 1'b1;
    bist_start_cycle = cycle;
    model.bist_started();
    fork
      begin
        wait_clocks(BIST_STOP_CLOCKS);
        if (bist_requested) bist_quiet = 1'b1;
      end
    join_none
  endtask

  // MBIST_CONTROL must already be selected; the update edge is where the BIST flags are set
  task automatic write_mbist_start(bit value, bit expected_before);
    logic [127:0] captured;
    tap_scan(1'b0, 1, 128'(value), captured, 1'b1);
    if (captured[0] !== expected_before) fail($sformatf("MBIST_CONTROL captured start %b, expected %b", captured[0], expected_before));
    @(negedge tck);
    $display("MBIST_CONTROL start %0d written at %0.3f ns (clock %0d)", value, $realtime, cycle);
    if (value) note_bist_start();
    tap_leave_update();
  endtask

  bit capture_stop_checked = 1'b0;

  // MBIST_CONTROL must already be selected. Start takes the falling edge in Update-DR, so capture
  // must stop within 4 clocks of it although tck then rests low there.
  task automatic write_start_tck_stopped();
    logic [127:0] captured;
    longint       taken;
    tap_scan(1'b0, 1, 128'd1, captured, 1'b1);
    if (captured[0] !== 1'b0) fail($sformatf("MBIST_CONTROL captured start %b, expected 0", captured[0]));
    @(negedge tck);
    tck_running = 1'b0;
    $display("MBIST_CONTROL start 1 written with tck stopped at %0.3f ns (clock %0d)", $realtime, cycle);
    note_bist_start();
    repeat (4) @(posedge clk);
    #(drive_delay / 2.0);
    taken = beats_taken;
    wait_clocks(40);
    #(drive_delay / 2.0);
    if (cap_valid !== 1'b1) fail("bench: no beat offered while tck was stopped");
    if (beats_taken != taken)
      fail($sformatf("%0d capture transfers in clocks 5 to 44 after the falling tck edge in Update-DR, with tck stopped there",
                     beats_taken - taken));
    capture_stop_checked = 1'b1;
    abort_capture();
    tap_resume_to_idle();
  endtask

  // ENGINE DONE AFTER RST_N
  // With start held at 1 the engines run again from the release of rst_n, so their done comes on a
  // known edge after it. A slice leaves reset on edge 4, then takes 768 accesses, five gaps between
  // elements and a drain of 3. The mirror engine leaves on edge 3, then takes 2,560 accesses and a
  // flush of 4.
  localparam int SLICE_BIST_DONE_EDGE = 780;
  localparam int MIRROR_BIST_DONE_EDGE = 2567;

  // rst_n at its minimum with start left at 1
  task automatic reset_with_start_held(output longint released);
    enter_link_reset();
    bist_requested = 1'b1;
    model.bist_started();
    check_outputs_forced_low();
    repeat (16) @(posedge clk);
    #(drive_delay / 2.0);
    rst_n = 1'b1;
    far_reset = 1'b0;
    far.in_reset = 1'b0;
    bist_quiet = 1'b1;
    released = cycle;
  endtask

  // Start must be 0 on entry, and is 0 again on return. Each point is a fresh run, a first rst_n
  // that restarts the engines on a known edge, a second rst_n the offset after one engine's done,
  // and a status read once the run after it has finished: the planted fault must be reported.
  // The last offset lands after the result has been taken but before it is loaded.
  task automatic reset_after_bist_done(logic [MBIST_STATUS_BITS-1:0] expected, string engine, int done_edge, int length);
    real    offsets[5] = '{4.0, 14.0, 24.0, 34.0, 80.0};
    longint released;
    tap_instruction(IR_MBIST_CONTROL);
    foreach (offsets[point]) begin
      write_mbist_start(1'b1, 1'b0);
      wait_clocks(20);
      reset_with_start_held(released);
      repeat (done_edge) @(posedge clk);
      #(offsets[point]);
      reset_with_start_held(released);
      tap_instruction(IR_MBIST_STATUS);
      while (cycle < released + done_edge + 200) @(posedge clk);
      read_mbist_status(expected, $sformatf("after rst_n %0.0f ns past the %s engine's done", offsets[point], engine), length);
      tap_instruction(IR_MBIST_CONTROL);
      write_mbist_start(1'b0, 1'b1);
    end
  endtask

  // Selecting LINK_STATUS freezes the counters; traffic may go on once freeze_link_status returns
  counters_t frozen_counters;

  task automatic freeze_link_status();
    counters_t selected;
    tap_instruction(IR_LINK_STATUS);
    selected = model.counters;
    tap_idle(5);
    if (model.counters != selected) fail("counters moved while LINK_STATUS was being frozen");
    frozen_counters = selected;
  endtask

  // Without a ready bit the counters must read 0
  task automatic read_link_status(string when, bit ready = 1'b1);
    logic [127:0] captured;
    counters_t    seen;
    counters_t    expected;
    tap_scan(1'b0, LINK_STATUS_BITS, '0, captured);
    seen = captured[64:1];
    expected = ready ? frozen_counters : '0;
    if (captured[0] !== ready) fail($sformatf("LINK_STATUS ready bit is %b %s, expected %b", captured[0], when, ready));
    if (seen !== expected)
      fail($sformatf("LINK_STATUS %s: %s, expected %s", when, counters_text(seen), counters_text(expected)));
    if (captured[0] === ready && seen === expected)
      $display("LINK_STATUS %s: ready %b, %s", when, captured[0], counters_text(seen));
  endtask

  task automatic check_link_status(string when);
    freeze_link_status();
    read_link_status(when);
  endtask

  // LINK_STATUS selected with tck stopped low in Update-IR: the copy is frozen on that falling edge,
  // so beats counted while tck rests must stay out of it
  task automatic check_link_freeze_tck_stopped();
    logic [127:0] captured;
    tap_scan(1'b1, 4, 128'(IR_LINK_STATUS), captured, 1'b1);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("Capture-IR shifted out %04b, expected 0001", captured[3:0]));
    @(negedge tck);
    tck_running = 1'b0;
    frozen_counters = model.counters;
    wait_clocks(200);
    send_stray(100);
    while (capture_queue.size() != 0) @(posedge clk);
    wait_clocks(4);
    if (model.counters.stray_beats == frozen_counters.stray_beats) fail("bench: the stray beats were not counted");
    tap_resume_to_idle();
    read_link_status("frozen with tck stopped in Update-IR, read after 100 stray beats");
  endtask

  // rst_n leaves the frozen copy unreadable until LINK_STATUS is selected again
  task automatic check_link_status_over_reset();
    link_reset();
    read_link_status("after rst_n", 1'b0);
    wait_link_up();
    send_stray(6);
    while (capture_queue.size() != 0) @(posedge clk);
    check_link_status("selected again after rst_n and 6 stray beats");
  endtask

  // Capture-DR follows Update-IR by two tck, which may be before the copy is frozen; the counters then read 0
  task automatic check_link_status_at_once(string when);
    logic [127:0] captured;
    counters_t    selected;
    counters_t    seen;
    tap_scan(1'b1, 4, 128'(IR_LINK_STATUS), captured, 1'b1);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("Capture-IR shifted out %04b, expected 0001", captured[3:0]));
    selected = model.counters;
    tap_scan(1'b0, LINK_STATUS_BITS, '0, captured);
    seen = captured[64:1];
    if (captured[0] === 1'b0 && seen !== '0)
      fail($sformatf("LINK_STATUS %s: ready bit 0 with counters %s, they must read 0", when, counters_text(seen)));
    else if (captured[0] === 1'b1 && seen !== selected)
      fail($sformatf("LINK_STATUS %s: %s, expected %s", when, counters_text(seen), counters_text(selected)));
    else if (captured[0] !== 1'b0 && captured[0] !== 1'b1)
      fail($sformatf("LINK_STATUS %s: ready bit is %b", when, captured[0]));
    else
      $display("LINK_STATUS %s: ready %b, %s", when, captured[0], counters_text(seen));
    if (model.counters != selected) fail("counters moved while LINK_STATUS was being read");
    frozen_counters = selected;
  endtask

  // FAR-END FRAMES
  function automatic frame_t config_frame();
    frame_t frame;
    frame.kind = KIND_CONFIG;
    frame.mask = '0;
    frame.data = rng.frame_bits();
    return frame;
  endfunction

  function automatic frame_t data_frame();
    frame_t frame;
    frame.kind = KIND_DATA;
    frame.mask = '0;
    frame.data = rng.frame_bits();
    return frame;
  endfunction

  function automatic frame_t marker_frame();
    frame_t frame;
    frame.kind = KIND_MARKER;
    frame.mask = '0;
    frame.data = '0;
    return frame;
  endfunction

  function automatic frame_t register_write(logic [11:0] address, logic [63:0] value, int slot);
    frame_t frame;
    frame = config_frame();
    put_slot(frame, slot, address, value);
    return frame;
  endfunction

  // The block is idle, so the write lands between two snapshots
  task automatic send_config(frame_t frame);
    far.send(frame);
    wait_until_received();
    wait_clocks(16);
  endtask

  // Sent once the next snapshot to start has taken the given beat; it must land well before that snapshot ends
  task automatic write_during_snapshot(frame_t frame, int beat);
    int snapshots;
    snapshots = first_beat_cycles.size();
    while (first_beat_cycles.size() == snapshots || model.beat < beat) @(posedge clk);
    far.send(frame);
    while (far.queue.size() != 0) @(posedge clk);
    if (!model.snapshot_open || model.beat > BEATS - 32)
      fail($sformatf("bench: register write reached the block at beat %0d, too near the end of the snapshot", model.beat));
  endtask

  function automatic logic [63:0] fresh_value(int index);
    logic [63:0] value;
    value = rng.next() | fault_bits[index];
    return value;
  endfunction

  // Rate at which the block drains a burst: the far end holds every frame back, then lets all go
  task automatic receive_burst(frame_t frames[$], output real slots_per_clock);
    longint start;
    longint slots;
    wait_until_received();
    far.hold = 1'b1;
    foreach (frames[position]) far.send(frames[position]);
    slots = rx_slots_sent;
    @(posedge clk);
    far.hold = 1'b0;
    start = cycle + 1;
    wait_until_received();
    slots_per_clock = real'(rx_slots_sent - slots) / real'(last_credit_cycle - start + 1);
  endtask

  // FIGURES
  function automatic real accepted_percent(int first_snapshot, int last_snapshot);
    longint beats;
    longint clocks;
    beats = first_beat_counts[last_snapshot] - first_beat_counts[first_snapshot];
    clocks = first_beat_cycles[last_snapshot] - first_beat_cycles[first_snapshot];
    return 100.0 * real'(beats) / real'(clocks);
  endfunction

  // END OF RUN
  task automatic finish_run();
    wait_quiet();
    check_link_status("at the end");
    if (model.unknown_compares != 0)
      fail($sformatf("%0d words were compared with a stored value that the model does not know", model.unknown_compares));
    if (model.snapshot_open) fail("a snapshot was left open");
    if (far.credits_in_hand() != RX_ENTRIES) fail($sformatf("%0d credits in hand at the end, expected 8", far.credits_in_hand()));
    $display("SUMMARY %s: %0d clocks, %0d beats, %0d frames, %0d slots and %0d markers checked, %0d read-outs checked",
             test_name, cycle, beats_taken, tx_frames, model.slots_checked, model.markers_checked, model.readouts_checked);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // RUNS

  task automatic run_throughput();
    real percent;
    far.loopback = 1'b0;
    power_up();
    wait_link_up();
    for (int snapshot = 0; snapshot < 7; snapshot++) send_snapshot(CHANGE_TWO_EACH);
    wait_until_sent();

    // the first two snapshots fill the pipeline behind the keyframe
    percent = accepted_percent(2, 6);
    $display("FIGURE throughput_pct %0.1f", percent);
    if (percent < 97.0) fail($sformatf("%0.1f beats accepted per 100 clocks, the limit is 97", percent));
    finish_run();
  endtask

  task automatic run_latency();
    far.loopback = 1'b0;
    active_slice = 1;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_NONE);
    wait_until_sent();
    model.latency_window = 1'b1;
    for (int snapshot = 0; snapshot < 3; snapshot++) send_snapshot(CHANGE_ONE_SLICE);
    wait_until_sent();
    model.latency_window = 1'b0;
    $display("FIGURE latency_clocks %0d", model.latency_worst);
    $display("FIGURE latency_full_group_clocks %0d", model.latency_worst_full_free);
    $display("Latency of %0d frames: worst %0d clocks, %0d for a full group not queued behind a marker, %0d for any full group, %0d for a partial frame from its cap_last",
             model.latency_frames, model.latency_worst, model.latency_worst_full_free, model.latency_worst_full,
             model.latency_worst_partial);
    if (model.latency_frames < 100) fail($sformatf("only %0d frames timed", model.latency_frames));
    if (model.latency_worst > 11) fail($sformatf("latency %0d clocks, the limit is 11", model.latency_worst));

    // the design's own figures, tighter than the limit
    // Full groups that leave back to back behind a marker waited for the previous snapshot's last frame and marker
    if (model.latency_worst_full_free != 9)
      fail($sformatf("a full group took %0d clocks at worst, the design gives 9", model.latency_worst_full_free));
    if (model.latency_worst_full > 10)
      fail($sformatf("a full group behind a marker took %0d clocks, the design gives 10", model.latency_worst_full));
    if (model.latency_worst_partial > 10)
      fail($sformatf("a partial frame left %0d clocks after its cap_last, the design sends it within 10", model.latency_worst_partial));
    finish_run();
  endtask

  task automatic run_allchange();
    far.loopback = 1'b1;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_ALL);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    send_snapshot(CHANGE_ALL);
    send_snapshot(CHANGE_ALL);
    wait_quiet();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (model.readouts_checked != 3) fail($sformatf("%0d read-outs, expected 3", model.readouts_checked));
    finish_run();
  endtask

  task automatic run_receive_conflicts();
    frame_t frames[$];
    frame_t frame;
    real    one_bank;
    real    bank_by_frame;
    real    across_banks;
    real    same_lanes;
    far.loopback = 1'b1;
    far.loop_delay = 4;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_NONE);
    wait_quiet();
    far.loopback = 1'b0;

    // every slot of every frame in one bank
    for (int number = 0; number < 16; number++) begin
      frame = data_frame();
      frame.mask = 8'hff;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] index;
        index = bank_word(3'd5, 9'(64 * slot + 4 * number + rng.below(4)));
        put_slot(frame, slot, index, fresh_value(index));
      end
      frames.push_back(frame);
    end
    receive_burst(frames, one_bank);
    frames.delete();

    // every slot of a frame in one bank, the next frame in the next bank
    for (int number = 0; number < 16; number++) begin
      frame = data_frame();
      frame.mask = 8'hff;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] index;
        index = bank_word(3'(number), 9'(64 * slot + 4 * number + rng.below(4)));
        put_slot(frame, slot, index, fresh_value(index));
      end
      frames.push_back(frame);
    end
    receive_burst(frames, bank_by_frame);
    frames.delete();

    // one slot in each bank
    for (int number = 0; number < 64; number++) begin
      frame = data_frame();
      frame.mask = 8'hff;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] index;
        index = bank_word(3'(slot), 9'(8 * number + slot));
        put_slot(frame, slot, index, fresh_value(index));
      end
      frames.push_back(frame);
    end
    receive_burst(frames, across_banks);
    frames.delete();

    // lanes 0 and 1 of one slice on four beats, as the encoder packs them
    for (int number = 0; number < 64; number++) begin
      int slice;
      int beat;
      frame = data_frame();
      frame.mask = 8'hff;
      slice = number % SLICES;
      beat = 4 * (number / SLICES);
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] index;
        index = {7'(beat + slot / 2), 2'(slice), 3'(slot % 2)};
        put_slot(frame, slot, index, fresh_value(index));
      end
      frames.push_back(frame);
    end
    receive_burst(frames, same_lanes);
    frames.delete();

    // repeated indices inside a frame and across frames, with any mask
    for (int number = 0; number < 24; number++) begin
      frame = data_frame();
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] index;
        index = 12'(16 * rng.below(3) + 8 * rng.below(2) + rng.below(2));
        put_slot(frame, slot, index, fresh_value(index));
      end
      frame.mask = 8'(rng.next()) | 8'h01;
      frames.push_back(frame);
    end
    frames.push_back(marker_frame());
    foreach (frames[position]) far.send(frames[position]);
    frames.delete();
    wait_quiet();

    $display("FIGURE rx_slots_per_clock %0.2f", same_lanes);
    $display("FIGURE rx_one_bank_slots_per_clock %0.2f", one_bank);
    $display("FIGURE rx_bank_by_frame_slots_per_clock %0.2f", bank_by_frame);
    $display("FIGURE rx_across_banks_slots_per_clock %0.2f", across_banks);
    if (one_bank < 0.9) fail($sformatf("one bank drained at %0.2f slots a clock, it writes one a clock", one_bank));
    finish_run();
  endtask

  task automatic run_flow_control();
    far.loopback = 1'b1;
    far.loop_delay = 6;
    junk_when_idle = 1'b1;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    tx_ready_percent = 60;
    fork
      begin
        while (model.readouts_checked < 1) @(posedge clk);
        readout_ready_percent = 50;
      end
    join_none
    send_snapshot(CHANGE_SOME);
    send_snapshot(CHANGE_TWO_EACH);
    wait_until_sent();
    tx_ready_percent = 100;
    wait_quiet();
    if (full_rate_readouts < 1) fail("no read-out ran with readout_ready held at 1");
    if (model.readouts_checked != 3) fail($sformatf("%0d read-outs, expected 3", model.readouts_checked));

    // slice 0 ends its cycle while slice 1 still holds frames, and tx_ready stays low through the whole
    // next cycle, in which nothing changes; slice 0's empty last frame must not count toward the first marker
    readout_ready_percent = 100;
    fork
      for (int beat = 0; beat < BEATS; beat++)
        push_beat(beat, beat == 0, beat == BEATS - 1, (beat == 0 ? slice_changes(0, 1) : '0) | (beat >= BEATS - 5 ? slice_changes(1, LANES) : '0));
      begin
        while (!model.snapshot_open || model.beat < BEATS - 8) @(posedge clk);
        tx_hold = 1'b1;
      end
    join
    while (capture_queue.size() != 0 || model.snapshot_open) @(posedge clk);
    wait_clocks(20);

    // both slices have frames waiting; the grant to slice 0 drops tx_ready again
    hold_after_slice = 0;
    tx_hold = 1'b0;
    send_snapshot(CHANGE_NONE);
    while (capture_queue.size() != 0 || model.snapshot_open) @(posedge clk);
    wait_clocks(50);
    if (!tx_hold) fail("bench: the frame of slice 0 never went out");
    else if (owed_at_hold == 0) fail("bench: slice 1 had sent everything before tx_ready fell");
    tx_hold = 1'b0;
    wait_quiet();
    fill_with_last_beat();
    finish_run();
  endtask

  // GROUP FIFO FILLED BY A CYCLE'S LAST BEAT
  // Each trial sends a cycle in which one slice changes four words on beat 0 and all eight on
  // every later beat. From beat 1 on, every beat gives one full frame and keeps four words back,
  // and beat 127 gives two frames: its full frame and the flush of the four. tx_ready falls once
  // the block has taken beat hold_beat and rises FILL_STALL_CLOCKS later. The stall starts one
  // beat later in each trial, so that in one trial beat 127 is the last beat that the slice's
  // ready lets in before its group FIFO fills, and both its frames must still find room there.
  // In a trial whose beat 127 was taken before tx_ready rose, the data frames that leave after
  // the stall are what the block held for the slice. Their largest count over those trials must
  // be the group FIFO's depth and the transmit output stage's two entries, which shows that one
  // trial filled the FIFO to its last entry. The far end does not loop these frames back, so no
  // read-out follows.
  localparam int FILL_FIRST_HOLD_BEAT = 118;
  localparam int FILL_TRIALS = 8;
  localparam int FILL_STALL_CLOCKS = 60;
  localparam int GROUP_FIFO_FRAMES = 11;      // the group FIFO's depth: its head register and ten entries
  localparam int OUTPUT_STAGE_FRAMES = 2;     // the transmit output stage's register and skid

  task automatic fill_with_last_beat();
    int held;
    int held_most;
    int held_trial;
    longint frames_at_release;
    bit cycle_taken;
    held_most = -1;
    held_trial = -1;
    far.loopback = 1'b0;
    for (int trial = 0; trial < FILL_TRIALS; trial++) begin
      int slice;
      int hold_beat;
      slice = trial % SLICES;
      hold_beat = FILL_FIRST_HOLD_BEAT + trial;
      fork
        for (int beat = 0; beat < BEATS; beat++)
          push_beat(beat, beat == 0, beat == BEATS - 1, slice_changes(slice, beat == 0 ? 4 : LANES));
        begin
          while (!model.snapshot_open || model.beat < hold_beat) @(posedge clk);
          tx_hold = 1'b1;
          wait_clocks(FILL_STALL_CLOCKS);
          frames_at_release = tx_frames;
          cycle_taken = capture_queue.size() == 0 && !model.snapshot_open;
          tx_hold = 1'b0;
        end
      join
      wait_until_sent();
      if (cycle_taken) begin
        // one marker ends the cycle; the other slices' empty last frames are retired inside the block
        held = int'(tx_frames - frames_at_release) - 1;
        $display("Group FIFO fill, trial %0d (slice %0d, tx_ready low after beat %0d): %0d data frames held",
                 trial, slice, hold_beat, held);
        if (held > held_most) begin
          held_most = held;
          held_trial = trial;
        end
      end else begin
        $display("Group FIFO fill, trial %0d (slice %0d, tx_ready low after beat %0d): beat 127 not taken in the stall",
                 trial, slice, hold_beat);
      end
      wait_quiet();
    end
    $display("FIGURE fill_held_frames %0d", held_most);
    if (held_most != GROUP_FIFO_FRAMES + OUTPUT_STAGE_FRAMES)
      fail($sformatf("bench: at most %0d frames of one slice held in a stall (trial %0d), the group FIFO and the output stage hold %0d",
                     held_most, held_trial, GROUP_FIFO_FRAMES + OUTPUT_STAGE_FRAMES));
  endtask

  task automatic run_configuration();
    frame_t      frame;
    logic [63:0] mask_without_bit0;
    int          masked_words;
    int          stale;
    mask_without_bit0 = ~64'd1;
    far.loopback = 1'b0;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    wait_until_sent();

    // writes in slot order: the last COMPARE_MASK wins, and a masked slot or another address, even a later one, does nothing
    frame = config_frame();
    put_slot(frame, 0, ADDRESS_COMPARE_MASK, rng.next() | 64'd1);
    put_slot(frame, 1, ADDRESS_COMPARE_MASK, 64'd0);
    put_slot(frame, 2, 12'h7ff, rng.next());
    put_slot(frame, 3, ADDRESS_COMPARE_MASK, mask_without_bit0);
    put_slot(frame, 6, 12'h7fe, rng.next());
    frame.mask = 8'b0100_1101;
    send_config(frame);
    if (model.compare_mask != mask_without_bit0) fail("bench: compare mask model");

    // the write forces a keyframe, which also fills the far mirror
    far.loopback = 1'b1;
    send_snapshot(CHANGE_SOME);

    // bit 0 alone changes on even beats and is not sent
    send_masked_changes(64'd1, masked_words);
    wait_quiet();
    stale = model.mirror_differences();
    if (stale != masked_words) fail($sformatf("bench: %0d stale mirror words with bit 0 masked, expected %0d", stale, masked_words));

    // restoring the mask sends everything again, so the far mirror is right
    frame = config_frame();
    put_slot(frame, 5, ADDRESS_COMPARE_MASK, '1);
    put_slot(frame, 7, ADDRESS_KEYFRAME, rng.next());
    frame.mask = 8'b1010_0000;
    send_config(frame);
    send_snapshot(CHANGE_SOME);
    wait_quiet();
    stale = model.mirror_differences();
    if (stale != 0) fail($sformatf("far mirror differs from the snapshot in %0d words after the mask was restored", stale));
    far.loopback = 1'b0;

    // one COMPARE_MASK write in each slot, the other slots holding other addresses or masked off
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [63:0] masked;
      masked = 64'd1 << rng.below(64);
      frame = config_frame();
      for (int other = 0; other < SLOTS; other++) begin
        if (other == slot) continue;
        if (rng.chance(50)) put_slot(frame, other, 12'(2 + rng.below(WORDS - 2)), rng.next());
        else frame.data[SLOT_BITS*other+64 +: 12] = 12'(rng.below(2));
      end
      put_slot(frame, slot, ADDRESS_COMPARE_MASK, ~masked);
      send_config(frame);
      if (model.compare_mask != ~masked) fail("bench: compare mask model");
      send_snapshot(CHANGE_NONE);
      send_masked_changes(masked, masked_words);
      wait_until_sent();
    end

    // writes that land inside a keyframe snapshot are kept, so the snapshot after it is a keyframe again
    send_config(register_write(ADDRESS_KEYFRAME, rng.next(), rng.below(SLOTS)));
    fork
      send_snapshot(CHANGE_NONE);
      write_during_snapshot(register_write(ADDRESS_COMPARE_MASK, '1, rng.below(SLOTS)), 40);
    join
    wait_until_sent();
    fork
      send_snapshot(CHANGE_NONE);
      write_during_snapshot(register_write(ADDRESS_KEYFRAME, rng.next(), rng.below(SLOTS)), 40);
    join
    send_snapshot(CHANGE_SOME);
    send_snapshot(CHANGE_SOME);
    wait_until_sent();

    // KEYFRAME with any data: every word is sent though none changed
    send_config(register_write(ADDRESS_KEYFRAME, rng.next(), 7));
    send_snapshot(CHANGE_NONE);
    wait_until_sent();

    // a configuration frame with mask 0 and a write elsewhere leave the next snapshot a delta
    frame = config_frame();
    put_slot(frame, 0, ADDRESS_KEYFRAME, rng.next());
    frame.mask = 8'b0000_0000;
    far.send(frame);
    frame = config_frame();
    put_slot(frame, 0, 12'h002, rng.next());
    put_slot(frame, 1, 12'h801, rng.next());
    frame.mask = 8'b0000_0011;
    send_config(frame);
    send_snapshot(CHANGE_SOME);
    finish_run();
  endtask

  // Per slice: the residual held before beat 127 and the words that change on it
  task automatic send_residual_snapshot(int held[SLICES], int final_count[SLICES], bit quiet_slice[SLICES]);
    int total[SLICES];
    foreach (total[slice]) total[slice] = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [31:0] changes;
      changes = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        int count;
        if (quiet_slice[slice]) count = 0;
        else if (beat == 0) count = LANES;
        else if (beat == BEATS - 2) count = (held[slice] - total[slice] % SLOTS + SLOTS) % SLOTS;
        else if (beat == BEATS - 1) count = final_count[slice];
        else count = rng.below(4);
        total[slice] += count;
        changes |= slice_changes(slice, count);
      end
      push_beat(beat, beat == 0, beat == BEATS - 1, changes);
    end
  endtask

  task automatic run_residuals();
    int held[SLICES];
    int final_count[SLICES];
    bit quiet_slice[SLICES];
    int cases_held[7] = '{0, 1, 7, 0, 1, 7, 0};
    int cases_final[7] = '{8, 8, 8, 7, 0, 0, 0};
    far.loopback = 1'b0;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_NONE);
    wait_until_sent();

    // residuals 0, 1, 7 and a full group plus 7 rotate over the slices, back to back
    for (int snapshot = 0; snapshot < 6; snapshot++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        held[slice] = cases_held[(snapshot + 2 * slice) % 7];
        final_count[slice] = cases_final[(snapshot + 2 * slice) % 7];
        quiet_slice[slice] = (snapshot == 5 && slice == 3);
      end
      send_residual_snapshot(held, final_count, quiet_slice);
    end
    finish_run();
  endtask

  // Every word has been sent since the last complete keyframe, so the far mirror must equal the snapshot
  task automatic expect_mirror_level(string when);
    int stale;
    wait_quiet();
    stale = model.mirror_differences();
    if (stale != 0) fail($sformatf("far mirror differs from the snapshot in %0d words %s", stale, when));
  endtask

  task automatic run_framing();
    far.loopback = 1'b1;
    junk_when_idle = 1'b1;
    power_up();
    wait_link_up();

    // stray beats, then the keyframe after rst_n cut by cap_last on beat 63
    send_stray(2);
    send_stray(1, 1'b1);
    send_snapshot(CHANGE_SOME, 64);
    send_stray(2);
    push_idle(3);

    // beats 64 to 127 never change again, so only a second keyframe sends them
    send_snapshot(CHANGE_SOME, BEATS, 1'b1, 64);
    expect_mirror_level("after an early cap_last in the keyframe");

    // the same after a COMPARE_MASK write, with the keyframe cut by cap_first
    send_config(register_write(ADDRESS_COMPARE_MASK, '1, rng.below(SLOTS)));
    send_snapshot(CHANGE_SOME, 60, 1'b0);
    send_snapshot(CHANGE_SOME, BEATS, 1'b1, 60);
    expect_mirror_level("after a missing cap_last in the keyframe");

    // a keyframe that runs past beat 127, with cap_last on a dropped beat
    send_config(register_write(ADDRESS_KEYFRAME, rng.next(), rng.below(SLOTS)));
    send_snapshot(CHANGE_SOME, BEATS, 1'b0);
    send_stray(3, 1'b1);
    send_snapshot(CHANGE_NONE);
    send_snapshot(CHANGE_NONE);

    // early cap_last on beat 40, then a full snapshot against the older stored words
    send_snapshot(CHANGE_SOME, 41);
    send_snapshot(CHANGE_SOME);

    // late beats, the last of them with cap_last
    send_snapshot(CHANGE_SOME, BEATS, 1'b0);
    send_stray(3, 1'b1);

    // cap_first inside an open snapshot
    send_snapshot(CHANGE_SOME, 60, 1'b0);
    send_snapshot(CHANGE_SOME);

    // a snapshot of one beat
    push_beat(0, 1'b1, 1'b1, beat_changes(CHANGE_SOME));

    // late beats without cap_last, then cap_first
    send_snapshot(CHANGE_SOME, BEATS, 1'b0);
    send_stray(2);
    send_snapshot(CHANGE_SOME);
    wait_quiet();

    // counters while stray beats run on, then saturated at the end
    check_link_status_at_once("at its first selection");
    freeze_link_status();
    fork
      read_link_status("after the framing faults");
      send_stray(300);
    join
    wait_until_sent();
    check_link_status_at_once("selected again after 300 stray beats");
    finish_run();
  endtask

  task automatic run_bist();
    logic [MBIST_STATUS_BITS-1:0] expected;
    far.loopback = 1'b1;
    expected = mbist_status(SLICES'(fault_slices), fault_lane, fault_memory, fault_address);
    power_up();
    wait_link_up();
    fork
      begin
        tap_instruction(IR_IDCODE);
        check_idcode("after reset");
        check_bypass(IR_BYPASS);
        check_bypass(4'b0011);
        check_tap_pauses();
        tap_instruction(IR_MBIST_CONTROL);
        wait_clocks(40 + rng.below(60));
        write_mbist_start(1'b1, 1'b0);
        abort_capture();
      end
      while (!bist_requested) send_snapshot(CHANGE_SOME);
    join
    check_mbist_run(expected);

    // Test-Logic-Reset by tms clears start and keeps the status, so traffic resumes after rst_n
    tap_logic_reset();
    check_mbist_status(expected, "after Test-Logic-Reset by tms");
    link_reset();
    expect_ready_within(12);
    tap_instruction(IR_MBIST_CONTROL);
    write_mbist_start(1'b0, 1'b0);

    // the status survives rst_n, and traffic resumes with a keyframe
    link_reset();
    fork
      check_mbist_status(expected, "after rst_n");
      begin
        wait_link_up();
        send_snapshot(CHANGE_SOME);
      end
    join

    // a start written in mid-traffic with tck stopped in Update-DR
    tap_instruction(IR_MBIST_CONTROL);
    fork
      begin
        wait_clocks(20 + rng.below(40));
        write_start_tck_stopped();
      end
      while (!capture_stop_checked) send_snapshot(CHANGE_SOME);
    join
    write_mbist_start(1'b0, 1'b1);

    // rst_n just after the slice engines' done
    reset_after_bist_done(expected, "slice", SLICE_BIST_DONE_EDGE, 12 * SLICES);
    link_reset();
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    finish_run();
  endtask

  task automatic run_resets();
    logic [MBIST_STATUS_BITS-1:0] expected;
    far.loopback = 1'b1;
    expected = mbist_status(SLICES'(fault_slices), fault_lane, fault_memory, fault_address);

    // random start, both resets together at the minimum
    power_up();
    wait_link_up();

    // rst_n alone in mid-traffic, on the edge that would take a beat, with accesses in the first clock after it;
    // rx_valid stays high through the reset and is ignored, and stray beats offered in it wait for cap_ready
    rx_held_in_reset = 1'b1;
    fork
      send_snapshot(CHANGE_SOME);
      begin
        while (first_beat_cycles.size() < 1) @(posedge clk);
        wait_clocks(300);
        while (cap_valid !== 1'b1 || cap_ready !== 1'b1) @(posedge clk);
        fork
          link_reset(16, 0, 0.9);
          begin
            wait (rst_n === 1'b0);
            send_stray(3);
          end
        join
      end
    join
    rx_held_in_reset = 1'b0;
    send_snapshot(CHANGE_SOME);
    wait_link_up();

    // trst_n alone with tck stopped, then IDCODE at once; the traffic behind it goes on
    fork
      send_snapshot(CHANGE_SOME);
      begin
        wait_clocks(200);
        tap_reset(2, 1'b1);
        tap_enter_idle();
        check_idcode("in the first cycle after trst_n");
      end
    join
    wait_quiet();

    // both together in mid-traffic, at the longer minimum
    fork
      send_snapshot(CHANGE_SOME);
      begin
        wait_clocks(250);
        fork
          tap_reset(2);
          link_reset(46);
        join
        tap_enter_idle();
      end
    join
    tap_instruction(IR_IDCODE);
    check_idcode("after both resets");
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    wait_quiet();

    // test mode drives the flops' reset from rst_n directly, so the block is out of reset at the first edge
    // after the release; the frame held in every clock of the reset must still be ignored, and with the
    // link reported up throughout, exactly 8 credits follow
    test_mode = 1'b1;
    rx_held_in_reset = 1'b1;
    link_up_in_reset = 1'b1;
    fork
      link_reset(16, 0, -1.0, 1'b0);
      begin
        wait (rst_n === 1'b0);
        send_stray(2);
      end
    join
    rx_held_in_reset = 1'b0;
    wait_link_up();
    wait_clocks(20);

    // back to operation inside a reset, where both reset sources agree, with the link still reported up
    fork
      link_reset();
      begin
        wait (rst_n === 1'b0);
        test_mode = 1'b0;
      end
    join
    wait_link_up();
    wait_clocks(20);
    link_up_in_reset = 1'b0;
    send_snapshot(CHANGE_SOME);
    wait_quiet();

    // rst_n in each clock of the start crossing: the engines run again while start is 1
    tap_instruction(IR_MBIST_CONTROL);
    for (int offset = 0; offset < 5; offset++) begin
      logic [127:0] captured;
      tap_scan(1'b0, 1, 128'd1, captured, 1'b1);
      @(negedge tck);
      bist_requested = 1'b1;
      model.bist_started();
      fork
        tap_leave_update();
        begin
          repeat (offset + 1) @(posedge clk);
          #(drive_delay / 2.0);
          enter_link_reset();
          bist_requested = 1'b1;
          model.bist_started();
          check_outputs_forced_low();
          repeat (16) @(posedge clk);
          #(drive_delay / 2.0);
          rst_n = 1'b1;
          far_reset = 1'b0;
          far.in_reset = 1'b0;
          bist_quiet = 1'b1;
          push_beat(0, 1'b1, 1'b1, '1);
        end
      join
      wait_clocks(30);
      write_mbist_start(1'b0, 1'b1);
      link_reset();
      expect_ready_within(12);
      wait_until_sent();
    end

    // trst_n in each clock of the start crossing stops the engines
    for (int offset = 0; offset < 4; offset++) begin
      logic [127:0] captured;
      tap_instruction(IR_MBIST_CONTROL);
      tap_scan(1'b0, 1, 128'd1, captured, 1'b1);
      @(negedge tck);
      bist_requested = 1'b1;
      model.bist_started();
      abort_capture();
      fork
        tap_leave_update();
        begin
          repeat (offset + 1) @(posedge clk);
          #(drive_delay / 2.0);
          trst_n = 1'b0;
        end
      join
      #40.0;
      trst_n = 1'b1;
      tms = 1'b1;
      tap_enter_idle();
      link_reset();
      expect_ready_within(12);
    end
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    wait_quiet();

    // a whole run finds the planted fault; trst_n then clears the status
    tap_instruction(IR_MBIST_CONTROL);
    write_mbist_start(1'b1, 1'b0);
    check_mbist_run(expected);
    tap_reset(2);
    tap_enter_idle();
    check_mbist_status('0, "after trst_n");

    // rst_n just after the mirror engine's done
    reset_after_bist_done(expected, "mirror", MIRROR_BIST_DONE_EDGE, MBIST_STATUS_BITS);
    link_reset();
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    finish_run();
  endtask

  task automatic run_full_rate();
    real percent;
    far.loopback = 1'b0;
    active_slice = 2;
    power_up();
    wait_link_up();
    send_snapshot(CHANGE_NONE);
    for (int snapshot = 0; snapshot < 6; snapshot++) send_snapshot(CHANGE_ONE_SLICE_ALL);
    wait_until_sent();
    percent = accepted_percent(2, 6);
    $display("FIGURE fullrate_pct %0.1f", percent);
    if (percent < 97.0) fail($sformatf("%0.1f beats accepted per 100 clocks with one slice at full rate, the limit is 97", percent));
    finish_run();
  endtask

  task automatic run_link();
    frame_t frame;
    far.loopback = 1'b1;
    far.loop_delay = 3;
    power_up();
    wait_link_up();

    // the LINK_STATUS copy with tck stopped after its Update-IR, then across rst_n
    check_link_freeze_tck_stopped();
    check_link_status_over_reset();

    // this end released 20 clocks before the far end, then the reverse
    link_reset(16, 20);
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    wait_quiet();
    link_reset(40, -20);
    wait_link_up();
    send_snapshot(CHANGE_SOME);
    wait_quiet();

    // a reset in a clock that returns a credit
    link_reset();
    link_reset(16, 0, -1.0, 1'b1, 1'b1);
    wait_link_up();

    // a read-out held by readout_ready keeps eight frames in the buffer, and a ninth is dropped
    far.loopback = 1'b0;
    readout_ready_percent = 0;
    far.send(marker_frame());
    while (readout_valid !== 1'b1 || far.credits_in_hand() != RX_ENTRIES) @(posedge clk);
    for (int number = 0; number < RX_ENTRIES + 1; number++) begin
      frame = data_frame();
      frame.mask = 8'hff;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] index;
        index = 12'(SLOTS * (RX_ENTRIES * number + slot) + rng.below(SLOTS));
        put_slot(frame, slot, index, fresh_value(index));
      end
      far.send(frame, number == RX_ENTRIES ? RX_OVERFLOW : RX_TAKEN);
    end
    while (far.queue.size() != 0) @(posedge clk);
    wait_clocks(20);
    readout_ready_percent = 100;
    far.send(marker_frame());
    wait_quiet();

    // reserved kinds and empty data frames leave at once and return their credits
    for (int number = 0; number < 6; number++) begin
      frame = data_frame();
      if (number % 2 == 0) frame.kind = KIND_RESERVED;
      frame.mask = (number % 2 == 0) ? 8'(rng.next()) : 8'h00;
      far.send(frame);
      frame = data_frame();
      frame.mask = 8'h0f;
      for (int slot = 0; slot < 4; slot++) begin
        logic [11:0] index;
        index = 12'(rng.below(WORDS));
        put_slot(frame, slot, index, fresh_value(index));
      end
      far.send(frame);
    end
    far.send(marker_frame());
    wait_quiet();
    finish_run();
  endtask

  // MAIN
  initial begin
    longint seed_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_value = longint'(seed);
    rng = new(seed_value);
    model = new();
    far = new();
    foreach (presented[index]) presented[index] = rng.next();

    // planted fault: the bench keeps that bit at 1 in every word it writes there
    foreach (fault_bits[index]) fault_bits[index] = '0;
    if ($value$plusargs("denc_fault_address=%d", fault_address) && $value$plusargs("denc_fault_bit=%d", fault_bit)) begin
      void'($value$plusargs("fault_slices=%d", fault_slices));
      void'($value$plusargs("fault_lane=%d", fault_lane));
      void'($value$plusargs("fault_memory=%d", fault_memory));
      for (int slice = 0; slice < SLICES; slice++)
        if (fault_slices[slice]) fault_bits[lane_memory_word(slice, fault_lane, fault_address)] = 64'd1 << fault_bit;
      if (fault_memory >= 0) fault_bits[mirror_memory_word(fault_memory, fault_address)] = 64'd1 << fault_bit;
    end
    $display("RUN %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "throughput": begin watchdog_clocks = 6000; run_throughput(); end
      "latency": begin watchdog_clocks = 6000; run_latency(); end
      "allchange": begin watchdog_clocks = 9000; run_allchange(); end
      "rx_conflicts": begin watchdog_clocks = 9000; run_receive_conflicts(); end
      "flow_control": begin watchdog_clocks = 14000; run_flow_control(); end
      "configuration": begin watchdog_clocks = 20000; run_configuration(); end
      "residuals": begin watchdog_clocks = 6000; run_residuals(); end
      "framing": begin watchdog_clocks = 24000; run_framing(); end
      "bist": begin watchdog_clocks = 45000; run_bist(); end
      "resets": begin watchdog_clocks = 70000; run_resets(); end
      "fullrate": begin watchdog_clocks = 6000; run_full_rate(); end
      "link": begin watchdog_clocks = 20000; run_link(); end
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
