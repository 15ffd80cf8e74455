// Round-robin arbiter over the slice input buffers, closing each snapshot with one marker frame.
module denc_tx_arbiter
  import denc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // SLICE HEADS
  input  logic [SLICES-1:0]                head_valid,
  input  logic [SLICES-1:0]                head_last,
  input  logic [SLICES-1:0]                head_has_data,
  input  logic [SLICES-1:0][SLOTS-1:0]     head_mask,
  input  logic [SLICES-1:0][FRAME_BITS-1:0] head_data,
  output logic [SLICES-1:0]                head_pop,

  // ARBITER REGISTER
  output logic                             frame_valid,
  output logic [1:0]                       frame_kind,
  output logic [SLOTS-1:0]                 frame_mask,
  output logic [FRAME_BITS-1:0]            frame_data,
  input  logic                             frame_taken
);

  logic [SLICES-1:0]                 slice_done;    // group_last delivered, waiting for the marker
  logic [SLICES-1:0]                 request;
  logic [SLICES-1:0]                 retire;
  logic [SLICES-1:0]                 grant;
  logic [1:0]                        last_grant;
  logic                              register_free;
  logic                              all_done;
  logic                              send_marker;
  logic [SLICES-1:0][SLOTS-1:0]      masked_mask;
  logic [SLICES-1:0][FRAME_BITS-1:0] masked_data;
  logic [SLOTS-1:0]                  selected_mask;
  logic [FRAME_BITS-1:0]             selected_data;
  logic                              frame_clk;

  assign register_free = !frame_valid | frame_taken;
  assign all_done = &slice_done;
  assign send_marker = register_free & all_done;

  // REQUESTS
  // Empty last frames leave the input buffer without a grant, so they never cost a link clock.
  assign request = head_valid & head_has_data & ~slice_done;
  assign retire = head_valid & ~head_has_data & ~slice_done;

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
  assign head_pop = grant | retire;

  // SELECTED FRAME
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_select
    assign masked_mask[slice] = head_mask[slice] & {SLOTS{grant[slice]}};
    assign masked_data[slice] = head_data[slice] & {FRAME_BITS{grant[slice]}};
  end

  assign selected_mask = masked_mask[0] | masked_mask[1] | masked_mask[2] | masked_mask[3];
  assign selected_data = masked_data[0] | masked_data[1] | masked_data[2] | masked_data[3];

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
        slice_done <= slice_done | (grant & head_last) | retire;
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
