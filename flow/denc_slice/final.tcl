source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc_slice/settings.tcl

set ::clock_tree_built 1
open_stage $::env(FINAL_INPUT) $::env(SLICE_SDC) {ss ff}
drop_test_control_setup
set block [ord::get_db_block]
set build $::env(SLICE_BUILD)
set reports $build/reports

# ROUTING BLOCKAGES
# The M4 blockages between the notch side pins kept the slice's own wires
# out of the pins' reach. They are no layout, and a design rule check of
# the database reads a blockage wider than 25 nm as wide metal, which
# needs 72 nm to the pins beside it (R7's route: 140 such markers, every
# one against a blockage), so they go once the slice is routed. The notch's
# own blockages stay.
set notch [ord::microns_to_dbu $notch_side]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] >= $notch} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "blockages between the notch side pins removed: $removed"

# NET NAMES
# A net with the name of an instance stops every Verilog reader, so any
# such net is renamed before the database and netlist are written.
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "renamed net $name, which had the name of an instance"
  }
}
# PORT NETS
# The Verilog writer joins a port only to the net of the port's own name.
# A port buffer added by our scripts leaves the port on a net named
# NAME_port and the port's name on the net behind the buffer, so that
# netlist had its scan ports unconnected and the nets behind them driven
# twice (sign-off's structure check, run R4: 64 nets, 32 loops, 32 unread
# inputs). Every port's net takes the port's name, and a net that held it
# takes the name with _core appended, brackets made underscores.
set port_named 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set holder [[ord::get_db_block] findNet $name]
  if {$holder ne "NULL"} {
    $holder rename [string map {[ _ ] ""} $name]_core
  }
  $net rename $name
  incr port_named
}
puts "port nets given their port's name: $port_named"

# FINAL DATABASE
global_connect
write_db $build/final.odb

# NETLIST AND DEF
# The notch obstructions belong to the database only. They are taken out
# of the DEF, which the GDS is made from.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
read_sdc $::env(SLICE_SDC)
drop_test_control_setup
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/final_hold_paths.rpt
report_clock_latency > $reports/final_clock_latency.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
