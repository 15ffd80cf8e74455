source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

set stage_start [clock seconds]
set build $::env(SLICE_BUILD)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/10_detail_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/11_eco.odb"}]
set reports $build/reports
file mkdir $reports $build/logs

# EXTRACTION OF THE ROUTED DATABASE
# extract_parasitics rewrites the wiring of every net in the database it
# runs on and drops the router's patch shapes (69,264 on run R5's route).
# The route below would then meet every kept net as changed metal, so the
# routed database is extracted in a session of its own and only its SPEF
# is read here.
set spef_before $build/eco_before.spef
file delete $spef_before
exec openroad -no_init -no_splash -threads [thread_count] << "
read_db $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_before
exit
" > $build/logs/11_eco_extraction.log 2>@1
if {![file exists $spef_before] || [file size $spef_before] == 0} {
  error "ECO: no SPEF from the extraction session, see $build/logs/11_eco_extraction.log"
}

set ::clock_tree_built 1
open_stage $input $::env(SLICE_SDC) {ss ff}
drop_test_control_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The SDC is read again once the wires are known, so that the port budgets
# count from the register that sign-off takes as nearest the mean. The
# SPEF is then read once more, because a set_load read after it is timed
# wrongly until it is.
proc read_extracted {spef} {
  foreach pass {1 2} {
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    if {$pass == 1} {
      read_sdc $::env(SLICE_SDC)
      drop_test_control_setup
    }
  }
}
read_extracted $spef_before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/11_drv_before.rpt

# STATE BEFORE
# Each cell's master and place, each net's pins and each net's wiring, so
# that what the repair and the route change can be found afterwards.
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
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# THRESHOLD SWAPS
# A cell swapped to another threshold flavour keeps its footprint and its
# pin shapes, so its wires stay valid and nothing needs a route. The swaps
# are chosen here, under the incremental global route, because a master
# swap outside it stops this session in the router's callback, and inside
# it the router takes the swapped cells' wires away (five nets on R6). The
# list is therefore applied again below to the routed database, in a
# session with no router and no timing, where the wires stay.
proc master_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}
set masters_before [master_names $block]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_last_gasp

# A driver whose net is over the slew or capacitance limit goes to the
# SLVT flavour of its cell.
report_check_types -max_slew -max_capacitance -violators > $reports/11_drv_swap.rpt
set drv_report [open $reports/11_drv_swap.rpt]
foreach line [split [read $drv_report] "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast_master] && [get_lib_cells -quiet */$fast_master] ne ""} {
      replace_cell [$inst getName] $fast_master
    }
  }
}
close $drv_report

set swaps {}
dict for {name master} [master_names $block] {
  if {[dict get $masters_before $name] ne $master} {
    lappend swaps [list $name $master]
  }
}
set swap_setup [sta::worst_slack -max]
set swap_hold [sta::worst_slack -min]
set swap_drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set swaps_close [expr {$swap_setup >= 0 && $swap_hold >= 0 && $swap_drv == 0}]
puts [format "ECO: %d cells swapped to another threshold, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  [llength $swaps] $swap_setup $swap_hold $swap_drv]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/11_swap_setup_paths.rpt

# CHAIN BRANCHES
# Every flop of a chain must share its clock gate copy with the flop in
# front of it, unless a lockup latch stands between. The tree stage moves a
# sink that lies far from its leaf to the nearest leaf of any copy of its
# gate, and in run R5 that put three flops of the head register on another
# copy than their chain neighbours. Such a flop goes back to the nearest
# leaf of the copy in front of it, and a lockup latch behind a flop takes
# that flop's leaf.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc chain_next {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        return $inst
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc gate_key {name} {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    return $name
  }
  return "[[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]"
}

set branch_leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend branch_leaves [clock_branch [$iterm getInst]] $net
      break
    }
  }
}

proc nearest_leaf {inst nets} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set moved_flops 0
set moved_latches 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set previous_flop ""
  set previous_kind ""
  set element [chain_next [$bterm getNet]]
  while {$element ne ""} {
    set pin [$element findITerm CLK]
    if {[string match SDFH* [[$element getMaster] getName]]} {
      if {$previous_flop ne "" && $previous_kind eq "flop"} {
        set branch [clock_branch $element]
        set front [clock_branch $previous_flop]
        if {$branch ne $front && [gate_key $branch] eq [gate_key $front]} {
          set leaf [nearest_leaf $element [dict get $branch_leaves $front]]
          puts "chain: [$element getName] moved from $branch to $front ([$leaf getName])"
          $pin disconnect
          $pin connect $leaf
          incr moved_flops
        }
      }
      set previous_flop $element
      set previous_kind flop
      set element [chain_next [[$element findITerm QN] getNet]]
    } else {
      set exit_latch [expr {[chain_next [[$element findITerm Q] getNet]] eq ""}]
      if {!$exit_latch && $previous_flop ne ""} {
        set front_net [[$previous_flop findITerm CLK] getNet]
        if {[$pin getNet] ne $front_net} {
          $pin disconnect
          $pin connect $front_net
          incr moved_latches
        }
      }
      set previous_kind latch
      set element [chain_next [[$element findITerm Q] getNet]]
    }
  }
}
puts "chain: $moved_flops flops and $moved_latches lockup latches put back on the clock of the flop in front"

