// Receive pin registers and the registered link-up flag.
module denc_rx_input
  import denc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // RECEIVE PINS
  input  logic                  rx_valid,
  input  logic [1:0]            rx_kind,
  input  logic [SLOTS-1:0]      rx_mask,
  input  logic [FRAME_BITS-1:0] rx_data,
  input  logic                  rx_link_up,

  // REGISTERED FRAME
  output logic                  frame_valid,
  output logic [1:0]            frame_kind,
  output logic [SLOTS-1:0]      frame_mask,
  output logic [FRAME_BITS-1:0] frame_data,
  output logic                  link_up
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      link_up <= 1'b0;
    end else begin
      frame_valid <= rx_valid;
      link_up <= rx_link_up;
    end
    frame_kind <= rx_kind;
    frame_mask <= rx_mask;
    frame_data <= rx_data;
  end

endmodule
