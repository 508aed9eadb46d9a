set timing_corners {SS FF}
source flow/load.tcl
set block [ord::get_db_block]
set report $build/reports/clock_tree.txt

# SRAM CLOCK PINS
source flow/sram_clock.tcl
set held [hold_sram_clock_pins $block]

# CLOCK MULTIPLEXERS
# The multiplexer beside each clock pin is the first stage of its tree: SLVT, so that it costs the
# lanes' rclk as little of its 150 ps as possible.
set muxes {}
foreach port $clock_mux_ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match AO22* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $clock_mux_cell]
            dict set muxes $port $inst
        }
    }
}

# TREES
# A clock named in designed_tree_clock gets the tree of flow/rclk_tree.tcl and the builder takes
# the others, listed by their nets. Without such a clock no list is given, since with one the
# builder leaves nets behind clock gates without a tree of their own.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set net_option {}
if {[info exists designed_tree_clock]} {
    source flow/rclk_tree.tcl
    set built_nets {}
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        if {$port ne $designed_tree_clock} {
            lappend built_nets [[[$block findBTerm $port] getNet] getName]
        }
    }
    set net_option [list -clk_nets $built_nets]
}

# CLOCK GATES
# Stronger gates and their leaf buffers go in before the build, and every gated net is checked after it.
if {[info exists core_gate_cell]} {
    source flow/core_gates.tcl
    swap_core_gates
}

clock_tree_synthesis {*}$net_option -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
if {[info exists core_gate_cell]} {
    mend_gated_nets
}

# The tree builder puts a root buffer between a clock pin and its multiplexer, a few um away. It only
# adds delay, so the multiplexer takes the pin's net again.
dict for {port mux} $muxes {
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set buffered [[$buffer findITerm Y] getNet]
        set loads {}
        foreach load [$buffered getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $mux} {
            continue
        }
        set load [lindex $loads 0]
        $load disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
        $load connect $port_net
        puts "clock_tree: root buffer between $port and [$mux getName] taken out"
    }
}

# SRAM CLOCK PINS, AGAIN
set hung [hang_sram_clock_pins $block $held]
if {$hung > 0 || [info exists designed_tree_clock]} {
    global_connect
    detailed_placement
}

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# REPORTS
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report

write_db $::env(STAGE_OUT)