# MARKERS LEFT BY THE ROUTE
# Every signal net that the detailed route's last report names in a marker
# without an obstruction is routed again as well. Markers against an
# obstruction only are left: the final stage removes the M4 blockages
# between the notch side pins, which they stand against.
set route_marker_nets [dict create]
if {[info exists ::env(ECO_ROUTE_REPORT)] && $::env(ECO_ROUTE_REPORT) ne ""} {
  set channel [open $::env(ECO_ROUTE_REPORT)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources] || [string match *obstruction* $sources]} {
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
puts "ECO: [dict size $route_marker_nets] signal nets in the route's markers without an obstruction"

# SWAPS ONLY
# When the swaps close timing and the chains need no fix, the swaps are
# applied to the routed database and the stage ends with no route.
# ECO_SWAPS_ONLY ends it here whatever the swaps reached, for a database
# that is needed before the routed repair can run; its misses are printed
# and must be listed as open.
set swaps_only [expr {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY)}]
set no_route [expr {($swaps_close && [dict size $route_marker_nets] == 0) || $swaps_only}]
if {$no_route && $moved_flops == 0 && $moved_latches == 0} {
  set swap_file $build/11_eco_swaps.txt
  set channel [open $swap_file w]
  foreach swap $swaps {
    puts $channel $swap
  }
  close $channel
  set side_script [string map [list @INPUT@ $input @SWAPS@ $swap_file @OUTPUT@ $output] {
    read_db @INPUT@
    set block [ord::get_db_block]
    set channel [open @SWAPS@]
    set changed 0
    foreach swap [split [string trim [read $channel]] "\n"] {
      set inst [$block findInst [lindex $swap 0]]
      set wires {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          lappend wires $net [[$net getWire] count]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
      foreach {net count} $wires {
        if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
          incr changed
        }
      }
    }
    close $channel
    if {$changed > 0} {
      puts "ECO: $changed nets changed their wires in the swap session"
      exit 1
    }
    write_db @OUTPUT@
  }]
  set channel [open $build/11_eco_swaps.tcl w]
  puts $channel $side_script
  close $channel
  exec openroad -exit -no_init -no_splash -threads 1 $build/11_eco_swaps.tcl > $build/logs/11_eco_swaps.log 2>@1
  if {![file exists $output] || [file mtime $output] < $stage_start} {
    error "ECO: the swap session wrote no database, see $build/logs/11_eco_swaps.log"
  }
  if {!$swaps_close} {
    puts [format "ECO: swaps only as asked, NOT CLOSED: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses left" \
      $swap_setup $swap_hold $swap_drv]
  }
  puts "ECO: [llength $swaps] threshold swaps applied to the routed database, 0 nets routed again,\
    0 wires changed, router not run"
  puts "ECO: stage [expr {[clock seconds] - $stage_start}] s"
  exit
}

# REPAIR
# Each repair runs only where the extracted figures miss. Margins as in the
# global route stage: the extracted figures are what sign-off reads, so they
# are smaller here. repair_timing in this session prices the nets that it
# changes on the global router's routes, which a database read from disk
# does not have, and it stopped with GRT-0703 on R6's routed database; a
# setup or hold repair therefore still ends this stage there, and only
# repair_design, which did not, runs on a database that meets timing.
# The incremental global route leaves the resizer pricing the nets that it
# changes on the router's routes, which a database read from disk does not
# have (RSZ-0074 on R7's first attempt), so they go on placement estimates
# under the extracted wires of every other net.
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
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
}
if {$before_hold < 0} {
  repair_timing -hold -hold_margin 8
}

# LONG BRANCHES
# repair_design prices every net on placement estimates, which put R7's
# one extracted slew miss (a 120 um branch of u_compactor/net4315 to one
# inverter, 322.7 ps at sign-off) under the limit. Each load pin that the
# extracted wires still put over the limit gets a buffer of its own,
# halfway between its driver and itself.
read_extracted $spef_before
report_check_types -max_slew -violators > $reports/11_drv_branches.rpt
set branch_buffers 0
set channel [open $reports/11_drv_branches.rpt]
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

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells is new,
# moved or resized. The global router's incremental update removes the
# wires of the nets of a resized cell even where only its threshold
# voltage changed, so those are routed again too.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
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

