// Reset synchronizer: asserts at once, releases on the second clock edge.
module denc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan and capture drive the reset straight from the pin, so the tester owns it
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
