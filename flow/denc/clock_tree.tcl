source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

# Setup is repaired at SS and hold at FF, so both corners stay loaded.
open_top $::env(TOP_BUILD)/8_detail_place.odb {ss ff}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# Nets from the clock port down to a register, ungated only, root first.
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set nets {}
    } else {
      set nets [linsert $nets 0 $net]
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" &&
          [[$candidate getNet] getSigType] eq "CLOCK"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  if {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
  }
  return $nets
}

# Clock arrival at FF where a tree net leaves its driver, 0 at the port.
proc tap_arrival {net} {
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
  if {[llength $driver] == 0} {
    return 0.0
  }
  return [get_property [lindex $driver 0] arrival_min_rise]
}

# Register and latch clock pins below a clock net, through its buffers.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend sinks $iterm
    } else {
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

# The ungated register clock pin nearest to a point.
proc nearest_register {iterms x y} {
  set nearest ""
  set best 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
  return $nearest
}

# Mean clock arrival of a list of pins, at FF (min) or SS (max).
proc mean_arrival {pins {edge min}} {
  set arrivals [lmap pin $pins {get_property $pin arrival_${edge}_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# MEMORY CLOCK PINS
# Left on the net, the mirror memories would join the slices on the tree
# builder's macro tree. They get an early branch of their own below.
set memory_pins [detach_memory_clocks clk $mirror_master]

# GATED TREES
# The builder takes every clock gate for a macro and puts it on the macro
# tree with the slices. In run 15 the 47 gates hung on macro leaves of up
# to 311 um that part from the register tree at the root, and the receive
# buffer's entries were clocked 143 ps after the pin registers that feed
# them (FF, route estimates, 6 ps of common path). The gates are taken off
# clk, and each gated net gets a clock of its own for the time of the
# build, so that the builder gives it a tree of its own. The gates then
# hang on the register tree below, whose upper levels gated and ungated
# registers then share.
set gate_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  }
}
set clock_period [get_property [get_clocks clk] period]
foreach iterm $gate_pins {
  $iterm disconnect
  create_clock -name gated_[llength [get_clocks gated_*]] -period $clock_period \
    [get_pins [[$iterm getInst] getName]/GCLK]
}
puts "clock gates taken off clk: [llength $gate_pins]"

# S0 BRANCHES
# The S0 registers of the capture inputs are taken off clk by landing
# region (south band and horizontal channel arms, west and east), each
# behind a root buffer at its registers' centre whose output gets a clock
# of its own for the build, as the gates' outputs do. The builder then
# gives each region a tree of its own, and the search below hangs its root
# where the region's mean arrival comes s0_clock_lead before the
# registers' mean (settings.tcl). On the common tree the S0 registers came
# 25 ps after the mean on run 29's routed wires, and each capture input
# then needed one or two delay cells for hold, in the landing rows.
set die_middle_y [expr {[[$block getDieArea] yMax] / 2}]
set die_middle_x [expr {[[$block getDieArea] xMax] / 2}]
set arm_bottom [expr {$die_middle_y - [ord::microns_to_dbu [expr {2 * $channel_width}]]}]
set s0_regions [dict create]
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [regexp "^($s0_branch_pattern)" [$inst getName]]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend s0_regions [expr {$y < $arm_bottom ? "south" : "arm"}]_[expr {$x < $die_middle_x ? "west" : "east"}] $iterm
  }
}
set s0_root_pins {}
set s0_root_master [[ord::get_db] findMaster $clock_root_buffer]
dict for {region iterms} $s0_regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block $s0_root_master s0_clock_root_$region]
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block s0_clock_$region]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  create_clock -name gated_[llength [get_clocks gated_*]] -period $clock_period \
    [get_pins s0_clock_root_$region/Y]
  lappend s0_root_pins [$buffer findITerm A]
  puts [format "S0 branch %s: %d registers, root at %.1f, %.1f um" $region [llength $iterms] \
    [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
}
if {[dict size $s0_regions] == 0} {
  error "no S0 register on clk matches $s0_branch_pattern"
}

# REGISTER AND SLICE TREE
# The slices are macro sinks, and the builder balances them with the
# insertion delay of their Liberty view (max_clock_tree_path): the delay
# that it adds ahead of the registers is what lets a slice pin see the
# edge that much earlier. The slices' bounding boxes cover the notches
# where every sink stands, so the tree ignores obstructions and the
# legalizer brings its buffers to rows.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
delete_clock [get_clocks gated_*]

# CLOCK HOTSPOTS
# Clock gates and 12x clock buffers get four sites of padding on each side,
# so that the legalizer spreads a cluster such as the receive buffer's
# entry gates. It was added for a 2.04% VSS shift drop that run 21 showed
# there on its placed database, before the tree. On the tree databases the
# drop is 1.83% without the padding (run 21) and 1.84% with it (run 22).
set_placement_padding -masters [list ICGx2_ASAP7_75t_L $clock_root_buffer] -left 4 -right 4
with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A slice view written from an unbuffered slice carries the whole clock
# net as its pin load and insertion delay (2 pF and 3.6 ns were seen), and
# the builder then delays every top register to match. Such a tree is
# stopped here rather than repaired.
# The top's own registers' clock pins. The slices' views have a clock pin
# with setup and hold arcs, so all_registers takes them in too; left in up
# to run 24d, each slice was its own nearest register, and the slice pins
# were tried only on their own macro path.
proc top_register_pins {} {
  set cells {}
  foreach cell [all_registers -clock clk -edge_triggered] {
    if {[get_property $cell ref_name] ne "denc_slice"} {
      lappend cells $cell
    }
  }
  return [get_pins -of_objects $cells -filter "is_clock==1"]
}
set register_pins [top_register_pins]
set latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
if {$latest > $clock_latency_limit} {
  error [format "register clock arrival reaches %.0f ps at SS, over %.0f ps: check the slice views' clk pin" \
    $latest $clock_latency_limit]
}

# GATE AND SLICE BRANCHES
# A gate or a slice pin may hang on any net of the path from the root to
# its nearest ungated register. A slice pin took its own macro path as
# well up to run 24b, ahead of the register path in one list; the search
# steps one net at a time along its list, so it stepped from the macro
# path's last net to the clock port, and run 24b hung one slice there.
# Every one is tried on the first net of its path, then on the second, and
# so on, all at once, and each keeps the net with the smaller of the
# larger misses at SS and FF: the mean of its registers, or the slice pin
# plus the slice registers' mean arrival from the pin, against the mean of
# the ungated registers. The slice's mean is its late one at each corner,
# as the pin and the top's registers are read here (below), and comes from
# the file that the view's session writes beside the model. The
# model's max_clock_tree_path, used up to run 23, is the latest register
# (264.5 ps on R7e at SS), which put run 22's slices about 160 ps ahead of
# the top's registers in flat timing. Pin and mean take the route factors
# of settings.tcl, since the routed top clocks its registers later than
# the placement estimates say. No net need meet the mean at both corners,
# and the search then splits the miss.
proc view_insertion {corner} {
  set file $::env(TOP_VIEWS)/denc_slice_${corner}_clock.txt
  if {![file readable $file]} {
    error "no register clock arrival of the slice at $corner ($file): the views are estimated or older than flow/denc/slice_views.tcl"
  }
  set in [open $file]
  set text [read $in]
  close $in
  set key late_mean
  if {![regexp -line "^$key (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    error "no $key in $file"
  }
  return $value
}

# Arrivals are read late at both corners, as sign-off reads them one
# corner at a time: early paths take the flow SDC's late derates while the
# body runs (FF is the faster corner, so the earliest arrival is then the
# late one at FF), and the SDC is read again after it.
proc with_late_arrivals {body} {
  set_timing_derate -early -cell_delay 1.05
  set_timing_derate -early -net_delay 1.05
  set_timing_derate -early -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  catch {uplevel 1 $body} result options
  read_sdc $::env(TOP_SDC)
  return -options $options $result
}

# Leaves each pin of candidates (pin, then its nets) behind a buffer of
# the given master on its best net. The buffer stands beside a pin of the
# net (see hang), so that the tree net carries only its input: hung straight on
# the upper nets in a first try, the gates' wires skewed the register
# tree under them (S0 registers 70 ps late at SS). The script miss gives a
# pin's miss from its pin, corner (ss or ff) and the ungated registers'
# mean there. Pins that share a net load it together, so after the
# search a pin early at both corners moves one net down and one late at
# both moves one up, and keeps the move if it helps.
proc hang_on_best_taps {candidates miss master} {
  global register_pins tap_buffers
  set block [ord::get_db_block]
  dict for {iterm taps} $candidates {
    set name clock_tap_[dict size $tap_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set tap_buffers $iterm $buffer
  }
  set depth [tcl::mathfunc::max {*}[lmap {iterm taps} $candidates {llength $taps}]]
  set chosen [dict create]
  set worst [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    dict for {iterm taps} $candidates {
      hang $iterm [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
    }
    dict for {iterm misses} [tap_misses $candidates $miss] {
      set larger [tcl::mathfunc::max {*}[lmap value $misses {expr {abs($value)}}]]
      if {[dict size $candidates] <= 8} {
        puts [format "  try %s on %s: %+.1f ps at SS, %+.1f ps at FF" [[$iterm getInst] getName] \
          [[lindex [dict get $candidates $iterm] [expr {min($level, [llength [dict get $candidates $iterm]] - 1)}]] getName] \
          {*}$misses]
      }
      if {![dict exists $worst $iterm] || $larger < [dict get $worst $iterm]} {
        dict set worst $iterm $larger
        dict set chosen $iterm [expr {min($level, [llength [dict get $candidates $iterm]] - 1)}]
      }
    }
  }
  dict for {iterm index} $chosen {
    hang $iterm [lindex [dict get $candidates $iterm] $index]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set misses [tap_misses $candidates $miss]
    set moved [dict create]
    dict for {iterm pair} $misses {
      lassign $pair slow fast
      set index [dict get $chosen $iterm]
      set step [expr {$slow < -10 && $fast < -10 ? 1 : ($slow > 10 && $fast > 10 ? -1 : 0)}]
      if {$step != 0 && $index + $step >= 0 && $index + $step < [llength [dict get $candidates $iterm]]} {
        dict set moved $iterm $index
        dict set chosen $iterm [expr {$index + $step}]
        hang $iterm [lindex [dict get $candidates $iterm] [expr {$index + $step}]]
      }
    }
    if {[dict size $moved] == 0} {
      break
    }
    dict for {iterm pair} [tap_misses $candidates $miss] {
      set larger [tcl::mathfunc::max {*}[lmap value $pair {expr {abs($value)}}]]
      if {[dict exists $moved $iterm] && $larger >= [dict get $worst $iterm]} {
        dict set chosen $iterm [dict get $moved $iterm]
        hang $iterm [lindex [dict get $candidates $iterm] [dict get $moved $iterm]]
      } else {
        dict set worst $iterm $larger
      }
    }
  }
  dict for {iterm pair} [tap_misses $candidates $miss] {
    puts [format "%s on %s: %+.1f ps at SS, %+.1f ps at FF" [[$iterm getInst] getName] \
      [[[[dict get $tap_buffers $iterm] findITerm A] getNet] getName] {*}$pair]
  }
}

# The tap stands beside the net's pin nearest to the hung pin, the driver
# or a load, so that its input is a short stub of the tree net and its own
# wire is as short as the net allows. Up to run 24h it stood beside the
# driver: there the gates' taps drove unbuffered wires of 45 to 130 um,
# and at run 24h's global route one of them (to the entry gate of
# u_scatter bank 1, entry 3) took a 385 um guide for 112 um and clocked its
# registers 275 ps late at FF, where the hold repair stopped at -59.4 ps.
proc hang {iterm net} {
  global tap_buffers
  set buffer [dict get $tap_buffers $iterm]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach candidate [$net getITerms] {
    if {[$candidate getInst] eq $buffer} {
      continue
    }
    lassign [$candidate getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      $buffer setLocation {*}[[$candidate getInst] getLocation]
    }
  }
}

# The longest wire from a tap to the pin that it drives, in um.
proc longest_tap_wire {} {
  global tap_buffers
  set longest 0
  set name ""
  dict for {iterm buffer} $tap_buffers {
    lassign [[$buffer findITerm Y] getAvgXY] found tap_x tap_y
    set net [[$buffer findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$length > $longest} {
        set longest $length
        set name [$buffer getName]
      }
    }
  }
  return [format "%.1f um (%s)" [expr {$longest / 1000.0}] $name]
}

# Misses at SS and FF of every candidate as it hangs now.
proc tap_misses {candidates miss} {
  global register_pins
  estimate_parasitics -placement
  set slow_mean [mean_arrival $register_pins max]
  set fast_mean [mean_arrival $register_pins min]
  set misses [dict create]
  dict for {iterm taps} $candidates {
    dict set misses $iterm [list [{*}$miss $iterm ss $slow_mean] [{*}$miss $iterm ff $fast_mean]]
  }
  return $misses
}

proc gate_miss {iterm corner mean} {
  global gated_pins
  return [expr {[mean_arrival [dict get $gated_pins $iterm] [expr {$corner eq "ss" ? "max" : "min"}]] - $mean}]
}

# An S0 root's miss is its registers' mean against s0_clock_lead before
# the registers' mean.
proc s0_miss {iterm corner mean} {
  global s0_clock_lead
  return [expr {[gate_miss $iterm $corner $mean] + $s0_clock_lead}]
}

set insertion [dict create ss [view_insertion ss] ff [view_insertion ff]]
# The pin and the registers' mean each take their route factor
# (settings.tcl), so that the miss is the one that the routed top will have.
proc slice_miss {iterm corner mean} {
  global insertion clock_route_factor slice_pin_route_factor
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]]
  return [expr {$arrival * [dict get $slice_pin_route_factor $corner] + [dict get $insertion $corner] -
                $mean * [dict get $clock_route_factor $corner]}]
}

set register_iterms [lmap pin $register_pins {sta::sta_to_db_pin $pin}]
set sta_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
set gates [dict create]
set gated_pins [dict create]
foreach iterm $gate_pins {
  lassign [[$iterm getInst] getLocation] x y
  dict set gates $iterm [tree_nets [nearest_register $register_iterms $x $y]]
  set pins {}
  foreach sink [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]] {
    if {[dict exists $sta_pins $sink]} {
      lappend pins [dict get $sta_pins $sink]
    }
  }
  dict set gated_pins $iterm $pins
}
set s0_roots [dict create]
foreach iterm $s0_root_pins {
  lassign [[$iterm getInst] getLocation] x y
  dict set s0_roots $iterm [tree_nets [nearest_register $register_iterms $x $y]]
  set pins {}
  foreach sink [clock_sinks [[[$iterm getInst] findITerm Y] getNet]] {
    if {[dict exists $sta_pins $sink]} {
      lappend pins [dict get $sta_pins $sink]
    }
  }
  if {[llength $pins] == 0} {
    error "no register below [[$iterm getInst] getName]"
  }
  dict set gated_pins $iterm $pins
}
# Each slice pin hangs on its own macro path, where the builder's buffers
# lead toward it. Run 24e tried it on the register path instead: the root
# delay chain stands at the clock port, so the taps there drove unbuffered
# wires across the die to the eastern slices, and at global route slice 1,
# hung on the port's own net, was clocked at 671 ps at FF (hold -329.7 ps,
# 7,084 hold cells). The macro path leaves the slices early at SS, so each
# slice then gets a chain of the root chain's buffer between its tap and
# its pin, which slows with the corner as the root chain does; its length
# is the one with the smaller of the larger misses at SS and FF. The
# chain's buffers stand evenly along the line from the tap to the pin, the
# last at the pin, so that they also drive the wire in pieces: run 24f,
# with the whole chain beside the pin and the tap at the root, read hold
# -259.5 ps at FF at its first global route.
set slices [dict create]
foreach entry [slice_instances] {
  set iterm [[lindex $entry 1] findITerm clk]
  set nets [tree_nets $iterm]
  if {[llength $nets] > 1 && [[lindex $nets 0] getBTerms] ne ""} {
    set nets [lrange $nets 1 end]
  }
  dict set slices $iterm $nets
}
set tap_buffers [dict create]
with_late_arrivals {
  hang_on_best_taps $gates gate_miss BUFx4_ASAP7_75t_L
  hang_on_best_taps $s0_roots s0_miss BUFx4_ASAP7_75t_L
  hang_on_best_taps $slices slice_miss $memory_clock_buffer
}

# The macro tree's buffers are left without loads, and go.
set removed 0
while 1 {
  set idle {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 &&
        [[lindex [$net getITerms] 0] isOutputSignal]} {
      lappend idle $net
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach net $idle {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock buffers left without loads and removed: $removed"
puts "longest wire from a tap to its pin: [longest_tap_wire]"
with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
}
estimate_parasitics -placement

# Sets the delay chain of every slice to the given length: a chain of
# clock_root_buffer from the slice's tap buffer to its pin, beside the pin.
proc set_slice_chains {lengths} {
  global clock_root_buffer tap_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_root_buffer]
  dict for {iterm length} $lengths {
    set slice [[$iterm getInst] getName]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    foreach inst [$block getInsts] {
      if {[string match "slice_delay_${slice}_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[string match "slice_delay_${slice}_*" [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    set tap [dict get $tap_buffers $iterm]
    set previous [[$tap findITerm Y] getNet]
    lassign [$iterm getAvgXY] found x y
    lassign [$tap getLocation] tap_x tap_y
    for {set index 0} {$index < $length} {incr index} {
      set buffer [odb::dbInst_create $block $master slice_delay_${slice}_$index]
      [$buffer findITerm A] connect $previous
      set net [odb::dbNet_create $block slice_delay_${slice}_${index}_clock]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set share [expr {double($index + 1) / $length}]
      $buffer setLocation [expr {round($tap_x + ($x - $tap_x) * $share)}] [expr {round($tap_y + ($y - $tap_y) * $share)}]
      $buffer setPlacementStatus PLACED
      set previous $net
    }
    $iterm connect $previous
  }
}

proc slice_chain_misses {} {
  global slices register_pins
  estimate_parasitics -placement
  set slow_mean [mean_arrival $register_pins max]
  set fast_mean [mean_arrival $register_pins min]
  set misses [dict create]
  dict for {iterm taps} $slices {
    dict set misses $iterm [list [slice_miss $iterm ss $slow_mean] [slice_miss $iterm ff $fast_mean]]
  }
  return $misses
}

# The search runs once the macro tree's idle buffers are gone and the taps
# are legalized: run 24g searched before, and its report read the slices
# about 50 ps further ahead at SS than the search had left them.
set best_length [dict create]
set best_worst [dict create]
with_late_arrivals {
  for {set length 0} {$length <= $slice_chain_limit} {incr length} {
    set_slice_chains [dict map {iterm taps} $slices {set length}]
    dict for {iterm pair} [slice_chain_misses] {
      set larger [tcl::mathfunc::max {*}[lmap value $pair {expr {abs($value)}}]]
      puts [format "  chain of %d for %s: %+.1f ps at SS, %+.1f ps at FF" $length \
        [[$iterm getInst] getName] {*}$pair]
      if {![dict exists $best_worst $iterm] || $larger < [dict get $best_worst $iterm]} {
        dict set best_worst $iterm $larger
        dict set best_length $iterm $length
      }
    }
  }
  set_slice_chains $best_length
  dict for {iterm pair} [slice_chain_misses] {
    puts [format "%s: chain of %d, %+.1f ps at SS, %+.1f ps at FF with the route factors" \
      [[$iterm getInst] getName] [dict get $best_length $iterm] {*}$pair]
  }
}

with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
}
estimate_parasitics -placement


# MEMORY BRANCHES
# Each notch row of four memories gets one buffer in front of its clock
# pins. It is fed from the tree net, on the way from the clock pin to the
# nearest register, whose arrival brings the memory edge closest to
# memory_clock_lead before the registers' mean arrival at FF, and never
# later. The net must lie upstream of every clock gate.
set register_pins [top_register_pins]
set register_mean [mean_arrival $register_pins]

set memory_target [expr {$register_mean - $memory_clock_lead}]
puts [format "registers' mean clock arrival at FF %.1f ps, memory target %.1f ps" $register_mean $memory_target]

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The latest clock arrival at FF at the memories on a branch net.
proc memory_arrival {branch} {
  estimate_parasitics -placement
  return [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $branch] -filter "direction==input"] {
    get_property $pin arrival_min_rise
  }]]
}

set groups [dict create]
set half_x [expr {[[$block getDieArea] xMax] / 2}]
set half_y [expr {[[$block getDieArea] yMax] / 2}]
foreach iterm $memory_pins {
  lassign [centre [list $iterm]] x y
  set group [expr {$y > $half_y ? "north" : "south"}]_[expr {$x > $half_x ? "east" : "west"}]
  dict lappend groups $group $iterm
}
set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
dict for {group pins} $groups {
  lassign [centre $pins] x y
  set nearest [nearest_register $register_iterms $x $y]

  # The net must not share the buffer's name, which Verilog readers refuse.
  set name memory_clock_$group
  set buffer [odb::dbInst_create $block $memory_buffer ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }

  # The branch's own delay is measured on the lowest tap. The latest tap
  # that then meets the target is taken, and taken one higher for as long
  # as the memory edge still comes late.
  set taps [tree_nets $nearest]
  set input [$buffer findITerm A]
  set tap [lindex $taps end]
  $input connect $tap
  set latest [memory_arrival $name]
  set branch_delay [expr {$latest - [tap_arrival $tap]}]
  set index [expr {[llength $taps] - 1}]
  while {$index > 0 && [tap_arrival [lindex $taps $index]] + $branch_delay > $memory_target} {
    incr index -1
  }
  while 1 {
    set tap [lindex $taps $index]
    $input disconnect
    $input connect $tap
    set latest [memory_arrival $name]
    if {$latest <= $memory_target || $index == 0} {
      break
    }
    incr index -1
  }
  puts [format "%s: %d memories on %s, latest arrival at FF %.1f ps, lead %.1f ps" $name \
    [llength $pins] [$tap getName] $latest [expr {$register_mean - $latest}]]
}
global_connect
with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
}

