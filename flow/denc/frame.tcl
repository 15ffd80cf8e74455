# Slice instances by number, as a list of {number instance}.
proc slice_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "denc_slice"} {
      continue
    }
    if {![regexp {([0-9]+)$} [$inst getName] -> number]} {
      error "no slice number in [$inst getName]"
    }
    lappend found [list $number $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[lmap entry $found {lindex $entry 0}] ne {0 1 2 3}} {
    error "expected slices 0 to 3, found [lmap entry $found {lindex $entry 0}]"
  }
  return $found
}

# A box of a master in die coordinates, for the four orientations that
# keep the axes (the slices and the mirror macros use no others).
proc transformed {inst box} {
  lassign $box x1 y1 x2 y2
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
    MX {return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]]}
    MY {return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]]}
    R180 {return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] \
      [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]]}
  }
  error "[$inst getName]: orientation [$inst getOrient] is not handled"
}

# The L of a slice in die coordinates: the rectangles of its M1
# obstruction, which cover the L and leave the notch out.
proc slice_arms {inst} {
  set arms {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq "M1"} {
      lappend arms [transformed $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $arms
}

# The notch of a slice in die coordinates. In the slice's own frame it is
# the square at the origin, up to the arm that starts at x = 0.
proc slice_notch {inst} {
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMin] == 0} {
      set side [$box yMin]
      return [transformed $inst [list 0 0 $side $side]]
    }
  }
  error "no notch in [[$inst getMaster] getName]"
}

# OpenROAD's placers and tap inserter take a block as its bounding box,
# which would close the notches. Around those steps the slice master is
# declared a cover, which they skip while keeping its pins on their nets.
# The L stays protected by the hard placement blockages and by the cut rows.
proc with_slices_as_cover {body} {
  set master [[ord::get_db] findMaster denc_slice]
  $master setType COVER
  catch {uplevel 1 $body} result options
  $master setType BLOCK
  return -options $options $result
}

# Rows are split wherever they cross one of the rectangles, grown by a
# halo. Pieces narrower than ten sites are dropped.
proc cut_rows_around {rects halo_x halo_y} {
  set block [ord::get_db_block]
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {[$box yMax] <= $y1 - $halo_y || [$box yMin] >= $y2 + $halo_y} {
        continue
      }
      set cut_low [expr {$x1 - $halo_x}]
      set cut_high [expr {$x2 + $halo_x}]
      set kept {}
      foreach piece $pieces {
        lassign $piece low high
        if {$high <= $cut_low || $low >= $cut_high} {
          lappend kept $piece
          continue
        }
        if {$low < $cut_low} {
          lappend kept [list $low [expr {$low + ($cut_low - $low) / $site_width * $site_width}]]
        }
        if {$high > $cut_high} {
          set start [expr {$low + (($cut_high - $low + $site_width - 1) / $site_width) * $site_width}]
          lappend kept [list $start $high]
        }
      }
      set pieces $kept
    }
    if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece low high
      set sites [expr {($high - $low) / $site_width}]
      if {$sites >= 10} {
        odb::dbRow_create $block ${name}_$index $site $low $y $orient HORIZONTAL $sites $site_width
        incr index
      }
    }
  }
}

# Centre of the vertical channel (axis 0, an x) or of the horizontal one
# (axis 1, a y), between the slices' bounding boxes.
proc channel_centre {axis} {
  set side [[[ord::get_db_block] getDieArea] xMax]
  set middle [expr {$side / 2}]
  set low 0
  set high $side
  foreach entry [slice_instances] {
    set box [[lindex $entry 1] getBBox]
    set box_low [expr {$axis == 0 ? [$box xMin] : [$box yMin]}]
    set box_high [expr {$axis == 0 ? [$box xMax] : [$box yMax]}]
    if {$box_high <= $middle} {
      set low [expr {max($low, $box_high)}]
    } else {
      set high [expr {min($high, $box_low)}]
    }
  }
  return [expr {($low + $high) / 2}]
}

