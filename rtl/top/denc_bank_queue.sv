// Four-slot write queue of one mirror bank, filled from the head frame and drained one write a clock.
module denc_bank_queue
  import denc_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // HEAD FRAME SLOTS
  input  logic [SLOTS-1:0]                         slot_live,
  input  logic [SLOTS-1:0]                         slot_waiting,
  input  logic [SLOTS-1:0][2:0]                    slot_bank,
  input  logic [SLOTS-1:0][2:0]                    slot_rank,
  input  logic [SLOTS-1:0][BANK_ADDRESS_BITS-1:0]  slot_address,
  input  logic [SLOTS-1:0][WORD_BITS-1:0]          slot_word,
  input  logic [SLOTS-1:0]                         slot_enter,
  input  logic                                     frame_done,
  output logic [3:0]                               limit,

  // WRITE TO THE MIRROR
  output logic                                     empty,
  output logic                                     write_valid,
  output logic [BANK_ADDRESS_BITS-1:0]             write_address,
  output logic [WORD_BITS-1:0]                     write_data
);

  localparam int ENTRY_BITS = BANK_ADDRESS_BITS + WORD_BITS;

  logic [BANK_QUEUE_SLOTS-1:0]                  entry_valid;
  logic [ENTRY_BITS-1:0]                        entry [BANK_QUEUE_SLOTS];
  logic [1:0]                                   head_pointer;
  logic [1:0]                                   base;    // queue position of rank 0 of the head frame
  logic [3:0]                                   frame_total;
  logic [SLOTS-1:0]                             in_bank;
  logic [BANK_QUEUE_SLOTS-1:0][SLOTS-1:0]       candidate;
  logic [BANK_QUEUE_SLOTS-1:0][SLOTS-1:0]       select;
  logic [BANK_QUEUE_SLOTS-1:0]                  entry_write;
  logic [BANK_QUEUE_SLOTS-1:0][ENTRY_BITS-1:0]  entry_next;
  logic                                         dequeue;

  function automatic logic [ENTRY_BITS-1:0] merge_slots(input logic [SLOTS-1:0][ENTRY_BITS-1:0] selected);
    merge_slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      merge_slots = merge_slots | selected[slot];
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [SLOTS-1:0] bits);
    count_ones = '0;
    for (int position = 0; position < SLOTS; position++) begin
      count_ones = count_ones + 4'(bits[position]);
    end
  endfunction

  // SLOT POSITIONS
  // The slot of rank r in this bank goes to position base + r, where base is the
  // tail at the time the frame reached the head. Ranks four apart share a position,
  // and of those only the earliest slot still waiting can enter in this clock.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [1:0] position;

    assign in_bank[slot] = slot_live[slot] && (slot_bank[slot] == 3'(BANK));
    assign position = base + slot_rank[slot][1:0];

    for (genvar queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin : gen_target
      assign candidate[queue_slot][slot] = in_bank[slot] && slot_waiting[slot] && (position == 2'(queue_slot));
    end
  end

  for (genvar queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin : gen_first
    assign select[queue_slot] = candidate[queue_slot] & ~(candidate[queue_slot] - 1'b1);
  end

  assign frame_total = count_ones(in_bank);

  for (genvar queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin : gen_merge
    logic [SLOTS-1:0][ENTRY_BITS-1:0] selected;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_selected
      assign selected[slot] = {slot_address[slot], slot_word[slot]} & {ENTRY_BITS{select[queue_slot][slot]}};
    end

    assign entry_next[queue_slot] = merge_slots(selected);
    assign entry_write[queue_slot] = |(select[queue_slot] & slot_enter);
  end

  // DRAIN
  assign dequeue = entry_valid[head_pointer];
  assign empty = entry_valid == '0;
  assign write_valid = dequeue;
  assign write_address = entry[head_pointer][ENTRY_BITS-1:WORD_BITS];
  assign write_data = entry[head_pointer][WORD_BITS-1:0];

  // LIMIT AND BASE
  // limit is the count of head-frame slots of this bank that have entered plus the free
  // positions, so a slot may enter when its rank is below it. Entries raise both terms
  // alike, and only a drained write or a new frame changes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_pointer <= '0;
      base <= '0;
      limit <= 4'(BANK_QUEUE_SLOTS);
    end else begin
      for (int queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin
        if (entry_write[queue_slot]) begin
          entry_valid[queue_slot] <= 1'b1;
        end else if (dequeue && (head_pointer == 2'(queue_slot))) begin
          entry_valid[queue_slot] <= 1'b0;
        end
      end
      if (dequeue) begin
        head_pointer <= head_pointer + 2'd1;
      end
      if (frame_done) begin
        base <= base + frame_total[1:0];
        limit <= limit + 4'(dequeue) - frame_total;
      end else begin
        limit <= limit + 4'(dequeue);
      end
    end
  end

  // ENTRIES
  for (genvar queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    denc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[queue_slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[queue_slot];
    end

    assign entry[queue_slot] = stored;
  end

endmodule
