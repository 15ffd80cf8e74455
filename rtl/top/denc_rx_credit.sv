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
  logic [3:0] owed_after_send;
  logic [3:0] owed_after_send_and_leave;

  assign send = (owed != '0) & link_up & !stop;

  // frame_left arrives late from the scatter, so it only selects between two ready sums.
  assign owed_after_send = owed - 4'(send);
  assign owed_after_send_and_leave = owed + 4'd1 - 4'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'(RX_CREDITS);
      credit <= 1'b0;
    end else begin
      owed <= frame_left ? owed_after_send_and_leave : owed_after_send;
      credit <= send;
    end
  end

endmodule
