// Two-entry input buffer for the frames of one slice, with a registered ready.
module denc_tx_input
  import denc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FROM THE SLICE
  input  logic                  group_valid,
  input  logic                  group_last,
  input  logic [SLOTS-1:0]      group_mask,
  input  logic [FRAME_BITS-1:0] group_data,
  output logic                  group_ready,

  // HEAD TO THE ARBITER
  output logic                  head_valid,
  output logic                  head_last,
  output logic                  head_has_data,
  output logic [SLOTS-1:0]      head_mask,
  output logic [FRAME_BITS-1:0] head_data,
  input  logic                  head_pop
);

  logic                  accept;
  logic                  head_load;
  logic                  skid_valid;
  logic                  skid_last;
  logic                  skid_has_data;
  logic [SLOTS-1:0]      skid_mask;
  logic [FRAME_BITS-1:0] skid_data;
  logic                  head_valid_next;
  logic                  skid_valid_next;
  logic                  head_clk;
  logic                  skid_clk;

  assign accept = group_valid & group_ready;
  assign head_load = !head_valid | head_pop;

  // OCCUPANCY
  always_comb begin
    if (head_load) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      group_ready <= !skid_valid_next;
    end
  end

  // SKID ENTRY
  // Every accepted frame is written here, and it only counts when the head could not take it.
  denc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= group_last;
    skid_has_data <= |group_mask;
    skid_mask <= group_mask;
    skid_data <= group_data;
  end

  // HEAD ENTRY
  denc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_last <= skid_last;
      head_has_data <= skid_has_data;
      head_mask <= skid_mask;
      head_data <= skid_data;
    end else begin
      head_last <= group_last;
      head_has_data <= |group_mask;
      head_mask <= group_mask;
      head_data <= group_data;
    end
  end

endmodule
