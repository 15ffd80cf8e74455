source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

set ::clock_tree_built 1
open_top $::env(TOP_BUILD)/9_clock_tree.odb {ss ff}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
set reports $::env(TOP_BUILD)/reports

# LAYERS OVER THE SLICES
# The top routes over a slice on M7 only. The slice abstract blocks M1 to
# M6 over its L, so the router needs no blockage of its own there, but a
# view without that obstruction would let signals drop onto the slice's
# own wiring. Every layer below the top's over-slice layer must be covered.
set slice_master [[ord::get_db] findMaster denc_slice]
set over_slice_level [[[ord::get_db_tech] findLayer $over_slice_layer] getRoutingLevel]
set covered {}
foreach box [$slice_master getObstructions] {
  lappend covered [[$box getTechLayer] getName]
}
for {set level [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]} \
    {$level < $over_slice_level} {incr level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  if {[lsearch -exact $covered [$layer getName]] < 0} {
    error "the slice abstract has no obstruction on [$layer getName]"
  }
}

# PINS OVER THE SLICES
# Over a slice the top has no horizontal layer, so a port wire whose pin
# and buffer lie in different routing cells needs its jog in the notch or
# the margin. Where those were full the router sent the wire round the
# slice (run 21: cap_data[1712], 0.38 um between pin and buffer, 288 um of
# guide for 75 um). Each group of pins over a slice edge is dealt out
# again over the free tracks of its span, in its buffers' order, with the
# least total distance from pin to buffer.
proc nearest_tracks {targets slots} {
  set count [llength $targets]
  set free [llength $slots]
  set none 1e18
  set previous [lrepeat [expr {$free + 1}] 0.0]
  set choices {}
  for {set pin 1} {$pin <= $count} {incr pin} {
    set target [lindex $targets [expr {$pin - 1}]]
    set cost [lrepeat [expr {$free + 1}] $none]
    set taken [lrepeat [expr {$free + 1}] 0]
    set last [expr {$free - $count + $pin}]
    for {set slot $pin} {$slot <= $last} {incr slot} {
      set skip [lindex $cost [expr {$slot - 1}]]
      set use [expr {[lindex $previous [expr {$slot - 1}]] + abs([lindex $slots [expr {$slot - 1}]] - $target)}]
      if {$use <= $skip} {
        lset cost $slot $use
        lset taken $slot 1
      } else {
        lset cost $slot $skip
      }
    }
    lappend choices $taken
    set previous $cost
  }
  set chosen {}
  set slot $free
  for {set pin $count} {$pin >= 1} {incr pin -1} {
    set taken [lindex $choices [expr {$pin - 1}]]
    while {![lindex $taken $slot]} {
      incr slot -1
    }
    set chosen [linsert $chosen 0 [lindex $slots [expr {$slot - 1}]]]
    incr slot -1
  }
  return $chosen
}

