source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

open_top $::env(TOP_BUILD)/5_scan.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
set block [ord::get_db_block]

# LANDING ROWS
# The rows where the wires over the slices land are kept free for the port
# buffers, which repair_design.tcl places there once the placer has
# removed the synthesis buffers. Run 15 left 501 buffers 2 to 10 um along
# the first row, and their wires ran sideways over the slices.
set plan [landing_plan]
set register_pattern [join $landing_registers |]
dict for {key column} $plan {
  lassign $column edge low high ports rows levels
  set box [landing_box $low $high $levels]
  lassign $box - bottom - top
  create_blockage -region [lmap value $box {ord::dbu_to_microns $value}]

  # S0 REGISTERS
  # Each capture register stands straight across from its pin, in the
  # rows behind the landing rows, so the northern slices' lanes 0 to 3 are
  # registered at the south edge and their wire across the square starts
  # from a flop.
  set registers {}
  foreach bterm $ports {
    set loads [[$bterm getNet] getITerms]
    if {[$bterm getIoType] ne "INPUT" || [llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential] && [regexp "^($register_pattern)" [$inst getName]]} {
      lappend registers [list $inst [pin_centre_x $bterm]]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set flop_width [[[lindex $registers 0 0] getMaster] getWidth]
  set first [lindex $registers 0 1]
  set last [lindex $registers end 1]
  set inward {}
  foreach level [row_levels $edge [expr {max($low, $first - $flop_width)}] [expr {min($high, $last + $flop_width)}]] {
    set y [lindex $level 0]
    if {$edge eq "south" ? $y >= $top : $y < $bottom} {
      lappend inward $level
    }
  }
  set demand [expr {double([llength $registers]) * $flop_width}]
  set register_rows [expr {int(ceil($demand / ([level_length [lindex $inward 0]] * $register_fill)))}]
  set displacements [deal_out [lrange $inward 0 [expr {$register_rows - 1}]] $registers]
  puts [format "registers    %-16s %4d across from their pins in %d rows, displacement mean %.2f um, largest %.2f um" \
    $key [llength $registers] $register_rows \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$displacements]]]
}

set die_middle [expr {[[$block getDieArea] yMax] / 2}]

# EAST PAIR
# The first level of the transmit select for slices 1 and 3 is fenced into
# the lowest rows of the north band, from east_pair_west_end to u_slice3.
# The bus of u_slice1 then crosses the northern memories on M5 and M7 over
# the fence's whole width. In run 16b the fence stood in the gap beside the
# easternmost memory, whose 439 tracks could not take the three buses.
if {$east_pair ne ""} {
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    if {[string match $east_pair/* [$inst getName]]} {
      incr cells
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  if {$area == 0} {
    error "no cells under $east_pair"
  }

  set memory_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $mirror_master && [[$inst getBBox] yMin] > $die_middle} {
      set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
    }
  }
  set west_end [ord::microns_to_dbu $east_pair_west_end]
  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $memory_top && [$box xMin] <= $west_end && [$box xMax] > $west_end} {
      dict set levels [$box yMin] $box
    }
  }
  if {[dict size $levels] == 0} {
    error "no rows above the northern memories at x = $east_pair_west_end um"
  }
  set first_row [dict get $levels [lindex [lsort -integer [dict keys $levels]] 0]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x1 [expr {[$first_row xMin] + ($west_end - [$first_row xMin] + $site - 1) / $site * $site}]
  set x2 [$first_row xMax]
  set row_count [expr {int(ceil($area / (double($x2 - $x1) * $row_height * $place_density)))}]
  set fence_rows [lrange [lsort -integer [dict keys $levels]] 0 [expr {$row_count - 1}]]
  set y1 [lindex $fence_rows 0]
  set y2 [expr {[lindex $fence_rows end] + $row_height}]
  set fence [list $x1 $y1 $x2 $y2]
  puts [format "east pair: %d cells, %.1f um2 in %d rows, %.2f x %.2f um at %.2f, %.2f" $cells \
    [expr {$area / 1e6}] $row_count [ord::dbu_to_microns [expr {$x2 - $x1}]] \
    [ord::dbu_to_microns [expr {$y2 - $y1}]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

  # The placer's fences take every fixed block that covers them, and the
  # slice's bounding box covers the notch, so the placer sees a fence with
  # no room (GPL-0304). The rows are kept empty during placement instead, and
  # the fence is made after it.
  create_blockage -region [lmap value $fence {ord::dbu_to_microns $value}]
}

# The placer sees the slices' pins but not their bounding boxes, so the
# notches fill; the rows and hard blockages keep cells off the L.
with_slices_as_cover {
  global_placement -density $place_density -timing_driven -routability_driven
}

if {$east_pair ne ""} {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $fence} {
        odb::dbBlockage_destroy $blockage
      }
    }
}

# SELECT OUT OF THE ARMS
# The arms of the horizontal channel hold the capture stage of lanes 4 to
# 7. In run 16b the placer put 118 cells of the west pair in the west arm,
# and the group buses of u_slice0 and u_slice2 turned into it across the
# slices' edge cells, which have no horizontal track (884 tracks of
# overflow). The select's cells in an arm are moved to the first site in
# the square at their y, and legalization finds them room there. A
# placement blockage over the arms was tried first, and the placer
# diverged with it after its routability passes.
lassign [central_square] square_low square_high
set side [[$block getDieArea] xMax]
set channel_low 0
set channel_high $side
foreach entry [slice_instances] {
  set box [[lindex $entry 1] getBBox]
  if {[$box yMax] <= $die_middle} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set halo [ord::microns_to_dbu $slice_halo]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_tx_arbiter/u_select/* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} {
    continue
  }
  if {[$box xMax] <= $square_low} {
    $inst setLocation [expr {$square_low + $halo}] [$box yMin]
    incr moved
  } elseif {[$box xMin] >= $square_high} {
    $inst setLocation [expr {$square_high - $halo - [$box getDX]}] [$box yMin]
    incr moved
  }
}
puts "transmit select cells moved out of the horizontal channel arms: $moved"

# EAST PAIR FENCE
# The pair's cells are dealt into the fence rows in the order of their
# placed y, and spread evenly along each row in the order of their x, so
# that the bus of u_slice1 reaches the fence across its whole width.
if {$east_pair ne ""} {
  set region [odb::dbRegion_create $block east_pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region east_pair]
  set placed {}
  foreach inst [$block getInsts] {
    if {[string match $east_pair/* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend placed [list $inst $y $x]
    }
  }
  set by_y [lsort -integer -index 1 $placed]
  set count [llength $by_y]
  set shares [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict lappend shares [expr {$index * $row_count / $count}] [lindex $by_y $index]
  }
  dict for {row members} $shares {
    set pitch [expr {double($x2 - $x1) / [llength $members]}]
    set index 0
    foreach member [lsort -integer -index 2 $members] {
      set inst [lindex $member 0]
      set x [expr {$x1 + int($index * $pitch) / $site * $site}]
      set x [expr {min($x, $x2 - [[$inst getMaster] getWidth])}]
      $group addInst $inst
      $inst setLocation $x [lindex $fence_rows $row]
      incr index
    }
  }
}

# SCAN CHAINS
# Only the top's own ports are stitched here. The slices' chains pass
# straight from the top's ports through the slices, each leaving its slice
# through its own lockup latch.
source $::env(DENC_ROOT)/flow/common/scan_chains.tcl
stitch_scan_chains
global_connect

report_design_area
write_db $::env(TOP_BUILD)/6_global_place.odb
