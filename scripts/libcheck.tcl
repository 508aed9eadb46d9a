source scripts/flat_load.tcl

set label "libcheck flat $mode $corner"
set figures [open $::env(FIGURES) w]
puts $figures "# port\tdirection\tcheck\tedge\tvalue_ps\trelated_pin\trelated_slew_ps\tport_slew_ps\tload_ff"

proc stop {problems} {
    global label
    foreach problem $problems {
        puts "$label: FAIL $problem"
    }
    exit 1
}

if {[llength $load_problems]} {
    stop $load_problems
}
if {!$spef_read} {
    stop [list "cannot read [join $spef_files { or }]"]
}
lassign [unannotated_drivers] unannotated partial
if {$unannotated || $partial} {
    puts "$label: note: $unannotated drivers without parasitics, $partial in part"
}
if {[info exists lane_summary]} {
    puts "$label: note: $lane_summary"
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc slew {pin edge side} {
    get_property $pin slew_${side}_$edge
}

# The clock's source port and its slew there, as the Liberty's related pin and its transition.
proc clock_source {clock edge side} {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        return [list "" 0]
    }
    set source [lindex $sources 0]
    list [get_full_name $source] [slew $source $edge $side]
}

# REQUIREMENTS AT THE INPUTS
# Setup is the data's delay to the register plus its setup time, less the capture clock's latency,
# and hold the latency plus the hold time less the data's delay, both counted from the port, so
# that the port's own arrival drops out. These are the quantities of Liberty's setup and hold arcs.
proc input_figures {port} {
    global figures
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
        foreach check {setup hold} side {max min} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {![$path_end is_check]} {
                    continue
                }
                set start [get_property [lindex [get_property $path_end points] 0] arrival]
                set delay [expr {[ps [$path_end data_arrival_time]] - $start}]
                set latency [ps [$path_end target_clk_delay]]
                set margin [ps [$path_end margin]]
                set value [expr {$check eq "setup" ? $delay + $margin - $latency : $latency + $margin - $delay}]
                if {$worst eq "" || $value > [lindex $worst 0]} {
                    set worst [list $value [$path_end target_clk]]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst value clock
            lassign [clock_source $clock rise $side] related related_slew
            puts $figures [join [list $name input $check $edge [format %.3f $value] $related \
                [format %.3f $related_slew] [format %.3f [slew $port $edge $side]] -] "\t"]
            incr found
        }
    }
    return $found
}

# DELAYS TO THE OUTPUTS
# From the launching clock's edge at its source port to the output, latest and earliest.
proc output_figures {port} {
    global figures
    set name [get_full_name $port]
    set load [sta::port_ext_pin_cap $port max]
    set found 0
    foreach edge {rise fall} {
        foreach check {max min} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
                if {![$path_end is_output_delay]} {
                    continue
                }
                set clock [get_property $path_end startpoint_clock]
                set value [expr {[ps [$path_end data_arrival_time]] - [ps [lindex [$clock waveform] 0]]}]
                if {$worst eq "" || ($check eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
                    set worst [list $value $clock]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst value clock
            lassign [clock_source $clock rise $check] related related_slew
            puts $figures [join [list $name output $check $edge [format %.3f $value] $related \
                [format %.3f $related_slew] - [format %.4f [sta::capacitance_sta_ui $load]]] "\t"]
            incr found
        }
    }
    return $found
}

# PORTS
# A port without any timed path is written too, so that the comparison can tell it from a port
# that the netlist lacks.
set problems {}
set ports 0
foreach pattern $::env(PORTS) {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
        lappend problems "no port matches $pattern"
        continue
    }
    foreach port $matched {
        incr ports
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set found [input_figures $port]
        } elseif {$direction eq "output"} {
            set found [output_figures $port]
        } else {
            lappend problems "[get_full_name $port] is $direction"
            continue
        }
        if {!$found} {
            puts $figures [join [list [get_full_name $port] $direction - - - - - - -] "\t"]
        }
    }
}
close $figures
if {[llength $problems]} {
    stop $problems
}
puts "$label: $ports ports written to $::env(FIGURES)"
