package require json
source $::env(DENC_ROOT)/flow/denc/frame.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    lappend failures $name
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
  lassign $first a1 b1 a2 b2
  lassign $second c1 d1 c2 d2
  return [expr {min($a2, $c2) > max($a1, $c1) && min($b2, $d2) > max($b1, $d1)}]
}

# SLICES AND THEIR L
set arms [dict create]
foreach entry [slice_instances] {
  set inst [lindex $entry 1]
  dict set arms [$inst getName] [slice_arms $inst]
}

# The only entry that these lists may hold is a slice's bounding box with
# an instance that lies in its notch, clear of its L. Returns the slice and
# the other instance's master type, or nothing.
proc notch_pair {first second} {
  global arms
  foreach {slice other} [list $first $second $second $first] {
    if {$slice eq "NULL" || $other eq "NULL"} {
      return {}
    }
    if {[[$slice getMaster] getName] ne "denc_slice" || [[$other getMaster] getName] eq "denc_slice"} {
      continue
    }
    set box [box_of $other]
    if {![overlaps $box [box_of $slice]]} {
      return {}
    }
    foreach arm [dict get $arms [$slice getName]] {
      if {[overlaps $box $arm]} {
        return {}
      }
    }
    return [list [$slice getName] [[$other getMaster] getType]]
  }
  return {}
}

# Sign-off prints names without the escapes that the database keeps.
proc find_plain {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set shown 0
proc other {source text} {
  global shown
  if {[incr shown] <= 50} {
    puts "OTHER $source: $text"
  }
}

proc unread {source number text} {
  global shown
  if {[incr shown] <= 50} {
    puts "UNREAD $source line $number: $text"
  }
}

proc tally {counts} {
  set parts {}
  foreach key [lsort [dict keys $counts]] {
    lappend parts "$key [dict get $counts $key]"
  }
  return [join $parts ", "]
}

# PLACEMENT LEGALITY LIST
# check_placement's log holds every entry, in an overlap section of pairs
# and a padding section of single instances, each headed by its count. A
# clean log has neither section and a result of 0.
set log $::env(OVERLAP_LEGAL_LOG)
if {![file readable $log]} {
  result legal_log 0 "$log cannot be read"
} else {
  set file [open $log]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set section ""
  set expected [dict create]
  set found [dict create overlap 0 padding 0]
  set kinds [dict create]
  set others [dict create overlap 0 padding 0]
  set unread 0
  set finished 0
  set clean 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\[WARNING DPL-0005\] Overlap check failed \(([0-9]+)\)\.$} $line -> count]} {
      set section overlap
      dict set expected overlap $count
    } elseif {[regexp {^\[WARNING DPL-0011\] Padding check failed \(([0-9]+)\)\.$} $line -> count]} {
      set section padding
      dict set expected padding $count
    } elseif {[regexp {^\[ERROR DPL-0033\] detailed placement checks failed\.$|^RESULT 1 DPL-0033$} $line]} {
      set section ""
    } elseif {[regexp {^RESULT 0\s*$} $line] && $section eq ""} {
      set clean 1
    } elseif {$line eq "SCRIPT FINISHED" && $section eq ""} {
      set finished 1
    } elseif {$section eq "overlap" && [regexp {^ (\S+) \((\S+)\) overlaps (\S+) \((\S+)\)$} $line -> first first_master second second_master]} {
      dict incr found overlap
      set first_inst [$block findInst $first]
      set second_inst [$block findInst $second]
      set pair {}
      if {$first_inst ne "NULL" && $second_inst ne "NULL" &&
          [[$first_inst getMaster] getName] eq $first_master && [[$second_inst getMaster] getName] eq $second_master} {
        set pair [notch_pair $first_inst $second_inst]
      }
      if {[llength $pair]} {
        dict incr kinds "[lindex $pair 0] [lindex $pair 1]"
      } else {
        dict incr others overlap
        other legal [string trim $line]
      }
    } elseif {$section eq "padding" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr found padding
      set inst [$block findInst $name]
      set kept 0
      if {$inst ne "NULL" && [[$inst getMaster] getName] eq "denc_slice"} {
        set kept 1
      } elseif {$inst ne "NULL"} {
        foreach slice [dict keys $arms] {
          if {[llength [notch_pair $inst [$block findInst $slice]]]} {
            set kept 1
            break
          }
        }
      }
      if {!$kept} {
        dict incr others padding
        other legal "padding of $name"
      }
    } else {
      incr unread
      unread legal $number $line
    }
  }
  set sections [dict size $expected]
  result legal_log [expr {$unread == 0 && $finished && ($sections == 2 && !$clean || $sections == 0 && $clean)}] \
    "$number lines of $log, $unread unread[expr {$finished ? "" : ", no end line"}]"
  foreach section {overlap padding} {
    set total [expr {[dict exists $expected $section] ? [dict get $expected $section] : ($clean ? 0 : "no")}]
    set other_count [dict get $others $section]
    result legal_$section [expr {$total eq [dict get $found $section] && $other_count == 0}] \
      "[dict get $found $section] entries read against $total in the header, $other_count of another kind"
  }
  puts "legal overlaps by slice and cell type: [tally $kinds]"
}

