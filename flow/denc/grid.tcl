source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

read_db $::env(TOP_BUILD)/3_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Cells get the M1 and M2 rails of their rows. Above them the top owns
# only M8 and M9 for power, so the rails reach the M9 straps through via
# stacks. VDD and VSS straps run in pairs. Above M6 the
# deck's cut spacing needs a wider cut pitch than pdngen's default.
set cut_pitch 0.114
set block [ord::get_db_block]
# pdngen's offset is the centre of the first strap of a pair.
proc first_strap {axis} {
  global strap_width strap_spacing
  set first [lindex [strap_pairs $axis] 0]
  return [ord::dbu_to_microns [expr {$first - [ord::microns_to_dbu [expr {($strap_width + $strap_spacing) / 2}]]}]]
}
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [first_strap 0] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# Two cuts a level keep each stack to about 0.16 um across. With pdngen's
# full 0.71 um arrays, a stack at every rail under both straps of a pair
# closed about 20 M3 tracks in every 10.8 um, and run 19c's detailed route
# put its markers on those columns (shorts and spacing on M3, end of line
# on M2 and M4).
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 2

# MIRROR MEMORIES
# pdngen builds no stack from their M4 pins straight to M9, so short M5
# and M6 straps inside each memory's outline carry the connection up to
# where the M9 straps cross.
define_pdn_grid -name mirror -macro -cells $mirror_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid mirror -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid mirror -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_connect -grid mirror -layers {M4 M5}
add_pdn_connect -grid mirror -layers {M5 M6}
add_pdn_connect -grid mirror -layers {M6 M9} -cut_pitch $cut_pitch

# pdngen drops the rails of any row piece that lies wholly inside a block's
# bounding box, which would take every rail in the notches. For this pass
# the slice master is shrunk to one site, and its instances keep their
# places; the slices are joined in the second pass.
set slice_master [[ord::get_db] findMaster denc_slice]
set slice_size [list [$slice_master getWidth] [$slice_master getHeight]]
set corners [lmap entry [slice_instances] {
  set box [[lindex $entry 1] getBBox]
  list [lindex $entry 1] [$box xMin] [$box yMin]
}]
$slice_master setWidth 54
$slice_master setHeight 270
foreach corner $corners {
  lassign $corner inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 1}] $y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
pdngen
$slice_master setWidth [lindex $slice_size 0]
$slice_master setHeight [lindex $slice_size 1]
foreach corner $corners {
  lassign $corner inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 1}] $y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# SLICES
# Their supply pins are M6 straps across the L, and the M9 straps drop
# onto them wherever they cross.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slices -macro -cells denc_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $cut_pitch
pdngen

# M8 AND M9 MESH
# pdngen drops a stack under any M8 shape, so the M8 straps come after the
# stacks. Each lies over a rail of its own net and is narrow enough to
# clear the other net's stacks on the rails beside it, so M8 crosses the
# logic too. The wide M9 pairs between the regular ones join only M8 and
# block nothing below it.
set row [lindex [$block getRows] 0]
set row_box [$row getBBox]
set row_height [ord::dbu_to_microns [$row_box dy]]
set power_rail [expr {([$row getOrient] eq "R0" ? [$row_box yMax] : [$row_box yMin]) % (2 * [$row_box dy])}]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
  -offset [expr {[first_strap 0] + ($strap_width + $strap_spacing + $strap_pitch - $mesh_width - $mesh_spacing) / 2}] \
  -extend_to_boundary
add_pdn_stripe -grid mesh -layer M8 -width $rail_strap_width -spacing [expr {$row_height - $rail_strap_width}] \
  -pitch [expr {2 * $row_height}] -offset [ord::dbu_to_microns $power_rail] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/4_grid.odb
