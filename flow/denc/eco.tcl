source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

# ECO ON THE ROUTED TOP
# Written as the slice's ECO stage: the routed database is extracted, the
# repair works only where the extracted figures miss, and only the nets
# that it changed, the nets that the route's last report names and the
# port wires over a slice that the route took far round lose their wires
# and are routed again. Every other wire stays where it is.
set stage_start [clock seconds]
set build $::env(TOP_BUILD)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/11_detail_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/12_eco.odb"}]
set reports $build/reports
file mkdir $reports $build/logs

# EXTRACTION OF THE ROUTED DATABASE
# extract_parasitics rewrites the wiring of every net and drops the
# router's patch shapes, so it runs in a session of its own and only its
# SPEF is read here.
set spef_before $build/eco_before.spef
file delete $spef_before
exec openroad -no_init -no_splash -threads [thread_count] << "
read_db $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_before
exit
" > $build/logs/12_eco_extraction.log 2>@1
if {![file exists $spef_before] || [file size $spef_before] == 0} {
  error "ECO: no SPEF from the extraction session, see $build/logs/12_eco_extraction.log"
}

set ::clock_tree_built 1
open_top $input {ss ff}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
apply_route_adjustments
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The SDC is read again once the wires are known, so that the port budgets
# count from the register nearest the mean on them, and the SPEF once
# more, because a set_load read after it is timed wrongly until it is.
proc read_extracted {spef} {
  foreach pass {1 2} {
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    if {$pass == 1} {
      read_sdc $::env(TOP_SDC)
      drop_test_control_setup
    }
  }
}
read_extracted $spef_before
report_slack "ECO input, extracted"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/12_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/12_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/12_drv_before.rpt

# STATE BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire count] [$wire length]"
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set before_wires [dict create]
foreach net [signal_nets $block] {
  dict set before_wires [$net getName] [wire_signature $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}

# PORT WIRES TAKEN ROUND
# A pin over a slice and its port buffer stand at about the same x, so the
# wire between them should run nearly straight. The route follows its
# guides, whose length the router keeps up to date, and run 21's global
# route sent 719 of 3,805 such guides round (one to -1,175.9 ps). A port
# wire whose guide is over 1.25 times the pin-to-buffer distance and 20 um
# longer than it, and whose buffer input misses the slew limit or setup on
# the extracted wires, is routed again on a new guide. The repair leaves
# those nets alone, so that it does not buffer a wire that is about to
# change.
proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr total [expr {max(max([$box dx], [$box dy]) - 570, 0)}]
  }
  return $total
}
set slew_misses [dict create]
set channel [open $reports/12_drv_before.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    dict set slew_misses $pin_name 1
  }
}
close $channel
set over_slice_level [[[ord::get_db_tech] findLayer $over_slice_layer] getRoutingLevel]
set detoured_nets [dict create]
set long_guides 0
set detour_report [open $reports/12_port_detours.rpt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set bpins [$bterm getBPins]
  if {$net eq "NULL" || [llength $bpins] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] != $over_slice_level} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  lassign [$iterm getAvgXY] found cell_x cell_y
  set straight [expr {abs($cell_x - ([$box xMin] + [$box xMax]) / 2) + abs($cell_y - ([$box yMin] + [$box yMax]) / 2)}]
  set guided [guide_length $net]
  if {$guided <= 1.25 * $straight || $guided <= $straight + 20000} {
    continue
  }
  incr long_guides
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set setup_slack [get_property [get_pins $pin_name] slack_max]
  set missed [expr {$setup_slack < 0 || [dict exists $slew_misses $pin_name]}]
  if {$missed} {
    dict set detoured_nets [$net getName] $net
  }
  puts $detour_report [format "%-24s straight %7.1f um guide %7.1f um setup %s%s" [$bterm getName] \
    [expr {$straight / 1000.0}] [expr {$guided / 1000.0}] $setup_slack [expr {$missed ? " routed again" : ""}]]
}
close $detour_report
puts "ECO: $long_guides port wires over the slices on guides over 1.25 times their length,\
  [dict size $detoured_nets] of them missing slew or setup and routed again"
if {[dict size $detoured_nets] > 0} {
  set_dont_touch [get_nets [dict keys $detoured_nets]]
}

# MARKERS LEFT BY THE ROUTE
# Every signal net that the detailed route's last report names in a marker
# is routed again as well, when they are few: with more, the router's
# repair passes below work on the markers where they are, which costs less
# than routing every such net anew.
set route_marker_nets [dict create]
if {[info exists ::env(ECO_ROUTE_REPORT)] && $::env(ECO_ROUTE_REPORT) ne ""} {
  set channel [open $::env(ECO_ROUTE_REPORT)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set route_marker_nets $name $net
      }
    }
  }
  close $channel
}
set marker_net_limit 50
if {[dict size $route_marker_nets] > $marker_net_limit} {
  puts "ECO: [dict size $route_marker_nets] signal nets in the route's last markers, over $marker_net_limit:\
    left to the repair passes"
  set route_marker_nets [dict create]
} else {
  puts "ECO: [dict size $route_marker_nets] signal nets in the route's last markers, routed again"
}

