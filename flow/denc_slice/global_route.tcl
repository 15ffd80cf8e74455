source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

set ::clock_tree_built 1
set constraints $::env(SLICE_SDC)
open_stage $::env(SLICE_BUILD)/8_clock_tree.odb $constraints {ss ff}
drop_test_control_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set reports $::env(SLICE_BUILD)/reports

# GLOBAL ROUTE
# The notch has no tracks, being covered by obstructions on every layer,
# and the tiles along its edges and along the macro pin edges fill first.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# The SDC is read again on the routed wires, so that the port budgets count
# from the register that is nearest the mean with them.
estimate_parasitics -global_routing
read_sdc $constraints
drop_test_control_setup
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# The margins cover what extraction after detailed routing took from the
# global route's figures: 10 ps of setup, 8 ps of hold and 40 ps of slew.
# Hold keeps 10 ps, as after the tree: 15 ps added 1,547 hold buffers in
# run R4 (113 um2), and the ECO stage now repairs what extraction takes
# on the routed database.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair.rpt

# SECOND REPAIR
# The first repair times the nets that it changes on straight estimates,
# which cross the notch. Routed round it, the cap_accept fan-out to the
# lanes' read_address lost 18 ps in the first global route of run R5, so
# the repair runs once more on the routed wires of those nets. Slew is
# repaired again as well: in the first try of run R6 the BIST select of
# lane 3's memory inputs (40 loads, 40 um from its AND2) ended at 338 ps
# against 320, with 30 pins over the limit.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair.rpt
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to
# find nothing.
check_antennas -report_file $reports/9_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/9_hold_paths.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(SLICE_BUILD)/9_global_route.odb
