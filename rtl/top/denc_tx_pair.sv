// AND-OR select of the two slices on one band of the die, zero when neither is granted.
module denc_tx_pair
  import denc_pkg::*;
(
  input  logic                  west_grant,
  input  logic [SLOTS-1:0]      west_mask,
  input  logic [FRAME_BITS-1:0] west_data,
  input  logic                  east_grant,
  input  logic [SLOTS-1:0]      east_mask,
  input  logic [FRAME_BITS-1:0] east_data,
  output logic [SLOTS-1:0]      pair_mask,
  output logic [FRAME_BITS-1:0] pair_data
);

  assign pair_mask = (west_mask & {SLOTS{west_grant}}) | (east_mask & {SLOTS{east_grant}});
  assign pair_data = (west_data & {FRAME_BITS{west_grant}}) | (east_data & {FRAME_BITS{east_grant}});

endmodule
