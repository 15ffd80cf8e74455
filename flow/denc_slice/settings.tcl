# OUTLINE
# Both sides are multiples of 8.64 um (32 rows, 160 sites, and whole M2, M4
# and M6 pitches), so that the slice stays on track in every orientation.
set frame_pitch 8.64
set slice_width 155.52                  ;# bounding box side W
set notch_side 86.40                    ;# south-west notch side N
set target_utilization 52.0             ;# percent of the L after tree and repair
set utilization_below 6.0               ;# points, for the tree and repair still to come
set utilization_above 2.0               ;# points

# PINS
# Group pins stand on the notch side edge above this height, clear of the
# top's memory rows, whose upper edges lie 44.16 um (northern row) and
# 42.18 um (southern row) from the horizontal channel in the slice's frame.
set group_pins_from 44.64
set side_pin_length 0.648               ;# one global-route cell of the top, and 0.072 um

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# MACROS
set macro_master fakeregfile_128x64
set macro_orientation R0                ;# pins on the west edge
set macro_halo 2.0
set macro_grid_x 4.32                   ;# one strap pitch, on sites and M5 tracks
set macro_grid_y 2.16                   ;# row height and M4 pitch
set east_channel 30.24                  ;# logic west of the east stack
set hold_strip 4.32                     ;# partial blockage at the pin edge
set hold_strip_density 0.5

# POWER GRID
set strap_pitch 4.32
set strap_offset 2.16

# PLACEMENT
set place_density 0.55