# Centres of the strap pairs across the die, on axis 0 (x) for the M9
# straps. The first pair lies fully inside the die.
proc strap_pairs {axis} {
  global strap_width strap_spacing strap_pitch
  set pitch [ord::microns_to_dbu $strap_pitch]
  set reach [ord::microns_to_dbu [expr {$strap_width + $strap_spacing / 2}]]
  set side [[[ord::get_db_block] getDieArea] xMax]
  set centre [expr {[channel_centre $axis] % $pitch}]
  if {$centre < $reach} {
    incr centre $pitch
  }
  set pairs {}
  for {} {$centre + $reach <= $side} {incr centre $pitch} {
    lappend pairs $centre
  }
  return $pairs
}

# A stage opens its database with the slow corner, or the corners given,
# the slice's view of each and the flow constraints.
proc open_top {database {corners {ss}}} {
  read_kit_liberty $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(TOP_VIEWS)/denc_slice_$corner.lib
  }
  read_db $database
  read_sdc $::env(TOP_SDC)
  set_kit_rc
  set_wire_rc -clock -resistance [lindex $::top_clock_wire_rc 0] -capacitance [lindex $::top_clock_wire_rc 1]
  set_kit_dont_use
}

# Setup at SS and hold at FF (at SS when FF is not loaded) in the
# constraints read last, in ps and ns, for the run records.
proc report_slack {label} {
  set hold_corner [expr {[sta::find_scene ff] ne "NULL" ? "ff" : "ss"}]
  set setup [sta::find_scene ss]
  puts [format "%s: setup ss worst %.1f ps, total %.2f ns; hold %s worst %.1f ps" $label \
    [expr {[sta::worst_slack_scene $setup max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $setup max] * 1e9}] \
    $hold_corner [expr {[sta::worst_slack_scene [sta::find_scene $hold_corner] min] * 1e12}]]
  return $hold_corner
}

# Timing in one sign-off mode. Its SDC replaces the flow's for the rest of
# the session, and it names its includes from the project root.
proc report_mode {mode reports stage} {
  set here [pwd]
  cd $::env(DENC_ROOT)
  read_sdc sdc/denc/$mode.sdc
  cd $here
  set hold_corner [report_slack "$mode mode"]
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_setup.rpt
  report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -digits 1 \
    > $reports/${stage}_${mode}_hold.rpt
}

# Utilization over the rows, which cover the notches and the channel cross
# only; the tools' own figure counts the slices' bounding boxes. Taps
# count as cells, fill and decap do not.
proc report_row_utilization {} {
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
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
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
}

# A square true-colour PNG from a list of {r g b}, row by row from the top.
proc write_png {canvas pixels file} {
  set raw ""
  for {set row 0} {$row < $pixels} {incr row} {
    append raw [binary format c 0]
    foreach colour [lrange $canvas [expr {$row * $pixels}] [expr {($row + 1) * $pixels - 1}]] {
      append raw [binary format ccc {*}$colour]
    }
  }
  set out [open $file wb]
  puts -nonewline $out [binary format H* 89504e470d0a1a0a]
  foreach {type data} [list IHDR [binary format IIccccc $pixels $pixels 8 2 0 0 0] \
      IDAT [zlib compress $raw 9] IEND ""] {
    set body $type$data
    puts -nonewline $out [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
  }
  close $out
  puts "picture: $file"
}

# The central square, from the lowest to the highest notch edge, which is
# the same on both axes.
proc central_square {} {
  set side [[[ord::get_db_block] getDieArea] xMax]
  set low $side
  set high 0
  foreach entry [slice_instances] {
    lassign [slice_notch [lindex $entry 1]] x1 y1 x2 y2
    set low [expr {min($low, $x1, $y1)}]
    set high [expr {max($high, $x2, $y2)}]
  }
  return [list $low $high]
}

# LANDING ROWS
# A pin on the over-slice layer above a slice has its wire run straight
# across the slice. Its column is the notch or capture part of that slice's
# width, keyed edge/slice/part, with the ports in the order of their pins.
proc landing_columns {} {
  global over_slice_layer
  set block [ord::get_db_block]
  set level [[[ord::get_db_tech] findLayer $over_slice_layer] getRoutingLevel]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set spans {}
  foreach entry [slice_instances] {
    lassign $entry number inst
    set box [$inst getBBox]
    lassign [slice_notch $inst] notch_left - notch_right -
    set edge [expr {[$box yMin] < $middle ? "south" : "north"}]
    lappend spans [list $edge $number notch $notch_left $notch_right]
    if {[$box xMin] < $notch_left} {
      lappend spans [list $edge $number capture [$box xMin] $notch_left]
    } else {
      lappend spans [list $edge $number capture $notch_right [$box xMax]]
    }
  }
  set columns [dict create]
  foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] != $level} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [expr {[$box yMin] < $middle ? "south" : "north"}]
    foreach span $spans {
      lassign $span slice_edge number part low high
      if {$slice_edge eq $edge && $x > $low && $x < $high} {
        dict lappend columns $edge/$number/$part [list $x $bterm]
        dict set spans_of $edge/$number/$part [list $low $high]
      }
    }
  }
  set result [dict create]
  foreach key [lsort [dict keys $columns]] {
    lassign [dict get $spans_of $key] low high
    set ports [lmap entry [lsort -integer -index 0 [dict get $columns $key]] {lindex $entry 1}]
    dict set result $key [list [lindex [split $key /] 0] $low $high $ports]
  }
  return $result
}

