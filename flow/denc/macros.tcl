source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

read_db $::env(TOP_BUILD)/1_floorplan.odb
set block [ord::get_db_block]

# MIRROR MEMORIES
# Memory 2k+h holds bank k, half h. Found by master, numbered from the
# bank and half generate indices in the instance path.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $mirror_master} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)[^0-9]*half[^0-9]*([0-9]+)} [$inst getName] -> bank half]} {
    error "no bank and half in [$inst getName]"
  }
  set number [expr {2 * $bank + $half}]
  lappend memories [list $number $inst]
}
set memories [lsort -integer -index 0 $memories]
if {[llength $memories] != 16} {
  error "expected 16 mirror memories, found [llength $memories]"
}

proc on_grid {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $pitch}]
}

set master [[ord::get_db] findMaster $mirror_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# NOTCHES
# Banks 0 and 1 go to the north-west notch, 2 and 3 north-east, 4 and 5
# south-west, 6 and 7 south-east. In each notch the four memories stand in
# a row along the horizontal channel, the lowest number nearest the
# vertical channel, with their pins (west edge, M4) facing the centre of
# the die: R0 in the eastern notches and MY in the western ones. A memory
# and the channel for its input registers take two strap pitches, so that
# every channel holds one VDD and VSS strap pair for its rows. The two
# rows meet in one channel on the vertical channel's centre line.
set die_centre [ord::dbu_to_microns [expr {[[$block getDieArea] xMax] / 2}]]
set centre [ord::dbu_to_microns [channel_centre 0]]
set stride [expr {2 * $strap_pitch}]
set channel [expr {$stride - $macro_width}]
set notch_of_group {2 3 0 1}
set placed {}
for {set group 0} {$group < 4} {incr group} {
  set slice [lindex [slice_instances] [lindex $notch_of_group $group] 1]
  lassign [lmap value [slice_notch $slice] {ord::dbu_to_microns $value}] left bottom right top
  set east [expr {$left > $die_centre}]
  if {$bottom > $die_centre} {
    set y [on_grid [expr {$bottom + $macro_halo}] $macro_grid_y up]
  } else {
    set y [on_grid [expr {$top - $macro_halo - $macro_height}] $macro_grid_y down]
    set y [expr {$y - $southern_row_drop * $strap_pitch}]
  }
  for {set slot 0} {$slot < 4} {incr slot} {
    lassign [lindex $memories [expr {4 * $group + $slot}]] number inst
    set reach [expr {$channel / 2 + $slot * $stride}]
    if {$east} {
      set orient R0
      set x [on_grid [expr {$centre + $reach}] $macro_grid_x up]
    } else {
      set orient MY
      set x [on_grid [expr {$centre - $reach - $macro_width}] $macro_grid_x down]
    }
    foreach entry [slice_instances] {
      foreach arm [slice_arms [lindex $entry 1]] {
        lassign [lmap value $arm {ord::dbu_to_microns $value}] x1 y1 x2 y2
        if {$x < $x2 && $x + $macro_width > $x1 && $y < $y2 && $y + $macro_height > $y1} {
          error "memory $number at x $x overlaps the L of [[lindex $entry 1] getName]"
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "memory %2d  %-44s %-3s x %8.3f  y %8.3f" $number [$inst getName] $orient $x $y]
  }
}

# ROWS AND TAPS
# A row piece that no strap pair crosses whole would keep unfed rails, so
# such pieces are dropped.
cut_rows_around [lmap inst $placed {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] \
  $macro_halo $macro_halo
set reach [ord::microns_to_dbu [expr {$strap_width + $strap_spacing / 2}]]
set pairs [strap_pairs 0]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set fed 0
  foreach pair $pairs {
    if {$pair - $reach >= [$box xMin] && $pair + $reach <= [$box xMax]} {
      set fed 1
      break
    }
  }
  if {!$fed} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "rows dropped without a strap pair: $dropped"
with_slices_as_cover {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

write_db $::env(TOP_BUILD)/2_macros.odb
