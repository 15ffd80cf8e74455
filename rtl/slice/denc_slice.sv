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

endmodule