# Row levels across a column, from the pin's edge inward. Each is
# {y orient segments}, the segments being the row pieces inside the span
# less every fixed cell (taps, and cells placed by these procs). A level
# that covers less than nine tenths of the span (beside a memory) is
# skipped.
proc row_levels {edge low high} {
  set block [ord::get_db_block]
  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {max($low, [$box xMin])}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    set end [expr {min($high, [$box xMax])}]
    set end [expr {[$box xMin] + (($end - [$box xMin]) / $site) * $site}]
    if {$end - $start < 10 * $site} {
      continue
    }
    dict lappend levels [$box yMin] [list $start $end [$row getOrient] $site]
  }
  set ordered [lsort -integer [dict keys $levels]]
  if {$edge eq "north"} {
    set ordered [lreverse $ordered]
  }
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set result {}
  foreach y $ordered {
    set pieces [lsort -integer -index 0 [dict get $levels $y]]
    set covered [tcl::mathop::+ {*}[lmap piece $pieces {expr {[lindex $piece 1] - [lindex $piece 0]}}]]
    if {$covered < 0.9 * ($high - $low)} {
      continue
    }
    set taken [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
    set segments {}
    foreach piece $pieces {
      lassign $piece start end orient site
      foreach cell $taken {
        lassign $cell cell_low cell_high
        if {$cell_high <= $start || $cell_low >= $end} {
          continue
        }
        if {$cell_low - $start >= $site} {
          lappend segments [list $start $cell_low]
        }
        set start [expr {max($start, $cell_high)}]
      }
      if {$end - $start >= $site} {
        lappend segments [list $start $end]
      }
    }
    lappend result [list $y $orient $site $segments]
  }
  return $result
}

proc level_length {level} {
  return [tcl::mathop::+ 0 {*}[lmap segment [lindex $level 3] {expr {[lindex $segment 1] - [lindex $segment 0]}}]]
}

