# COMMON
set threads 4
set macro_masters {}
set block_views {}
set block_masters {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M6
set clock_layers M5-M6

# FLOORPLAN
# The lane is wide and flat: its 161 PHY pins along the south edge, the lane word along the north.
set utilization 0.52
set core_aspect 2.0                 ;# core width over height
set die_size {62.640 32.400}         ;# fixed at RTL freeze; utilization is then a result
# The 52% starting utilization is the block's and is judged at the top. The lane's outline follows
# the top's floorplan, so the floorplan check states the lane's figure without judging it.
set utilization_judged 0
set core_margin 1.08

# PINS
set pin_layer_south_north M5
set pin_layer_east_west M4
set pin_edge_keepout 2.0            ;# um free of pins at each end of an edge

# Capture register in the rows beside the PHY pins, with room for the hold delay on each input.
set capture_rows 12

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
# The rclk chain takes the storage entries one at a time, then the capture register, then the
# pointers, the order of their clock arrival from latest to earliest in the rclk tree.
set stitch_groups {}
for {set entry 0} {$entry < 8} {incr entry} {
    lappend stitch_groups "u_fifo.g_entry\\\[$entry\\\].*"
}
lappend stitch_groups u_fifo.capture_*

# SPARE CELLS
# A smaller group than the top's, none in the capture rows.
set spare_cells {
    INVx2_ASAP7_75t_L inv 2
    NAND2x1_ASAP7_75t_L nand2 1
    NOR2x1_ASAP7_75t_L nor2 1
    AND2x2_ASAP7_75t_L and2 1
    AO21x1_ASAP7_75t_L ao21 1
    AOI22x1_ASAP7_75t_L aoi22 1
    SDFHx1_ASAP7_75t_L flop 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock core_clk
set spare_spacing 14.0
set spare_reach 12.0
set spare_pitch 12.0
set spare_row_width 3.0

# DETAILED PLACEMENT
set max_fanout 32
set setup_margin 0

# CLOCK TREE
# rclk is built as the read lane document designs it: two roots beside the pin, then a clock gate for
# each storage entry or a branch buffer for capture and pointers, then leaf buffers, all SLVT and
# routed on M5 and M6. core_clk is left to the tree builder.
set designed_tree_clock rclk
set tree_capture_pattern u_fifo.capture_*
set tree_root_cell BUFx16f_ASAP7_75t_SL
set tree_roots 2
set tree_gate_cell ICGx8DC_ASAP7_75t_SL
set tree_branch_cells {capture BUFx12f_ASAP7_75t_SL other BUFx8_ASAP7_75t_SL}
set tree_leaf_cell BUFx12f_ASAP7_75t_SL
set tree_leaf_sinks 40
set tree_branch_leaf_sinks {capture 40 other 40}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_max_slew 60
set clock_max_skew 20
set clock_mux_ports {}
set clock_mux_cell AO22x2_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_pins {}

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_R
set repair_slew_margin 0
set repair_case_ports {scan_en}
# Flat timing reads hold inside the lane 4 to 6 ps worse than the lane alone.
set repair_setup_margin 20
set repair_hold_margin 12
# Each PHY input needs about 60 ps of hold delay at SS; the small delay cells give it in less room.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# DECAP
# As at the top; the ECO zones are the capture rows, 3 um along the core's edges and 2 um around
# each clock gate.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2b_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_cap_ff {DECAPx10_ASAP7_75t_R 5.359 DECAPx6_ASAP7_75t_R 3.248 DECAPx4_ASAP7_75t_R 2.191 DECAPx2b_ASAP7_75t_R 1.175 DECAPx1_ASAP7_75t_R 0.560}
set decap_target_ff 4100
set decap_weights {clock 2.98 gate 1.98 register 0.278 other 0.05}
set decap_macro_weight {}
set decap_tile 10.0
set decap_gap_keep 0.4
set eco_zone_edge 3.0
set eco_zone_macro 0.0
set eco_zone_gate 2.0

# ROUTING
set route_adjustment 0.25
set route_iterations 64

# ECO
# Hold-delay cells on the PHY inputs that the margin does not need are taken out again.
set recovery_inputs {phy_data* phy_valid}
set eco_hold_buffer HB1xp67_ASAP7_75t_R
set shift_hold_ports {}  ;# scan outputs of the lanes' rclk chains
set shift_hold_cell HB4xp67_ASAP7_75t_R

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