set over_slice [[ord::get_db_tech] findLayer $over_slice_layer]
set over_slice_level [$over_slice getRoutingLevel]
set half_width [expr {[$over_slice getWidth] / 2}]
set die_height [[[ord::get_db_block] getDieArea] yMax]
set slice_spans {}
foreach entry [slice_instances] {
  set slice_box [[lindex $entry 1] getBBox]
  lappend slice_spans [lindex $entry 0] [$slice_box xMin] [$slice_box xMax]
}
set groups [dict create]
set fixed [dict create north {} south {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] == $over_slice_level} {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] == 0} {
    continue
  }
  set box [lindex $boxes 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge [expr {([$box yMin] + [$box yMax]) / 2 > $die_height / 2 ? "north" : "south"}]
  set column ""
  foreach {number low high} $slice_spans {
    if {$pin_x >= $low && $pin_x <= $high} {
      set column $number
    }
  }
  set cells [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
  if {$column eq "" || [llength $boxes] != 1 || [llength [$bterm getBPins]] != 1 || [llength $cells] != 1} {
    foreach box $boxes {
      dict lappend fixed $edge [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    continue
  }
  lassign [[lindex $cells 0] getAvgXY] found cell_x
  dict lappend groups $edge/$column [list $bterm $cell_x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The router closes M7 in every routing cell that a strap band touches,
# and takes a tenth of the tracks of every other cell. Run 21's tree
# database overflowed on M7 in the cells at the band edges, where the pins
# took tracks that the router did not have (capacity 1 or 2, 4 to 6 pins).
# Pins keep out of those cells, and each other cell takes at most nine
# tenths of its tracks.
set reach [ord::microns_to_dbu [expr {$strap_width + $strap_spacing / 2 + 0.128}]]
set bands [lmap pair [strap_pairs 0] {list [expr {$pair - $reach}] [expr {$pair + $reach}]}]
set tracks [[[ord::get_db_block] findTrackGrid $over_slice] getGridX]
set pitch [$over_slice getPitch]
set cell_size [ord::microns_to_dbu 0.57]  ;# the router's cell on this kit
set moved 0
set before 0
set after 0
set far_before 0
set far_after 0
dict for {group members} $groups {
  set edge [lindex [split $group /] 0]
  set low [tcl::mathfunc::min {*}[lmap member $members {expr {([lindex $member 2] + [lindex $member 4]) / 2}}]]
  set high [tcl::mathfunc::max {*}[lmap member $members {expr {([lindex $member 2] + [lindex $member 4]) / 2}}]]
  set cells [dict create]
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      dict lappend cells [expr {$track / $cell_size}] $track
    }
  }
  set slots {}
  dict for {cell cell_tracks} $cells {
    set left [expr {$cell * $cell_size}]
    set right [expr {$left + $cell_size}]
    set touched 0
    foreach band $bands {
      if {$right > [lindex $band 0] && $left < [lindex $band 1]} {
        set touched 1
      }
    }
    if {$touched} {
      continue
    }
    set open {}
    foreach track $cell_tracks {
      set taken 0
      foreach other [dict get $fixed $edge] {
        if {abs($other - $track) < $pitch} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend open $track
      }
    }
    lappend slots {*}[lrange $open 0 [expr {int(0.9 * [llength $cell_tracks]) - 1}]]
  }
  set slots [lsort -integer $slots]
  set members [lsort -integer -index 1 $members]
  if {[llength $slots] < [llength $members]} {
    error "$group: [llength $members] pins over the slice and [llength $slots] free tracks"
  }
  set chosen [nearest_tracks [lmap member $members {lindex $member 1}] $slots]
  foreach member $members track $chosen {
    lassign $member bterm cell_x x_low y_low x_high y_high
    set old_distance [expr {abs(($x_low + $x_high) / 2 - $cell_x)}]
    set new_distance [expr {abs($track - $cell_x)}]
    incr before $old_distance
    incr after $new_distance
    incr far_before [expr {$old_distance > $cell_size / 2}]
    incr far_after [expr {$new_distance > $cell_size / 2}]
    set old [lindex [$bterm getBPins] 0]
    odb::dbBPin_destroy $old
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $over_slice [expr {$track - $half_width}] $y_low [expr {$track + $half_width}] $y_high
    $bpin setPlacementStatus FIRM
    incr moved
  }
}
puts [format "pins over the slices dealt out by their buffers: %d in %d groups, mean distance to the buffer %.3f um (was %.3f), %d more than 0.285 um off (was %d)" \
  $moved [dict size $groups] [expr {$after / 1000.0 / max($moved, 1)}] [expr {$before / 1000.0 / max($moved, 1)}] $far_after $far_before]

# CLOCK RULES
# The tree's root nets carry double spacing. With overflow left after its
# iterations, the router takes the rule off a few clock nets and starts
# all its iterations again, which on run 7 went on without end. The rules
# are taken off here once, so that the route ends.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "clock nets with their non-default rule taken off: $ruled"

# The route's parasitics at both corners, read over placement estimates.
proc route_parasitics {} {
  set folder $::env(TOP_BUILD)/route_parasitics
  file mkdir $folder
  estimate_parasitics -global_routing -spef_file $folder/route.spef
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $folder/route_$corner.spef
  }
}

# GLOBAL ROUTE
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
apply_route_adjustments

# DIE MARGINS
# The east and west margins between the die edge and the slices hold no
# cell, and run 18 sent capture wires north through them (cap_data[1313]:
# 332 um of guide for a pin 162 um from its buffer, 56 fF, setup -227 ps).
# Their vertical layers are closed. The south and north margins stay open,
# because over a slice only M7 runs and a port wire takes its jog between
# pin and buffer there (run 19's first route with them closed: 3,407
# tracks of overflow and setup -826 ps). Each region stops a routing cell
# short of the slices, so that the scan stubs keep a column for their jogs.
set die [[ord::get_db_block] getDieArea]
set slice_boxes [lmap entry [slice_instances] {[lindex $entry 1] getBBox}]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set gap 0.6
set west [expr {[tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]] / $um - $gap}]
set east [expr {[tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]] / $um + $gap}]
set die_x [expr {[$die xMax] / $um}]
set die_y [expr {[$die yMax] / $um}]
foreach layer {M3 M5 M7} {
  set_global_routing_region_adjustment [list 0 0 $west $die_y] -layer $layer -adjustment 1.0
  set_global_routing_region_adjustment [list $east 0 $die_x $die_y] -layer $layer -adjustment 1.0
}
puts [format "vertical layers closed in the die margins west of %.2f and east of %.2f um" $west $east]