set repaired 0
with_slices_as_cover {
  global_route -start_incremental

  # REPAIR
  # The nets that the repair changes are priced on placement estimates
  # under the extracted wires of every other net, as in the slice's ECO: a
  # database read from disk has no global routes to price them on.
  estimate_parasitics -placement
  read_extracted $spef_before
  set before_setup [sta::worst_slack -max]
  set before_hold [sta::worst_slack -min]
  set before_drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO: before repair setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
    $before_setup $before_hold $before_drv]
  if {$before_drv > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$before_setup < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
  }
  puts "ECO: port register hold cells [hold_at_port_registers 8.0]"
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 8
  }
  unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]

  # LONG BRANCHES
  # Each load pin that the extracted wires still put over the slew limit
  # gets a buffer of its own, halfway between its driver and itself.
  read_extracted $spef_before
  report_check_types -max_slew -violators > $reports/12_drv_branches.rpt
  set branch_buffers 0
  set channel [open $reports/12_drv_branches.rpt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / [ord::microns_to_dbu 1.0]}]
    set y [expr {($driver_y + $load_y) / 2.0 / [ord::microns_to_dbu 1.0]}]
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name eco_branch -net_name eco_branch
    incr branch_buffers
  }
  close $channel
  puts "ECO: $branch_buffers buffers put in long branches over the slew limit"

  # FIXED CELLS RESIZED
  # The port buffers stand fixed in landing rows filled to 95%, where a
  # wider buffer overlaps its neighbour and the legalizer cannot move it.
  # A fixed cell that the repair gave another width goes back to its old
  # size in the fastest threshold flavour instead.
  set kept_width 0
  set kept_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || ![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set old_master [lindex [dict get $before_cells $name] 0]
    if {$old_master eq [[$inst getMaster] getName]} {
      continue
    }
    set old_width [[[ord::get_db] findMaster $old_master] getWidth]
    if {[[$inst getMaster] getWidth] != $old_width} {
      set fast_master $old_master
      regsub {_ASAP7_75t_[LR]$} $old_master _ASAP7_75t_SL fast_master
      if {[[ord::get_db] findMaster $fast_master] eq "NULL"} {
        set fast_master $old_master
      }
      replace_cell $name $fast_master
      dict set kept_cells $name 1
      incr kept_width
    }
  }
  puts "ECO: $kept_width resized fixed cells kept at their width"

  # FIXED CELLS OVERLAPPING
  # The route stage's repair made some fixed port buffers wider in place,
  # and run 21's routed database has two such pairs overlapping in the
  # landing rows. Every fixed cell that overlaps its neighbour in a row,
  # taps excepted, is freed so that the legalizer can move it.
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set freed [dict create]
  dict for {y cells} $rows {
    set previous ""
    foreach cell [lsort -integer -index 0 $cells] {
      if {$previous ne "" && [lindex $previous 1] > [lindex $cell 0]} {
        foreach inst [list [lindex $previous 2] [lindex $cell 2]] {
          if {![string match TAPCELL* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "PLACED"} {
            $inst setPlacementStatus PLACED
            dict set freed [$inst getName] 1
          }
        }
      }
      set previous $cell
    }
  }
  puts "ECO: [dict size $freed] overlapping fixed cells freed"

  # LEGALIZATION
  # Cells that the repair left alone are locked, so that only new and
  # resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $freed $name]
        && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # NETS TO ROUTE AGAIN
  # A net is routed again when its pins changed or one of its cells is
  # new, moved or resized.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now
        && ![dict exists $kept_cells $name] && ![dict exists $freed $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set repaired [dict size $touched]
  foreach extra [list $route_marker_nets $detoured_nets] {
    dict for {name net} $extra {
      dict set touched $name $net
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added,\
    $repaired nets changed by the repair, [dict size $touched] nets to route again"

  if {[dict size $detoured_nets] > 0} {
    unset_dont_touch [get_nets [dict keys $detoured_nets]]
  }
  # The incremental route takes up only nets whose pins changed, so each
  # port wire taken round has its buffer's pin taken off and put back,
  # which gives it a new guide on what is left.
  dict for {name -} $detoured_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict get $before_nets $name] eq [net_pins $net]} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    if {$net ne "NULL"} {
      $net setDoNotTouch true
    }
  }
  set congestion_options {}
  if {$route_allow_congestion} {
    lappend congestion_options -allow_congestion
  }
  global_route -end_incremental {*}$congestion_options -congestion_report_file $reports/12_congestion.rpt
}
global_connect

