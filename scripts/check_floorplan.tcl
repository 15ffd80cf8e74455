source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

# The top (TOP_DATABASE) is held to the chain targets only.
if {[info exists ::env(TOP_DATABASE)]} {
  set level denc
  read_db $::env(TOP_DATABASE)
} else {
  set level denc_slice
  read_db $::env(SLICE_DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set checked {}

proc result {name passed detail} {
  global failures checked
  lappend checked $name
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    lappend failures $name
  }
}

# SCAN CHAINS
# A chain is followed from a scan_in port of the level's own (one that
# does not enter a block), past buffers and inverters, into SI of a scan
# flop or D of a latch, and from its output onwards to a scan_out port.

# What a net leads to: {flop iterm}, {latch iterm} or {port bterm}.
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list latch $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The clock gate or clock port behind a clock pin.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc check_scan_chains {level} {
  set block [ord::get_db_block]
  set limit 400
  set balance_pct 2.0

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set own_ports 0
  set broken {}
  set lengths {}
  set chained [dict create]
  set lockups 0
  set changes 0
  set bare_changes {}
  set wrong_clock {}
  set open_exits {}
  set synchronizer_ends {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set into_block 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set into_block 1
        }
      }
    }
    if {$into_block} {
      continue
    }
    incr own_ports

    set flops 0
    set previous_flop ""
    set previous_kind ""
    set pending_change 0
    set end ""
    while {$net ne "NULL"} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        lappend broken "chain $index: [llength $next] ways on from [$net getName]"
        break
      }
      lassign [lindex $next 0] kind term
      if {$kind eq "port"} {
        set end [$term getName]
        break
      }
      set inst [$term getInst]
      if {[dict exists $chained [$inst getName]]} {
        lappend broken "chain $index: [$inst getName] met twice"
        break
      }
      dict set chained [$inst getName] $index
      set branch [clock_branch [$inst findITerm CLK]]
      if {$kind eq "flop"} {
        incr flops
        if {$previous_flop ne "" && $branch ne [clock_branch [$previous_flop findITerm CLK]]} {
          incr changes
          if {$previous_kind ne "latch"} {
            lappend bare_changes [$inst getName]
          }
        }
        set previous_flop $inst
        set net [[$inst findITerm QN] getNet]
      } else {
        incr lockups
        set net [[$inst findITerm Q] getNet]
        # A slice's exit lockup may sit on the root of the clock port
        # instead: the next element of the chain is beyond the boundary.
        set exit_on_root [expr {$level eq "denc_slice" && $branch eq "clk"
          && [llength [chain_next $net]] == 1 && [lindex [chain_next $net] 0 0] eq "port"}]
        if {!$exit_on_root && ($previous_flop eq "" || $branch ne [clock_branch [$previous_flop findITerm CLK]])} {
          lappend wrong_clock [$inst getName]
        }
      }
      set previous_kind $kind
    }
    if {$end eq ""} {
      if {$net eq "NULL"} {
        lappend broken "chain $index: open"
      }
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend broken "chain $index: ends at $end"
    }
    if {$level eq "denc_slice" && $previous_kind ne "latch"} {
      lappend open_exits $index
    }
    if {$previous_flop ne "" && [string match *first_stage* [$previous_flop getName]]} {
      lappend synchronizer_ends [$previous_flop getName]
    }
    lappend lengths $flops
  }

  if {[llength $lengths] == 0 || [tcl::mathfunc::max {*}$lengths] == 0} {
    result chains 0 "not stitched yet, no scan_in port reaches a scan flop"
    return
  }
  result chains [expr {[llength $broken] == 0 && [llength $lengths] == $own_ports}] \
    "[llength $lengths] chains traced from $own_ports own scan_in ports[expr {[llength $broken] ? ", broken: [lrange $broken 0 4]" : ""}]"

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  result chain_length [expr {$longest <= $limit}] "$shortest to $longest flops a chain (limit $limit)"
  result chain_balance [expr {$spread <= $balance_pct}] [format "spread %.2f%% (limit %.0f%%)" $spread $balance_pct]

  set flops_chained [tcl::mathop::+ {*}$lengths]
  result chain_coverage [expr {$flops_chained == $scan_flops}] "$flops_chained of $scan_flops scan flops in chains"

  set lockup_ok [expr {[llength $bare_changes] == 0 && [llength $wrong_clock] == 0 && [llength $open_exits] == 0}]
  set exits [expr {$level eq "denc_slice" ? ", [expr {[llength $lengths] - [llength $open_exits]}] of [llength $lengths] chains leave through one" : ""}]
  set problems {}
  if {[llength $bare_changes]} {
    lappend problems "no lockup before [lrange $bare_changes 0 4]"
  }
  if {[llength $wrong_clock]} {
    lappend problems "not on the branch in front: [lrange $wrong_clock 0 4]"
  }
  if {[llength $open_exits]} {
    lappend problems "no exit lockup on chains [lrange $open_exits 0 9]"
  }
  result chain_lockups $lockup_ok \
    "$lockups lockup latches, [expr {$changes - [llength $bare_changes]}] of $changes branch changes through one$exits[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
  result chain_ends [expr {[llength $synchronizer_ends] == 0}] \
    "[llength $synchronizer_ends] chains end on a synchronizer's first stage [lrange $synchronizer_ends 0 4]"
}

