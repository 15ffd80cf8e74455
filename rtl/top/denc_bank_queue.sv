// Four-slot write queue of one mirror bank, taking up to two head-frame slots a clock and writing one.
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
  output logic [SLOTS-1:0]                         window,        // the slots this queue can take in this clock

  // WRITE TO THE MIRROR
  output logic                                     empty,
  output logic                                     write_valid,
  output logic [BANK_ADDRESS_BITS-1:0]             write_address,
  output logic [WORD_BITS-1:0]                     write_data
);

  localparam int ENTRY_BITS = BANK_ADDRESS_BITS + WORD_BITS;

  logic [BANK_QUEUE_SLOTS-1:0]                  entry_valid;
  logic [ENTRY_BITS-1:0]                        entry [BANK_QUEUE_SLOTS];
  logic [BANK_QUEUE_SLOTS-1:0]                  head_select;    // one-hot read position
  logic [ENTRY_BITS-1:0]                        head_entry;
  logic [1:0]                                   base;    // queue position of rank 0 of the head frame
  logic [3:0]                                   frame_total;
  logic [SLOTS-1:0]                             in_bank;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]             slot_entry;
  logic [SLOTS-1:0][1:0]                        position;       // queue position of each slot
  logic [SLOTS-1:0]                             upper_half;     // position 2 or 3
  logic [1:0][SLOTS-1:0]                        waiting;        // by position parity
  logic [1:0][SLOTS-1:0]                        take;           // first waiting slot of each parity
  logic [1:0][ENTRY_BITS-1:0]                   parity_entry;
  logic [BANK_QUEUE_SLOTS-1:0]                  entry_write;
  logic                                         dequeue;

  function automatic logic [ENTRY_BITS-1:0] select_entry(
    input logic [SLOTS-1:0][ENTRY_BITS-1:0] entries,
    input logic [SLOTS-1:0]                 select
  );
    select_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_entry = select_entry | ({ENTRY_BITS{select[slot]}} & entries[slot]);
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [SLOTS-1:0] bits);
    count_ones = '0;
    for (int index = 0; index < SLOTS; index++) begin
      count_ones = count_ones + 4'(bits[index]);
    end
  endfunction

  // SLOT POSITIONS
  // The slot of rank r in this bank goes to position base + r, where base is the
  // tail at the time the frame reached the head.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    assign in_bank[slot] = slot_live[slot] && (slot_bank[slot] == 3'(BANK));
    assign slot_entry[slot] = {slot_address[slot], slot_word[slot]};
    assign position[slot] = base + slot_rank[slot][1:0];
    assign upper_half[slot] = position[slot][1];
    assign waiting[0][slot] = in_bank[slot] && slot_waiting[slot] && !position[slot][0];
    assign waiting[1][slot] = in_bank[slot] && slot_waiting[slot] && position[slot][0];
  end

  assign frame_total = count_ones(in_bank);

  // FIRST WAITING SLOT OF EACH PARITY
  // Waiting slots of one bank have consecutive positions, so these two are the
  // first two waiting slots, and only they may enter in a clock. Each entry then
  // has a single source, the slot of its own parity, which keeps the crossbar to
  // two 8:1 selects.
  for (genvar parity = 0; parity < 2; parity++) begin : gen_parity
    assign take[parity] = waiting[parity] & ~(waiting[parity] - 1'b1);
    assign parity_entry[parity] = select_entry(slot_entry, take[parity]);
  end

  assign window = take[0] | take[1];

  for (genvar queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin : gen_write
    if (queue_slot < 2) begin : gen_lower
      assign entry_write[queue_slot] = |(take[queue_slot % 2] & slot_enter & ~upper_half);
    end else begin : gen_upper
      assign entry_write[queue_slot] = |(take[queue_slot % 2] & slot_enter & upper_half);
    end
  end

  // DRAIN
  // The read position is kept one-hot, because a binary pointer made the 4:1 read
  // about twice the size of an AND-OR select. Slots fill the queue in rank order
  // from the tail, so the head entry is valid whenever any entry is.
  always_comb begin
    head_entry = '0;
    for (int queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin
      head_entry = head_entry | ({ENTRY_BITS{head_select[queue_slot]}} & entry[queue_slot]);
    end
  end

  assign empty = entry_valid == '0;
  assign dequeue = !empty;
  assign write_valid = dequeue;
  assign write_address = head_entry[ENTRY_BITS-1:WORD_BITS];
  assign write_data = head_entry[WORD_BITS-1:0];

  // LIMIT AND BASE
  // limit is the count of head-frame slots of this bank that have entered plus the free
  // positions, so a slot may enter when its rank is below it. Entries raise both terms
  // alike, and only a drained write or a new frame changes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_select <= BANK_QUEUE_SLOTS'(1);
      base <= '0;
      limit <= 4'(BANK_QUEUE_SLOTS);
    end else begin
      for (int queue_slot = 0; queue_slot < BANK_QUEUE_SLOTS; queue_slot++) begin
        if (entry_write[queue_slot]) begin
          entry_valid[queue_slot] <= 1'b1;
        end else if (dequeue && head_select[queue_slot]) begin
          entry_valid[queue_slot] <= 1'b0;
        end
      end
      if (dequeue) begin
        head_select <= {head_select[BANK_QUEUE_SLOTS-2:0], head_select[BANK_QUEUE_SLOTS-1]};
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
      stored <= parity_entry[queue_slot % 2];
    end

    assign entry[queue_slot] = stored;
  end

endmodule
