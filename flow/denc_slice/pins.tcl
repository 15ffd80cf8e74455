source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

read_db $::env(SLICE_BUILD)/1_floorplan.odb
set block [ord::get_db_block]

# Ports matching a pattern, in bus order.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[([0-9]+)\]$} $name -> bit
      if {![info exists bit]} {
        set bit 0
      }
      lappend names [list $name $bit]
      unset bit
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] {lindex $entry 0}]
}

proc bus_slice {pattern first last} {
  return [lrange [ports $pattern] $first $last]
}

# How far a pin shape reaches below and above its track centre, across the
# edge. Every pin is exactly as wide as a wire of its layer, because the kit
# allows only rectangles on M1 to M7 and a wider pin leaves a notch where
# the top's wire ends on it.
proc pin_reach {layer} {
  set half_width [expr {[$layer getWidth] / 2}]
  return [list $half_width $half_width]
}

# Spacing that the technology asks around a pin shape of that width.
proc pin_spacing {layer length} {
  lassign [pin_reach $layer] below above
  return [$layer getSpacing [expr {$below + $above}] $length]
}

# Track centres of a layer, across the edge, whose pin shapes keep their
# spacing to the power straps of that layer.
proc free_tracks {layer low high length} {
  global strap_bands
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  lassign [pin_reach $layer] below above
  set spacing [pin_spacing $layer $length]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set blocked 0
    if {[dict exists $strap_bands [$layer getName]]} {
      foreach band [dict get $strap_bands [$layer getName]] {
        lassign $band band_low band_high
        if {$track + $above + $spacing > $band_low && $track - $below - $spacing < $band_high} {
          set blocked 1
          break
        }
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# Pins along one edge, alternating over the layers and spread evenly over
# the span. The shape starts on the edge and points into the L. Pins of one
# layer stand as many tracks apart as their width and spacing need.
proc place_edge {names edge position low high layers {pin_length ""}} {
  if {$pin_length eq ""} {
    set pin_length $::pin_length
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer_count [llength $layers]
  for {set index 0} {$index < $layer_count} {incr index} {
    set layer_name [lindex $layers $index]
    set layer [$tech findLayer $layer_name]
    set share {}
    for {set pin $index} {$pin < [llength $names]} {incr pin $layer_count} {
      lappend share [lindex $names $pin]
    }
    lassign [pin_reach $layer] below above
    set separation [expr {int(ceil(double($below + $above + [pin_spacing $layer $pin_length]) / [$layer getPitch]))}]
    set tracks [free_tracks $layer $low $high $pin_length]
    if {[llength $tracks] < $separation * [llength $share]} {
      error "$edge edge: [llength $share] pins on $layer_name need [expr {$separation * [llength $share]}] free tracks, [llength $tracks] found"
    }
    puts [format "%s edge: %d pins on %s, %d free tracks, %d tracks a pin" $edge [llength $share] \
      $layer_name [llength $tracks] $separation]
    set step [expr {double([llength $tracks]) / [llength $share]}]
    for {set pin 0} {$pin < [llength $share]} {incr pin} {
      set track [lindex $tracks [expr {int(($pin + 0.5) * $step)}]]
      set bterm [$block findBTerm [lindex $share $pin]]
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      set bpin [odb::dbBPin_create $bterm]
      set across_low [expr {$track - $below}]
      set across_high [expr {$track + $above}]
      switch $edge {
        south {
          set box [list $across_low $position $across_high [expr {$position + $pin_length}]]
        }
        north {
          set box [list $across_low [expr {$position - $pin_length}] $across_high $position]
        }
        west {
          set box [list $position $across_low [expr {$position + $pin_length}] $across_high]
        }
        east {
          set box [list [expr {$position - $pin_length}] $across_low $position $across_high]
        }
      }
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus FIRM
    }
  }
}

# STRAP BANDS
# The grid is built later from the same settings. pdngen puts the centre of
# a pair's first strap one offset from the core's edge, and the core starts
# a row above the die on the y axis.
set core [$block getCoreArea]
set strap_bands [dict create]
foreach {layer_name width spacing origin} [list M5 0.12 0.072 [$core xMin] M6 0.288 0.096 [$core yMin]] {
  set bands {}
  set first [expr {[ord::dbu_to_microns $origin] + $strap_offset}]
  for {set centre $first} {$centre < $slice_width} {set centre [expr {$centre + $strap_pitch}]} {
    lappend bands [list [ord::microns_to_dbu [expr {$centre - $width / 2}]] \
      [ord::microns_to_dbu [expr {$centre + 1.5 * $width + $spacing}]]]
  }
  dict set strap_bands $layer_name $bands
}

set pin_length [ord::microns_to_dbu 0.192]
set width [ord::microns_to_dbu $slice_width]
set notch [ord::microns_to_dbu $notch_side]
set margin [ord::microns_to_dbu 0.864]

# CAPTURE LAYERS
# The top mirrors two of the slices about a vertical axis, and its track
# grid can hold only one vertical layer's pins of a mirrored slice on track.
# Off-track pins on M3, M4 and M5 had no access point at the top, while
# off-track M6 pins had, so the capture pins use M3 alone.
set capture_layers {M3}

# CAPTURE, LANES 0 TO 3
# Notch top edge, lane 0 at the west end under its macro, then the beat
# controls toward the concave corner.
set names {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend names {*}[bus_slice cap_data* [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
lappend names cap_valid cap_first cap_last cap_accept cap_ready
place_edge $names south $notch $margin [expr {$notch - $margin}] $capture_layers

# CAPTURE, LANES 4 TO 7
# Inner bottom edge, from the notch to the east stack. Lane 7's memory
# stands in the stack's bottom corner and obstructs M1 to M4 down to the
# edge, with a VSS rail beside it, so the pins stop short of its halo; run
# R2 had 21 pins under it, and 9 of them shorted.
set memory_width [[[ord::get_db] findMaster $macro_master] getWidth]
set stack_x [expr {int(floor(double($width - $memory_width) / [ord::microns_to_dbu $macro_grid_x] + 1e-6)) \
  * [ord::microns_to_dbu $macro_grid_x]}]
set stack_edge [expr {$stack_x - [ord::microns_to_dbu $macro_halo] - $margin}]
set names [bus_slice cap_data* 256 511]
place_edge $names south 0 [expr {$notch + $margin}] $stack_edge $capture_layers

# NOTCH SIDE EDGE
# Only M4, the horizontal layer that the top keeps on track in mirrored
# copies. The pins reach 0.648 um into the L, of which the abstract gives
# the top the first 0.192 um.
set side_length [ord::microns_to_dbu $side_pin_length]

# CLOCK, RESET, BIST AND GROUPS
# Upper part of the edge, from the concave corner down, which faces an open
# band of the top in all four copies (the top's memory rows stand in front
# of the lower part). The BIST pins stand next to the clock and reset,
# beside the BIST sequencer, because bist_start also clears the result
# registers: with the BIST pins at the foot of the edge in run R5, its wire
# ran 107 um up to the sequencer and back down to the results, and missed
# setup by 18.4 ps.
set names [list clk rst_n bist_start bist_done bist_fail {*}[ports bist_fail_lane*] \
  {*}[ports bist_fail_address*]]
lappend names group_valid group_last group_ready {*}[ports group_mask*] {*}[ports group_data*]
set band_low [ord::microns_to_dbu $group_pins_from]
place_edge [lreverse $names] west $notch $band_low [expr {$notch - $margin}] {M4} $side_length

# CONFIGURATION AND TEST CONTROLS
# Lower part of the edge, toward the top's horizontal channel, which brings
# scan_en and test_mode from the die edge.
set names [list cfg_keyframe {*}[ports cfg_compare_mask*] {*}[ports slice_id*] scan_en test_mode]
place_edge [lreverse $names] west $notch $margin [expr {$band_low - $margin}] {M4} $side_length

# STRIP ALONG THE NOTCH SIDE EDGE
# M4 is blocked between the pins over their length, so that the slice's
# own wires stay out of the pins' reach. Run R7 drew the pins this long for
# an abstract with M4 open over the strip, which the top's global router
# could not use (Top floorplan, Slice abstract). The final stage removes
# the blockages.
set m4 [[ord::get_db_tech] findLayer M4]
set keep [expr {[$m4 getWidth] / 2 + [$m4 getSpacing]}]
set edges {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $notch && [$box getTechLayer] eq $m4} {
        lappend edges [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set edges [lsort -integer $edges]
set strips 0
foreach low [concat [list [expr {-$keep}]] $edges] high [concat $edges [list [expr {$notch + $keep}]]] {
  if {$high eq ""} {
    break
  }
  if {$high - $low > 2 * $keep} {
    odb::dbObstruction_create $block $m4 $notch [expr {$low + $keep}] \
      [expr {$notch + $side_length}] [expr {$high - $keep}]
    incr strips
  }
}
puts "notch side edge: [llength $edges] M4 pins, $strips M4 blockages between them"

# SCAN
# Outer east edge, above the macro stack, which blocks M4 below it.
set names {}
foreach scan_in [ports scan_in*] scan_out [ports scan_out*] {
  lappend names $scan_in $scan_out
}
set master [[ord::get_db] findMaster $macro_master]
set stack_pitch [expr {int(ceil(double([$master getHeight]) / [ord::microns_to_dbu $macro_grid_y] - 1e-6)) \
  * [ord::microns_to_dbu $macro_grid_y]}]
set stack_top [expr {3 * $stack_pitch + [$master getHeight]}]
set scan_low [expr {$stack_top + [ord::microns_to_dbu $macro_halo] + $margin}]
place_edge $names east $width $scan_low [expr {$width - $margin}] {M4}

# Every port must now have exactly one pin.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1} {
    error "port [$bterm getName] has [llength [$bterm getBPins]] pins"
  }
}

write_db $::env(SLICE_BUILD)/2_pins.odb
