// Eight-frame receive buffer with a registered head stage that feeds the scatter.
module denc_rx_buffer
  import denc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // FROM THE PIN REGISTERS
  input  logic                        frame_valid,
  input  logic [1:0]                  frame_kind,
  input  logic [SLOTS-1:0]            frame_mask,
  input  logic [FRAME_BITS-1:0]       frame_data,

  // HEAD FRAME
  output logic                        head_valid,
  output logic [1:0]                  head_kind,
  output logic [SLOTS-1:0]            head_mask,
  output logic [FRAME_BITS-1:0]       head_data,
  output logic [SLOTS-1:0][2:0]       head_bank,
  output logic [SLOTS-1:0][2:0]       head_rank,   // earlier valid slots of the frame in the same bank
  input  logic                        head_leave,

  output logic                        frame_left,  // registered, one clock after the head leaves
  output logic                        overflow
);

  localparam int TAG_BITS = 2 + SLOTS + 3 * SLOTS;
  localparam int ENTRY_BITS = TAG_BITS + FRAME_BITS;

  logic [RX_BUFFER_FRAMES-1:0][ENTRY_BITS-1:0]  entry;
  logic [2:0]                                   write_pointer;
  logic [2:0]                                   fetch_pointer;    // oldest frame not yet in the head stage
  logic [3:0]                                   count;
  logic [3:0]                                   queued;           // frames behind the head stage
  logic                                         full;
  logic                                         accept_frame;
  logic [SLOTS-1:0][2:0]                        frame_bank;
  logic [SLOTS-1:0][2:0]                        next_bank;
  logic [SLOTS-1:0]                             next_mask;
  logic [SLOTS-1:0][2:0]                        next_rank;
  logic [TAG_BITS-1:0]                          frame_tag;
  logic [TAG_BITS-1:0]                          queued_tag;
  logic [TAG_BITS-1:0]                          next_tag;
  logic [RX_BUFFER_FRAMES-1:0]                  fetch_select;
  logic [RX_BUFFER_FRAMES-1:0]                  head_select;      // one-hot entry of the head frame
  logic                                         head_free;
  logic                                         fetch_queued;
  logic                                         head_load;

  function automatic logic [3:0] count_ones(input logic [SLOTS-1:0] bits);
    count_ones = '0;
    for (int position = 0; position < SLOTS; position++) begin
      count_ones = count_ones + 4'(bits[position]);
    end
  endfunction

  // SLOT BANKS
  // Banks are worked out at the pin registers and stored with the frame, so that
  // only the rank count sits between the entry select and the head stage.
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
    assign fetch_select[index] = fetch_pointer == 3'(index);
  end

  // HEAD STAGE LOAD
  // The head stage reloads in the clock that its frame leaves, so a frame whose slots
  // all enter at once leaves no gap. head_leave arrives late from the scatter and
  // only enables the load. With no frame queued the frame at the pin registers is
  // taken directly, in the same edge as its entry is written.
  always_comb begin
    queued_tag = '0;
    for (int index = 0; index < RX_BUFFER_FRAMES; index++) begin
      queued_tag = queued_tag | ({TAG_BITS{fetch_select[index]}} & entry[index][FRAME_BITS +: TAG_BITS]);
    end
  end

  assign fetch_queued = queued != '0;
  assign next_tag = fetch_queued ? queued_tag : frame_tag;
  assign next_mask = next_tag[3*SLOTS +: SLOTS];
  assign next_bank = next_tag[3*SLOTS-1:0];
  assign head_free = !head_valid | head_leave;
  assign head_load = head_free & (fetch_queued | accept_frame);

  // RANKS OF THE NEXT HEAD
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_rank
    logic [SLOTS-1:0] same_bank;

    for (genvar earlier = 0; earlier < SLOTS; earlier++) begin : gen_earlier
      if (earlier < slot) begin : gen_before
        assign same_bank[earlier] = next_mask[earlier] && (next_bank[earlier] == next_bank[slot]);
      end else begin : gen_after
        assign same_bank[earlier] = 1'b0;
      end
    end

    assign next_rank[slot] = 3'(count_ones(same_bank));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fetch_pointer <= '0;
      queued <= '0;
      head_select <= '0;
      head_kind <= KIND_DATA;
      head_mask <= '0;
    end else begin
      if (head_free) begin
        head_valid <= fetch_queued | accept_frame;
      end
      if (head_load) begin
        fetch_pointer <= fetch_pointer + 3'd1;
        head_select <= fetch_select;
        {head_kind, head_mask} <= next_tag[TAG_BITS-1:3*SLOTS];
      end
      queued <= queued + 4'(accept_frame) - 4'(head_load);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_bank <= next_bank;
      head_rank <= next_rank;
    end
  end

  // HEAD READ
  always_comb begin
    head_data = '0;
    for (int index = 0; index < RX_BUFFER_FRAMES; index++) begin
      head_data = head_data | ({FRAME_BITS{head_select[index]}} & entry[index][FRAME_BITS-1:0]);
    end
  end

endmodule
