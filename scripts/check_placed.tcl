# Usage: openroad -exit -no_init check_placed.tcl, with CHECK_DATABASE set.
source $::env(DENC_ROOT)/flow/common/kit.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set failures {}

# MACROS
# Every macro and hardened block is placed, inside the die, and clear of
# every other one.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
        [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
# Every supply pin of every instance, macros included, is on a supply net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] && [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
}
puts "supplies: $unconnected unconnected supply pins"

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_placed: passed"