# Cells placed in one row level in the order of their targets, each as
# near its target x as that order allows: cells go to the segment of their
# target, the fullest segments hand their end cells to a neighbour, and
# each segment is packed by clustering (the Abacus legalizer on one row).
# Items are {instance target}, the target being the wanted centre. The
# cells are fixed, and their displacements returned.
proc pack_level {level items} {
  lassign $level y orient site segments
  set count [llength $segments]
  set members [lrepeat $count {}]
  set room [lmap segment $segments {expr {[lindex $segment 1] - [lindex $segment 0]}}]
  foreach item [lsort -integer -index 1 $items] {
    lassign $item inst target
    set best 0
    set best_distance ""
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $segments $index] low high
      set distance [expr {$target < $low ? $low - $target : ($target > $high ? $target - $high : 0)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set width [[$inst getMaster] getWidth]
    lset members $best [linsert [lindex $members $best] end [list $inst $target $width]]
    lset room $best [expr {[lindex $room $best] - $width}]
  }

  # Overflow moves to the neighbour with more room, one end cell at a time.
  for {set pass 0} {$pass < 100000} {incr pass} {
    set full -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $room $index] < 0} {
        set full $index
        break
      }
    }
    if {$full < 0 || $count == 1} {
      break
    }
    set left [expr {$full > 0 ? [tcl::mathop::+ {*}[lrange $room 0 [expr {$full - 1}]]] : 0}]
    set right [expr {$full < $count - 1 ? [tcl::mathop::+ {*}[lrange $room [expr {$full + 1}] end]] : 0}]
    set cells [lindex $members $full]
    if {$full == $count - 1 || ($full > 0 && $left > $right)} {
      set moved [lindex $cells 0]
      set target_index [expr {$full - 1}]
      lset members $full [lrange $cells 1 end]
      lset members $target_index [linsert [lindex $members $target_index] end $moved]
    } else {
      set moved [lindex $cells end]
      set target_index [expr {$full + 1}]
      lset members $full [lrange $cells 0 end-1]
      lset members $target_index [linsert [lindex $members $target_index] 0 $moved]
    }
    set width [lindex $moved 2]
    lset room $full [expr {[lindex $room $full] + $width}]
    lset room $target_index [expr {[lindex $room $target_index] - $width}]
  }
  if {[tcl::mathfunc::min {*}$room] < 0} {
    error "row at [ord::dbu_to_microns $y] um: no room for [llength $items] cells between its fixed cells"
  }

  set displacements {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $segments $index] low high
    set cells [lindex $members $index]
    if {[llength $cells] == 0} {
      continue
    }
    # Clusters are {x width sum count first}, sum being the targets less
    # each cell's offset in its cluster.
    set clusters {}
    set position 0
    foreach cell $cells {
      lassign $cell inst target width
      set left_target [expr {$target - $width / 2}]
      lappend clusters [list 0 $width $left_target 1 $position]
      incr position
      while 1 {
        set last [lindex $clusters end]
        lassign $last - width sum number first
        set x [expr {min(max(double($sum) / $number, $low), $high - $width)}]
        lset clusters end 0 $x
        if {[llength $clusters] < 2} {
          break
        }
        lassign [lindex $clusters end-1] previous_x previous_width previous_sum previous_number previous_first
        if {$previous_x + $previous_width <= $x} {
          break
        }
        set merged [list 0 [expr {$previous_width + $width}] \
          [expr {$previous_sum + $sum - $number * $previous_width}] [expr {$previous_number + $number}] $previous_first]
        set clusters [lreplace $clusters end-1 end $merged]
      }
    }

    # Sites, then a pass each way so that rounding leaves no overlap.
    set places {}
    foreach cluster $clusters {
      lassign $cluster x - - number first
      set x [expr {$low + int(round(($x - $low) / $site)) * $site}]
      for {set member $first} {$member < $first + $number} {incr member} {
        lappend places $x
        set x [expr {$x + [lindex $cells $member 2]}]
      }
    }
    set previous_end $low
    for {set member 0} {$member < [llength $cells]} {incr member} {
      set x [expr {max([lindex $places $member], $previous_end)}]
      lset places $member $x
      set previous_end [expr {$x + [lindex $cells $member 2]}]
    }
    set next_start $high
    for {set member [expr {[llength $cells] - 1}]} {$member >= 0} {incr member -1} {
      set x [expr {min([lindex $places $member], $next_start - [lindex $cells $member 2])}]
      if {$x < $low} {
        error "row at [ord::dbu_to_microns $y] um: segment of [ord::dbu_to_microns [expr {$high - $low}]] um overfull"
      }
      lset places $member $x
      set next_start $x
    }

    foreach cell $cells x $places {
      lassign $cell inst target width
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend displacements [expr {abs($x + $width / 2 - $target)}]
    }
  }
  return $displacements
}

