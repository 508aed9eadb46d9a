# COMMON
set threads 4
set macro_masters {fakeregfile_128x64 fakeram_256x64}
# The lane's views come from the build folder that builds the top, which make passes down.
set block_views [list $::env(FLOW_BUILD)/ndp_rdlane/ndp_rdlane]
set block_masters {ndp_rdlane}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M7
set clock_layers M5-M7

# FLOORPLAN
set utilization 0.52
set core_aspect 1.6                 ;# first guess, before the die is held to die_aspect
set die_aspect 1.6                  ;# die width over height, long side south
set die_size {227.664 142.290}         ;# fixed at RTL freeze; utilization is then a result
set core_margin 2.16

# MACROS
set lane_gap 12.0                   ;# between the two read lanes: clock, reset and test pins
set merge_room 14.0                 ;# read buffer and merge between the lanes and the psum band
set psum_columns 4
set psum_channel 14.0               ;# reduction lane at each macro's pin edge
# The east column stands this far behind its neighbour. The other columns move east by the channel
# less this gap, 10.8 um or two M6 strap pitches, so that their pins keep their place against the
# straps' vias: moved by 10 um, a pin of two macros came too close to a supply via on M4.
set psum_back_gap 3.2
set psum_row_gap 10.0
set result_room 14.0                ;# result registers along the east edge
set macro_halo 2.0

# PINS
set pin_layer_south_north M5
set pin_layer_east_west M4
set pin_edge_keepout 4.0
set north_pin_start 0.35            ;# register port, as shares of the core width
set north_pin_end 0.65
set mux_offset 1.0                  ;# clock multiplexer west of its lane's halo

# POWER GRID
# M5 and M6 as in the lane; M7 straps cross the lanes and carry the pins.
set tap_distance 25
set rail_width 0.018
# M5 straps at a third of the lane's pitch: each SRAM draws its current through the vias where they
# cross its M4 supply stripes, and at 5.4 um a psum macro met only one or two of each net.
set m5_strap {width 0.12 spacing 0.072 pitch 1.8 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.416 spacing 0.128 pitch 10.8 offset 2.0}
set grid_pin_layers M7

# GLOBAL PLACEMENT
set place_density 0.62
set place_seed 1

# SCAN STITCH
# Chains 0 to 3 take the top's own core_clk registers; 4 to 7 run through the lanes in the RTL.
set scan_chains {
    {scan_in[0] scan_out[0] core_clk}
    {scan_in[1] scan_out[1] core_clk}
    {scan_in[2] scan_out[2] core_clk}
    {scan_in[3] scan_out[3] core_clk}
}
set stitch_band 6.0
# Each clock gate's registers stay together, so that few hops cross from one gate branch to another.
set stitch_by_gate 1

