source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

read_db $::env(TOP_BUILD)/2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set side [[$block getDieArea] xMax]

# Ports matching a pattern, in bit order.
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

proc bits {pattern first count} {
  return [lrange [ports $pattern] $first [expr {$first + $count - 1}]]
}

# Box in die coordinates of the slice pin that a port drives or reads
# directly, or nothing.
proc slice_pin_box {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "denc_slice"} {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [transformed $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return {}
}

proc slice_pin_layer {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "denc_slice"} {
      return [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    }
  }
  return {}
}

# Ports that feed a slice pin are ordered along the edge as those pins
# are, so that the wires over the slices do not cross.
proc by_slice_pin {names axis} {
  set keyed {}
  set index 0
  foreach name $names {
    set box [slice_pin_box $name]
    set key [expr {[llength $box] ? ([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2 : $index}]
    lappend keyed [list $name $key]
    incr index
  }
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

# M9 straps drop via stacks to the slices and rails below, which block
# the vertical layers under them. Pins keep clear of those bands.
set strap_bands {}
set reach [ord::microns_to_dbu [expr {$strap_width + $strap_spacing / 2 + 0.128}]]
foreach pair [strap_pairs 0] {
  lappend strap_bands [list [expr {$pair - $reach}] [expr {$pair + $reach}]]
}

proc free_tracks {layer low high} {
  global strap_bands
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set free {}
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track < $low || $track > $high} {
      continue
    }
    set blocked 0
    if {$vertical} {
      foreach band $strap_bands {
        if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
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

# Pins spread evenly along a span of one die edge, the layers taken in
# turn. The shape lies on the edge and points into the die.
proc place_edge {names edge low high layers} {
  global side pin_length
  set block [ord::get_db_block]
  set length [ord::microns_to_dbu $pin_length]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set layer [[ord::get_db_tech] findLayer [lindex $layers $index]]
    set share {}
    for {set pin $index} {$pin < [llength $names]} {incr pin $count} {
      lappend share [lindex $names $pin]
    }
    set tracks [free_tracks $layer $low $high]
    if {[llength $tracks] < [llength $share]} {
      error "$edge edge: [llength $share] pins on [$layer getName], [llength $tracks] free tracks"
    }
    set step [expr {double([llength $tracks]) / [llength $share]}]
    set half [expr {[$layer getWidth] / 2}]
    for {set pin 0} {$pin < [llength $share]} {incr pin} {
      set track [lindex $tracks [expr {int(($pin + 0.5) * $step)}]]
      switch $edge {
        north {set box [list [expr {$track - $half}] [expr {$side - $length}] [expr {$track + $half}] $side]}
        south {set box [list [expr {$track - $half}] 0 [expr {$track + $half}] $length]}
        west {set box [list 0 [expr {$track - $half}] $length [expr {$track + $half}]]}
        east {set box [list [expr {$side - $length}] [expr {$track - $half}] $side [expr {$track + $half}]]}
      }
      place_one [lindex $share $pin] $layer $box
    }
  }
}

proc place_one {name layer box} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# COLUMNS
# Each slice's L splits into its notch column, next to the vertical
# channel, and its capture column, the rest of its width.
set columns [dict create]
foreach entry [slice_instances] {
  lassign $entry number inst
  lassign [lmap value [slice_notch $inst] {ord::dbu_to_microns $value}] notch_left - notch_right -
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  dict set columns $number notch [list [expr {$notch_left + $pin_edge_margin}] [expr {$notch_right - $pin_edge_margin}]]
  if {$left < $notch_left} {
    dict set columns $number capture [list [expr {$left + $pin_edge_margin}] [expr {$notch_left - $pin_edge_margin}]]
  } else {
    dict set columns $number capture [list [expr {$notch_right + $pin_edge_margin}] [expr {$right - $pin_edge_margin}]]
  }
}
proc column {number kind} {
  global columns
  return [dict get $columns $number $kind]
}

# TRANSMIT AND RECEIVE
# North edge, on M7 over the northern notch columns: transmit over the
# north-west slice and receive over the north-east one, under which their
# registers stand.
set names [list tx_valid tx_ready {*}[ports tx_kind*] {*}[ports tx_mask*] {*}[ports tx_data*]]
place_edge $names north {*}[column 2 notch] $over_slice_layer
set names [list rx_valid rx_credit rx_link_up {*}[ports rx_kind*] {*}[ports rx_mask*] {*}[ports rx_data*]]
place_edge $names north {*}[column 3 notch] $over_slice_layer

# CAPTURE AND READ-OUT
# South edge, on M7. The capture quarter of each slice leaves from under
# the column that leads to its pins: lanes 4 to 7 of the two slices on a
# side under the southern capture column, lanes 0 to 3 under the southern
# notch column, which also carries half of the read-out.
foreach {south north} {0 2 1 3} {
  set lanes_low {}
  set lanes_high {}
  foreach slice [list $south $north] {
    lappend lanes_low {*}[bits cap_data* [expr {512 * $slice}] 256]
    lappend lanes_high {*}[bits cap_data* [expr {512 * $slice + 256}] 256]
  }
  place_edge [by_slice_pin $lanes_high 0] south {*}[column $south capture] $over_slice_layer
  set readout [bits readout_data* [expr {$south == 0 ? 0 : 256}] 256]
  lappend readout [expr {$south == 0 ? "readout_valid" : "readout_last"}]
  set names [concat [by_slice_pin $lanes_low 0] $readout]
  place_edge $names south {*}[column $south notch] $over_slice_layer
}

# The beat controls and the read-out ready enter at the south mouth of the
# vertical channel, between the two halves of their logic.
set mouth_low [expr {[lindex [column 0 notch] 1] + $pin_edge_margin}]
set mouth_high [expr {[lindex [column 1 notch] 0] - $pin_edge_margin}]
place_edge {cap_valid cap_first cap_last cap_ready readout_ready} south $mouth_low $mouth_high {M5 M7}

# CLOCK, RESET, TAP AND TOP SCAN
# The west mouth of the horizontal channel takes the clock and reset, the
# TAP and the test controls, and half of the top's own chains; the east
# mouth takes the other half.
set own_in [lrange [ports scan_in*] 128 end]
set own_out [lrange [ports scan_out*] 128 end]
set half [expr {[llength $own_in] / 2}]
set south_box [[lindex [slice_instances] 0 1] getBBox]
set north_box [[lindex [slice_instances] 2 1] getBBox]
set channel_low [expr {[ord::dbu_to_microns [$south_box yMax]] + $pin_edge_margin}]
set channel_high [expr {[ord::dbu_to_microns [$north_box yMin]] - $pin_edge_margin}]
set names [list clk rst_n tck tms tdi trst_n tdo scan_en test_mode]
foreach scan_in [lrange $own_in 0 [expr {$half - 1}]] scan_out [lrange $own_out 0 [expr {$half - 1}]] {
  lappend names $scan_in $scan_out
}
place_edge $names west $channel_low $channel_high {M4 M6}
set names {}
foreach scan_in [lrange $own_in $half end] scan_out [lrange $own_out $half end] {
  lappend names $scan_in $scan_out
}
place_edge $names east $channel_low $channel_high {M4 M6}

# SLICE CHAINS
# Each slice's chains leave from its outer edge. Their ports stand on the
# die edge straight across from the slice pins, on the die's track that
# the slice pin covers.
set length [ord::microns_to_dbu $pin_length]
set off_track {}
foreach name [concat [ports scan_in*] [ports scan_out*]] {
  if {[llength [[$block findBTerm $name] getBPins]] > 0} {
    continue
  }
  lassign [slice_pin_box $name] x1 y1 x2 y2
  set layer [slice_pin_layer $name]
  set half_width [expr {[$layer getWidth] / 2}]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set index [lsearch -integer -sorted -bisect $tracks [expr {$y2 - $half_width}]]
  set y [lindex $tracks $index]
  if {$index < 0 || $y - $half_width < $y1} {
    lappend off_track $name
    continue
  }
  if {$x1 < $side / 2} {
    set box [list 0 [expr {$y - $half_width}] $length [expr {$y + $half_width}]]
  } else {
    set box [list [expr {$side - $length}] [expr {$y - $half_width}] $side [expr {$y + $half_width}]]
  }
  place_one $name $layer $box
}
if {[llength $off_track] > 0} {
  error "[llength $off_track] slice chain pins cover no track of the top, first [lindex $off_track 0]"
}

# Every port must now have exactly one pin.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1} {
    error "port [$bterm getName] has [llength [$bterm getBPins]] pins"
  }
}

write_db $::env(TOP_BUILD)/3_pins.odb
