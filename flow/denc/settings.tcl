# FRAME
set frame_pitch 8.64                    ;# two rows, ten sites, one period of M2 to M9
set channel_width 12.0                  ;# between slices, at most
set edge_margin 4.32                    ;# die edge to a slice, at least
set slice_halo 0.54                     ;# top rows to a slice's L
set aligned_pin_layers {VERTICAL M3 HORIZONTAL M4}  ;# slice pin layers kept on track in mirrored slices

# Orientation of each slice, by its number: the notch always points at the
# centre of the die.
set slice_orient {0 R180 1 MX 2 MY 3 R0}

# MIRROR MACROS
set mirror_master fakeram_256x64
set macro_halo 0.54                     ;# rows to the other three sides
set macro_grid_x 0.432                  ;# site width and M5 pitch
set macro_grid_y 2.16                   ;# row height and M4 pitch
# Strap pitches by which the southern row stands lower than the channel
# allows, which widens the middle band and narrows the south band.
set southern_row_drop [expr {[info exists ::env(TOP_SOUTHERN_ROW_DROP)] ? $::env(TOP_SOUTHERN_ROW_DROP) : 0}]

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set over_slice_layer M7
set min_clock_layer M4
# Share of each layer's tracks held back in global route. M2 and M3 keep
# room for pin access; M6 and M7 carry the long runs over the memories and
# the slices, where run 9 left 7,715 and 3,913 gcells of overflow at 0.25.
# M7 keeps all its tracks: it carries long vertical wires and no cell pin,
# and over the slices it is the only open layer. Its tenth cost the
# slices' M7 columns one track in nine, and on run 24h's tree database the
# first route had 1,880 tracks of overflow with it and 920 without it
# (build/grt_judge e0 and e4), most of the difference in port wires that
# had stepped sideways over a slice, where no horizontal layer is open.
# Taking the tenth back only outside the slices by region adjustments
# (e2: 1,489) fails at the regions' edges, where the router cuts the
# capacity of the first and last rows and columns of a region by about
# half their tracks for any share short of 1.0.
set route_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.0}
set congestion_iterations 10
# The first pass keeps its overflow, so that the later stages and the
# sign-off checks run on the full top while the floorplan is reworked. The
# stage reports the overflow, and it stands in the pending list.
set route_allow_congestion 1
set route_iterations 64                ;# detailed route passes at most

# CLOCK WIRE PRICE
# The top's stages price clock wires at the kit's clock correlation (51.4
# Ohm/um, 0.145 fF/um), where the slice flow takes M5's 19.3 Ohm/um. Read
# on run 29's final database against its extracted wires (sign-off's
# extraction gives the same arrivals), M5's price put the latest receive
# input register (u_rx_input/link_up) 56 ps after the registers' mean at
# SS where the routed tree clocks it 109 ps after, and the S0 registers
# 5 ps after where they come 25 ps after; at the kit's price the same
# estimates read 119 and 17 ps, so the tree sees the late branches that
# sign-off's port register skew finds. The routed level-5 clock nets carry
# 2.3 to 3.7 kOhm, about 53 Ohm for each um of their pins' half perimeter.
set top_clock_wire_rc {5.13971E-02 1.44549E-01}   ;# kOhm/um and fF/um, as the kit's own file gives them

# CLOCK ROUTE FACTORS
# The tree is balanced on placement estimates, and the routed top clocks
# its registers and the slice pins somewhat apart from them. On run 29's
# final database, with the extracted wires in place of the estimates at
# the price above, the top registers' mean late clock arrival came 0.1%
# earlier at SS (625.3 against 626.1 ps) and 5.8% earlier at FF (370.1
# against 392.9 ps), and the four slice pins 3.9% earlier at SS and 9.0%
# earlier at FF (416.4 to 420.4 against 432.0 to 437.8 ps at SS). The tree
# weighs each against the other with these factors. At M5's price (to run
# 29) they were 1.078 / 1.077 and 0.991 / 0.931, read on run 22.
set clock_route_factor {ss 0.999 ff 0.942}
set slice_pin_route_factor {ss 0.961 ff 0.910}

# FILL
# Fill only: decap cells would stand on the rails that the router has
# already used for pin access. Each Vt needs its own filler, because the
# filler matches the implant of the cells beside a gap.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# PINS
set pin_length 0.192
set pin_edge_margin 0.864

