// Round-robin arbiter over the slice FIFO heads, closing each snapshot with one marker frame.
module denc_tx_arbiter
  import denc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // SLICE FIFO HEADS
  input  logic [SLICES-1:0]                group_valid,
  input  logic [SLICES-1:0]                group_last,
  input  logic [SLICES-1:0][SLOTS-1:0]     group_mask,
  input  logic [SLICES-1:0][FRAME_BITS-1:0] group_data,
  output logic [SLICES-1:0]                group_ready,

  // ARBITER REGISTER
  output logic                             frame_valid,
  output logic [1:0]                       frame_kind,
  output logic [SLOTS-1:0]                 frame_mask,
  output logic [FRAME_BITS-1:0]            frame_data,
  input  logic                             frame_taken
);

  logic [SLICES-1:0]                 slice_done;    // group_last delivered, waiting for the marker
  logic [SLICES-1:0]                 has_data;
  logic [SLICES-1:0]                 request;
  logic [SLICES-1:0]                 retire;
  logic [SLICES-1:0]                 grant;
  logic [1:0]                        last_grant;
  logic                              register_free;
  logic                              all_done;
  logic                              send_marker;
  logic [SLOTS-1:0]                  selected_mask;
  logic [FRAME_BITS-1:0]             selected_data;
  logic                              frame_clk;

  assign register_free = !frame_valid | frame_taken;
  assign all_done = &slice_done;
  assign send_marker = register_free & all_done;

  // REQUESTS
  // Empty last frames leave the slice FIFO without a grant, so they never cost a link
  // clock. group_ready is decoded in the same clock as the slice heads, and only from
  // them and this unit's own registers, so tx_ready never reaches the slices.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_has_data
    assign has_data[slice] = |group_mask[slice];
  end

  assign request = group_valid & has_data & ~slice_done;
  assign retire = group_valid & ~has_data & ~slice_done;

  // ROUND ROBIN
  function automatic logic [SLICES-1:0] round_robin(input logic [SLICES-1:0] requests, input logic [1:0] previous);
    logic [1:0] candidate;
    round_robin = '0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      candidate = previous + 2'(offset);
      if (requests[candidate]) begin
        round_robin = '0;
        round_robin[candidate] = 1'b1;
      end
    end
  endfunction

  function automatic logic [1:0] grant_number(input logic [SLICES-1:0] grants);
    grant_number = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grants[slice]) begin
        grant_number = 2'(slice);
      end
    end
  endfunction

  assign grant = (register_free && !all_done) ? round_robin(request, last_grant) : '0;
  assign group_ready = grant | retire;

  // SELECTED FRAME
  // The select is a module of its own so that synthesis keeps it a plain AND-OR.
  // Merged with the round robin, which now decodes the slice heads in the same
  // clock, it was restructured into about five cells a bit.
  denc_tx_select u_select (
    .grant         (grant),
    .group_mask    (group_mask),
    .group_data    (group_data),
    .selected_mask (selected_mask),
    .selected_data (selected_data)
  );

  // MARKER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= '0;
      last_grant <= '0;
      frame_valid <= 1'b0;
    end else begin
      if (send_marker) begin
        slice_done <= '0;
      end else begin
        slice_done <= slice_done | (grant & group_last) | retire;
      end

      if (grant != '0) begin
        last_grant <= grant_number(grant);
      end

      if (register_free) begin
        frame_valid <= send_marker | (|grant);
      end
    end
  end

  // ARBITER REGISTER
  denc_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (register_free),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_kind <= send_marker ? KIND_MARKER : KIND_DATA;
    frame_mask <= selected_mask;
    frame_data <= selected_data;
  end

endmodule
