// One-hot select of the granted slice's frame, zero when no slice is granted.
module denc_tx_select
  import denc_pkg::*;
(
  input  logic [SLICES-1:0]                 grant,
  input  logic [SLICES-1:0][SLOTS-1:0]      group_mask,
  input  logic [SLICES-1:0][FRAME_BITS-1:0] group_data,
  output logic [SLOTS-1:0]                  selected_mask,
  output logic [FRAME_BITS-1:0]             selected_data
);

  always_comb begin
    selected_mask = '0;
    selected_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      selected_mask = selected_mask | (group_mask[slice] & {SLOTS{grant[slice]}});
      selected_data = selected_data | (group_data[slice] & {FRAME_BITS{grant[slice]}});
    end
  end

endmodule