# STRAIGHT GUIDES FOR THE PORT WIRES TAKEN ROUND
# The incremental route gave run 21's detoured port wires the same guides
# again, to the micron, and seven capture wires in u_slice1's notch stayed
# at about 290 um for 75 um (-308.9 ps after the ECO). Over a slice each
# pin has an M7 track of its own, so such a wire gets a guide straight
# along its pin's routing cell column to its buffer's row, a jog on M6 in
# that row where the buffer stands in another column, and a via stack down
# to the buffer. The detailed router's repair passes settle what the
# straight guide crowds.
proc straight_guides {net} {
  set tech [ord::get_db_tech]
  set cell 570
  set bterm [lindex [$net getBTerms] 0]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [[lindex [$net getITerms] 0] getAvgXY] found buffer_x buffer_y
  set pin_column [expr {(([$pin xMin] + [$pin xMax]) / 2) / $cell}]
  set pin_row [expr {(([$pin yMin] + [$pin yMax]) / 2) / $cell}]
  set column [expr {$buffer_x / $cell}]
  set row [expr {$buffer_y / $cell}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set guides {}
  lappend guides [list M7 M7 $pin_column [expr {min($pin_row, $row)}] $pin_column [expr {max($pin_row, $row)}] 1]
  lappend guides [list M6 M7 $pin_column $row $pin_column $row 0]
  if {$column != $pin_column} {
    lappend guides [list M6 M6 [expr {min($column, $pin_column)}] $row [expr {max($column, $pin_column)}] $row 0]
  }
  foreach {layer above} {M5 M6 M4 M5 M3 M4 M2 M3 M1 M2} {
    lappend guides [list $layer $above $column $row $column $row [expr {$layer eq "M1"}]]
  }
  set die [[ord::get_db_block] getDieArea]
  foreach entry $guides {
    lassign $entry layer above low_column low_row high_column high_row term
    set box [odb::Rect]
    $box init [expr {$low_column * $cell}] [expr {$low_row * $cell}] \
      [expr {min(($high_column + 1) * $cell, [$die xMax])}] [expr {min(($high_row + 1) * $cell, [$die yMax])}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0]
    $guide setIsConnectedToTerm $term
  }
}
dict for {name -} $detoured_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
    straight_guides $net
  }
}
puts "ECO: [dict size $detoured_nets] port wires taken round given straight guides"

# WIRES
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "ECO: wires of [destroy_wires [dict values $touched]] nets removed"

# Nothing before the route may change the wires of a kept net, or the
# router finds them as new metal. A kept net that has lost its wires
# altogether is routed with the touched ones.
set disturbed {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $touched $name] && [dict exists $before_wires $name]
      && [dict get $before_wires $name] ne [wire_signature $net]} {
    if {[$net getWire] eq "NULL"} {
      puts "ECO: $name lost its wires before the route and is routed again"
      dict set touched $name $net
    } else {
      lappend disturbed $name
    }
  }
}
if {[llength $disturbed] > 0} {
  error "ECO: [llength $disturbed] nets that keep their wires were changed before the route: [lrange $disturbed 0 9]"
}

# ROUTE
# The router can stop on a pin that has lost its access point beside a
# new or moved cell (DRT-1231). Run 22's first ECO stopped in its first
# pass on a scan enable pin between a moved cell and a scan enable buffer.
# The cell of each such pin gets two sites of padding and is legalized
# again, every cell that moves and the cell itself lose the wires of their
# nets, and the route starts again. The session's log may not hold the
# router's message yet when the route stops (run 27's first two attempts
# found no pin in it), so the pins are read from the router's messages as
# they are teed into a string during the route. The pins that a stopped
# attempt named can also be given in its logs (ECO_ACCESS_LOG, paths
# separated by spaces) and are padded before the first route.
proc open_markers {reports} {
  set newest ""
  foreach file [glob -nocomplain $reports/12_route_drc.rpt-*.rpt] {
    if {$newest eq "" || [file mtime $file] > [file mtime $newest]
        || ([file mtime $file] == [file mtime $newest] && [file tail $file] > [file tail $newest])} {
      set newest $file
    }
  }
  if {$newest eq ""} {
    return -1
  }
  set channel [open $newest]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc pins_in_text {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc pins_without_access {logs} {
  set pins {}
  foreach log $logs {
    if {![file exists $log]} {
      error "ECO: no log $log"
    }
    set channel [open $log]
    lappend pins {*}[pins_in_text [read $channel]]
    close $channel
  }
  return [lsort -unique $pins]
}

proc give_access {pins} {
  global block touched legalize_displacement
  set cells {}
  foreach pin $pins {
    if {[regexp {^(.+)/[^/]+$} $pin -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend cells $inst
        set_placement_padding -instances [list [sta::find_instance [string map {\\ ""} $name]]] -left 2 -right 2
      }
    }
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  with_slices_as_cover {
    detailed_placement -max_displacement $legalize_displacement
  }
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
      lappend cells $inst
    }
  }
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
        dict set touched [$net getName] $net
      }
    }
  }
  return "[llength $cells] cells padded or moved, wires of [destroy_wires [dict values $nets]] nets removed"
}