# VERDICT
# A miss listed in signoff/pending (key floorplan-LEVEL-ITEM) is printed
# but does not fail the check; a listed row with nothing failing under it does.
# At the top only the chains are checked here, so rows of other items are
# left to the top's own floorplan check.
proc report_verdict {level} {
  global failures checked
  set listed {}
  set pending_file $::env(DENC_ROOT)/signoff/pending
  if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp "^floorplan-$level-(\\S+)" $line -> item]} {
        lappend listed $item
      }
    }
    close $handle
  }
  set unlisted {}
  foreach failure $failures {
    if {$failure in $listed} {
      puts "MISS  $failure: listed in signoff/pending"
    } else {
      lappend unlisted $failure
    }
  }
  foreach item $listed {
    if {$item ni $failures && ($level eq "denc_slice" || $item in $checked)} {
      puts "FAIL  $item: listed in signoff/pending but passes; remove the row"
      lappend unlisted $item
    }
  }
  if {[llength $unlisted] > 0} {
    puts "check_floorplan: [llength $unlisted] failed: $unlisted"
    exit 1
  }
  if {[llength $failures] > 0} {
    puts "check_floorplan: passed with [llength $failures] listed misses: $failures"
  } else {
    puts "check_floorplan: all passed"
  }
  exit 0
}

if {$level eq "denc"} {
  check_scan_chains $level
  report_verdict $level
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Positive-area overlap of a box with a rectangle given in dbu.
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set width [ord::microns_to_dbu $slice_width]
set notch [ord::microns_to_dbu $notch_side]
set frame [ord::microns_to_dbu $frame_pitch]

# OUTLINE
set die [$block getDieArea]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $width && [$die yMax] == $width}]
result outline $outline_ok [format "die %.3f x %.3f um, W %.2f um" \
  [um [$die dx]] [um [$die dy]] $slice_width]
set grid_ok [expr {$width % $frame == 0 && $notch % $frame == 0}]
result frame $grid_ok [format "W %.2f and N %.2f um against the %.2f um frame" \
  $slice_width $notch_side $frame_pitch]
set ideal [expr {$slice_width / sqrt(3)}]
result notch_size [expr {abs($notch_side - $ideal) <= $frame_pitch / 2}] \
  [format "N %.2f um, W/sqrt(3) %.2f um" $notch_side $ideal]

# UTILIZATION OVER THE L
# Fill and decap cells (LEF class CORE SPACER) are left out, so that the
# final database reads like the placed one. Taps count as cells.
set cell_area 0
set macro_area 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {double($width) * $width - double($notch) * $notch}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]

# On the final database (SLICE_FINAL=1) the tree and repair are in, so the
# window below the target closes to the margin above it.
set final [expr {[info exists ::env(SLICE_FINAL)] && $::env(SLICE_FINAL)}]
set low [expr {$target_utilization - ($final ? $utilization_above : $utilization_below)}]
set high [expr {$target_utilization + $utilization_above}]
set side [expr {$utilization < $low ? ", below the window" : $utilization > $high ? ", above the window" : ""}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% over the L (%.0f um2 of cells, %.0f um2 of macros, L %.0f um2, %d fill cells left out), %s limits %.1f to %.1f%%%s" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$l_area / 1e6}] $fill_count \
    [expr {$final ? "final" : "placed"}] $low $high $side]

# NOTCH
set inside {}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  } elseif {[overlaps [$inst getBBox] 0 0 $notch $notch]} {
    lappend inside [$inst getName]
  }
}
result placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances not placed [lrange $unplaced 0 4]"
result notch_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the notch [lrange $inside 0 4]"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] 0 0 $notch $notch]} {
    incr rows_inside
  }
}
result notch_rows [expr {$rows_inside == 0}] "$rows_inside rows in the notch"

