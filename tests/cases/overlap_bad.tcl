source $::env(DENC_ROOT)/flow/denc/frame.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set slice [$block findInst u_slice3]
lassign [slice_notch $slice] notch_x1 notch_y1 notch_x2 notch_y2

# MEMORY MOVED ONTO THE L
# The first mirror memory goes to the middle of the north-east slice's
# first arm, so scripts/check_overlap_lists.tcl must find one pair that is
# not a notch pair.
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set memory $inst
    break
  }
}
lassign [lindex [slice_arms $slice] 0] x1 y1 x2 y2
$memory setPlacementStatus PLACED
$memory setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
$memory setPlacementStatus FIRM
puts "moved [$memory getName] onto an arm of u_slice3"
write_db $::env(BAD_DATABASE)

# PLACEMENT LOG
# One true notch entry, one entry that names two top cells and one line
# that cannot be read.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $notch_x1 && [$box xMax] <= $notch_x2 && [$box yMin] >= $notch_y1 && [$box yMax] <= $notch_y2} {
    lappend cells "[$inst getName] ([$master getName])"
  }
  if {[llength $cells] == 3} {
    break
  }
}
set file [open $::env(BAD_LOG) w]
puts $file "\[WARNING DPL-0005\] Overlap check failed (3)."
puts $file " u_slice3 (denc_slice) overlaps [lindex $cells 0]"
puts $file " [lindex $cells 1] overlaps [lindex $cells 2]"
puts $file " u_slice3 overlaps"
puts $file "\[WARNING DPL-0011\] Padding check failed (1)."
puts $file " u_slice3"
puts $file "\[ERROR DPL-0033\] detailed placement checks failed."
puts $file "RESULT 1 DPL-0033"
puts $file "SCRIPT FINISHED"
close $file
puts "wrote $::env(BAD_LOG) with an entry of two top cells and a line that cannot be read"