# MACRO OVERLAP LIST
# Sign-off prints the count and the first five pairs only. The pairs are
# rebuilt from the database as every two instances whose boxes overlap
# where at least one is a block, and must agree with that count and those
# five.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks [list $inst [box_of $inst]]
  }
}
set pairs 0
set kinds [dict create]
set other_count 0
foreach inst [$block getInsts] {
  set box [box_of $inst]
  set own [lsearch -exact -index 0 $blocks $inst]
  set index 0
  foreach entry $blocks {
    lassign $entry macro macro_box
    if {$index >= $own && $own >= 0} {
      break
    }
    incr index
    if {![overlaps $box $macro_box]} {
      continue
    }
    incr pairs
    set pair [notch_pair $macro $inst]
    if {[llength $pair]} {
      dict incr kinds "[lindex $pair 0] [lindex $pair 1]"
    } else {
      incr other_count
      other macros "[$macro getName] and [$inst getName]"
    }
  }
}
result macros_overlap [expr {$other_count == 0}] \
  "$pairs pairs of a block and another instance whose boxes overlap, $other_count of another kind"
puts "macro overlaps by slice and instance type: [tally $kinds]"

# The count and the pairs named by sign-off, from its report.json or, for
# a run that wrote none, from the line of its console log.
set report $::env(OVERLAP_MACROS_REPORT)
set text ""
if {![file readable $report]} {
  result macros_report 0 "$report cannot be read"
} elseif {[file extension $report] eq ".json"} {
  set file [open $report]
  set data [json::json2dict [read $file]]
  close $file
  if {[dict exists $data checks macros items]} {
    foreach item [dict get $data checks macros items] {
      if {[dict get $item name] eq "overlap"} {
        set text [dict get $item text]
      }
    }
  }
} else {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    regexp {^\s*(?:fail|pass) overlap: (.*)$} $line -> text
  }
  close $file
}
if {[file readable $report]} {
  set reported ""
  regexp {^([0-9]+) overlaps?} $text -> reported
  set named [regexp -all -inline {(\S+) and (\S+) at \([-0-9.]+, [-0-9.]+\)} $text]
  set more 0
  regexp {and ([0-9]+) more} $text -> more
  set missing {}
  foreach {- first second} $named {
    set insts [lmap name [list $first $second] {find_plain $name}]
    if {"NULL" in $insts || ![overlaps [box_of [lindex $insts 0]] [box_of [lindex $insts 1]]] ||
        "BLOCK" ni [lmap inst $insts {[$inst getMaster] getType}]} {
      lappend missing "$first and $second"
    }
  }
  set listed [expr {[llength $named] / 3}]
  result macros_report [expr {$reported ne "" && $reported == $pairs && $listed + $more == $reported &&
    [llength $missing] == 0}] [format "sign-off counted %s overlaps against %d rebuilt and named %d, %d of them not rebuilt%s" \
    [expr {$reported eq "" ? "no" : $reported}] $pairs $listed [llength $missing] \
    [expr {[llength $missing] ? " ([join $missing {, }])" : ""}]]
}

# VERDICT
if {[llength $failures] > 0} {
  puts "check_overlap_lists: [llength $failures] failed: $failures"
  exit 1
}
puts "check_overlap_lists: all passed"