foreach {name net} $route_marker_nets {
  if {![dict exists $touched $name]} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $route_marker_nets] nets named in the route's markers routed again"
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added,\
  [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/11_congestion.rpt
global_connect

# WIRES
# Only the touched nets lose their wires. Every net keeps its guides: the
# router reads a net with wires as routed and leaves it alone in its first
# pass, and later passes need the guides to route again a kept net that
# ends up beside a marker.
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
# router finds them as new metal (run R5's extraction in this session
# gave 731,258 markers in the first pass).
set disturbed {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $touched $name] && [dict exists $before_wires $name]
      && [dict get $before_wires $name] ne [wire_signature $net]} {
    lappend disturbed $name
  }
}
if {[llength $disturbed] > 0} {
  error "ECO: [llength $disturbed] nets that keep their wires were changed before the route: [lrange $disturbed 0 9]"
}

# FILL
set fill_masters {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement
global_connect

# ROUTE
# The router can stop on a pin that has lost its access point beside a
# new cell (DRT-1231), on a net that was not touched, so the nets it names
# lose their wires as well and the route starts again.
set attempts 0
while {[catch {detailed_route -output_drc $reports/11_route_drc.rpt -drc_report_iter_step 1 \
                 -verbose 1 -single_step_dr} message]} {
  incr attempts
  set named [dict create]
  foreach word [regexp -all -inline {[^\s(){},]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
      dict set named [$net getName] $net
    }
  }
  if {$attempts > 3 || ![dict size $named]} {
    error "ECO route failed: $message"
  }
  puts "ECO: route stopped ($message), wires of [destroy_wires [dict values $named]] more nets removed"
  foreach name [dict keys $named] {
    dict set touched $name [dict get $named $name]
  }
}

# The router's own schedule runs its first three passes over the whole
# block, because a block with kept wires is routed incrementally there.
# One such pass routes the touched nets. The passes after it are the
# router's repair passes, which work only where markers are and may route
# a kept net again beside one. Its passes that rip up every net are left
# out, so that the kept nets stay where they are.
# The M4 blockages between the notch side pins stay through the route and
# go in the final stage, so the markers that the router holds against them
# alone (139 on R7) are not counted. After each pass the router's newest
# report is read, and the route ends when no other marker is left.
proc open_markers {reports} {
  set newest ""
  foreach file [glob -nocomplain $reports/11_route_drc.rpt-*.rpt] {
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
    if {[regexp {^\s*srcs:} $line] && ![string match *obstruction* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
file delete {*}[glob -nocomplain $reports/11_route_drc.rpt-*.rpt]

set route_start [clock seconds]
drt::step_dr 7 0 3 8 0 8 0.95 3 1
set left [open_markers $reports]
puts "ECO: route pass 0 (touched nets) [drt::detailed_route_num_drvs] violations, $left not against a blockage"
for {set pass 1} {$pass <= 56 && $left != 0} {incr pass} {
  set group [expr {($pass - 1) / 7}]
  set offset [expr {-(($pass - 1) % 7)}]
  set effort [lindex {8 8 8 8 8 16 32 64} $group]
  set drc_cost [expr {8 * [lindex {1 2 4 8 16 16 32 64} $group]}]
  set marker_cost [expr {32 * [lindex {1 1 1 2 4 4 8 16} $group]}]
  set fixed_cost [expr {8 * [lindex {2 4 10 50 100 100 100 100} $group]}]
  set decay [lindex {0.95 0.95 0.95 0.95 0.95 0.99 0.999 0.999} $group]
  drt::step_dr 7 $offset $effort $drc_cost $marker_cost $fixed_cost $decay 0 0
  set left [open_markers $reports]
  puts "ECO: route pass $pass [drt::detailed_route_num_drvs] violations, $left not against a blockage"
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
puts "ECO: route [expr {[clock seconds] - $route_start}] s, $violations violations, $left not against a blockage"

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

if {$left != 0} {
  write_db $build/11_eco_unrouted.odb
  error "ECO: $violations router violations left, database in $build/11_eco_unrouted.odb"
}
write_db $output

# TIMING AFTER
# The database is written before this extraction, which rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco_after.spef
read_extracted $build/eco_after.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/11_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/11_hold_paths.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "ECO: stage [expr {[clock seconds] - $stage_start}] s"
