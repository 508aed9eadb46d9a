set label "shift gap $::env(CORNER)"

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
# Both levels flat in shift mode, where scan_clk reaches each lane's rclk pin through the rclk
# multiplexer and its core_clk pin through the top's core_clk tree.
set env(MODE) shift
source scripts/flat_checked.tcl

# ARRIVALS AT THE LANE PINS
# A lane pin has no timing point of its own, so each pin's arrival is the latest at the first
# cells that its net drives inside the lane.
proc pin_arrival {lane pin} {
    set net [get_nets -quiet $lane/$pin]
    if {$net eq ""} {
        fail "no net $lane/$pin"
    }
    set latest ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
        set value [get_property $load arrival_max_rise]
        if {![string is double -strict $value] || abs($value) >= 1e20} {
            fail "[get_full_name $load] has no scan_clk arrival"
        }
        if {$latest eq "" || $value > $latest} {
            set latest $value
        }
    }
    if {$latest eq ""} {
        fail "$lane/$pin drives no cell"
    }
    return $latest
}

set gaps {}
foreach lane $lanes {
    set rclk [pin_arrival $lane rclk]
    set core [pin_arrival $lane core_clk]
    puts [format "%s %s rclk %.1f core_clk %.1f gap %.1f" $label $lane $rclk $core [expr {$core - $rclk}]]
    lappend gaps [expr {$core - $rclk}]
}
puts [format "%s: mean gap %.1f ps" $label [expr {[tcl::mathop::+ {*}$gaps] / double([llength $gaps])}]]
