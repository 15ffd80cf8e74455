source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

read_db $::env(SLICE_BUILD)/2_pins.odb
set block [ord::get_db_block]

# LANE MEMORIES
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "no lane number in [$inst getName]"
  }
  lappend memories [list $lane $inst]
}
set memories [lsort -integer -index 0 $memories]
if {[lmap entry $memories {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  error "expected lanes 0 to 7, found [lmap entry $memories {lindex $entry 0}]"
}

# Origins lie on the macro grid, which keeps them on a site and a row and
# the M4 pins on their tracks.
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# NORTH ROW
# Lanes 0 to 3 stand along the north edge of the upper arm, west to east,
# each with a channel for its lane logic on its pin side. The row stops
# short of the east stack by the width of that stack's own channel.
set row_y [on_grid [expr {$slice_width - $macro_height}] $macro_grid_y]
set channel [expr {($slice_width - 5 * $macro_width - $east_channel) / 4}]
set row_pitch [expr {round(($channel + $macro_width) / $macro_grid_x) * $macro_grid_x}]
set row_x [expr {round($channel / $macro_grid_x) * $macro_grid_x}]
set positions {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend positions $lane [expr {$row_x + $lane * $row_pitch}] $row_y
}

# EAST STACK
# Lanes 4 to 7 stand along the east edge, lane 4 at the top next to the
# upper arm and lane 7 at the bottom.
set stack_x [on_grid [expr {$slice_width - $macro_width}] $macro_grid_x]
set stack_pitch [expr {ceil($macro_height / $macro_grid_y - 1e-6) * $macro_grid_y}]
for {set lane 4} {$lane < 8} {incr lane} {
  lappend positions $lane $stack_x [expr {(7 - $lane) * $stack_pitch}]
}

foreach {lane x y} $positions {
  set inst [lindex $memories $lane 1]
  $inst setOrient $macro_orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "lane %d  %-40s  x %7.3f  y %7.3f  %s" $lane [$inst getName] $x $y $macro_orientation]

  # Hold room at the pins: a partial blockage along the pin edge keeps the
  # placer's density low there, so that the hold buffers of the early
  # memory clock can sit next to the pins after the tree is built.
  set strip_right [expr {$x - $macro_halo}]
  set strip_left [expr {$strip_right - $hold_strip}]
  create_blockage -region [list $strip_left $y $strip_right [expr {$y + $macro_height}]] \
    -max_density [expr {int(100 * $hold_strip_density)}]
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(SLICE_BUILD)/3_macros.odb
