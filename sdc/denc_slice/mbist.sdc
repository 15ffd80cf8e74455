source sdc/denc_slice/flow.sdc

# MEMORY BIST MODE
# The engines run in operation, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST MODE REGISTER
# The wrappers' bist_mode comes from one register of the engine, which is
# therefore the only register in the fan-in of every driven macro input.
# It is found that way because synthesis renames it.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
set mode_registers [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
  set shared {}
  set first_pin 1
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set sources {}
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -trace_arcs all] {
      set name [get_full_name $cell]
      if {$name ne [get_full_name $macro] && [dict exists $registers $name]} {
        lappend sources $name
      }
    }
    if {![llength $sources]} {
      continue
    }
    if {$first_pin} {
      set shared $sources
      set first_pin 0
    } else {
      set shared [lmap name $shared {expr {$name in $sources ? $name : [continue]}}]
    }
  }
  if {[llength $shared] != 1} {
    error "mbist.sdc: [get_full_name $macro] has [llength $shared] registers in the fan-in of all its inputs, not one"
  }
  dict set mode_registers [lindex $shared 0] [dict get $registers [lindex $shared 0]]
}
if {![dict size $mode_registers]} {
  error "mbist.sdc: no lane macro found"
}
dict for {name cell} $mode_registers {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set held [expr {[get_property $output lib_pin_name] eq "QN" ? 0 : 1}]
  # The engine drives the macros through the wrappers' BIST muxes.
  set_case_analysis $held $output
}
