// Sizes, frame layout and register codes shared by every DENC unit.
package denc_pkg;

  // SNAPSHOT AND LINK SIZES
  localparam int WORD_BITS = 64;
  localparam int LANES = 8;                  // compare lanes a slice
  localparam int SLICES = 4;
  localparam int BEATS = 128;                // capture beats a snapshot
  localparam int BEAT_BITS = 7;
  localparam int INDEX_BITS = 12;
  localparam int SLOTS = 8;                  // slots a link frame
  localparam int SLOT_BITS = INDEX_BITS + WORD_BITS;
  localparam int FRAME_BITS = SLOTS * SLOT_BITS;
  localparam int SLICE_CAP_BITS = LANES * WORD_BITS;
  localparam int CAP_BITS = SLICES * SLICE_CAP_BITS;

  // FRAME KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // SLICE BUFFERS
  localparam int GROUP_FIFO_DEPTH = 11;

  // RECEIVE AND MIRROR
  localparam int RX_BUFFER_FRAMES = 8;
  localparam int RX_CREDITS = 8;
  localparam int BANKS = 8;
  localparam int BANK_QUEUE_SLOTS = 4;
  localparam int BANK_ADDRESS_BITS = 9;
  localparam int MIRROR_MACROS = 16;
  localparam int MIRROR_ADDRESS_BITS = 8;
  localparam int READOUT_BEATS = 512;
  localparam int READOUT_BITS = BANKS * WORD_BITS;

  // CONFIGURATION REGISTERS
  localparam logic [INDEX_BITS-1:0] CFG_COMPARE_MASK = 12'h000;
  localparam logic [INDEX_BITS-1:0] CFG_KEYFRAME = 12'h001;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 32;
  localparam int TOP_OWN_SCAN_CHAINS = 48;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // TEST ACCESS PORT
  localparam int IR_BITS = 4;
  localparam logic [IR_BITS-1:0] IR_IDCODE = 4'b0001;
  localparam logic [IR_BITS-1:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [IR_BITS-1:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [IR_BITS-1:0] IR_LINK_STATUS = 4'b0110;
  localparam logic [IR_BITS-1:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1DE5_C001;
  localparam int SLICE_BIST_STATUS_BITS = 12;
  localparam int MIRROR_BIST_STATUS_BITS = 14;
  localparam int MBIST_STATUS_BITS = SLICES * SLICE_BIST_STATUS_BITS + MIRROR_BIST_STATUS_BITS;
  localparam int LINK_STATUS_BITS = 64;

  // MIRROR BANK OF A WORD
  // The bank is rotated by beat and slice bits so that the same lanes
  // changing on every beat spread over all eight banks.
  function automatic logic [2:0] bank_rotation(input logic [BANK_ADDRESS_BITS-1:0] bank_address);
    bank_rotation = {bank_address[4] ^ bank_address[0], bank_address[3], bank_address[2]};
  endfunction

endpackage
