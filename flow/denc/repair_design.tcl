source $::env(DENC_ROOT)/flow/common/kit.tcl
source $::env(DENC_ROOT)/flow/denc/settings.tcl
source $::env(DENC_ROOT)/flow/denc/frame.tcl

open_top $::env(TOP_BUILD)/6_global_place.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
set block [ord::get_db_block]

# The timing-driven placer leaves its own buffering behind, and both it
# and repair_design buffer a wide net as a chain of repeaters along its
# Steiner tree: 26 deep (840 ps) on a frame-wide mux select, 60 deep on
# scan_en. Every buffer is removed, and the wide nets get a tree first.
remove_buffers

# PORT BUFFERS
# Every port that switches gets a buffer of its own, as sign-off's
# electrical check asks; a port that meets only slice pins has the slice's
# port buffer behind it. The pins on M7 stand over a slice, 70 um or more
# from any row, so the wire between pin and buffer is marked
# do-not-touch: with repeaters allowed there, repair_design put them on
# the nearest rows, in the notches and the margins, and the first global
# routes of run 6 sent those nets sideways over the slices, where no
# horizontal track is free (14,207 of the overflow in a trial on the tree
# database, and cap_data alone in 25,764 congested cells).
set port_buffer [[ord::get_db] findMaster $landing_buffer]

# A pin over a slice gets its buffer at the pin's x in the landing rows
# across the slice, which global placement kept free. Buffers are wider
# than the pin pitch, so they are dealt out over the rows pin by pin, and
# fixed there. Run 15 had one landing row and left 501 buffers 2 to 10 um
# along it, each wire with a sideways run over the slice.
set plan [landing_plan]
set landing [dict create]
dict for {key column} $plan {
  foreach bterm [lindex $column 3] {
    dict set landing [$bterm getName] $key
  }
}
set core [$block getCoreArea]
set over_slice_level [[[ord::get_db_tech] findLayer $over_slice_layer] getRoutingLevel]
set buffered_ports 0
set kept_wires 0
set landed [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  if {$name in {clk tck}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend cells $iterm
    }
  }
  if {[llength $cells] == 0} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bpin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set over_slice [expr {[[$bpin_box getTechLayer] getRoutingLevel] == $over_slice_level}]

  # Place: in the landing rows for a pin over a slice, beside the cells for
  # an M7 pin in a channel mouth, else at the pin.
  if {$over_slice && ![dict exists $landing $name]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $cells {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
  } else {
    set x [expr {([$bpin_box xMin] + [$bpin_box xMax]) / 2}]
    set y [expr {([$bpin_box yMin] + [$bpin_box yMax]) / 2}]
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer getHeight]))}]
  set safe [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$safe]
  set port_net [odb::dbNet_create $block ${safe}_port]
  $bterm disconnect
  $bterm connect $port_net
  if {$input} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  if {[dict exists $landing $name]} {
    dict lappend landed [dict get $landing $name] [list $buffer [pin_centre_x $bterm]]
  } else {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr buffered_ports
  if {$over_slice} {
    $port_net setDoNotTouch 1
    incr kept_wires
  }
}
puts "port buffers: $buffered_ports, $kept_wires of them at the far end of a wire over a slice"

# Buffers into their rows, rows open again
dict for {key column} $plan {
  lassign $column edge low high ports rows levels
  set displacements [deal_out $levels [dict get $landed $key]]
  set far 0
  foreach value $displacements {
    if {$value > [ord::microns_to_dbu 1.0]} {
      incr far
    }
  }
  puts [format "landing rows %-16s %4d buffers in %d rows, displacement mean %.2f um, largest %.2f um, %d over 1 um" \
    $key [llength $displacements] $rows \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$displacements]] $far]
  set box [landing_box $low $high $levels]
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# FANOUT TREES
# Loads are split at the median of the longer side of their box until a
# group has at most fanout_limit of them; each group gets a buffer at its
# centre, and the buffers are grouped the same way until the driver sees
# few enough. Macro pins join the tree where they lie in the central
# square (the memories, and slice pins on a notch edge). A slice pin that
# faces a die margin stays on the root net: grouped with the top's flops,
# the outer-edge scan_en pins of run 14 were fed from buffers in the
# notches, across the slices (363 gcells of overflow on three tree nets).
lassign [central_square] square_low square_high
set fanout_limit 24
set wide_net 64
set tree_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

proc build_tree {net} {
  global block fanout_limit tree_buffer square_low square_high
  set name [$net getName]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[[[$iterm getInst] getMaster] isBlock] &&
          ($x < $square_low || $x > $square_high || $y < $square_low || $y > $square_high)} {
        continue
      }
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $fanout_limit} {
      break
    }
    set index 0
    foreach group [split_loads $loads $fanout_limit] {
      set x [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
      set buffer [odb::dbInst_create $block $tree_buffer ${name}_tree_buffer_${level}_$index]
      set branch [odb::dbNet_create $block ${name}_tree_${level}_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      incr index
    }
    incr level
  }
}

# Every net above wide_net loads but those that reach a clock pin, which
# are left to the clock tree builder: scan_en, the test and reset controls, and the selects and
# load enables of the frame-wide registers.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $wide_net && ![clock_net $net]} {
    lappend wide $net
  }
}
foreach net $wide {
  build_tree $net
}

# SLEW, CAPACITANCE AND FANOUT
# The wires over the slices are left as they are (see PORT BUFFERS): the
# placement estimate prices them on the lower layers, and global route
# times them on M7.
estimate_parasitics -placement

# The slices' pins carry no slew limit in their views, so a long net into
# one was left unrepaired: run 16's first placement had 617 ps at
# u_slice1/group_ready and up to 366 ps at capture pins. The cells' own
# limit is set on the whole design for this repair.
set_max_transition 320 [current_design]

# A net of more than 100 um gets repeaters here, because the top has no
# repair after global route: run 14 missed setup by 316 ps on the route
# estimate, where the placement estimate had shown -8.8 ps.
repair_design -max_wire_length 100
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

report_design_area
report_worst_slack -max
write_db $::env(TOP_BUILD)/7_repair_design.odb