# CLOCK GROUPS
# Arrival by group at SS and FF: the slice pins with their registers'
# mean arrival from the pin (view_insertion), the memories, the S0 registers, the
# other registers on port paths and the rest, each against the registers'
# mean. Port paths leave out the clock, reset, scan and TAP ports.
proc report_clock_groups {label memory_iterms} {
  global insertion
  set quiet {clk tck rst_n trst_n scan_en test_mode tms tdi tdo scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![tcl::mathop::+ {*}[lmap pattern $quiet {string match $pattern [get_full_name $port]}]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![tcl::mathop::+ {*}[lmap pattern $quiet {string match $pattern [get_full_name $port]}]]} {
      lappend outputs $port
    }
  }
  set port_cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set port_cells [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  set members [dict create slice {} memory {} s0 {} port {} rest {}]
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "denc_slice" || [string match fakeram* $master]} {
      continue
    } elseif {[string match u_capture/s0_* $cell]} {
      dict lappend members s0 $pin
    } elseif {[dict exists $port_cells $cell]} {
      dict lappend members port $pin
    } else {
      dict lappend members rest $pin
    }
  }
  dict set members slice [get_pins u_slice*/clk]
  dict set members memory [lmap iterm $memory_iterms {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  set registers [concat [dict get $members s0] [dict get $members port] [dict get $members rest]]
  foreach {corner edge} {ss max ff min} {
    set mean [mean_arrival $registers $edge]
    puts [format "%s, %s: registers' mean %.1f ps, slice insertion %.1f ps" $label $corner $mean \
      [dict get $insertion $corner]]
    dict for {group pins} $members {
      set arrivals [lmap pin $pins {
        expr {[get_property $pin arrival_${edge}_rise] + ($group eq "slice" ? [dict get $insertion $corner] : 0)}
      }]
      if {[llength $arrivals] == 0} {
        error "clock group $group is empty"
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts [format "  %-6s %5d  mean %6.1f  from %+6.1f to %+6.1f on the mean, skew %5.1f ps" $group \
        [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [expr {$low - $mean}] [expr {$high - $mean}] [expr {$high - $low}]]
    }
    set misses [lmap pin [dict get $members slice] {
      slice_miss [sta::sta_to_db_pin $pin] $corner $mean
    }]
    puts [format "  slices against the registers with the route factors: %s ps" \
      [join [lmap miss $misses {format %+.1f $miss}] ", "]]
  }
}
estimate_parasitics -placement
with_late_arrivals {
  report_clock_groups "clock tree" $memory_pins
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that port delays count
# from the registers' mean arrival.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_slack "clock tree"

# SLICE FEEDTHROUGHS
# A net from a top port straight to a slice pin, or from a slice pin
# straight to a top port (the slices' own scan chains), runs in the margin
# between the die edge and the slice, where there are no rows. A buffer on
# it lands in the central square, and the wire then crosses the slice twice
# with no horizontal layer over it: run 9 put hold buffers on 128 such nets
# and overflowed by about 120 gcells on each. They get no buffer here;
# their hold rests on the slice's own port timing, and sign-off judges it.
set feedthroughs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "denc_slice"} {
    $net setDoNotTouch 1
    incr feedthroughs
  }
}
puts "slice feedthrough nets kept free of buffers: $feedthroughs"

# REPAIR
# Hold is repaired with both corners loaded, on the flow constraints, which
# leave scan_en and test_mode free and so cover the shift paths too. Setup
# repair leaves out paths from those two ports, because every mode that
# runs at 888.8 ps holds both by case analysis and shift runs at 5 ns.
repair_design
drop_test_control_setup
repair_timing -setup -repair_tns $place_repair_tns

# The capture inputs get their hold buffers in the route stage, on the
# routed port wire. Buffers put in here for a straight wire on placement
# estimates stayed on wires that the route sent round (run 18: fifteen
# capture inputs of u_slice1 missed setup by up to 89 ps with four or five
# hold buffers each). The exception is taken off again before the database
# is written.
set_false_path -hold -from [get_ports {cap_valid cap_first cap_last cap_data[*]}]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from [get_ports {cap_valid cap_first cap_last cap_data[*]}]
unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
with_slices_as_cover {
  detailed_placement -max_displacement $legalize_displacement
  optimize_mirroring
  check_placement -verbose
}
global_connect

write_db $::env(TOP_BUILD)/9_clock_tree.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_row_utilization
report_slack "flow constraints"
with_late_arrivals {
  report_clock_groups "clock tree and repair" $memory_pins
}
report_clock_latency -clocks clk > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_mode func $reports cts
