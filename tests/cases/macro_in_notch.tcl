read_db $::env(SLICE_DATABASE)
set block [ord::get_db_block]

# LANE 0 MEMORY INTO THE NOTCH
# scripts/check_floorplan.tcl must fail on the database written here.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {lane[^0-9]*0[^0-9]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu 43.2] [ord::microns_to_dbu 21.6]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] to (43.2 21.6)"
  }
}

write_db $::env(BAD_DATABASE)
