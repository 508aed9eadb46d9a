proc core_gate_insts {} {
    global core_gate_wrapper_cell core_gate_cell
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [list $core_gate_wrapper_cell $core_gate_cell]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Register and macro clock pins straight on a gated net, which then has no tree below its gate.
proc bare_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# GATE SWAP AND LEAVES
# The wrapper's ICGx2 (RVT) takes 44 ps at SS into 5 fF and gives 146 ps of slew into 20 fF, so each
# gate becomes core_gate_cell, the same function with the same pins. A gate of up to
# core_gate_leaf_sinks registers then gets its leaf buffer before the build, because the builder
# leaves such a strong gate driving its registers directly, and a leaf added afterwards comes one
# stage late. The bigger cells overlap their neighbours until legalized, which the builder needs.
proc swap_core_gates {} {
    global core_gate_cell core_gate_leaf_sinks clock_leaf_buffer
    set master [[ord::get_db] findMaster $core_gate_cell]
    if {$master eq "NULL"} {
        error "core_gates: no master $core_gate_cell"
    }
    set gates [core_gate_insts]
    set leaves 0
    foreach gate $gates {
        $gate swapMaster $master
        set sinks [bare_sinks [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks] || [llength $sinks] > $core_gate_leaf_sinks} {
            continue
        }
        set pins [lmap iterm $sinks { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins \
            -buffer_name core_gate_leaf_$leaves -net_name core_gate_clk_$leaves
        incr leaves
    }
    detailed_placement
    puts "core_gates: [llength $gates] clock gates on $core_gate_cell, $leaves with a leaf buffer before the build"
}

# GATED NETS AFTER THE BUILD
# The builder can still leave registers on a gate's own net, which sign-off takes for a clock without
# a tree. They get a leaf buffer of their own, and a gated net left without one stops the stage.
# insert_buffer must be given both names, since without them it crashes.
proc mend_gated_nets {} {
    global clock_leaf_buffer
    set mended 0
    foreach gate [core_gate_insts] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [bare_sinks $net]
        if {![llength $sinks]} {
            continue
        }
        set pins [lmap iterm $sinks { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins \
            -buffer_name core_gate_mend_$mended -net_name core_gate_mend_clk_$mended
        puts "core_gates: [llength $sinks] sinks of [$gate getName] put under core_gate_mend_$mended"
        incr mended
    }
    if {$mended} {
        detailed_placement
    }
    check_gated_nets
    puts "core_gates: $mended gated nets given a leaf buffer after the build"
}

proc check_gated_nets {} {
    set gates [core_gate_insts]
    set bare {}
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL" || [llength [bare_sinks $net]]} {
            lappend bare [$gate getName]
        }
    }
    if {[llength $bare]} {
        puts "core_gates: ERROR [llength $bare] of [llength $gates] gated nets without a tree: [join [lrange $bare 0 4] {, }]"
        exit 1
    }
    puts "core_gates: [llength $gates] gated nets with a tree"
}
