set timing_corners {SS FF}
source flow/load.tcl
set block [ord::get_db_block]
set report $build/reports/clock_tree.txt

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well before the registers
# and costs hold buffers on every SRAM input. Their clock pins leave the net for the tree build and
# get leaf buffers of their own on the register tree afterwards.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend held [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $held] SRAM clock pins held back"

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
clock_tree_synthesis {*}$net_option -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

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
# A leaf qualifies if buffers alone lead back from it to the pin's old net, so that no clock gate
# or inverter lies between.
proc root_through_buffers {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves [list $net $driver [root_through_buffers $net]]
    }
}
# Each SRAM gets a leaf buffer of its own, a copy of the nearest register leaf's buffer on the same
# parent net, beside its clock pins. Its two clock pins load a register leaf like a hundred
# flip-flops, which broke the 60 ps clock slew on the register pins of that leaf.
set by_sram {}
foreach entry $held {
    lassign $entry iterm old_name
    dict lappend by_sram [[$iterm getInst] getName] $entry
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
dict for {name entries} $by_sram {
    set sram [$block findInst $name]
    lassign [lindex $entries 0] first old_name
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net driver root
        if {$root ne $old_name} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        # No register leaf under this net: the pins go back where they were.
        foreach entry $entries {
            [lindex $entry 0] connect [$block findNet $old_name]
        }
        continue
    }
    lassign $best leaf_net leaf_driver
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_leaf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    set sram_box [$sram getBBox]
    set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {$x - [$sram_box xMin] < [$sram_box xMax] - $x} {
        set buffer_x [expr {[$sram_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$sram_box xMax] + $halo}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts "clock_tree: $name on sram_clock_leaf_$index, beside [$leaf_driver getName] on [[[$leaf_driver findITerm A] getNet] getName]"
    incr index
}
if {$index > 0 || [info exists designed_tree_clock]} {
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
