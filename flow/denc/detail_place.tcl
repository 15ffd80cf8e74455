source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

open_top $::env(TOP_BUILD)/7_repair_design.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}

# The legalizer, like the placer, would read each slice as its bounding
# box; the check runs under the same view. Repeaters that repair left on a
# long wire over a slice move to the nearest rows, up to half a slice
# away.
with_slices_as_cover {
  detailed_placement -max_displacement {80 80}
  optimize_mirroring
  check_placement -verbose
}
write_db $::env(TOP_BUILD)/8_detail_place.odb

# REPORTS
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# UTILIZATION
# Measured over the rows, which cover the notches and the channel cross
# only; the tools' own figure counts the slices' bounding boxes.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq "denc_slice"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
  if {[$master isSequential]} {
    incr flops
  }
}
puts [format "rows %.0f um2, cells %.0f um2, utilization %.1f%%, %d sequential cells, %d scan flops" \
  [expr {$row_area / 1e6}] [expr {$cell_area / 1e6}] [expr {100 * $cell_area / $row_area}] $flops $scan_flops]
