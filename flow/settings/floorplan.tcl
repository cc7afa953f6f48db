# Floorplan

# Starting utilization: cells, counted at their scan flops' size, and macros over the core
set core_utilization 0.46
# Core height over width; at most 1.2
set core_aspect 0.995
# Outline frozen at RTL freeze: the area that 46% gave for RTL 367fbd5
# (die 54,167.6 um2), a whole number of sites wide and of rows high. The die
# is 233.28 um wide, a whole number of tracks of every vertical layer (M1 and
# M3 36 nm, M5 48 nm, M7 64 nm) and of sites, so that abutted nodes keep
# their north and south pins on the tracks of the chip's grid.
set frozen_core_width 228.96
set frozen_core_height 227.88
# Die edge to core edge, in um (8 rows, 40 sites)
set core_margin_x 2.16
set core_margin_y 2.16

# Macros: keep-out around each, and the least gap between two in one column
set macro_halo 2.0
set macro_gap_min 5.0
set macro_west {u_ing0 u_wb0 u_cq}
set macro_east {u_ing1 u_wb1 u_vs}

# Crossbar region at the centre, as shares of the band between the macro columns
set crossbar_width_share 0.5
set crossbar_height_share 0.4
set crossbar_density 60

# Pins: chain pins two M4 tracks apart, the others at least two tracks apart
set pin_layer_horizontal M4
set pin_layer_vertical M5
set chain_pin_tracks 2

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
