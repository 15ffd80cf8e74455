source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

open_top $::env(TOP_BUILD)/7_repair_design.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
set reports $::env(TOP_BUILD)/reports

# LANDED CELLS
# The port buffers and S0 registers were fixed at their pins' x, but repair
# resizes some of them in place, and a larger cell overlaps its right-hand
# neighbour. Before each legalization only such a cell is released, so
# that it moves to the nearest free sites and the others stay at their
# pins.
set block [ord::get_db_block]
set register_pattern [join $landing_registers |]

proc release_resized {} {
  global block register_pattern
  set landed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp "^(port_buffer_|$register_pattern)" [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend landed [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set released 0
  dict for {y cells} $landed {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
      if {[lindex $cells $index 1] > [lindex $cells [expr {$index + 1}] 0]} {
        [lindex $cells $index 2] setPlacementStatus PLACED
        incr released
      }
    }
  }
  puts "landed cells released for legalization: $released"
}

# LEGALIZATION
# The legalizer, like the placer, would read each slice as its bounding
# box; the check runs under the same view. Repeaters that repair left on a
# long wire over a slice move to the nearest rows, up to half a slice
# away.
release_resized
with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
}
estimate_parasitics -placement
report_slack "legalized"

# SETUP REPAIR
repair_timing -setup -repair_tns $place_repair_tns
release_resized
with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
  optimize_mirroring
}

# EAST PAIR FENCE
# check_placement stops on a database with a fence (a vector range error
# in this build), so the fence is removed once the final legalization has
# kept the pair inside it. The pair's cells stay where they are.
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] ||
        [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  if {$outside > 0} {
    error "$outside cells of [$group getName] outside its fence"
  }
  puts "fence [$group getName]: [llength [$group getInsts]] cells inside, fence removed"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
with_slices_as_cover {
  check_placement -verbose
}

# SUPPLIES OF THE NEW CELLS
global_connect

write_db $::env(TOP_BUILD)/8_detail_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_slack "flow constraints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

report_row_utilization

# BANDS AND LANDING ROWS
report_bands
report_landing

# The placement target is judged in the functional mode.
report_mode func $reports place
