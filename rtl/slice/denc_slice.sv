// Slice partition: compares 1,024 words against the lane memories and packs the changes into link frames.
module denc_slice
  import denc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    slice_id,

  // CAPTURE
  input  logic                          cap_valid,
  input  logic                          cap_first,
  input  logic                          cap_last,
  input  logic [SLICE_CAP_BITS-1:0]     cap_data,
  input  logic                          cap_accept,
  output logic                          cap_ready,

  // GROUPS TO THE TOP
  output logic                          group_valid,
  output logic                          group_last,
  output logic [SLOTS-1:0]              group_mask,
  output logic [FRAME_BITS-1:0]         group_data,
  input  logic                          group_ready,

  // CONFIGURATION
  input  logic [WORD_BITS-1:0]          cfg_compare_mask,
  input  logic                          cfg_keyframe,

  // MEMORY BIST
  input  logic                          bist_start,
  output logic                          bist_done,
  output logic                          bist_fail,
  output logic [2:0]                    bist_fail_lane,
  output logic [6:0]                    bist_fail_address,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  logic                                 reset_n;        // local copy of rst_n for fan-out
  logic                                 ready_pins;

  logic                                 read_enable_next;
  logic [BEAT_BITS-1:0]                 read_address_next;
  logic                                 write_enable_next;
  logic [BEAT_BITS-1:0]                 write_address_next;
  logic                                 s1_belongs;
  logic                                 s1_send_all;
  logic                                 s1_end;
  logic                                 s1_flush;
  logic [WORD_BITS-1:0]                 compare_mask;
  logic [BEAT_BITS-1:0]                 s2_beat;
  logic                                 s2_end;
  logic                                 s2_flush;
  logic [LANES-1:0]                     s2_flags;
  logic [LANES-1:0][WORD_BITS-1:0]      s2_words;

  logic                                 s3_frame_valid;
  logic                                 s4_frame_valid;
  logic                                 frame_valid;
  logic                                 frame_last;
  logic [SLOTS-1:0]                     frame_mask;
  logic [FRAME_BITS-1:0]                frame_data;

  logic                                 bist_mode;
  logic                                 bist_read_enable;
  logic [BEAT_BITS-1:0]                 bist_read_address;
  logic                                 bist_write_enable;
  logic [BEAT_BITS-1:0]                 bist_write_address;
  logic                                 bist_write_value;
  logic                                 bist_check;
  logic                                 bist_expected;
  logic [LANES-1:0]                     lane_mismatch;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BEAT CONTROL
  denc_beat_control u_beat_control (
    .clk                (clk),
    .reset_n            (reset_n),
    .cap_valid          (cap_valid),
    .cap_first          (cap_first),
    .cap_last           (cap_last),
    .cap_accept         (cap_accept),
    .ready_pins         (ready_pins),
    .cfg_compare_mask   (cfg_compare_mask),
    .cfg_keyframe       (cfg_keyframe),
    .read_enable_next   (read_enable_next),
    .read_address_next  (read_address_next),
    .write_enable_next  (write_enable_next),
    .write_address_next (write_address_next),
    .s1_belongs         (s1_belongs),
    .s1_send_all        (s1_send_all),
    .s1_end             (s1_end),
    .s1_flush           (s1_flush),
    .compare_mask       (compare_mask),
    .s2_beat            (s2_beat),
    .s2_end             (s2_end),
    .s2_flush           (s2_flush)
  );

  // COMPARE LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    denc_lane u_lane (
      .clk                (clk),
      .cap_word           (cap_data[WORD_BITS*lane +: WORD_BITS]),
      .read_enable_next   (read_enable_next),
      .read_address_next  (read_address_next),
      .write_enable_next  (write_enable_next),
      .write_address_next (write_address_next),
      .s1_belongs         (s1_belongs),
      .s1_send_all        (s1_send_all),
      .compare_mask       (compare_mask),
      .s2_flag            (s2_flags[lane]),
      .s2_word            (s2_words[lane]),
      .bist_mode          (bist_mode),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_value   (bist_write_value),
      .bist_check         (bist_check),
      .bist_expected      (bist_expected),
      .bist_mismatch      (lane_mismatch[lane])
    );
  end

  // COMPACTOR
  denc_compactor u_compactor (
    .clk            (clk),
    .reset_n        (reset_n),
    .slice_id       (slice_id),
    .s2_flags       (s2_flags),
    .s2_words       (s2_words),
    .s2_beat        (s2_beat),
    .s2_end         (s2_end),
    .s2_flush       (s2_flush),
    .s3_frame_valid (s3_frame_valid),
    .s4_frame_valid (s4_frame_valid),
    .frame_valid    (frame_valid),
    .frame_last     (frame_last),
    .frame_mask     (frame_mask),
    .frame_data     (frame_data)
  );

  // GROUP FIFO
  // A beat with no changed word cannot complete a group, so from S2 on only a flag or a flush counts.
  denc_group_fifo u_group_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .frame_valid   (frame_valid),
    .frame_last    (frame_last),
    .frame_mask    (frame_mask),
    .frame_data    (frame_data),
    .stage_pending ({s4_frame_valid, s3_frame_valid, (|s2_flags) | s2_flush, s1_belongs | s1_flush}),
    .s1_end        (s1_end),
    .bist_start    (bist_start),
    .cap_ready     (cap_ready),
    .ready_pins    (ready_pins),
    .group_valid   (group_valid),
    .group_last    (group_last),
    .group_mask    (group_mask),
    .group_data    (group_data),
    .group_ready   (group_ready)
  );

  // MEMORY BIST
  denc_slice_bist u_bist (
    .clk                (clk),
    .reset_n            (reset_n),
    .bist_start         (bist_start),
    .bist_mode          (bist_mode),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_value   (bist_write_value),
    .bist_check         (bist_check),
    .bist_expected      (bist_expected),
    .lane_mismatch      (lane_mismatch),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_lane     (bist_fail_lane),
    .bist_fail_address  (bist_fail_address)
  );

  // SCAN
  // Chains are stitched in the layout, which drives scan_out.
  assign scan_out = '0;

endmodule
