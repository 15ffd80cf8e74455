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

  logic [SLOTS-1:0]      west_mask;   // u_slice0 (SW) or u_slice2 (NW)
  logic [FRAME_BITS-1:0] west_data;
  logic [SLOTS-1:0]      east_mask;   // u_slice1 (SE) or u_slice3 (NE)
  logic [FRAME_BITS-1:0] east_data;

  // Each side's slices are joined first, in a pair of their own, so that the
  // floorplan can place the east pair beside the eastern slices and keep the
  // bus of u_slice1 out of the south band.

  // WEST PAIR
  denc_tx_pair u_pair_west (
    .south_grant (grant[0]),
    .south_mask  (group_mask[0]),
    .south_data  (group_data[0]),
    .north_grant (grant[2]),
    .north_mask  (group_mask[2]),
    .north_data  (group_data[2]),
    .pair_mask   (west_mask),
    .pair_data   (west_data)
  );

  // EAST PAIR
  denc_tx_pair u_pair_east (
    .south_grant (grant[1]),
    .south_mask  (group_mask[1]),
    .south_data  (group_data[1]),
    .north_grant (grant[3]),
    .north_mask  (group_mask[3]),
    .north_data  (group_data[3]),
    .pair_mask   (east_mask),
    .pair_data   (east_data)
  );

  // FINAL 2:1
  // A pair is zero unless one of its slices is granted, and the grant is
  // one-hot, so an OR of the two pairs selects the granted side.
  assign selected_mask = west_mask | east_mask;
  assign selected_data = west_data | east_data;

endmodule
