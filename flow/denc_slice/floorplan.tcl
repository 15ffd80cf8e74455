source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

read_kit_lefs
read_kit_liberty {ss}
read_verilog $::env(SLICE_NETLIST)
link_design denc_slice

# OUTLINE
# The core leaves out one row at the north and south edges. A rail on the
# die edge would lose its vias to the straps, because they cannot stand
# half outside the die.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $slice_width $slice_width] \
  -core_area [list 0 $row_height $slice_width [expr {$slice_width - $row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# NOTCH ROWS
# Rows below the notch's top edge, and the first row above it, are cut back
# to start at its side edge. The first row stays out so that its lower rail
# does not straddle the notch edge.
set block [ord::get_db_block]
set notch [ord::microns_to_dbu $notch_side]
set first_full_row [expr {$notch + [ord::microns_to_dbu $row_height]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $first_full_row} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {([$box xMax] - $notch) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $notch $y $orient HORIZONTAL $sites [$site getWidth]
}

# NOTCH BLOCKAGES
# The routing obstruction stops one pin spacing short of the notch edges,
# so that the edge pins keep their clearance to it.
create_blockage -region [list 0 0 $notch_side $notch_side]
set clearance [ord::microns_to_dbu 0.064]
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 \
    [expr {$notch - $clearance}] [expr {$notch - $clearance}]
}

report_design_area
write_db $::env(SLICE_BUILD)/1_floorplan.odb
