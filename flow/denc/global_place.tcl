source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

open_top $::env(TOP_BUILD)/5_scan.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}

# The placer sees the slices' pins but not their bounding boxes, so the
# notches fill; the rows and hard blockages keep cells off the L.
with_slices_as_cover {
  global_placement -density $place_density -timing_driven -routability_driven
}

report_design_area
write_db $::env(TOP_BUILD)/6_global_place.odb
