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

# EAST PAIR
# The first level of the transmit select for slices 1 and 3 is fenced into
# the rows between the easternmost northern memory and the notch side edge
# of u_slice3, where both slices' group pins meet. The bus of u_slice1 then
# climbs the east end of the square on vertical layers instead of running
# west through the south band.
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $mirror_master && [[$inst getBBox] yMin] > $die_middle &&
      ($memory eq "" || [[$inst getBBox] xMax] > [[$memory getBBox] xMax])} {
    set memory $inst
  }
}
set memory_box [$memory getBBox]
set fence {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$memory_box xMax] && [$box yMin] >= [$memory_box yMin] && [$box yMax] <= [$memory_box yMax]} {
    if {$fence eq ""} {
      set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $fence x1 y1 x2 y2
    set fence [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$fence eq ""} {
  error "no rows beside [$memory getName]"
}
set pair {}
set area 0
foreach inst [$block getInsts] {
  if {[string match $east_pair/* [$inst getName]]} {
    lappend pair $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
if {$area == 0} {
  error "no cells under $east_pair"
}
lassign $fence x1 y1 x2 y2
puts [format "east pair: %d cells, %.1f um2 in %.2f x %.2f um at %.2f, %.2f" [llength $pair] \
  [expr {$area / 1e6}] [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]] \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

# The placer's fences take every fixed block that covers them, and the
# slice's bounding box covers the notch, so the placer sees a fence with
# no room (GPL-0304). The rows are kept empty during placement instead, and
# the fence is made after it.
create_blockage -region [lmap value $fence {ord::dbu_to_microns $value}]

# The placer sees the slices' pins but not their bounding boxes, so the
# notches fill; the rows and hard blockages keep cells off the L.
with_slices_as_cover {
  global_placement -density $place_density -timing_driven -routability_driven
}

# EAST PAIR FENCE
# The pair's cells go into the fence rows in the order of their placed
# y, then x, and legalization keeps them there.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $fence} {
    odb::dbBlockage_destroy $blockage
  }
}
set region [odb::dbRegion_create $block east_pair]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region east_pair]
set fence_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
    lappend fence_rows [$box yMin]
  }
}
set fence_rows [lsort -integer $fence_rows]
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
  dict lappend shares [expr {$index * [llength $fence_rows] / $count}] [lindex $by_y $index]
}
dict for {row members} $shares {
  set x $x1
  foreach member [lsort -integer -index 2 $members] {
    set inst [lindex $member 0]
    $group addInst $inst
    $inst setLocation $x [lindex $fence_rows $row]
    set x [expr {min($x + [[$inst getMaster] getWidth], $x2 - [[$inst getMaster] getWidth])}]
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
