set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "-"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "-"}]
set label "phy budget $mode $corner"

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
source scripts/flat_checked.tcl

# ARRIVALS
proc arrival {pin kind edge} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {![string is double -strict $value] || abs($value) >= 1e20} {
        return ""
    }
    return $value
}

# A lane pin's net at the top, back through buffers to the port that starts it. A port's arrivals
# are those of its pin.
proc top_chain {pin} {
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    while {$net ne ""} {
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
            if {$driver eq ""} {
                set driver [sta::get_port_pin $port]
            }
            return [list $port $driver]
        }
        set outputs [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $outputs] != 1} {
            return {}
        }
        if {$driver eq ""} {
            set driver $outputs
        }
        set cell [get_cells -of_objects $outputs]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            return {}
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return {}
}

# LANES
# The net through a lane pin has no point at the pin itself: its wire runs from the top's driver to
# the lane's first cells. Data is taken at the driver and the clock at the first cells, so that the
# wire counts against hold on both sides. Both figures start from the SDC's event at the top's pin
# (its input delay, or the clock's edge there), so they include the driving cell that the SDC
# puts on the port.
set lines {}
foreach lane $lanes {
    set index [string index $lane end]
    set clock [get_clocks -quiet rclk$index]
    if {$clock eq ""} {
        fail "no clock rclk$index in $mode mode"
    }
    set clock_port [get_ports -quiet rclk$index]
    if {$clock_port eq ""} {
        fail "no port rclk$index"
    }
    set source [arrival [sta::get_port_pin $clock_port] max rise]
    if {$source eq ""} {
        fail "rclk$index has no arrival at its port"
    }

    # Data
    set pins [lsort -dictionary [lmap pin [get_pins -quiet [list $lane/phy_data* $lane/phy_valid]] { get_full_name $pin }]]
    if {![llength $pins]} {
        fail "$lane has no phy_data or phy_valid pins"
    }
    set data_min ""
    set data_pin ""
    foreach name $pins {
        set chain [top_chain [get_pins $name]]
        if {![llength $chain]} {
            fail "$name is not reached from a top input through buffers alone"
        }
        lassign $chain port driver
        if {![string match rd${index}_data* [get_full_name $port]] && [get_full_name $port] ne "rd${index}_valid"} {
            fail "$name is driven from [get_full_name $port], not from rd${index}_data or rd${index}_valid"
        }
        # An input without an input delay still has arrivals, from 0 and of no clock.
        set path [lindex [find_timing_paths -from $port -path_delay min -unconstrained] 0]
        set launch [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
        if {$launch eq "" || [get_name $launch] ne [get_name $clock]} {
            fail "[get_full_name $port] has no arrival from rclk$index"
        }
        set earliest ""
        foreach edge {rise fall} {
            set start [arrival [sta::get_port_pin $port] min $edge]
            set end [arrival $driver min $edge]
            if {$start eq "" || $end eq ""} {
                fail "$name has no $edge arrival from [get_full_name $port]"
            }
            set delay [expr {$end - $start}]
            if {$earliest eq "" || $delay < $earliest} {
                set earliest $delay
            }
        }
        if {$data_min eq "" || $earliest < $data_min} {
            set data_min $earliest
            set data_pin [string range $name [string length $lane/] end]
        }
    }

    # Clock
    # The lane's registers take the rising edge, which the top's multiplexer passes as it is.
    set lane_net [get_nets -quiet $lane/rclk]
    set loads [expr {$lane_net eq "" ? {} : [get_pins -quiet -of_objects $lane_net -filter "direction == input && is_hierarchical == 0"]}]
    if {![llength $loads]} {
        fail "$lane/rclk drives no cell in the lane"
    }
    set rclk_max ""
    foreach load $loads {
        if {[get_name $clock] ni [lmap other [get_property $load clocks] { get_name $other }]} {
            fail "[get_full_name $load] is not clocked by rclk$index"
        }
        set value [arrival $load max rise]
        if {$value eq ""} {
            fail "[get_full_name $load] has no rclk$index arrival"
        }
        if {$rclk_max eq "" || $value - $source > $rclk_max} {
            set rclk_max [expr {$value - $source}]
        }
    }
    lappend lines [format "%s %s data_min %.1f %s rclk_max %.1f" $label $lane $data_min $data_pin $rclk_max]
}

foreach line $lines {
    puts $line
}

# VERDICT
# With LANE_MIN_DELAY and MARGIN given, each lane's earliest data, counted from the latest rclk at
# its pin, must stay that margin above the lane's minimum input delay.
if {[info exists ::env(LANE_MIN_DELAY)]} {
    set misses 0
    foreach line $lines {
        lassign [lrange $line 4 end] lane - data_min - - rclk_max
        set budget [expr {100.0 + $data_min - $rclk_max}]
        if {$budget - $::env(MARGIN) < $::env(LANE_MIN_DELAY)} {
            puts [format "%s: FAIL %s earliest data %.1f ps after rclk at its pins, under %s + %s ps" \
                $label $lane $budget $::env(LANE_MIN_DELAY) $::env(MARGIN)]
            incr misses
        }
    }
    if {$misses} {
        exit 1
    }
    puts "$label: PASS [llength $lines] lanes at least $::env(MARGIN) ps above the lane's $::env(LANE_MIN_DELAY) ps"
}