# Landing rows of each column: enough levels from the pin's edge for one
# buffer a pin at no more than landing_fill of their length, dealt out pin
# by pin. Returns the column dict with the number of levels added.
proc landing_plan {} {
  global landing_buffer landing_fill
  set width [[[ord::get_db] findMaster $landing_buffer] getWidth]
  set plan [dict create]
  dict for {key column} [landing_columns] {
    lassign $column edge low high ports
    set levels [row_levels $edge $low $high]
    set length [level_length [lindex $levels 0]]
    set demand [expr {double([llength $ports]) * $width}]
    set rows [expr {int(ceil($demand / ($length * $landing_fill)))}]
    puts [format "landing rows %-16s %4d pins, %6.1f um of buffers, %d rows of %5.1f um, %.0f%% full" \
      $key [llength $ports] [ord::dbu_to_microns [expr {int($demand)}]] $rows [ord::dbu_to_microns $length] \
      [expr {100.0 * $demand / ($rows * $length)}]]
    dict set plan $key [list {*}$column $rows [lrange $levels 0 [expr {$rows - 1}]]]
  }
  return $plan
}

# Items dealt out over levels in turn, in the order given.
proc deal_out {levels items} {
  set items [lsort -integer -index 1 $items]
  set count [llength $levels]
  set shares [lrepeat $count {}]
  set index 0
  foreach item $items {
    set level [expr {$index % $count}]
    lset shares $level [linsert [lindex $shares $level] end $item]
    incr index
  }
  set displacements {}
  foreach level $levels share $shares {
    lappend displacements {*}[pack_level $level $share]
  }
  return $displacements
}

proc pin_centre_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The box that a column's landing rows fill, kept free during global
# placement.
proc landing_box {low high levels} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set y_values [lmap level $levels {lindex $level 0}]
  return [list $low [tcl::mathfunc::min {*}$y_values] $high [expr {[tcl::mathfunc::max {*}$y_values] + $height}]]
}

