source $::env(DENC_ROOT)/flow/denc/frame.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    lappend failures $name
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc nm {dbu} {
  return [format %.0f [expr {1000.0 * [ord::dbu_to_microns $dbu]}]]
}

# KIT TRACKS
# Every pin layer must carry the single track pattern of the kit's
# make_tracks.tcl in its preferred direction, since the floorplan sources
# that file and the pins were placed against it.
set kit_tracks [dict create]
set file [open $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
      $line -> name x_offset x_pitch y_offset y_pitch]} {
    dict lappend kit_tracks $name [list $x_offset $x_pitch $y_offset $y_pitch]
  }
}
close $file

set master [[ord::get_db] findMaster denc_slice]
set pin_layers [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}

# Track centres of each pin layer across its preferred direction, with the
# wire's half width and its minimum length.
set tracks [dict create]
foreach name [lsort [dict keys $pin_layers]] {
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set axis [expr {$horizontal ? "y" : "x"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    result tracks_$name 0 "no track grid"
    continue
  }
  set lines [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set uneven 0
  for {set index 1} {$index < [llength $lines]} {incr index} {
    if {[lindex $lines $index] - [lindex $lines [expr {$index - 1}]] != $pitch} {
      incr uneven
    }
  }
  if {![dict exists $kit_tracks $name] || [llength [dict get $kit_tracks $name]] != 1} {
    result tracks_$name 0 "make_tracks.tcl has no single pattern for $name"
    continue
  }
  lassign [lindex [dict get $kit_tracks $name] 0] x_offset x_pitch y_offset y_pitch
  set kit_offset [ord::microns_to_dbu [expr {$horizontal ? $y_offset : $x_offset}]]
  set kit_pitch [ord::microns_to_dbu [expr {$horizontal ? $y_pitch : $x_pitch}]]
  set first [lindex $lines 0]
  set matched [expr {$uneven == 0 && $pitch == $kit_pitch && ($first - $kit_offset) % $kit_pitch == 0}]
  result tracks_$name $matched [format "%d %s tracks from %s um, pitch %s um (make_tracks: offset %s, pitch %s)%s" \
    [llength $lines] $axis [um $first] [um $pitch] [um $kit_offset] [um $kit_pitch] \
    [expr {$uneven ? ", $uneven uneven steps" : ""}]]
  set width [$layer getWidth]
  set length $width
  if {[$layer hasArea]} {
    set units [$tech getDbUnitsPerMicron]
    set length [expr {max($width, int(ceil([$layer getArea] * $units * $units / $width)))}]
  }
  dict set tracks $name [list $horizontal $lines [expr {$width / 2}] $length]
}

# Distance in dbu from a centre to the nearest track.
proc track_distance {lines centre} {
  set index [lsearch -integer -sorted -bisect $lines $centre]
  set best {}
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $lines]} {
      set distance [expr {abs([lindex $lines $candidate] - $centre)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

# A shape gives access when one track carries a whole wire of minimum width
# and minimum length inside it. Returns the reason when it does not.
proc shape_problem {name box} {
  global tracks
  if {![dict exists $tracks $name]} {
    return "no usable track grid on $name"
  }
  lassign [dict get $tracks $name] horizontal lines half length
  lassign $box x1 y1 x2 y2
  set low [expr {$horizontal ? $y1 : $x1}]
  set high [expr {$horizontal ? $y2 : $x2}]
  set span [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
  if {$span < $length} {
    return "[um $span] um along the track, shorter than [um $length] um"
  }
  set index [lsearch -integer -sorted -bisect $lines [expr {$high - $half}]]
  if {$index >= 0 && [lindex $lines $index] >= $low + $half} {
    return ""
  }
  set distance [track_distance $lines [expr {($low + $high) / 2}]]
  return "no track holds a whole wire in [um $low] to [um $high] um, centre [nm $distance] nm from the nearest track"
}

# A die pin must also have its centre line on a track.
proc centre_problem {name box} {
  global tracks
  set problem [shape_problem $name $box]
  if {$problem ne "" && ![string match "no track holds*" $problem]} {
    return $problem
  }
  lassign [dict get $tracks $name] horizontal lines
  lassign $box x1 y1 x2 y2
  set twice [expr {$horizontal ? $y1 + $y2 : $x1 + $x2}]
  set centre [expr {$twice / 2}]
  if {$twice % 2 == 0 && [lsearch -integer -sorted $lines $centre] >= 0} {
    return ""
  }
  return "centre line at [um $centre] um, [nm [track_distance $lines $centre]] nm from the nearest track"
}

# SLICE PINS
# A pin is grouped by the edge of the slice's own frame that it lies on.
set side [$master getWidth]
set notch ""
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M1" && [$box xMin] == 0} {
    set notch [$box yMin]
  }
}
if {$notch eq ""} {
  result slice_notch 0 "no notch in the obstruction of denc_slice"
  set notch -1
}

proc slice_edge {x1 y1 x2 y2} {
  global side notch
  if {$x2 == $side} {return outer_vertical}
  if {$y2 == $side} {return outer_horizontal}
  if {$x1 == $notch && $y2 <= $notch} {return notch_side}
  if {$y1 == $notch && $x2 <= $notch} {return notch_top}
  if {$y1 == 0} {return inner_horizontal}
  if {$x1 == 0} {return inner_vertical}
  return inside
}

set groups [dict create]
set off_track {}
set supply_pins 0
foreach entry [slice_instances] {
  set inst [lindex $entry 1]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supply_pins
      continue
    }
    set problems {}
    set key ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set name [[$box getTechLayer] getName]
        set local [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$key eq ""} {
          set key [list [$inst getName] $name [slice_edge {*}$local]]
        }
        lappend problems [shape_problem $name [transformed $inst $local]]
      }
    }
    if {$key eq ""} {
      result "[$inst getName]/[$mterm getName]" 0 "pin has no shape"
      continue
    }
    dict incr groups $key
    if {"" ni $problems} {
      dict incr groups [list {*}$key off]
      lappend off_track "[lindex $key 0]/[$mterm getName] [lindex $key 1] [lindex $key 2]: [lindex $problems 0]"
    }
  }
}

