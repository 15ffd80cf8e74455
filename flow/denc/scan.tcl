source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl

read_db $::env(TOP_BUILD)/4_grid.odb
set block [ord::get_db_block]

# The port whose clock reaches a register pin, through clock gates,
# buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match INV* $master] || [string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS
# Every clk-domain DFFHQN becomes the SDFH of the same drive, which has
# the same D, CLK and QN. The reset synchronizer's flops stay as they are,
# and so do the TAP's, which run on tck. SE goes to scan_en. SI is joined
# to the flop's own QN until the chains are stitched after placement, so
# that no input floats and the placer sees no net that will not exist.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set root [clock_root [$inst findITerm CLK]]
  if {[string match *u_reset_sync* $name]} {
    dict incr kept "reset synchronizer"
    continue
  }
  if {$root ne "clk"} {
    dict incr kept "clock $root"
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFH$drive for $master_name"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_replaced
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped swapped"
dict for {reason count} $kept {
  puts "scan flops: $count left out ($reason)"
}

global_connect
write_db $::env(TOP_BUILD)/5_scan.odb
