// Beat control: snapshot framing, beat numbers and the lane memory addresses.
module denc_beat_control
  import denc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // CAPTURE PINS
  input  logic                  cap_valid,
  input  logic                  cap_first,
  input  logic                  cap_last,
  input  logic                  cap_accept,
  input  logic                  ready_pins,            // own ready one clock later, as the top's ready register sees it

  // CONFIGURATION
  input  logic [WORD_BITS-1:0]  cfg_compare_mask,
  input  logic                  cfg_keyframe,

  // LANE MEMORY INPUTS FOR THE NEXT EDGE
  output logic                  read_enable_next,
  output logic [BEAT_BITS-1:0]  read_address_next,
  output logic                  write_enable_next,
  output logic [BEAT_BITS-1:0]  write_address_next,

  // S1
  output logic                  s1_belongs,
  output logic                  s1_send_all,
  output logic                  s1_end,
  output logic                  s1_flush,
  output logic [WORD_BITS-1:0]  compare_mask,

  // S2
  output logic [BEAT_BITS-1:0]  s2_beat,
  output logic                  s2_end,
  output logic                  s2_flush
);

  logic                  snapshot_open;
  logic                  snapshot_late;          // beat 127 has passed without cap_last
  logic [BEAT_BITS-1:0]  predicted_beat;
  logic                  snapshot_keyframe;
  logic [BEAT_BITS-1:0]  s1_beat;

  logic                  beat_taken;
  logic                  snapshot_start;
  logic                  beat_continues;
  logic                  beat_belongs;
  logic                  snapshot_end;
  logic [BEAT_BITS-1:0]  beat_number;
  logic [BEAT_BITS-1:0]  following_beat;
  logic [BEAT_BITS-1:0]  predicted_next;
  logic                  late_next;
  logic                  open_next;

  // BEAT AT THE PINS
  assign beat_taken = cap_valid & cap_accept;
  assign snapshot_start = beat_taken & cap_first;
  assign beat_continues = beat_taken & !cap_first & snapshot_open & !snapshot_late;
  assign beat_belongs = snapshot_start | beat_continues;
  assign snapshot_end = beat_taken & cap_last & (cap_first | snapshot_open);
  assign beat_number = cap_first ? '0 : predicted_beat;
  assign following_beat = predicted_beat + 7'd1;

  // FRAMING STATE
  // The predicted beat wraps to 0 after beat 127, so late beats read address 0 harmlessly.
  always_comb begin
    predicted_next = predicted_beat;
    late_next = snapshot_late;
    open_next = snapshot_open;
    if (snapshot_end) begin
      predicted_next = '0;
      late_next = 1'b0;
      open_next = 1'b0;
    end else if (snapshot_start) begin
      predicted_next = 7'd1;
      late_next = 1'b0;
      open_next = 1'b1;
    end else if (beat_continues) begin
      predicted_next = following_beat;
      late_next = &predicted_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_open <= 1'b0;
      snapshot_late <= 1'b0;
      predicted_beat <= '0;
      s1_belongs <= 1'b0;
      s1_end <= 1'b0;
      s1_flush <= 1'b0;
      s2_end <= 1'b0;
      s2_flush <= 1'b0;
    end else begin
      snapshot_open <= open_next;
      snapshot_late <= late_next;
      predicted_beat <= predicted_next;
      s1_belongs <= beat_belongs;
      s1_end <= snapshot_end;
      s1_flush <= s1_end;
      s2_end <= s1_end;
      s2_flush <= s1_flush;
    end
  end

  // LANE MEMORY INPUTS
  // Each lane registers these next to its macro. A beat can reach S1 only if the
  // top's ready was high while the beat stood at the top's pins, so the slice's
  // own ready of that clock is the read enable.
  assign read_enable_next = ready_pins;
  assign read_address_next = reset_n ? predicted_next : '0;
  assign write_enable_next = reset_n & beat_belongs;
  assign write_address_next = beat_number;

  // SNAPSHOT SETTINGS
  // A cap_first inside an open snapshot read its old words at the wrong address, so the whole beat is sent.
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_keyframe <= cfg_keyframe;
      compare_mask <= cfg_compare_mask;
      s1_send_all <= cfg_keyframe | snapshot_open;
    end else begin
      s1_send_all <= snapshot_keyframe;
    end
  end

  // BEAT NUMBERS
  always_ff @(posedge clk) begin
    s1_beat <= beat_number;
    s2_beat <= s1_beat;
  end

endmodule
