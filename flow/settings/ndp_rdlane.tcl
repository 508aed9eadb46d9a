# COMMON
set threads 4
set macro_masters {}
set block_views {}
set block_masters {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M6
set clock_layers M4-M6

# FLOORPLAN
# The lane is wide and flat: its 161 PHY pins along the south edge, the lane word along the north.
set utilization 0.52
set core_aspect 2.0                 ;# core width over height
set core_margin 1.08

# PINS
set pin_layer_south_north M5
set pin_layer_east_west M4
set pin_edge_keepout 2.0            ;# um free of pins at each end of an edge

# Capture register in the rows beside the PHY pins.
set capture_rows 6

# POWER GRID
# Straps end on M6, which also carries the pins; the top crosses the lane on M7 and drops vias onto them.
set tap_distance 25
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {}
set grid_pin_layers M6
set macro_halo 2.0

# GLOBAL PLACEMENT
set place_density 0.62
set place_seed 1

# SCAN STITCH
# Chain 0 takes the rclk registers, chain 1 the core_clk registers.
set scan_chains {
    {scan_in[0] scan_out[0] rclk}
    {scan_in[1] scan_out[1] core_clk}
}
set stitch_band 3.0

# DETAILED PLACEMENT
set max_fanout 32
set setup_margin 0
