source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

read_db $::env(SLICE_BUILD)/9_global_route.odb
set reports $::env(SLICE_BUILD)/reports

# FILL
# Fillers and decaps go in before detailed routing, because decaps have M1
# obstructions that wires routed first could break. Each Vt has its own,
# so that the implant layers of a gap match its neighbours.
set fill_masters {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The router reads the M4 blockages between the notch side pins, which are
# wider than 25 nm, as wide metal that must stand 72 nm from a pin, and R7's
# first route kept 140 such markers, every one against a blockage, from its
# fifth pass through its 36th, when it was stopped. Splitting them into
# wire-wide blockages left 2,335 markers after three passes. The route stops
# after ten passes, and the final stage removes the blockages.
detailed_route -output_drc $reports/10_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
check_antennas -report_file $reports/10_antennas.rpt
report_design_area

write_db $::env(SLICE_BUILD)/10_detail_route.odb
