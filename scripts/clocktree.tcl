source scripts/flat_load.tcl

set core_insertion_limit $::env(CORE_INSERTION_PS)
set core_skew_limit $::env(CORE_SKEW_PS)
set lane_insertion_limit $::env(LANE_INSERTION_PS)
set lane_skew_limit $::env(LANE_SKEW_PS)
set leaf_fanout_limit $::env(LEAF_FANOUT)
set label "clocktree $mode $corner"
source scripts/flat_verdict.tcl

source scripts/clock_sinks.tcl

# IDEAL CLOCKS
# A clock counts as built only if it is propagated and no net of its network drives more sinks than
# a leaf buffer can.
foreach clock [all_clocks] {
    verdict "propagated [get_name $clock]" [$clock is_propagated] \
        [expr {[$clock is_propagated] ? "propagated" : "ideal"}]
}
set widest 0
set widest_net ""
set seen {}
foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    set fanout 0
    foreach load [get_pins -of_objects $net] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            incr fanout
        }
    }
    if {$fanout > $widest} {
        set widest $fanout
        set widest_net [get_full_name $net]
    }
}
verdict "tree built" [expr {$widest > 0 && $widest <= $leaf_fanout_limit}] \
    "widest clock net $widest_net drives $widest pins (limit $leaf_fanout_limit)"

# GATED NETS
# Every clock gate drives buffers of a tree, never a register or macro pin directly, which sign-off
# takes for a clock without a tree.
set gate_count 0
set bare {}
foreach cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    incr gate_count
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
            continue
        }
        set ref [get_property [get_cells -of_objects $load] ref_name]
        if {![string match BUF* $ref] && ![string match INV* $ref]} {
            lappend bare [get_full_name $cell]
            break
        }
    }
}
verdict "gated nets" [expr {![llength $bare]}] \
    "[llength $bare] of $gate_count clock gates drive a register or macro pin directly[expr {[llength $bare] ? ": [join [lrange $bare 0 4] {, }]" : ""}]"

proc measure {name pins clock insertion_limit skew_limit} {
    if {![llength $pins]} {
        verdict "$name insertion" 0 "no sinks found"
        return
    }
    lassign [arrival_range $pins $clock] latest latest_pin earliest earliest_pin
    set macros 0
    foreach pin $pins {
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
        }
    }
    verdict "$name insertion" [expr {$latest <= $insertion_limit}] \
        [format "%.1f ps at %s over %d sinks, %d of them macro pins (limit %s ps)" \
            $latest $latest_pin [llength $pins] $macros $insertion_limit]
    verdict "$name skew" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.1f ps, %s at %.1f to %s at %.1f (limit %s ps)" \
            [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $latest $skew_limit]
}

if {$mode eq "func"} {
    # core_clk over both levels' registers and the SRAMs' clock pins.
    set core_clock [get_clocks core_clk]
    measure core_clk [sinks_of $core_clock *] $core_clock $core_insertion_limit $core_skew_limit
    foreach lane $lanes {
        set index [string index $lane end]
        set clock [get_clocks rclk$index]
        measure rclk$index [sinks_of $clock $lane/*] $clock $lane_insertion_limit $lane_skew_limit
    }
}

# CLOCK SLEW
# Every pin of every tree against the SDC's clock-path limit, where the SDC sets one.
if {![llength $clock_slew_limits]} {
    puts "$label: note: the SDC sets no clock-path slew limit, so clock slew is not judged"
}
foreach limit $clock_slew_limits {
    lassign $limit value clock_names
    set limit_ps [expr {$value}]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin $tree_pins {
        set names [lmap other [get_property $pin clocks] { get_name $other }]
        set applies 0
        foreach name $clock_names {
            if {$name in $names} {
                set applies 1
            }
        }
        if {!$applies} {
            continue
        }
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $limit_ps} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    verdict "slew [join $clock_names {, }]" [expr {$count > 0 && $over == 0}] \
        [format "worst %.1f ps at %s, %d of %d tree pins over %s ps" $worst $worst_pin $over $count $limit_ps]
}

finish