# STRAP BANDS
# Every M9 strap pair drops via stacks with 0.8 um M7 pads every 0.54 um,
# and over a slice a wire can use M7 alone. Run 21's route put long port
# wires on the tracks under the stacks, where the detailed router could
# not clear 1,342 shorts and spacing markers against VDD and VSS. M7 is
# closed in each pair's band, as wide as the pin placement keeps clear.
set band_reach [expr {$strap_width + $strap_spacing / 2 + 0.128}]
foreach pair [strap_pairs 0] {
  set centre [expr {$pair / $um}]
  set_global_routing_region_adjustment [list [expr {$centre - $band_reach}] 0 [expr {$centre + $band_reach}] $die_y] \
    -layer M7 -adjustment 1.0
}
puts "M7 closed in [llength [strap_pairs 0]] strap bands"

set congestion_options {}
if {$route_allow_congestion} {
  lappend congestion_options -allow_congestion
}
# The global router closes the top routing layer over any block whose
# obstructions reach the layer below it, so with the slices as blocks M7
# had no capacity over them (1.09 M of 3.22 M track gcells on the tree
# database of run 7), and the wires that cross the slices went round
# through the margins and the channel arms. As covers, the slices'
# obstructions count layer by layer and M7 stays open (2.89 M).
with_slices_as_cover {
  global_route -congestion_iterations $congestion_iterations {*}$congestion_options \
    -congestion_report_file $reports/route_congestion.rpt -verbose

  # TIMING ON ROUTE ESTIMATES
  # Taken right after the route, while the slices are still covers: after
  # the antenna step or with the slices blocks again the estimate stopped
  # with EST-0005 (runs 8 and 9). The SDC is read again on the routed
  # wires, so that the port budgets count from the register nearest the
  # mean with them.
  estimate_parasitics -global_routing
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -global_routing
  report_slack "global route"

  # FIXED CELLS KEEP THEIR WIDTH
  # The port buffers stand fixed in landing rows filled to 95%, and the
  # legalizer moves no fixed cell, so a repair that made one wider in place
  # left it overlapping its neighbour: run 27's detailed route database had
  # 23 such overlaps, and its final stage stopped on them (DPL-0033). After
  # each repair a fixed cell given another width goes back to its own
  # size, in the fastest threshold flavour of that size.
  set fixed_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      dict set fixed_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  proc keep_fixed_widths {fixed_masters label} {
    set kept 0
    dict for {name old_master} $fixed_masters {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master getName] eq $old_master
          || [$master getWidth] == [[[ord::get_db] findMaster $old_master] getWidth]} {
        continue
      }
      set fast_master $old_master
      regsub {_ASAP7_75t_[LR]$} $old_master _ASAP7_75t_SL fast_master
      if {[[ord::get_db] findMaster $fast_master] eq "NULL"} {
        set fast_master $old_master
      }
      replace_cell $name $fast_master
      incr kept
    }
    puts "$label: $kept resized fixed cells kept at their width"
  }

  # REPAIR ON ROUTE ESTIMATES
  # Repair that reads the router's parasitics asks the router again for
  # every net it changes. After this stage's own route that cost a whole
  # FastRoute run per repeater: on run 15's route, repair_design went
  # through 2,000 of 77,480 nets in ten minutes, and perf and gdb samples
  # found it in FastRoute's maze routing and its search for nets near
  # overflow, under ensureWireParasitic. With the congestion iterations
  # held at 0 it still ran the router's whole-grid overflow count per
  # repeater. The route's parasitics are therefore read back from SPEF
  # over placement estimates, so that repair prices the nets it changes on
  # their Steiner trees, and the changed nets are routed again afterwards.
  route_parasitics
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  keep_fixed_widths $fixed_masters "design repair"
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental {*}$congestion_options

  route_parasitics
  global_route -start_incremental
  drop_test_control_setup
  # Buffer removal is left out: on run 17 it stopped the session in
  # dbNet::mergeNet (signal 11 in UnbufferMove::removeBuffer).
  repair_timing -setup -repair_tns $place_repair_tns -skip_gate_cloning -skip_buffer_removal
  puts "port register hold cells: [hold_at_port_registers $hold_margin]"
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
  keep_fixed_widths $fixed_masters "first repair"
  detailed_placement -max_displacement $legalize_displacement
  # Each incremental route writes the congestion report again, to the file
  # that the first route named, so that file ends with the final overflow.
  global_route -end_incremental {*}$congestion_options
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -global_routing
  report_slack "global route and repair"

  # SECOND REPAIR
  # The first repair priced the nets that it changed on Steiner trees, and
  # its incremental route then took some of them round the memory rows
  # (run 18: u_rx_buffer/head_select into the scatter read -12.6 ps in the
  # repair and -73.6 ps after the route). The repair runs once more on the
  # route's parasitics of its own nets.
  route_parasitics
  global_route -start_incremental
  drop_test_control_setup
  repair_timing -setup -repair_tns $place_repair_tns -skip_gate_cloning -skip_buffer_removal
  puts "port register hold cells: [hold_at_port_registers $hold_margin]"
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
  keep_fixed_widths $fixed_masters "second repair"
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental {*}$congestion_options
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -global_routing
  report_slack "global route and second repair"

  # ANTENNAS
  # The kit's LEF has no antenna rules, so this normally finds nothing.
  repair_antennas -iterations 3

  # The detailed route and the final stage take the placement as it
  # stands, so an overlap left here stops the flow now, not after the route.
  check_placement -verbose
}
check_antennas -report_file $reports/route_antennas.rpt

