// Receive credits owed to the far end, returned one a clock on rx_credit.
module denc_rx_credit
  import denc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stop,
  input  logic link_up,
  input  logic frame_left,
  output logic credit
);

  logic [3:0] owed;
  logic       send;

  // A leaving frame's credit is sent in the clock of frame_left itself rather than
  // counted in owed first, which keeps the receive loop at four clocks.
  assign send = ((owed != '0) | frame_left) & link_up & !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'(RX_CREDITS);
      credit <= 1'b0;
    end else begin
      owed <= owed + 4'(frame_left) - 4'(send);
      credit <= send;
    end
  end

endmodule
