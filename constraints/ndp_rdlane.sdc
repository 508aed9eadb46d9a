# Times in ps, capacitance in fF (kit units). The mode comes from SIGNOFF_MODE: func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period 1250
set scan_period 10000

set data_inputs [get_ports {phy_data* phy_valid}]
set lane_outputs [get_ports lw_*]
set async_inputs [get_ports {rst_n rrst_n}]

# CLOCKS
if {$mode eq "func"} {
    create_clock -name rclk -period $period [get_ports rclk]
    create_clock -name core_clk -period $period [get_ports core_clk]
} else {
    create_clock -name scan_clk -period $scan_period [get_ports rclk]
    create_clock -name scan_clk_core -period $scan_period [get_ports core_clk]

    # scan_clk reaches the core_clk pin through the top's core_clk tree later than it reaches the rclk
    # pin through the rclk multiplexer. The gap is the mean of both lanes, measured at the top for each
    # corner (make shift-gap, top run route_20); one value a corner keeps the port checks of one tree
    # free of a spread between its edges.
    set latency_gap [dict create SS 136 TT 112 FF 99]
    set gap_corner SS
    foreach variable {SIGNOFF_CORNER FLOW_CORNER} {
        if {[info exists ::env($variable)]} {
            set gap_corner [string map {slow SS typical TT fast FF} $::env($variable)]
            break
        }
    }
    set_clock_latency -source [dict get $latency_gap $gap_corner] [get_clocks scan_clk_core]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: both reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flip-flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: the reset synchronizers are bypassed, and the top's multiplexers send scan_clk to both clock pins.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flip-flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Views for the top are written without drivers, since a driving cell would be counted into every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# RCLK: PHY CAPTURE
# Data changes 100 to 450 ps after rclk at the top's pins. At the top, the earliest data reaches
# this pin through the top's port buffer at least 15.6 ps (FF) after the top's pin, and rclk
# reaches it through the top's clock multiplexer at most 24.4 ps (FF) after, so that the earliest
# data comes 100 + 15.6 - 24.4 = 91.2 ps after rclk at the lane's pin (phy_valid, lane 1, on
# sign-off's extraction of the top of record_9; 92.0 ps in release_6). Hold is timed from that,
# less the 10 ps that make phy-budget keeps for a change of the top's paths, rounded down by 1.2 ps
# to 80 ps, since the spare cells and decap of both levels moved it by 0.8 ps.
set phy_min_delay 80
if {$mode eq "func"} {
    set_input_delay -clock rclk -max 450 $data_inputs
    set_input_delay -clock rclk -min $phy_min_delay $data_inputs
} else {
    set_input_delay -clock scan_clk -max 2000 $data_inputs
    set_input_delay -clock scan_clk -min $phy_min_delay $data_inputs
}

# CORE_CLK: LANE WORD
# The lane word is registered here and crosses about 40 um to the read buffer at the top.
if {$mode eq "func"} {
    set core_outside [at_mean_arrival core_clk]
} else {
    set core_outside [at_mean_arrival scan_clk_core]
}
set_output_delay {*}$core_outside -max 700 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# CROSSING FROM RCLK TO CORE_CLK
# Gray pointers and the lane's reset flag pass two-flop synchronizers, and a FIFO word is read only
# after the pointer that covers it has been synchronized, so one period bounds every path across.
if {$mode eq "func"} {
    set_max_delay $period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks core_clk]
    # Hold does not apply across the asynchronous crossing; the bound above stays.
    set_false_path -hold -from [get_clocks rclk] -to [get_clocks core_clk]
} else {
    # In shift mode the functional crossing still joins the two trees but carries no scan data,
    # since every chain stays on one tree.
    set_max_delay $period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_clk_core]
    # Hold does not apply to functional data that scan_en = 1 deselects; the bound above stays.
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_core]
}

# RESETS
# rst_n and rrst_n are asynchronous and enter through the reset synchronizers.
set_max_delay $period -ignore_clock_latency -from $async_inputs
# Asynchronous resets have no hold relation to either clock; the bound above stays.
set_false_path -hold -from $async_inputs

# SCAN
# Chain 0 runs on the rclk tree, chain 1 on the core_clk tree.
if {$mode eq "func"} {
    set chain_clocks [list [at_mean_arrival rclk] $core_outside]
    set scan_budget 400
} else {
    set chain_clocks [list [at_mean_arrival scan_clk] $core_outside]
    set scan_budget 2000
}
foreach chain {0 1} clock $chain_clocks {
    set_input_delay {*}$clock -max $scan_budget [get_ports scan_in[$chain]]
    set_input_delay {*}$clock -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$clock -max $scan_budget [get_ports scan_out[$chain]]
    set_output_delay {*}$clock -min 0 [get_ports scan_out[$chain]]
}
