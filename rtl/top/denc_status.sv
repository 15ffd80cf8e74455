// Saturating 8-bit event counters read through LINK_STATUS.
module denc_status
  import denc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [7:0]                  event_pulse,   // one for each counter, in LINK_STATUS order
  output logic [LINK_STATUS_BITS-1:0] counters
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int counter = 0; counter < 8; counter++) begin
        if (event_pulse[counter] && (counters[8*counter +: 8] != 8'hff)) begin
          counters[8*counter +: 8] <= counters[8*counter +: 8] + 8'd1;
        end
      end
    end
  end

endmodule
