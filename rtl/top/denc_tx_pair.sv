// AND-OR select of the two slices on one side of the die, zero when neither is granted.
module denc_tx_pair
  import denc_pkg::*;
(
  input  logic                  south_grant,
  input  logic [SLOTS-1:0]      south_mask,
  input  logic [FRAME_BITS-1:0] south_data,
  input  logic                  north_grant,
  input  logic [SLOTS-1:0]      north_mask,
  input  logic [FRAME_BITS-1:0] north_data,
  output logic [SLOTS-1:0]      pair_mask,
  output logic [FRAME_BITS-1:0] pair_data
);

  assign pair_mask = (south_mask & {SLOTS{south_grant}}) | (north_mask & {SLOTS{north_grant}});
  assign pair_data = (south_data & {FRAME_BITS{south_grant}}) | (north_data & {FRAME_BITS{north_grant}});

endmodule
