source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

# A route left unfinished is continued from its own database: the router
# keeps the wires it finds and works on their markers.
if {[info exists ::env(TOP_ROUTE_FROM)]} {
  read_db $::env(TOP_ROUTE_FROM)
} else {
  read_db $::env(TOP_BUILD)/10_global_route.odb
}
set reports $::env(TOP_BUILD)/reports

# DETAILED ROUTE
# The guides come from the global route saved in the database.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
# A pass can be cut short (TOP_ROUTE_ITERATIONS) and continued later.
set iterations $route_iterations
if {[info exists ::env(TOP_ROUTE_ITERATIONS)]} {
  set iterations $::env(TOP_ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations \
  -save_guide_updates -verbose 1

# ANTENNAS
check_antennas -report_file $reports/detail_route_antennas.rpt

write_db $::env(TOP_BUILD)/11_detail_route.odb