# SPARE CELLS
# A group holds what release 1.2's PREpb change (INV, AOI22, AO21) and the register file's write rule
# (AND2, NOR2, INV) would take, and the usual gates beside them; AO22 and AOI22 stand in for the
# kit's missing MUX2. Groups start on a grid of spare_pitch and are added until every sample of the
# rows lies within spare_reach, which leaves legalization 2 um of the specification's spacing.
set spare_cells {
    INVx2_ASAP7_75t_L inv 2
    BUFx2_ASAP7_75t_L buf 1
    NAND2x1_ASAP7_75t_L nand2 2
    NOR2x1_ASAP7_75t_L nor2 2
    AND2x2_ASAP7_75t_L and2 2
    OR2x2_ASAP7_75t_L or2 1
    AO21x1_ASAP7_75t_L ao21 2
    AOI22x1_ASAP7_75t_L aoi22 2
    AO22x1_ASAP7_75t_L ao22 1
    OAI21x1_ASAP7_75t_L oai21 1
    XOR2x1_ASAP7_75t_L xor2 1
    SDFHx1_ASAP7_75t_L flop 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock core_clk
set spare_spacing 20.0
set spare_reach 18.0
set spare_pitch 18.0
set spare_row_width 4.0
# The metal revision's ties, in pairs.
set paired_ties {u_regs.u_metal_rev.g_bit*}
# No new cell goes between the south PHY ports and the lanes' pins: rows up to 12 um above the south
# edge, 12 um either side of each lane, where the PHY ports' buffers stand.
set phy_band_height 12.0
set phy_band_side 12.0

# DETAILED PLACEMENT
set max_fanout 32
set setup_margin 0

# CLOCK TREE
# core_clk drives about 13,500 registers, nine SRAMs and both lanes' core_clk pins within 350 ps.
# The builder takes the gated branches too. Each ndp_clk_gate's ICGx2 becomes an ICGx8DC (SLVT), as
# in the lane, and a gate of up to 40 registers gets a leaf buffer of its own before the build.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_max_slew 60
set clock_max_skew 40
set clock_mux_ports {core_clk rclk0 rclk1}
set clock_mux_cell AO22x2_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_pins {clk wclk rclk}
# Each SRAM's leaf hangs up to three nets above the register leaf, as early as its inputs' hold asks.
# It may lead the registers' latest arrival by at most 55 ps at this stage: the skew limit is 80 ps,
# the routed wires put an SRAM clock up to 12 ps earlier than the placement estimate, and sign-off's
# extraction is left about 10 ps.
set sram_clock_levels 4
set sram_skew_limit 55
set core_gate_wrapper_cell ICGx2_ASAP7_75t_R
set core_gate_cell ICGx8DC_ASAP7_75t_SL
set core_gate_leaf_sinks 40

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_R
# Routed slews came out up to 3% over what repair left at global route (rebuffer74/A 0.329 ns
# against 0.32), so repair keeps a tenth of each limit in hand.
set repair_slew_margin 10
# test_mode also feeds every clock gate's test enable (scan_en | test_mode), 47 pins of which broke
# the slew limit while its net was held constant in repair.
set repair_case_ports {scan_en test_mode}
set route_case_ports {scan_en test_mode}
# The SRAM inputs need about 50 ps of hold at every corner; flat timing takes a few more ps.
set repair_setup_margin 20
set repair_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# DECAP
# Placed before detailed routing and FIRM, outside the zones where the ECO stage places hold-delay
# cells and port buffers: 8 um along the core's edges, 10 um around the SRAMs and lanes, 3 um around
# each clock gate, and the PHY band. Tiles of 10 um share the total by the power trace's switching
# (uW a cell at TT, release 1.4); each SRAM's weight goes to the tiles along its edges.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2b_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_cap_ff {DECAPx10_ASAP7_75t_R 5.359 DECAPx6_ASAP7_75t_R 3.248 DECAPx4_ASAP7_75t_R 2.191 DECAPx2b_ASAP7_75t_R 1.175 DECAPx1_ASAP7_75t_R 0.560}
set decap_target_ff 22400
set decap_weights {clock 2.98 gate 1.98 register 0.278 other 0.05}
set decap_macro_weight {fakeregfile_128x64 2000 fakeram_256x64 1500}
set decap_tile 10.0
set decap_gap_keep 0.4
set eco_zone_edge 8.0
set eco_zone_macro 10.0
set eco_zone_gate 1.0

# ROUTING
set route_adjustment 0.25
set route_iterations 64

# ECO
set eco_hold_buffer HB1xp67_ASAP7_75t_R
set shift_hold_ports {scan_out[4] scan_out[6]}  ;# scan outputs of the lanes' rclk chains
set shift_hold_cell HB4xp67_ASAP7_75t_R
# Flat timing reads shift-mode hold at the snoop inputs below the top alone, since its port
# reference also counts the lanes' registers, which scan_clk reaches early: 12.4 ps in record_7,
# 21.8 ps in record_10 (snp_cmd[51], -1.8 ps flat against 20 alone). The margin is kept on
# shift-mode paths from input ports only; elsewhere both modes time the same paths alike.
set shift_hold_margin 30
set recover_hold_cells 1            ;# hold-delay cells that the margins do not need go in the ECO
# Recovery judges each cell on the flow's extraction. Over record_7's 356 cells, sign-off's
# extraction left up to 1.6 ps more room without a cell at its binding corner, which made two snoop
# cells spare there, so recovery takes a cell out down to 2 ps under each margin.
set hold_recovery_allowance 2

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