set strap_shapes 0
set strap_count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr strap_count
      if {[overlaps $sbox 0 0 $notch $notch]} {
        incr strap_shapes
      }
    }
  }
}
result notch_grid [expr {$strap_count > 0 && $strap_shapes == 0}] \
  "$strap_shapes of $strap_count supply shapes in the notch"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $notch && [$box yMax] >= $notch
      && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set hard_blockage 1
  }
}
result notch_blockage $hard_blockage "hard placement blockage over the whole notch"

# SUPPLY PINS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result supplies [expr {$floating == 0}] "$floating cell supply pins on no net"

# PIN SIDES
# Each interface, the edge that it must lie on and its layers.
set interfaces {
  capture_low   {notch_top {M3 M5}}
  capture_high  {inner_bottom {M3 M5}}
  groups        {notch_side {M4}}
  configuration {notch_side {M4}}
  bist          {notch_side {M4}}
  clock_reset   {notch_side {M4}}
  test_control  {notch_side {M4}}
  scan          {outer_east {M4}}
}

proc interface_of {name} {
  if {[regexp {^cap_data\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit < 256 ? "capture_low" : "capture_high"}]
  }
  if {$name in {cap_valid cap_first cap_last cap_ready cap_accept}} {
    return capture_low
  }
  if {[string match group_* $name]} {
    return groups
  }
  if {[string match cfg_* $name]} {
    return configuration
  }
  if {[string match bist_* $name]} {
    return bist
  }
  if {$name in {clk rst_n} || [string match slice_id* $name]} {
    return clock_reset
  }
  if {$name in {scan_en test_mode}} {
    return test_control
  }
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    return scan
  }
  return ""
}

proc on_edge {box edge} {
  global width notch
  switch $edge {
    notch_top    { return [expr {[$box yMin] == $notch && [$box xMax] <= $notch}] }
    inner_bottom { return [expr {[$box yMin] == 0 && [$box xMin] >= $notch}] }
    notch_side   { return [expr {[$box xMin] == $notch && [$box yMax] <= $notch}] }
    outer_east   { return [expr {[$box xMax] == $width}] }
  }
}

# Supply shapes on the pin layers, to find pins under a strap.
set strap_boxes {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend strap_boxes [list [[$sbox getTechLayer] getName] $sbox]
        }
      }
    }
  }
}

set counts [dict create]
set wrong [dict create]
set unclaimed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set interface [interface_of $name]
  if {$interface eq ""} {
    lappend unclaimed $name
    continue
  }
  lassign [dict get $interfaces $interface] edge layers
  dict incr counts $interface
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    dict lappend wrong $interface "$name has [llength $bpins] pins"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers || ![on_edge $box $edge]} {
      dict lappend wrong $interface [format "%s on %s at (%.3f %.3f)" $name $layer [um [$box xMin]] [um [$box yMin]]]
    }
    foreach entry $strap_boxes {
      lassign $entry strap_layer strap
      if {$strap_layer eq $layer && [overlaps $strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict lappend wrong $interface "$name under a $layer strap"
      }
    }
  }
}
foreach {interface rule} $interfaces {
  lassign $rule edge layers
  set count [expr {[dict exists $counts $interface] ? [dict get $counts $interface] : 0}]
  set problems [expr {[dict exists $wrong $interface] ? [dict get $wrong $interface] : {}}]
  result pins_$interface [expr {$count > 0 && [llength $problems] == 0}] \
    "$count ports on the $edge edge, layers $layers[expr {[llength $problems] ? ", wrong: [lrange $problems 0 4]" : ""}]"
}
result pins_all [expr {[llength $unclaimed] == 0}] "[llength $unclaimed] ports outside every interface [lrange $unclaimed 0 4]"

# Every signal pin is a wire's width across and lies on its layer's track,
# because the kit takes only rectangles on M1 to M7: a wider pin leaves a
# notch where the top's wire ends on it.
set odd_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set across [list [$box yMin] [$box yMax]]
        set tracks [$grid getGridY]
      } else {
        set across [list [$box xMin] [$box xMax]]
        set tracks [$grid getGridX]
      }
      incr signal_pins
      lassign $across low high
      set centre [expr {($low + $high) / 2}]
      if {$high - $low != [$layer getWidth] || [lsearch -integer -sorted $tracks $centre] < 0} {
        lappend odd_pins [format "%s on %s at %.3f to %.3f" [$bterm getName] [$layer getName] [um $low] [um $high]]
      }
    }
  }
}
result pins_wire_width [expr {$signal_pins > 0 && [llength $odd_pins] == 0}] \
  "[expr {$signal_pins - [llength $odd_pins]}] of $signal_pins signal pins a wire wide and on track[expr {[llength $odd_pins] ? ", not: [lrange $odd_pins 0 4]" : ""}]"

