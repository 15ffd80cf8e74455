# Bad input for check_placed: a memory moved onto its neighbour and one
# cell's supply pin cut from its net.
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set first [lindex $memories 0]
set second [lindex $memories 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}

write_db $::env(BAD_DATABASE)
