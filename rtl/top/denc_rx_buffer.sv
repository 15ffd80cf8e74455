// Eight-frame receive buffer: a ring of seven entries behind the head register that the scatter drains.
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

  output logic                        frame_left,
  output logic                        overflow
);

  localparam int RING_FRAMES = RX_BUFFER_FRAMES - 1;

  typedef struct packed {
    logic [1:0]             kind;
    logic [SLOTS-1:0]       mask;
    logic [FRAME_BITS-1:0]  data;
    logic [SLOTS-1:0][2:0]  bank;
    logic [SLOTS-1:0][2:0]  rank;
  } entry_t;

  entry_t                  incoming;
  entry_t                  ring [RING_FRAMES];
  entry_t                  head;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              ring_count;
  logic                    full;
  logic                    accept_frame;
  logic                    head_load;
  logic                    from_ring;
  logic                    incoming_to_head;
  logic                    ring_push;
  logic                    ring_pop;
  logic [SLOTS-1:0][2:0]   incoming_bank;
  logic [SLOTS-1:0][2:0]   incoming_rank;
  logic                    head_clk;

  function automatic logic [3:0] count_ones(input logic [SLOTS-1:0] bits);
    count_ones = '0;
    for (int position = 0; position < SLOTS; position++) begin
      count_ones = count_ones + 4'(bits[position]);
    end
  endfunction

  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    ring_next = (pointer == 3'(RING_FRAMES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // SLOT BANKS AND RANKS
  // Computed once on arrival, so the scatter loop starts from registers.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [INDEX_BITS-1:0] slot_index;
    logic [SLOTS-1:0]      same_bank;

    assign slot_index = frame_data[SLOT_BITS*slot + WORD_BITS +: INDEX_BITS];
    assign incoming_bank[slot] = slot_index[2:0] ^ bank_rotation(slot_index[INDEX_BITS-1:3]);

    for (genvar earlier = 0; earlier < SLOTS; earlier++) begin : gen_earlier
      if (earlier < slot) begin : gen_before
        assign same_bank[earlier] = frame_mask[earlier] && (incoming_bank[earlier] == incoming_bank[slot]);
      end else begin : gen_after
        assign same_bank[earlier] = 1'b0;
      end
    end

    assign incoming_rank[slot] = 3'(count_ones(same_bank));
  end

  assign incoming = {frame_kind, frame_mask, frame_data, incoming_bank, incoming_rank};

  // OCCUPANCY
  assign full = head_valid & (ring_count == 3'(RING_FRAMES));
  assign accept_frame = frame_valid & !full;
  assign head_load = !head_valid | head_leave;
  assign from_ring = ring_count != '0;
  assign incoming_to_head = head_load & !from_ring;
  assign ring_push = accept_frame & !incoming_to_head;
  assign ring_pop = head_load & from_ring;
  assign frame_left = head_valid & head_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      overflow <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= from_ring | accept_frame;
      end
      if (ring_push) begin
        write_pointer <= ring_next(write_pointer);
      end
      if (ring_pop) begin
        read_pointer <= ring_next(read_pointer);
      end
      ring_count <= ring_count + 3'(ring_push) - 3'(ring_pop);
      overflow <= frame_valid & full;
    end
  end

  // RING ENTRIES
  // An accepted frame is always written at the write pointer, and the pointer moves
  // only when the head did not take it, so the entry enables never wait on the scatter.
  for (genvar entry = 0; entry < RING_FRAMES; entry++) begin : gen_entry
    logic   entry_clk;
    entry_t stored;

    denc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (accept_frame && (write_pointer == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign ring[entry] = stored;
  end

  // HEAD REGISTER
  denc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (from_ring) begin
      head <= ring[read_pointer];
    end else begin
      head <= incoming;
    end
  end

  assign head_kind = head.kind;
  assign head_mask = head.mask;
  assign head_data = head.data;
  assign head_bank = head.bank;
  assign head_rank = head.rank;

endmodule