# DIE PINS
# A die pin must have its centre line on a track of its layer.
set die [$block getDieArea]
proc die_edge {x1 y1 x2 y2} {
  global die
  if {$x1 == [$die xMin]} {return west}
  if {$x2 == [$die xMax]} {return east}
  if {$y1 == [$die yMin]} {return south}
  if {$y2 == [$die yMax]} {return north}
  return inside
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    result "die/[$bterm getName]" 0 "port has no pin shape"
    continue
  }
  set problems {}
  set key ""
  foreach box $boxes {
    set name [[$box getTechLayer] getName]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key eq ""} {
      set key [list die $name [die_edge {*}$shape]]
    }
    lappend problems [centre_problem $name $shape]
  }
  dict incr groups $key
  if {"" ni $problems} {
    dict incr groups [list {*}$key off]
    lappend off_track "die/[$bterm getName] [lindex $key 1] [lindex $key 2]: [lindex $problems 0]"
  }
}

# SUMMARY
foreach key [lsort [dict keys $groups]] {
  if {[llength $key] != 3} {
    continue
  }
  set off [expr {[dict exists $groups [list {*}$key off]] ? [dict get $groups [list {*}$key off]] : 0}]
  result [join $key " "] [expr {$off == 0}] "$off of [dict get $groups $key] pins off track"
}
puts "supply pins left out, joined by the grid's via stacks: $supply_pins"
foreach line $off_track {
  puts "OFF   $line"
}

# VERDICT
set slice_off [llength [lsearch -all -not $off_track die/*]]
set die_off [expr {[llength $off_track] - $slice_off}]
puts "off track: $slice_off slice pins, $die_off die pins"
if {[llength $failures] > 0} {
  puts "check_pin_tracks: [llength $failures] failed"
  exit 1
}
puts "check_pin_tracks: all passed"