file delete {*}[glob -nocomplain $reports/12_route_drc.rpt-*.rpt]
set route_start [clock seconds]
set attempts 0
set seen {}
if {[info exists ::env(ECO_ACCESS_LOG)]} {
  set seen [pins_without_access $::env(ECO_ACCESS_LOG)]
  if {[llength $seen] > 0} {
    puts "ECO: [llength $seen] pins without access in $::env(ECO_ACCESS_LOG), [give_access $seen]"
  }
}
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/12_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -single_step_dr
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
  } message]
  set route_text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  set pins [lmap pin [pins_in_text $route_text] {expr {$pin in $seen ? [continue] : $pin}}]
  if {$attempts > 3 || [llength $pins] == 0} {
    error "ECO route failed: $message"
  }
  lappend seen {*}$pins
  puts "ECO: route stopped ($message) on [llength $pins] pins without access, [give_access $pins]"
  file delete {*}[glob -nocomplain $reports/12_route_drc.rpt-*.rpt]
}

# The first pass routes the touched nets, incrementally, since the block
# has kept wires. The passes after it are the router's repair passes in
# its own order, which work only where markers are, and the route ends
# when none is left. Its passes that rip up every net are left out, so
# that the kept nets stay where they are.
set passes 56
if {[info exists ::env(ECO_ROUTE_PASSES)]} {
  set passes $::env(ECO_ROUTE_PASSES)
}
set left [open_markers $reports]
puts "ECO: route pass 0 (touched nets) [drt::detailed_route_num_drvs] violations, $left markers"
for {set pass 1} {$pass <= $passes && $left != 0} {incr pass} {
  set group [expr {($pass - 1) / 7}]
  set offset [expr {-(($pass - 1) % 7)}]
  set effort [lindex {8 8 8 8 8 16 32 64} $group]
  set drc_cost [expr {8 * [lindex {1 2 4 8 16 16 32 64} $group]}]
  set marker_cost [expr {32 * [lindex {1 1 1 2 4 4 8 16} $group]}]
  set fixed_cost [expr {8 * [lindex {2 4 10 50 100 100 100 100} $group]}]
  set decay [lindex {0.95 0.95 0.95 0.95 0.95 0.99 0.999 0.999} $group]
  drt::step_dr 7 $offset $effort $drc_cost $marker_cost $fixed_cost $decay 0 0
  set left [open_markers $reports]
  puts "ECO: route pass $pass [drt::detailed_route_num_drvs] violations, $left markers\
    ([expr {[clock seconds] - $route_start}] s)"
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
puts "ECO: route [expr {[clock seconds] - $route_start}] s, $violations violations, $left markers"

# WIRES CHANGED
set rerouted 0
set moved 0
set segments 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set now [wire_signature $net]
  if {[dict exists $touched $name]} {
    incr rerouted
  } elseif {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $now} {
    incr moved
  } else {
    continue
  }
  if {$now ne ""} {
    incr segments [lindex $now 0]
  }
}
puts "ECO: $rerouted touched nets routed again, $moved kept nets changed by the route,\
  $segments wire entries in them"

# Each port wire that was taken round, by its guide after the new route.
set channel [open $reports/12_port_detours_after.rpt w]
dict for {name -} $detoured_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    puts $channel [format "%-24s guide %7.1f um" $name [expr {[guide_length $net] / 1000.0}]]
  }
}
close $channel

# A route that ends with markers is written aside and still timed, and
# the stage fails at the end, so that the final stage does not take it.
set unrouted [expr {$left != 0}]
if {$unrouted} {
  write_db $build/12_eco_unrouted.odb
} else {
  write_db $output
}

# TIMING AFTER
# The database is written before this extraction, which rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_after.spef
read_extracted $build/eco_after.spef
report_slack "ECO output, extracted"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/12_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/12_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_mode func $reports eco
puts "ECO: stage [expr {[clock seconds] - $stage_start}] s"
if {$unrouted} {
  error "ECO: $violations router violations left, database in $build/12_eco_unrouted.odb"
}
