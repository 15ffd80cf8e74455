source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

read_db $::env(SLICE_BUILD)/4_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SCAN FLOP SWAP
# SDFHx1 to x4 have the pins of DFFHQNx1 to x3 plus SE and SI, so each flop
# is rebuilt under its own name with the scan twin of its drive and Vt.
# Until the chains are stitched, SI takes the flop's own QN: the output
# then carries the load of one scan input, as in a chain, and shift mode
# simply holds every flop.
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L|R)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan flops swapped: $swapped"
if {[llength $unscannable] > 0} {
  puts "flops left without scan: [llength $unscannable]"
  foreach entry $unscannable {
    puts "  $entry"
  }
  error "every clk flop of the slice must be scanned"
}

# SUPPLIES OF THE NEW CELLS
global_connect

write_db $::env(SLICE_BUILD)/5_scan.odb
