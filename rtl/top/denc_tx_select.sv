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

  logic [SLOTS-1:0]      south_mask;  // u_slice0 (SW) or u_slice1 (SE)
  logic [FRAME_BITS-1:0] south_data;
  logic [SLOTS-1:0]      north_mask;  // u_slice2 (NW) or u_slice3 (NE)
  logic [FRAME_BITS-1:0] north_data;

  // The slices facing one band of the central square are joined first, in a
  // pair of their own, so that each group bus stays in the band that its
  // pins face and only one pair's output crosses the memory rows.

  // SOUTH PAIR
  denc_tx_pair u_pair_south (
    .west_grant (grant[0]),
    .west_mask  (group_mask[0]),
    .west_data  (group_data[0]),
    .east_grant (grant[1]),
    .east_mask  (group_mask[1]),
    .east_data  (group_data[1]),
    .pair_mask  (south_mask),
    .pair_data  (south_data)
  );

  // NORTH PAIR
  denc_tx_pair u_pair_north (
    .west_grant (grant[2]),
    .west_mask  (group_mask[2]),
    .west_data  (group_data[2]),
    .east_grant (grant[3]),
    .east_mask  (group_mask[3]),
    .east_data  (group_data[3]),
    .pair_mask  (north_mask),
    .pair_data  (north_data)
  );

  // FINAL 2:1
  // A pair is zero unless one of its slices is granted, and the grant is
  // one-hot, so an OR of the two pairs selects the granted band.
  assign selected_mask = south_mask | north_mask;
  assign selected_data = south_data | north_data;

endmodule
