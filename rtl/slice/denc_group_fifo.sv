// Group FIFO: holds the slice's frames for the top and keeps capture from overrunning it.
module denc_group_fifo
  import denc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // FRAMES FROM THE COMPACTOR
  input  logic                   frame_valid,
  input  logic                   frame_last,
  input  logic [SLOTS-1:0]       frame_mask,
  input  logic [FRAME_BITS-1:0]  frame_data,

  // FRAMES STILL TO COME
  input  logic [3:0]             stage_pending,   // S1 to S4 slots that can still give a frame
  input  logic                   s1_end,
  input  logic                   bist_start,
  output logic                   cap_ready,
  output logic                   ready_pins,      // cap_ready one clock later, as the top's ready register sees it

  // GROUPS TO THE TOP
  output logic                   group_valid,
  output logic                   group_last,
  output logic [SLOTS-1:0]       group_mask,
  output logic [FRAME_BITS-1:0]  group_data,
  input  logic                   group_ready
);

  localparam int ENTRIES = GROUP_FIFO_DEPTH - 1;   // the head register holds one more
  localparam int ENTRY_BITS = 1 + SLOTS + FRAME_BITS;

  logic [ENTRIES-1:0][ENTRY_BITS-1:0]  entry;
  logic [ENTRIES-1:0]     entry_clk;
  logic [ENTRIES-1:0]     entry_write;
  logic [ENTRIES-1:0]     write_pointer;          // one-hot
  logic [ENTRIES-1:0]     read_pointer;           // one-hot
  logic [3:0]             stored_count;
  logic                   head_clk;

  logic                   head_free;
  logic                   stored_any;
  logic                   head_load;
  logic                   store_read;
  logic                   store_write;
  logic [ENTRY_BITS-1:0]  incoming;
  logic [ENTRY_BITS-1:0]  stored_head;
  logic [ENTRY_BITS-1:0]  next_head;

  // FLOW CONTROL
  assign head_free = !group_valid | group_ready;
  assign stored_any = stored_count != 4'd0;
  assign head_load = head_free & (stored_any | frame_valid);
  assign store_read = head_free & stored_any;
  assign store_write = frame_valid & !(head_free & !stored_any);
  assign incoming = {frame_last, frame_mask, frame_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      stored_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (store_read) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      stored_count <= stored_count + {3'd0, store_write} - {3'd0, store_read};
    end
  end

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    assign entry_write[index] = store_write & write_pointer[index];

    denc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= incoming;
    end

    assign entry[index] = stored;
  end

  // HEAD
  // An empty FIFO loads the compactor's frame straight into the head, which keeps the latency at one register.
  always_comb begin
    stored_head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      stored_head = stored_head | ({ENTRY_BITS{read_pointer[index]}} & entry[index]);
    end
  end

  assign next_head = stored_any ? stored_head : incoming;

  denc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    group_data <= next_head[FRAME_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      group_mask <= '0;
    end else begin
      if (head_free) begin
        group_valid <= stored_any | frame_valid;
      end
      if (head_load) begin
        group_last <= next_head[ENTRY_BITS-1];
        group_mask <= next_head[FRAME_BITS +: SLOTS];
      end
    end
  end

  // CAPTURE READY
  // Every slot from S1 to three clocks ahead (the top's S0, its pins and the next
  // beat) can give one frame, and a beat with cap_last owes a flush frame in the
  // slot after it, so the new ready counts two. group_ready comes from the top's
  // arbiter late in the clock, so the count is compared both with and without this
  // clock's pop, and the pop only selects between the two results.
  logic       ready_s0;                           // the ready that governed the beat now in S0
  logic [4:0] promised;                           // before this clock's pop
  logic       fits_without_pop;
  logic       fits_with_pop;

  assign promised = {1'b0, stored_count}
                  + {4'd0, group_valid}
                  + {4'd0, frame_valid}
                  + {4'd0, stage_pending[3]}
                  + {4'd0, stage_pending[2]}
                  + {4'd0, stage_pending[1]}
                  + {4'd0, stage_pending[0]}
                  + {4'd0, ready_s0 | s1_end}
                  + {4'd0, ready_pins | ready_s0}
                  + {4'd0, cap_ready | ready_pins}
                  + 5'd2;

  assign fits_without_pop = promised <= 5'(GROUP_FIFO_DEPTH);
  assign fits_with_pop = promised <= 5'(GROUP_FIFO_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cap_ready <= 1'b0;
      ready_pins <= 1'b0;
      ready_s0 <= 1'b0;
    end else begin
      cap_ready <= !bist_start && ((group_valid && group_ready) ? fits_with_pop : fits_without_pop);
      ready_pins <= cap_ready;
      ready_s0 <= ready_pins;
    end
  end

endmodule
