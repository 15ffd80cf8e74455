// Eight-frame receive buffer whose entries are written in place and read through one mux to the scatter.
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

  localparam int ENTRY_BITS = 2 + SLOTS + FRAME_BITS;

  logic [RX_BUFFER_FRAMES-1:0][ENTRY_BITS-1:0]  entry;
  logic [2:0]                                   write_pointer;
  logic [2:0]                                   read_pointer;
  logic [3:0]                                   count;
  logic                                         full;
  logic                                         accept_frame;
  logic [RX_BUFFER_FRAMES-1:0]                  read_select;
  logic [ENTRY_BITS-1:0]                        head;

  function automatic logic [3:0] count_ones(input logic [SLOTS-1:0] bits);
    count_ones = '0;
    for (int position = 0; position < SLOTS; position++) begin
      count_ones = count_ones + 4'(bits[position]);
    end
  endfunction

  // OCCUPANCY
  // A frame that arrives on a full buffer is dropped even when the head leaves in
  // the same clock, because full comes from registers alone.
  assign full = count == 4'(RX_BUFFER_FRAMES);
  assign accept_frame = frame_valid & !full;
  assign head_valid = count != '0;
  assign frame_left = head_valid & head_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      overflow <= 1'b0;
    end else begin
      if (accept_frame) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (frame_left) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(accept_frame) - 4'(frame_left);
      overflow <= frame_valid & full;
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
      stored <= {frame_kind, frame_mask, frame_data};
    end

    assign entry[index] = stored;
    assign read_select[index] = read_pointer == 3'(index);
  end

  // HEAD READ
  always_comb begin
    head = '0;
    for (int index = 0; index < RX_BUFFER_FRAMES; index++) begin
      head = head | ({ENTRY_BITS{read_select[index]}} & entry[index]);
    end
  end

  assign {head_kind, head_mask, head_data} = head;

  // SLOT BANKS AND RANKS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [INDEX_BITS-1:0] slot_index;
    logic [SLOTS-1:0]      same_bank;

    assign slot_index = head_data[SLOT_BITS*slot + WORD_BITS +: INDEX_BITS];
    assign head_bank[slot] = slot_index[2:0] ^ bank_rotation(slot_index[INDEX_BITS-1:3]);

    for (genvar earlier = 0; earlier < SLOTS; earlier++) begin : gen_earlier
      if (earlier < slot) begin : gen_before
        assign same_bank[earlier] = head_mask[earlier] && (head_bank[earlier] == head_bank[slot]);
      end else begin : gen_after
        assign same_bank[earlier] = 1'b0;
      end
    end

    assign head_rank[slot] = 3'(count_ones(same_bank));
  end

endmodule
