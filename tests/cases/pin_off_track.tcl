read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# NORTH-EAST SLICE MOVED NORTH
# 24 nm is half the M4 pitch, so scripts/check_pin_tracks.tcl must find
# every M4 pin of u_slice3 off track, whatever the slice's pin shapes.
set shift [ord::microns_to_dbu 0.024]
set inst [$block findInst u_slice3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + $shift}]
$inst setPlacementStatus FIRM
puts "moved u_slice3 24 nm north"

# TRANSMIT VALID MOVED ALONG THE EDGE
# Its M7 pin then lies 24 nm off the 64 nm grid.
set bterm [$block findBTerm tx_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus FIRM
puts "moved the pin of tx_valid 24 nm east on [$layer getName]"

write_db $::env(BAD_DATABASE)