# POWER GRID
# Straps come in VDD and VSS pairs, centred on the channel cross and then
# every pitch. A memory and its pin channel take two pitches. Only the
# regular M9 pairs drop stacks to the rails, memories and slices.
set strap_width 0.8                     ;# M9
set strap_spacing 0.5                   ;# within a pair, the wide-metal spacing
set strap_pitch 10.8                    ;# pair to pair
set mesh_width 2.0                      ;# M9 pair midway between regular pairs, the kit's widest
set mesh_spacing 1.0                    ;# wide-metal spacing at 2.0 um
set rail_strap_width 0.2                ;# M8, over every rail

# LANDING ROWS
set landing_buffer BUFx4_ASAP7_75t_L    ;# port buffer of every pin over a slice
set landing_fill 0.95                   ;# buffer width over row length, at most
set landing_registers {u_capture/s0_data*}  ;# stand straight across from their pins
# The S0 registers' rows take them at no more than register_fill of their
# length, so that the route's hold cells for the capture inputs find room
# beside them. At 0.75 (to run 25) the read-out band of u_slice1's notch
# held, in x 185 to 212 um and y 73.4 to 82 um, 84.9 um2 of S0 registers,
# 45.4 um2 of hold cells (0.53 of the registers' area), 24.4 um2 of port
# buffers and 28 um2 of other cells in 189.5 um2 of rows (97%), and run
# 25's detailed route left 2,626 markers there. At 0.55 the registers and
# their hold cells take about 0.84 of their rows.
set register_fill 0.55

# TRANSMIT SELECT
# Runs 16 to 17 fenced the east pair of the select paired by side. The
# select is now paired by band, and each pair stays in the band that its
# slices' group pins face without a fence. A pair named here is fenced in
# the lowest rows of the north band, from east_pair_west_end to u_slice3.
set east_pair {}
set east_pair_west_end 200.0            ;# um

# PLACEMENT
set place_density 0.50                  ;# 0.62 until run 9, 0.56 until run 22, whose north band filled to 71% after placement
set legalize_displacement {80 80}      ;# um, brings a repeater off a slice to the nearest row
set place_repair_tns 100               ;# percent of failing endpoints that setup repair works on

# CLOCK TREE
# LVT only, as for the flops.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set memory_clock_buffer BUFx8_ASAP7_75t_L
set slice_chain_limit 16                ;# delay buffers between a slice tap and its pin at most
set memory_clock_lead 40.0             ;# ps at FF, ahead of the registers' mean arrival
# S0 registers of the capture inputs, on branches of their own, come
# s0_clock_lead before the registers' mean at SS and FF. On run 29's routed
# wires they came 25 ps after it, and each capture input needed one or two
# delay cells for hold in front of its register, where the setup of the
# capture inputs is the tightest on the top. The same edge, earlier, takes
# the picoseconds from the hold of S0 into the slices, which had 8.7 ps
# (slice 1), 33.4, 42.0 and 71.0 ps at FF on run 29's extracted wires and
# about 286 ps of setup, so the lead stays small and any hold cell that it
# calls for stands on a path with setup to spare.
set s0_branch_pattern {u_capture/s0_}
set s0_clock_lead 10.0                 ;# ps, at SS and FF
set clock_latency_limit 888.8          ;# ps at SS, one period
set hold_margin 10.0                   ;# ps, since flat timing reads hold a few ps worse
# The kit's delay cells, which its list of cells not to use bars with every
# *xp* cell. Freed before the first repair of a session, hold repair takes
# HB4xp67 (36 ps at FF, 2.4 times a BUFx2 in 1.4 times its area), so the
# capture inputs need about a third as many hold cells beside their S0
# registers (run 19: 8,232 BUFx2 in the route stage, 1,392 of them in one
# 30 um square of landing rows).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Delay cells that hold_at_port_registers puts beside a port register, in
# order, each with its delay at FF in ps, early derate taken, driving one
# SDFHx1 data pin at 20 ps input slew (Liberty of the kit, LVT flavour,
# whose delay at FF is about half that at SS: HB4xp67 40.0 ps at FF and
# 77.5 at SS, where the RVT one takes 47.9 and 101.5).
set port_hold_cells {
  {HB1xp67_ASAP7_75t_L 17.8}
  {HB2xp67_ASAP7_75t_L 24.5}
  {HB3xp67_ASAP7_75t_L 31.1}
  {HB4xp67_ASAP7_75t_L 38.0}
}