# PORT WIRES OVER THE SLICES
# A pin over a slice and its port buffer stand at about the same x, so the
# wire between them should run straight on M7. Every such wire whose guide
# is over 1.25 times the pin-to-buffer distance is listed.
proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr total [expr {max(max([$box dx], [$box dy]) - 570, 0)}]
  }
  return $total
}
set detour_report [open $reports/route_port_detours.rpt w]
set port_wires 0
set detoured 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set bpins [$bterm getBPins]
  if {$net eq "NULL" || [llength $bpins] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] != $over_slice_level} {
    continue
  }
  lassign [[lindex [$net getITerms] 0] getAvgXY] found cell_x cell_y
  set straight [expr {abs($cell_x - ([$box xMin] + [$box xMax]) / 2) + abs($cell_y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$straight < 20000} {
    continue
  }
  incr port_wires
  set guided [guide_length $net]
  if {$guided > 1.25 * $straight} {
    incr detoured
    puts $detour_report [format "%-24s straight %7.1f um guide %7.1f um" [$bterm getName] \
      [expr {$straight / 1000.0}] [expr {$guided / 1000.0}]]
  }
}
close $detour_report
puts "port wires over the slices: $detoured of $port_wires with a guide over 1.25 times their length"

global_connect
write_db $::env(TOP_BUILD)/10_global_route.odb

report_design_area
report_row_utilization

report_slack "global route, flow constraints"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
report_mode func $reports route