# Group pins face the top's open band, above its memory rows.
set band_low [ord::microns_to_dbu $group_pins_from]
set low_groups {}
foreach bterm [$block getBTerms] {
  if {![string match group_* [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] < $band_low} {
    lappend low_groups [$bterm getName]
  }
}
result pins_group_band [expr {[llength $low_groups] == 0}] \
  "group pins at or above [um $band_low] um on the notch side edge[expr {[llength $low_groups] ? ", not: [lrange $low_groups 0 4]" : ""}]"

# The clock and reset enter at the concave corner.
set corner_reach [ord::microns_to_dbu 5.0]
set far {}
foreach name {clk rst_n} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {[$box yMax] < $notch - $corner_reach} {
    lappend far $name
  }
}
result pins_corner [expr {[llength $far] == 0}] "clk and rst_n within 5 um of the concave corner[expr {[llength $far] ? ", not: $far" : ""}]"

# MACROS
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
    lappend macros [list $lane $inst]
  }
}
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] $macro_master instances"

set grid_x [ord::microns_to_dbu $macro_grid_x]
set grid_y [ord::microns_to_dbu $macro_grid_y]
foreach entry [lsort -integer -index 0 $macros] {
  lassign $entry lane inst
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $macro_orientation} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $width} {
    lappend problems "outside the die"
  }
  if {[overlaps $box [expr {-$halo}] [expr {-$halo}] [expr {$notch + $halo}] [expr {$notch + $halo}]]} {
    lappend problems "in the notch or its halo"
  }
  if {[$box xMin] % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
    lappend problems "off the macro grid"
  }
  if {$lane < 4 && $width - [$box yMax] > $grid_y} {
    lappend problems "not on the north edge"
  }
  if {$lane >= 4 && $width - [$box xMax] > $grid_x} {
    lappend problems "not on the east edge"
  }
  result macro_lane$lane [expr {[llength $problems] == 0}] [format "%s at (%.3f %.3f) %s%s" \
    [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] \
    [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
}

# CHANNELS
# The channel in front of a lane macro's pins runs west to the next macro,
# the notch or the die edge. Each must hold at least the lane channel that
# the north row was laid out with.
set master [[ord::get_db] findMaster $macro_master]
set planned [expr {($slice_width - 5 * [um [$master getWidth]] - $east_channel) / 4}]
set obstacles [list [list notch 0 0 $notch $notch]]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  lappend obstacles [list [lindex $entry 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach entry [lsort -integer -index 0 $macros] {
  lassign $entry lane inst
  set box [$inst getBBox]
  set reach 0
  set facing "the die edge"
  foreach obstacle $obstacles {
    lassign $obstacle name x1 y1 x2 y2
    if {$name ne $lane && $x2 <= [$box xMin] && $x2 > $reach && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      set reach $x2
      set facing [expr {$name eq "notch" ? "the notch" : "lane $name"}]
    }
  }
  set channel [um [expr {[$box xMin] - $reach}]]
  result channel_lane$lane [expr {$channel >= $planned - 1e-6}] \
    [format "%.3f um from the pins to %s, at least %.3f um" $channel $facing $planned]
}

# The notch as built: the largest square at the concave corner that no
# row or instance enters.
set clear $width
foreach row [$block getRows] {
  set box [$row getBBox]
  set clear [expr {min($clear, max([$box xMin], [$box yMin]))}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set clear [expr {min($clear, max([$box xMin], [$box yMin]))}]
}
result notch_clear [expr {$clear >= $notch && abs([um $clear] - $ideal) <= $frame_pitch / 2}] \
  [format "%.3f um clear at the concave corner, planned %.2f um, W/sqrt(3) %.2f um" [um $clear] $notch_side $ideal]

# ROUTING LAYERS
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "supply [[$sbox getTechLayer] getName]"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "net [$net getName] on [$layer getName]"
      }
    }
  }
}
result routing_layers [expr {$max_routing_layer eq "M6" && [llength $above] == 0}] \
  "flow limit $min_routing_layer to $max_routing_layer, $routed routed nets, [llength $above] shapes above [lrange $above 0 4]"

check_scan_chains $level
report_verdict $level
