// Eight-frame receive buffer with a prefetched next frame and a registered head stage that feeds the scatter.
module denc_rx_buffer
  import denc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // FROM THE PIN REGISTERS
  input  logic                              frame_valid,
  input  logic [1:0]                        frame_kind,
  input  logic [SLOTS-1:0]                  frame_mask,
  input  logic [FRAME_BITS-1:0]             frame_data,

  // HEAD FRAME
  output logic                              head_valid,
  output logic [1:0]                        head_kind,
  output logic [SLOTS-1:0]                  head_mask,
  output logic [FRAME_BITS-1:0]             head_data,
  output logic [SLOTS-1:0][BANKS-1:0]       head_bank,            // one-hot
  output logic [SLOTS-1:0][SLOTS-1:0]       head_previous,        // nearest earlier live slot of the same bank, one-hot
  output logic [SLOTS-1:0][SLOTS-1:0]       head_previous_second, // the one before that
  input  logic                              head_leave,

  // SLOT STATE OF THE FRAME THAT THE HEAD STAGE LOADS NEXT
  output logic [SLOTS-1:0]                  fresh_waiting,
  output logic [SLOTS-1:0]                  fresh_first,
  output logic [SLOTS-1:0]                  fresh_second,

  output logic                              frame_left,  // registered, one clock after the head leaves
  output logic                              overflow
);

  localparam int TAG_BITS = 2 + SLOTS + 3 * SLOTS;
  localparam int ENTRY_BITS = TAG_BITS + FRAME_BITS;

  // Everything the scatter needs of a frame besides its data.
  typedef struct packed {
    logic [1:0]                   kind;
    logic [SLOTS-1:0]             mask;
    logic [SLOTS-1:0][BANKS-1:0]  bank;
    logic [SLOTS-1:0][SLOTS-1:0]  previous;
    logic [SLOTS-1:0][SLOTS-1:0]  previous_second;
    logic [SLOTS-1:0]             live;
    logic [SLOTS-1:0]             first;
    logic [SLOTS-1:0]             second;
  } slot_plan_t;

  logic [RX_BUFFER_FRAMES-1:0][ENTRY_BITS-1:0]  entry;
  logic [2:0]                                   write_pointer;
  logic [RX_BUFFER_FRAMES-1:0]                  fetch_select;     // one-hot, oldest frame in neither the head nor the next stage
  logic [3:0]                                   count;
  logic [3:0]                                   queued;           // frames behind the next stage
  logic                                         full;
  logic                                         accept_frame;
  logic [SLOTS-1:0][2:0]                        frame_bank;
  logic [TAG_BITS-1:0]                          frame_tag;
  logic [TAG_BITS-1:0]                          queued_tag;
  logic [TAG_BITS-1:0]                          candidate_tag;
  logic                                         head_free;
  logic                                         consume;
  slot_plan_t                                   arriving_plan;
  slot_plan_t                                   candidate_plan;
  slot_plan_t                                   head_plan;

  logic                                         next_valid;       // the frame after the head is prefetched
  logic [RX_BUFFER_FRAMES-1:0]                  next_select;
  slot_plan_t                                   next_plan;
  logic                                         next_load;
  logic                                         next_clk;
  logic                                         head_clk;

  logic [RX_BUFFER_FRAMES-1:0]                  write_select;     // one-hot entry written at this edge
  logic [RX_BUFFER_FRAMES-1:0]                  load_select;      // one-hot entry that the head stage loads
  logic [RX_BUFFER_FRAMES-1:0]                  read_select;
  logic                                         load_written;
  logic [FRAME_BITS-1:0]                        head_read;
  logic [FRAME_BITS-1:0]                        head_data_n;      // head_data inverted

  // SLOT PLAN
  // Works out, for each slot, its bank and the earlier slots of the frame in the same
  // bank, so that the scatter only follows registered pointers from clock to clock.
  function automatic slot_plan_t plan_slots(input logic [TAG_BITS-1:0] tag);
    logic [SLOTS-1:0][2:0]       bank;
    logic [SLOTS-1:0][SLOTS-1:0] same;
    logic [SLOTS-1:0][SLOTS-1:0] remaining;
    plan_slots.kind = tag[TAG_BITS-1 -: 2];
    plan_slots.mask = tag[3*SLOTS +: SLOTS];
    bank = tag[3*SLOTS-1:0];
    plan_slots.live = plan_slots.mask & {SLOTS{plan_slots.kind == KIND_DATA}};
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_slots.bank[slot] = BANKS'(1) << bank[slot];
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        same[slot][earlier] = (earlier < slot) && plan_slots.live[earlier] && (bank[earlier] == bank[slot]);
      end
      plan_slots.previous[slot] = '0;
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if (same[slot][earlier]) begin
          plan_slots.previous[slot] = SLOTS'(1) << earlier;
        end
      end
      remaining[slot] = same[slot] & ~plan_slots.previous[slot];
      plan_slots.previous_second[slot] = '0;
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if (remaining[slot][earlier]) begin
          plan_slots.previous_second[slot] = SLOTS'(1) << earlier;
        end
      end
      plan_slots.first[slot] = plan_slots.live[slot] && (same[slot] == '0);
      plan_slots.second[slot] = plan_slots.live[slot] && (same[slot] != '0) && (remaining[slot] == '0);
    end
  endfunction

  // SLOT BANKS
  // Banks are worked out at the pin registers and stored with the frame.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [INDEX_BITS-1:0] slot_index;

    assign slot_index = frame_data[SLOT_BITS*slot + WORD_BITS +: INDEX_BITS];
    assign frame_bank[slot] = slot_index[2:0] ^ bank_rotation(slot_index[INDEX_BITS-1:3]);
  end

  assign frame_tag = {frame_kind, frame_mask, frame_bank};

  // OCCUPANCY
  // count holds a frame until the registered frame_left, one clock after it leaves
  // the head stage, so its entry is never rewritten while the scatter still reads it.
  assign full = count == 4'(RX_BUFFER_FRAMES);
  assign accept_frame = frame_valid & !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      overflow <= 1'b0;
      frame_left <= 1'b0;
    end else begin
      if (accept_frame) begin
        write_pointer <= write_pointer + 3'd1;
      end
      count <= count + 4'(accept_frame) - 4'(frame_left);
      overflow <= frame_valid & full;
      frame_left <= head_valid & head_leave;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < RX_BUFFER_FRAMES; index++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    denc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (accept_frame && (write_pointer == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {frame_tag, frame_data};
    end

    assign entry[index] = stored;
  end

  // NEXT FRAME
  // The stage behind the head always holds the next frame when there is one, so the
  // head stage reloads from a register or, with nothing queued, from the pin
  // registers in the same edge as the entry is written. head_leave arrives late from
  // the scatter and only reaches clock-gate enables and a few flags.
  always_comb begin
    queued_tag = '0;
    for (int index = 0; index < RX_BUFFER_FRAMES; index++) begin
      queued_tag = queued_tag | ({TAG_BITS{fetch_select[index]}} & entry[index][FRAME_BITS +: TAG_BITS]);
    end
  end

  assign candidate_tag = (queued != '0) ? queued_tag : frame_tag;
  assign candidate_plan = plan_slots(candidate_tag);
  assign arriving_plan = plan_slots(frame_tag);

  assign head_free = !head_valid | head_leave;
  assign next_load = head_free ? next_valid : !next_valid;
  assign consume = next_load ? ((queued != '0) | accept_frame) : (head_free & accept_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      fetch_select <= RX_BUFFER_FRAMES'(1);
      queued <= '0;
    end else begin
      if (head_free) begin
        head_valid <= next_valid | accept_frame;
      end
      if (next_load) begin
        next_valid <= (queued != '0) | accept_frame;
      end
      if (consume) begin
        fetch_select <= {fetch_select[RX_BUFFER_FRAMES-2:0], fetch_select[RX_BUFFER_FRAMES-1]};
      end
      queued <= queued + 4'(accept_frame) - 4'(consume);
    end
  end

  denc_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_select <= fetch_select;
    next_plan <= candidate_plan;
  end

  // HEAD READ
  // The head frame is read from the entries a clock early and registered in the
  // head stage, so the 608 head_data wires to the scatter and the configuration
  // start at flops. An entry written on the loading edge is taken from frame_data.
  // head_leave must stay out of this read, because it arrives late from the scatter.
  assign write_select = {RX_BUFFER_FRAMES{accept_frame}} & (RX_BUFFER_FRAMES'(1) << write_pointer);
  assign load_select = next_valid ? next_select : fetch_select;
  assign read_select = load_select & ~write_select;
  assign load_written = (load_select & write_select) != '0;

  always_comb begin
    head_read = {FRAME_BITS{load_written}} & frame_data;
    for (int index = 0; index < RX_BUFFER_FRAMES; index++) begin
      head_read = head_read | ({FRAME_BITS{read_select[index]}} & entry[index][FRAME_BITS-1:0]);
    end
  end

  // HEAD STAGE
  denc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // The head register holds the frame inverted, because the kit's flop has only a
  // QN output and a true-polarity register would need an inverter on every one of
  // its 608 bits.
  always_ff @(posedge head_clk) begin
    head_data_n <= ~head_read;
    if (next_valid) begin
      head_plan <= next_plan;
    end else begin
      head_plan <= arriving_plan;
    end
  end

  assign head_data = ~head_data_n;
  assign head_kind = head_plan.kind;
  assign head_mask = head_plan.mask;
  assign head_bank = head_plan.bank;
  assign head_previous = head_plan.previous;
  assign head_previous_second = head_plan.previous_second;

  assign fresh_waiting = next_valid ? next_plan.live : arriving_plan.live;
  assign fresh_first = next_valid ? next_plan.first : arriving_plan.first;
  assign fresh_second = next_valid ? next_plan.second : arriving_plan.second;

endmodule
