// Scatter of the head frame's slots into the eight bank queues, and the head's marker and configuration handling.
module denc_scatter
  import denc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     hold,

  // HEAD FRAME
  input  logic                                     head_valid,
  input  logic [1:0]                               head_kind,
  input  logic [SLOTS-1:0]                         head_mask,
  input  logic [FRAME_BITS-1:0]                    head_data,
  input  logic [SLOTS-1:0][2:0]                    head_bank,
  input  logic [SLOTS-1:0][2:0]                    head_rank,
  output logic                                     head_leave,

  // HEAD EVENTS
  output logic                                     readout_start,
  output logic                                     config_write,
  output logic                                     empty_frame,
  output logic                                     reserved_frame,

  // BANK WRITES
  input  logic                                     macro_write_pending,
  output logic [BANKS-1:0]                         write_valid,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0]  write_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]          write_data
);

  logic                                     head_active;
  logic                                     is_data;
  logic                                     is_marker;
  logic                                     is_config;
  logic                                     is_reserved;
  logic [SLOTS-1:0]                         slot_live;
  logic [SLOTS-1:0]                         slot_entered;
  logic [SLOTS-1:0]                         slot_waiting;
  logic [SLOTS-1:0]                         slot_room;
  logic [SLOTS-1:0]                         slot_pass;
  logic [SLOTS-1:0]                         prefix_pass;
  logic [SLOTS-1:0]                         slot_enter;
  logic [SLOTS-1:0][BANK_ADDRESS_BITS-1:0]  slot_address;
  logic [SLOTS-1:0][WORD_BITS-1:0]          slot_word;
  logic [BANKS-1:0][3:0]                    bank_limit;
  logic [BANKS-1:0][SLOTS-1:0]              bank_window;
  logic [SLOTS-1:0]                         slot_window;
  logic [BANKS-1:0]                         bank_empty;
  logic                                     drained;
  logic                                     data_done;

  // HEAD DECODE
  assign head_active = head_valid & !hold;
  assign is_data = head_kind == KIND_DATA;
  assign is_marker = head_kind == KIND_MARKER;
  assign is_config = head_kind == KIND_CONFIG;
  assign is_reserved = head_kind == 2'd3;
  assign slot_live = head_mask & {SLOTS{head_valid & is_data}};

  // SLOT ORDER
  // A waiting slot passes when its bank has room for its rank and it is one of the
  // first two waiting slots of that bank. Entry is the prefix of passing slots.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [BANKS-1:0] room;

    assign slot_word[slot] = head_data[SLOT_BITS*slot +: WORD_BITS];
    assign slot_address[slot] = head_data[SLOT_BITS*slot + WORD_BITS + 3 +: BANK_ADDRESS_BITS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_room
      assign room[bank] = (head_bank[slot] == 3'(bank)) && ({1'b0, head_rank[slot]} < bank_limit[bank]);
    end

    assign slot_room[slot] = |room;

    if (slot == 0) begin : gen_first
      assign prefix_pass[slot] = slot_pass[slot];
    end else begin : gen_next
      assign prefix_pass[slot] = prefix_pass[slot-1] & slot_pass[slot];
    end
  end

  always_comb begin
    slot_window = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_window = slot_window | bank_window[bank];
    end
  end

  assign slot_waiting = slot_live & ~slot_entered;
  assign slot_pass = ~slot_waiting | (slot_room & slot_window);
  assign slot_enter = slot_waiting & prefix_pass & {SLOTS{!hold}};

  assign data_done = prefix_pass[SLOTS-1];

  // FRAME EXIT
  // A marker also waits for the last write to leave the macro input registers.
  assign drained = (&bank_empty) & !macro_write_pending;
  assign readout_start = head_active & is_marker & drained;
  assign config_write = head_active & is_config;
  assign head_leave = head_active & ((is_data & data_done) | readout_start | is_config | is_reserved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_entered <= '0;
      empty_frame <= 1'b0;
      reserved_frame <= 1'b0;
    end else begin
      if (head_leave) begin
        slot_entered <= '0;
      end else begin
        slot_entered <= slot_entered | slot_enter;
      end
      empty_frame <= head_active & is_data & (head_mask == '0);
      reserved_frame <= head_active & is_reserved;
    end
  end

  // BANK QUEUES
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    denc_bank_queue #(
      .BANK (bank)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .slot_live     (slot_live),
      .slot_waiting  (slot_waiting),
      .slot_bank     (head_bank),
      .slot_rank     (head_rank),
      .slot_address  (slot_address),
      .slot_word     (slot_word),
      .slot_enter    (slot_enter),
      .frame_done    (head_leave),
      .limit         (bank_limit[bank]),
      .window        (bank_window[bank]),
      .empty         (bank_empty[bank]),
      .write_valid   (write_valid[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank])
    );
  end

endmodule
