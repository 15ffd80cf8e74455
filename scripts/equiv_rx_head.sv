// Receive buffer with the registered head read beside the frozen one, on the same inputs.
module equiv_rx_head
  import denc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_valid,
  input  logic [1:0]             frame_kind,
  input  logic [SLOTS-1:0]       frame_mask,
  input  logic [FRAME_BITS-1:0]  frame_data,
  input  logic                   head_leave
);

  // BOTH BUFFERS
  logic                               frozen_head_valid;
  logic [1:0]                         frozen_head_kind;
  logic [SLOTS-1:0]                   frozen_head_mask;
  logic [FRAME_BITS-1:0]              frozen_head_data;
  logic [SLOTS-1:0][BANKS-1:0]        frozen_head_bank;
  logic [SLOTS-1:0][SLOTS-1:0]        frozen_head_previous;
  logic [SLOTS-1:0][SLOTS-1:0]        frozen_head_previous_second;
  logic [SLOTS-1:0]                   frozen_fresh_waiting;
  logic [SLOTS-1:0]                   frozen_fresh_first;
  logic [SLOTS-1:0]                   frozen_fresh_second;
  logic                               frozen_frame_left;
  logic                               frozen_overflow;

  logic                               registered_head_valid;
  logic [1:0]                         registered_head_kind;
  logic [SLOTS-1:0]                   registered_head_mask;
  logic [FRAME_BITS-1:0]              registered_head_data;
  logic [SLOTS-1:0][BANKS-1:0]        registered_head_bank;
  logic [SLOTS-1:0][SLOTS-1:0]        registered_head_previous;
  logic [SLOTS-1:0][SLOTS-1:0]        registered_head_previous_second;
  logic [SLOTS-1:0]                   registered_fresh_waiting;
  logic [SLOTS-1:0]                   registered_fresh_first;
  logic [SLOTS-1:0]                   registered_fresh_second;
  logic                               registered_frame_left;
  logic                               registered_overflow;

  denc_rx_buffer_frozen u_frozen (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .frame_valid          (frame_valid),
    .frame_kind           (frame_kind),
    .frame_mask           (frame_mask),
    .frame_data           (frame_data),
    .head_valid           (frozen_head_valid),
    .head_kind            (frozen_head_kind),
    .head_mask            (frozen_head_mask),
    .head_data            (frozen_head_data),
    .head_bank            (frozen_head_bank),
    .head_previous        (frozen_head_previous),
    .head_previous_second (frozen_head_previous_second),
    .head_leave           (head_leave),
    .fresh_waiting        (frozen_fresh_waiting),
    .fresh_first          (frozen_fresh_first),
    .fresh_second         (frozen_fresh_second),
    .frame_left           (frozen_frame_left),
    .overflow             (frozen_overflow)
  );

  denc_rx_buffer u_registered (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .frame_valid          (frame_valid),
    .frame_kind           (frame_kind),
    .frame_mask           (frame_mask),
    .frame_data           (frame_data),
    .head_valid           (registered_head_valid),
    .head_kind            (registered_head_kind),
    .head_mask            (registered_head_mask),
    .head_data            (registered_head_data),
    .head_bank            (registered_head_bank),
    .head_previous        (registered_head_previous),
    .head_previous_second (registered_head_previous_second),
    .head_leave           (head_leave),
    .fresh_waiting        (registered_fresh_waiting),
    .fresh_first          (registered_fresh_first),
    .fresh_second         (registered_fresh_second),
    .frame_left           (registered_frame_left),
    .overflow             (registered_overflow)
  );

  // RESET AT POWER-UP
  // Both buffers power up in the same state, except the new head register, which
  // starts free. The first two edges are held in reset, well inside the 16-clock
  // minimum of rst_n, and later resets may come at any time. The second reset edge
  // is the first that loads the head register for certain.
  logic [1:0] reset_edges = 2'd0;  // saturates at 2
  logic       started;
  logic       checking;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign started = reset_edges != 2'd0;
  assign checking = reset_edges == 2'd2;

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (reset_edges == 2'd1) begin
      reset_empties_head: assert (!u_frozen.head_valid);
    end
  end

  always_comb begin
    if (reset_edges == 2'd0) begin
      assume (u_frozen.count == u_registered.count);
      assume (u_frozen.write_pointer == u_registered.write_pointer);
      assume (u_frozen.fetch_select == u_registered.fetch_select);
      assume (u_frozen.queued == u_registered.queued);
      assume (u_frozen.head_valid == u_registered.head_valid);
      assume (u_frozen.next_valid == u_registered.next_valid);
      assume (u_frozen.frame_left == u_registered.frame_left);
      assume (u_frozen.overflow == u_registered.overflow);
      assume (u_frozen.next_select == u_registered.next_select);
      assume (u_frozen.next_plan == u_registered.next_plan);
      assume (u_frozen.head_plan == u_registered.head_plan);
    end
  end

  for (genvar index = 0; index < RX_BUFFER_FRAMES; index++) begin : gen_entry
    always_comb begin
      if (reset_edges == 2'd0) begin
        assume (u_frozen.gen_entry[index].stored == u_registered.gen_entry[index].stored);
      end
    end

    always_comb begin
      if (started) begin
        entry_equal: assert (u_frozen.gen_entry[index].stored == u_registered.gen_entry[index].stored);
      end
    end
  end

  // PORTS
  always_comb begin
    if (checking) begin
      head_data_equal: assert (frozen_head_data == registered_head_data);
    end
  end

  always_comb begin
    if (started) begin
      head_valid_equal: assert (frozen_head_valid == registered_head_valid);
      head_kind_equal: assert (frozen_head_kind == registered_head_kind);
      head_mask_equal: assert (frozen_head_mask == registered_head_mask);
      head_bank_equal: assert (frozen_head_bank == registered_head_bank);
      head_previous_equal: assert (frozen_head_previous == registered_head_previous);
      head_previous_second_equal: assert (frozen_head_previous_second == registered_head_previous_second);
      fresh_waiting_equal: assert (frozen_fresh_waiting == registered_fresh_waiting);
      fresh_first_equal: assert (frozen_fresh_first == registered_fresh_first);
      fresh_second_equal: assert (frozen_fresh_second == registered_fresh_second);
      frame_left_equal: assert (frozen_frame_left == registered_frame_left);
      overflow_equal: assert (frozen_overflow == registered_overflow);
    end
  end

  // SHARED STATE
  always_comb begin
    if (started) begin
      count_equal: assert (u_frozen.count == u_registered.count);
      write_pointer_equal: assert (u_frozen.write_pointer == u_registered.write_pointer);
      fetch_select_equal: assert (u_frozen.fetch_select == u_registered.fetch_select);
      queued_equal: assert (u_frozen.queued == u_registered.queued);
      next_valid_equal: assert (u_frozen.next_valid == u_registered.next_valid);
      next_select_equal: assert (u_frozen.next_select == u_registered.next_select);
      next_plan_equal: assert (u_frozen.next_plan == u_registered.next_plan);
      head_plan_equal: assert (u_frozen.head_plan == u_registered.head_plan);
    end
  end

  // OCCUPANCY OF THE FROZEN BUFFER
  // The frames held run from the head, through the next stage and the queued
  // entries, to the write pointer, and count keeps one more until frame_left.
  // With these the entry of a held head is never the one written.
  logic [2:0]                  fetch_position;
  logic [RX_BUFFER_FRAMES-1:0] next_position;
  logic [RX_BUFFER_FRAMES-1:0] head_position;

  always_comb begin
    fetch_position = '0;
    for (int index = 0; index < RX_BUFFER_FRAMES; index++) begin
      if (u_frozen.fetch_select[index]) begin
        fetch_position = 3'(index);
      end
    end
  end

  assign next_position = RX_BUFFER_FRAMES'(1) << (fetch_position - 3'd1);
  assign head_position = RX_BUFFER_FRAMES'(1) << (fetch_position - 3'd1 - 3'(u_frozen.next_valid));

  always_comb begin
    if (started) begin
      fetch_one_hot: assert (u_frozen.fetch_select == (RX_BUFFER_FRAMES'(1) << fetch_position));
      write_behind_queue: assert (u_frozen.write_pointer == fetch_position + 3'(u_frozen.queued));
      count_of_frames: assert (5'(u_frozen.count) == 5'(u_frozen.queued) + 5'(u_frozen.next_valid) + 5'(u_frozen.head_valid) + 5'(u_frozen.frame_left));
      count_in_range: assert (u_frozen.count <= 4'(RX_BUFFER_FRAMES));
      queue_behind_next: assert (u_frozen.queued == '0 || u_frozen.next_valid);
      next_behind_head: assert (!u_frozen.next_valid || u_frozen.head_valid);
      next_before_fetch: assert (!u_frozen.next_valid || u_frozen.next_select == next_position);
      head_before_next: assert (!u_frozen.head_valid || u_frozen.head_select == head_position);
      held_head_not_written: assert (!(u_frozen.head_valid && !head_leave && u_frozen.accept_frame && u_frozen.head_select[u_frozen.write_pointer]));
    end
  end

endmodule
