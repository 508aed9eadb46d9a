# Times in ps, capacitance in fF (kit units). The mode comes from SIGNOFF_MODE: func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period 1250
set scan_period 10000

set snoop_inputs [get_ports snp_*]
set command_outputs [get_ports cmd_*]
set result_outputs [get_ports res_*]
set lane0_inputs [get_ports rd0_*]
set lane1_inputs [get_ports rd1_*]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set async_inputs [get_ports {rst_n rrst0_n rrst1_n}]

# CLOCKS
if {$mode eq "func"} {
    create_clock -name core_clk -period $period [get_ports core_clk]
    create_clock -name rclk0 -period $period [get_ports rclk0]
    create_clock -name rclk1 -period $period [get_ports rclk1]
} else {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: the clock multiplexers pass core_clk, rclk0 and rclk1, the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flip-flop takes its functional input and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: every clock multiplexer passes scan_clk and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flip-flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% in place of 5%.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# DRIVERS AND LOADS
# Views for the chip are written without drivers, since a driving cell would be counted into every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# Shift mode holds every port to the tester's 2 ns in place of the functional budgets.
if {$mode eq "func"} {
    set core_outside [at_mean_arrival core_clk]
    set budget [dict create snoop 600 command 560 result 500]
} else {
    set core_outside [at_mean_arrival scan_clk]
    set budget [dict create snoop 2000 command 2000 result 2000]
}

# CORE_CLK: COMMAND SNOOP, WEST
set_input_delay {*}$core_outside -max [dict get $budget snoop] $snoop_inputs
set_input_delay {*}$core_outside -min 0 $snoop_inputs

# CORE_CLK: COMMAND OUT, WEST
set_output_delay {*}$core_outside -max [dict get $budget command] $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# CORE_CLK: RESULT, EAST
set_output_delay {*}$core_outside -max [dict get $budget result] $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# RCLK0 AND RCLK1: READ LANES, SOUTH
# Lane data is valid 100 to 450 ps after its own rclk edge at the pins and is captured on the next edge.
if {$mode eq "func"} {
    set_input_delay -clock rclk0 -max 450 $lane0_inputs
    set_input_delay -clock rclk0 -min 100 $lane0_inputs
    set_input_delay -clock rclk1 -max 450 $lane1_inputs
    set_input_delay -clock rclk1 -min 100 $lane1_inputs
} else {
    # In shift mode the tester drives the lane inputs from scan_clk, like every other port.
    set_input_delay {*}$core_outside -max 2000 [concat $lane0_inputs $lane1_inputs]
    set_input_delay {*}$core_outside -min 100 [concat $lane0_inputs $lane1_inputs]
}

# REGISTER PORT, NORTH
# reg_req enters through a synchronizer, and address, data and direction are sampled only after it has
# been seen, so they are bounded to one period and have no hold relation to core_clk.
set_max_delay $period -ignore_clock_latency -from $register_inputs
# Asynchronous handshake inputs: no hold relation to core_clk; the bound above stays.
set_false_path -hold -from $register_inputs
# reg_ack and reg_rdata are read by the host only through its own synchronizer, four-phase.
set_max_delay $period -ignore_clock_latency -to $register_outputs
# Asynchronous handshake outputs: no hold relation on the host's side; the bound above stays.
set_false_path -hold -to $register_outputs

# RESETS
# rst_n, rrst0_n and rrst1_n are asynchronous and enter through the reset synchronizers, bounded to
# one period of the mode's clock. In shift mode the synchronizers are bypassed, so rst_n clears the
# command and result outputs directly, and their budgets are given against the scan period.
set reset_bound [expr {$mode eq "func" ? $period : $scan_period}]
set_max_delay $reset_bound -ignore_clock_latency -from $async_inputs
# Asynchronous resets have no hold relation to any clock; the bound above stays.
set_false_path -hold -from $async_inputs

# In functional mode rst_n reaches only cmd_claim and res_valid among those outputs, through the gates
# that clear them from power-up, and cmd_out and res_data change only on core_clk edges. One period
# less the output budget makes every word that the buffer samples a period or more after rst_n falls
# unclaimed and invalid. There is no minimum, because the fall has no hold relation to the buffer's
# clock and the output synchronizer holds back the rise.
set qualifier_outputs [get_ports {cmd_claim res_valid}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $qualifier_outputs

# SCAN
# Chains 0 to 3 run on the core_clk tree; 4 to 7 pass through the lanes, the even one on the lane's
# rclk tree and the odd one on its core_clk tree.
if {$mode eq "func"} {
    set chain_clocks [list $core_outside $core_outside $core_outside $core_outside \
        [at_mean_arrival rclk0] $core_outside [at_mean_arrival rclk1] $core_outside]
    set scan_budget 400
} else {
    set chain_clocks [lrepeat 8 $core_outside]
    set scan_budget 2000
}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set_input_delay {*}$clock -max $scan_budget [get_ports scan_in[$chain]]
    set_input_delay {*}$clock -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$clock -max $scan_budget [get_ports scan_out[$chain]]
    set_output_delay {*}$clock -min 0 [get_ports scan_out[$chain]]
}