# Cell area over row area in each band of the central square and in the
# arms, without taps and fill, and the transmit select's share.
proc report_bands {} {
  global mirror_master
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  lassign [central_square] low high
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $mirror_master} {
      set box [$inst getBBox]
      if {[$box yMin] > $middle} {
        lappend north [$box yMin] [$box yMax]
      } else {
        lappend south [$box yMin] [$box yMax]
      }
    }
  }
  set north_low [tcl::mathfunc::min {*}$north]
  set north_high [tcl::mathfunc::max {*}$north]
  set south_low [tcl::mathfunc::min {*}$south]
  set south_high [tcl::mathfunc::max {*}$south]
  set side [[$block getDieArea] xMax]
  set channel_low 0
  set channel_high $side
  foreach entry [slice_instances] {
    set box [[lindex $entry 1] getBBox]
    if {[$box yMin] < $middle} {
      set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    }
  }
  set bands [list \
    [list "north band" $low $north_high $high $high] \
    [list "northern memory row" $low $north_low $high $north_high] \
    [list "middle band" $low $south_high $high $north_low] \
    [list "southern memory row" $low $south_low $high $south_high] \
    [list "south band" $low $low $high $south_low] \
    [list "west arm" 0 $channel_low $low $channel_high] \
    [list "east arm" $high $channel_low $side $channel_high]]
  set rows_area [lrepeat [llength $bands] 0.0]
  set cells_area [lrepeat [llength $bands] 0.0]
  set select_area [lrepeat [llength $bands] 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index 0
    foreach band $bands {
      lassign $band - x1 y1 x2 y2
      set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        lset rows_area $index [expr {[lindex $rows_area $index] + double($dx) * $dy}]
      }
      incr index
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set index 0
    foreach band $bands {
      lassign $band - x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        lset cells_area $index [expr {[lindex $cells_area $index] + $area}]
        if {[string match u_tx_arbiter/u_select/* [$inst getName]]} {
          lset select_area $index [expr {[lindex $select_area $index] + $area}]
        }
        break
      }
      incr index
    }
  }
  puts [format "%-20s %15s %9s %9s %6s %9s" band "y (um)" "rows um2" "cells um2" fill "select um2"]
  foreach band $bands rows $rows_area cells $cells_area select $select_area {
    lassign $band name - y1 - y2
    puts [format "%-20s %7.1f-%7.1f %9.0f %9.0f %5.1f%% %9.0f" $name [ord::dbu_to_microns $y1] \
      [ord::dbu_to_microns $y2] [expr {$rows / 1e6}] [expr {$cells / 1e6}] \
      [expr {$rows > 0 ? 100 * $cells / $rows : 0}] [expr {$select / 1e6}]]
  }
}

proc mean_microns {values} {
  return [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Port buffers and capture registers against their pins' x, by column.
proc report_landing {} {
  global landing_registers
  set pattern [join $landing_registers |]
  set limit [ord::microns_to_dbu 1.0]
  puts [format "%-16s %5s %7s %7s %7s %9s %7s %7s" column pins "mean um" "max um" "over 1" registers "mean um" "max um"]
  dict for {key column} [landing_columns] {
    lassign $column edge low high ports
    set buffer_offsets {}
    set register_offsets {}
    foreach bterm $ports {
      set pin_x [pin_centre_x $bterm]
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
      set box [$buffer getBBox]
      lappend buffer_offsets [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[regexp "^($pattern)" [[$iterm getInst] getName]]} {
          set box [[$iterm getInst] getBBox]
          lappend register_offsets [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
        }
      }
    }
    set over 0
    foreach value $buffer_offsets {
      if {$value > $limit} {
        incr over
      }
    }
    set line [format "%-16s %5d %7.2f %7.2f %7d" $key [llength $buffer_offsets] [mean_microns $buffer_offsets] \
      [ord::dbu_to_microns [tcl::mathfunc::max {*}$buffer_offsets]] $over]
    if {[llength $register_offsets] > 0} {
      append line [format " %9d %7.2f %7.2f" [llength $register_offsets] [mean_microns $register_offsets] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}$register_offsets]]]
    }
    puts $line
  }
}

# ROUTING LAYER ADJUSTMENTS
# Each routing layer gives up the share of its tracks in route_adjustment.
# The global route, the ECO and the quick route take them from here.
proc apply_route_adjustments {} {
  global route_adjustment
  dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# HOLD AT THE PORT REGISTERS
# An input port's hold delay belongs beside the register that it feeds.
# The resizer's hold repair put its delay cell after the port buffer, where
# it drove the whole port wire: on run 28's routed top, cap_data[732] had
# an HB4xp67 driving 14.8 fF with a 346 ps output slew, 230 ps at SS, and
# a second one beside its S0 register, 220 ps at SS, for 177 ps at FF
# where about 50 ps were wanted (setup -218.8 ps at SS). Here each data
# pin of a register on a port buffer's net that misses hold at FF by less
# than the margin gets a delay cell at the pin, which drives only the pin:
# the smallest of port_hold_cells whose delay at FF covers the miss, and
# another one in front of it while the miss stays. The ports are the
# inputs with a budget, so clock, reset, scan, test and TAP inputs are
# left to the resizer. Returns the number of cells put in.
proc hold_at_port_registers {margin} {
  global port_hold_cells
  set block [ord::get_db_block]
  set quiet {clk tck rst_n trst_n scan_en test_mode tms tdi scan_in*}
  set inserted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set wanted {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || [tcl::mathop::+ {*}[lmap pattern $quiet {string match $pattern $name}]]} {
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach first [$net getITerms] {
        set output [[$first getInst] getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        # The register may sit behind the delay cells of an earlier pass.
        set nets [list [$output getNet]]
        while {[llength $nets] > 0} {
          set nets [lassign $nets branch]
          foreach load [$branch getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set inst [$load getInst]
            if {[string match port_hold* [$inst getName]]} {
              lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
              lappend wanted $load
            }
          }
        }
      }
    }
    set short {}
    foreach load $wanted {
      set pin [get_pins [[$load getInst] getName]/D]
      set slack [expr {[get_property $pin slack_min] * 1e12}]
      if {$slack < $margin} {
        lappend short [list $load $pin [expr {$margin - $slack}]]
      }
    }
    puts [format "hold at the port registers, pass %d: %d register data pins on input ports, %d short of %.1f ps" \
      $pass [llength $wanted] [llength $short] $margin]
    if {[llength $short] == 0} {
      break
    }
    foreach entry $short {
      lassign $entry load pin miss
      set cell [lindex $port_hold_cells end 0]
      foreach candidate $port_hold_cells {
        lassign $candidate master delay
        if {$delay >= $miss} {
          set cell $master
          break
        }
      }
      lassign [$load getAvgXY] found x y
      insert_buffer -load_pins $pin -buffer_cell $cell \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name port_hold -net_name port_hold
      incr inserted
    }
  }
  return $inserted
}
