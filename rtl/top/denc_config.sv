// Configuration registers written by received configuration frames.
module denc_config
  import denc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONFIGURATION FRAME AT THE HEAD
  input  logic                  config_write,
  input  logic [SLOTS-1:0]      head_mask,
  input  logic [FRAME_BITS-1:0] head_data,

  // SNAPSHOT START AND END
  input  logic                  first_transfer,
  input  logic                  normal_end,

  // TO THE SLICES
  output logic [WORD_BITS-1:0]  slice_compare_mask,
  output logic                  slice_keyframe
);

  logic [WORD_BITS-1:0]             compare_mask;
  logic                             keyframe;         // request for the next snapshot start
  logic                             keyframe_open;    // keyframe snapshot under way, not yet ended on beat 127
  logic [SLOTS-1:0]                 mask_slot;
  logic [SLOTS-1:0]                 keyframe_slot;
  logic [SLOTS-1:0]                 last_mask_slot;
  logic [SLOTS-1:0][WORD_BITS-1:0]  mask_candidate;
  logic [WORD_BITS-1:0]             mask_value;
  logic                             mask_written;
  logic                             keyframe_written;

  function automatic logic [WORD_BITS-1:0] merge_words(input logic [SLOTS-1:0][WORD_BITS-1:0] words);
    merge_words = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      merge_words = merge_words | words[slot];
    end
  endfunction

  // SLOT DECODE
  // Writes apply in slot order, so the last slot addressing COMPARE_MASK wins.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [INDEX_BITS-1:0] address;

    assign address = head_data[SLOT_BITS*slot + WORD_BITS +: INDEX_BITS];
    assign mask_slot[slot] = head_mask[slot] && (address == CFG_COMPARE_MASK);
    assign keyframe_slot[slot] = head_mask[slot] && (address == CFG_KEYFRAME);
    assign last_mask_slot[slot] = (mask_slot >> slot) == SLOTS'(1);
    assign mask_candidate[slot] = head_data[SLOT_BITS*slot +: WORD_BITS] & {WORD_BITS{last_mask_slot[slot]}};
  end

  assign mask_value = merge_words(mask_candidate);

  assign mask_written = |mask_slot;
  assign keyframe_written = |keyframe_slot;

  // REGISTERS
  // A write on the edge at which a cap_first beat transfers at the pins must survive
  // the keyframe clear, because it belongs to the snapshot after that beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_mask <= '1;
      keyframe <= 1'b1;
    end else begin
      if (config_write && mask_written) begin
        compare_mask <= mask_value;
      end
      if (config_write && (mask_written || keyframe_written)) begin
        keyframe <= 1'b1;
      end else if (first_transfer) begin
        keyframe <= 1'b0;
      end
    end
  end

  // KEYFRAME UNTIL A NORMAL END
  // A keyframe snapshot that ends early, runs late or is cut by a cap_first leaves
  // keyframe_open set, so the snapshot after it is a keyframe as well. The normal end
  // is seen at S0 and never meets a start at the pins, because cap_ready is low in
  // the clock after every cap_last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_open <= 1'b0;
    end else if (first_transfer) begin
      keyframe_open <= keyframe | keyframe_open;
    end else if (normal_end) begin
      keyframe_open <= 1'b0;
    end
  end

  // COPIES FOR THE SLICES
  // The slices sample at their own cap_first transfer, one clock after the pins
  // because of S0, so they see the registers as they stood one clock earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_compare_mask <= '1;
      slice_keyframe <= 1'b1;
    end else begin
      slice_compare_mask <= compare_mask;
      slice_keyframe <= keyframe | keyframe_open;
    end
  end

endmodule
