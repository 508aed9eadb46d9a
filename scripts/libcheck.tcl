# The views are written with this set, which leaves the driving cells out of the SDC.
set ::sdc_for_views 1
source scripts/flat_load.tcl

set label "libcheck flat $mode $corner"
set columns [join {"# port" direction check edge value_ps related_pin related_slew_ps port_slew_ps load_ff register} "\t"]
set figures [open $::env(FIGURES).new w]
puts $figures $columns
set lane_figures [open $::env(LANE_FIGURES).new w]
puts $lane_figures $columns

source scripts/libcheck_common.tcl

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

proc other {side} {
    expr {$side eq "max" ? "min" : "max"}
}

proc inside {name lane} {
    string match "$lane/*" $name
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

# CLOCK ARRIVALS
# Early and late arrival of each clock edge at a pin, less the edge's time, with the pin's own
# transition: {clock edge side} -> {ps transition}. A pin's arrival properties do not say which
# clock edge arrived, so the timer's path tags are read for it.
proc clock_arrivals {pin} {
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return $found
    }
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
                    continue
                }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
                set key [list $clock $edge $side]
                if {![dict exists $found $key] || ($side eq "max" ? $time > [lindex [dict get $found $key] 0] \
                        : $time < [lindex [dict get $found $key] 0])} {
                    dict set found $key [list $time $transition]
                }
            }
            $paths finish
        }
    }
    return $found
}

# REGISTER CLOCK PINS
# The timer's paths at a pin exist only once timing is updated.
with_output_to_variable worst {
    report_worst_slack -max
    report_worst_slack -min
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set arrivals [clock_arrivals $pin]
    if {[dict size $arrivals]} {
        dict set sinks [get_full_name $pin] $arrivals
    }
}

# Earliest or latest of one clock edge over the sinks under a prefix, less those under the
# excluded ones: {ps sink}, or empty.
proc sink_extreme {clock edge side prefix {excluded {}}} {
    global sinks
    set key [list $clock $edge $side]
    set best ""
    dict for {name arrivals} $sinks {
        if {![dict exists $arrivals $key] || ![string match $prefix* $name]} {
            continue
        }
        if {[llength [lmap other $excluded { if {[string match $other/* $name]} { set other } else continue }]]} {
            continue
        }
        set time [lindex [dict get $arrivals $key] 0]
        if {$best eq "" || ($side eq "max" ? $time > [lindex $best 0] : $time < [lindex $best 0])} {
            set best [list $time $name]
        }
    }
    return $best
}

# LANE CLOCK PINS
# A lane pin whose loads inside all carry a clock is a clock pin of the lane; the read lane's rclk
# pin drives two root buffers. Each clock may enter an instance through one pin only, so that every
# lane arc has one related pin.
set problems {}
set lane_clock_pins [dict create]
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $lane/[get_name $pin]] -filter "is_hierarchical == 0"]
        set loads [lmap load $loads { if {[inside [get_full_name $load] $lane]} { set load } else continue }]
        set clocked [lmap load $loads { if {[sta::is_clock $load]} { set load } else continue }]
        if {[get_property $pin direction] ne "input" || ![llength $loads] || [llength $clocked] != [llength $loads]} {
            continue
        }
        foreach load $loads {
            set arrivals [clock_arrivals $load]
            dict for {key value} $arrivals {
                set clock [lindex $key 0]
                if {[dict exists $lane_clock_pins $lane $clock]
                    && [lindex [dict get $lane_clock_pins $lane $clock] 0 0] ne $pin} {
                    lappend problems "$clock enters $lane through [get_full_name $pin] and [get_full_name [lindex [dict get $lane_clock_pins $lane $clock] 0 0]]"
                }
                if {[lindex $key 1] ne [lindex $value 1]} {
                    lappend problems "the [lindex $key 1] edge of $clock reaches [get_full_name $pin] inverted"
                }
            }
            foreach clock [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]] {
                set entries [expr {[dict exists $lane_clock_pins $lane $clock] ? [dict get $lane_clock_pins $lane $clock] : {}}]
                lappend entries [list $pin $load $arrivals]
                dict set lane_clock_pins $lane $clock $entries
            }
        }
    }
}

foreach lane $lanes {
    if {![dict exists $lane_clock_pins $lane]} {
        lappend problems "no clock reaches a pin of $lane"
    }
}

# The lane clock pin that a clock path passes, with its load inside and that load's arrivals.
proc lane_clock {lane clock_path} {
    global lane_clock_pins
    if {$clock_path eq "" || $clock_path eq "NULL" || ![dict exists $lane_clock_pins $lane]} {
        return ""
    }
    set names [lmap pin [$clock_path pins] { get_full_name $pin }]
    dict for {clock entries} [dict get $lane_clock_pins $lane] {
        foreach entry $entries {
            if {[get_full_name [lindex $entry 1]] in $names} {
                return $entry
            }
        }
    }
    return ""
}

proc path_clock {clock_path} {
    if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^])} [$clock_path tag] -> clock mark]} {
        return ""
    }
    list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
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
                    set worst [list $value [$path_end target_clk] [get_full_name [$path_end pin]]]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst value clock register
            lassign [clock_source $clock rise [other $side]] related related_slew
            row $figures $name input $check $edge [number $value] $related [number $related_slew] \
                [number [slew $port $edge $side]] - $register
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
                    set worst [list $value $clock [get_full_name [get_property $path_end startpoint]]]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst value clock register
            lassign [clock_source $clock rise $check] related related_slew
            row $figures $name output $check $edge [number $value] $related [number $related_slew] \
                - [number [sta::capacitance_sta_ui $load] 4] $register
            incr found
        }
    }
    return $found
}

# INSERTION
# Earliest early and latest late arrival of each clock edge over the register clock pins that the
# clock reaches, as the min_clock_tree_path and max_clock_tree_path arcs give them. The top is
# measured over its own registers and over all, the lanes' included; the comparison takes the latter.
proc top_insertion {} {
    global figures lanes problems
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} {
            continue
        }
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} {
            lappend problems "clock [get_name $clock] has [llength $sources] sources"
            continue
        }
        set source [lindex $sources 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                foreach check [list insertion_$side own_insertion_$side] excluded [list {} $lanes] {
                    set best [sink_extreme [get_name $clock] $edge $side "" $excluded]
                    if {$best eq ""} {
                        continue
                    }
                    row $figures [get_full_name $source] input $check $edge [number [lindex $best 0]] \
                        [get_full_name $source] [number [slew $source $edge $side]] - - [lindex $best 1]
                }
            }
        }
    }
}

# Inside a lane, from the arrival at the loads that its clock pin drives, the earliest of them.
proc lane_insertion {lane} {
    global lane_figures lane_clock_pins
    if {![dict exists $lane_clock_pins $lane]} {
        return
    }
    dict for {clock entries} [dict get $lane_clock_pins $lane] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set key [list $clock $edge $side]
                set first ""
                foreach entry $entries {
                    set arrivals [lindex $entry 2]
                    if {[dict exists $arrivals $key]
                        && ($first eq "" || [lindex [dict get $arrivals $key] 0] < [lindex [dict get [lindex $first 2] $key] 0])} {
                        set first $entry
                    }
                }
                if {$first eq ""} {
                    continue
                }
                lassign $first pin load arrivals
                lassign [dict get $arrivals $key] at_pin transition
                set best [sink_extreme $clock $edge $side $lane/]
                if {$best eq ""} {
                    continue
                }
                row $lane_figures [get_full_name $pin] input insertion_$side $transition \
                    [number [expr {[lindex $best 0] - $at_pin}]] [get_name $pin] [number [slew $load $transition $side]] \
                    - - [lindex $best 1]
                row $lane_figures [get_full_name $pin] input sink_$side $transition [number [lindex $best 0]] \
                    [get_name $pin] 0 - - [lindex $best 1]
            }
        }
    }
}

# LANE INPUTS
# As at the top's inputs, with the data counted from the first load inside the lane and the capture
# clock from the load of the lane's clock pin. The wires between the instance pin and these loads
# lie in the lane's own extraction and are left out; the lane buffers its pins, so they are short.
proc lane_input_figures {lane pin} {
    global lane_figures problems
    set name [get_full_name $pin]
    set found 0
    foreach edge {rise fall} {
        foreach check {setup hold} side {max min} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set register [get_full_name [$path_end pin]]
                if {![$path_end is_check] || [$path_end check_role] ne $check} {
                    continue
                }
                if {![inside $register $lane]} {
                    lappend problems "$name $edge: a $check path leaves the lane to $register"
                    continue
                }
                set entry ""
                foreach point [get_property $path_end points] {
                    if {[inside [get_full_name [get_property $point pin]] $lane]} {
                        set entry $point
                        break
                    }
                }
                set clock [lane_clock $lane [$path_end target_clk_path]]
                if {$entry eq "" || $clock eq ""} {
                    lappend problems "$name $edge $check: no lane entry on the path to $register"
                    continue
                }
                lassign $clock clock_pin clock_load arrivals
                set key [list [get_name [$path_end target_clk]] \
                    [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}] [other $side]]
                lassign [dict get $arrivals $key] at_clock_pin transition
                set delay [expr {[ps [$path_end data_arrival_time]] - [get_property $entry arrival]}]
                set latency [expr {[ps [$path_end target_clk_delay]] - $at_clock_pin}]
                set margin [ps [$path_end margin]]
                set value [expr {$check eq "setup" ? $delay + $margin - $latency : $latency + $margin - $delay}]
                if {$worst eq "" || $value > [lindex $worst 0]} {
                    set data_pin [get_property $entry pin]
                    set worst [list $value [get_name $clock_pin] [slew $clock_load $transition [other $side]] \
                        [slew $data_pin $edge $side] $register]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst value related related_slew data_slew register
            row $lane_figures $name input $check $edge [number $value] $related [number $related_slew] \
                [number $data_slew] - $register
            incr found
        }
    }
    return $found
}

# LANE OUTPUTS
# From the launching edge at the lane's clock pin to the lane's driver of the output, latest and
# earliest. The load is what the top hangs on the pin: its wire, less the part in the lane's own
# extraction, and its pins outside the lane.
proc spef_port_caps {file} {
    set caps [dict create]
    set names [dict create]
    set scale 1000.0
    set net_cap ""
    set section ""
    set source [open $file]
    while {[gets $source line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            *C_UNIT {
                set scale [expr {[lindex $words 1] * [dict get {FF 1.0 PF 1000.0} [lindex $words 2]]}]
            }
            *NAME_MAP - *PORTS - *CONN - *CAP - *RES - *END {
                set section [lindex $words 0]
            }
            *D_NET {
                set net_cap [expr {[lindex $words 2] * $scale}]
                set section *D_NET
            }
            *P {
                if {$section eq "*CONN"} {
                    set port [lindex $words 1]
                    if {[dict exists $names $port]} {
                        set port [dict get $names $port]
                    }
                    dict set caps [string map {\\ {}} $port] $net_cap
                }
            }
            default {
                if {$section eq "*NAME_MAP" && [llength $words] == 2 && [string match {\**} [lindex $words 0]]} {
                    dict set names [lindex $words 0] [lindex $words 1]
                }
            }
        }
    }
    close $source
    return $caps
}
set lane_wire_caps [spef_port_caps $::env(LANE_SPEF)]

proc lane_output_load {lane pin side} {
    global lane_wire_caps
    set scene [sta::cmd_scene]
    set net [get_nets -of_objects $pin]
    if {![dict exists $lane_wire_caps [get_name $pin]]} {
        error "no net of [get_name $pin] in the lane's extraction"
    }
    set load [expr {[$net wire_capacitance $scene $side] - [sta::capacitance_ui_sta [dict get $lane_wire_caps [get_name $pin]]]}]
    foreach other [get_pins -of_objects $net -filter "is_hierarchical == 0"] {
        if {[inside [get_full_name $other] $lane] || [get_property $other direction] ne "input"} {
            continue
        }
        set port [$other liberty_port]
        if {$port ne "NULL" && $port ne ""} {
            set load [expr {$load + [$port capacitance $scene $side]}]
        }
    }
    sta::capacitance_sta_ui $load
}

# The latest and earliest arrival at the top's loads of a lane output, to compare with the top
# timed on the lane's Liberty, where the timer takes the wire as it does for any cell.
proc load_arrivals {lane pin channel} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "is_hierarchical == 0 && direction == input"]
    set loads [lmap load $loads { if {[inside [get_full_name $load] $lane]} continue else { set load } }]
    load_rows $channel $pin $loads
}

proc lane_output_figures {lane pin} {
    global lane_figures problems
    set name [get_full_name $pin]
    set found 0
    foreach edge {rise fall} {
        foreach check {max min} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_through $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
                set points [get_property $path_end points]
                set start [get_full_name [get_property [lindex $points 0] pin]]
                if {![inside $start $lane]} {
                    lappend problems "$name $edge: a $check path from $start passes the lane"
                    continue
                }
                set exit ""
                foreach point $points {
                    if {![inside [get_full_name [get_property $point pin]] $lane]} {
                        break
                    }
                    set exit $point
                }
                set start_path [[$path_end path] start_path]
                set clock [lane_clock $lane $start_path]
                set launch [expr {$clock eq "" ? "" : [path_clock $start_path]}]
                if {$launch eq ""} {
                    lappend problems "$name $edge $check: no lane clock pin on the launch from $start"
                    continue
                }
                lassign $clock clock_pin clock_load arrivals
                lassign [dict get $arrivals [list {*}$launch $check]] at_clock_pin transition
                set value [expr {[get_property $exit arrival] - $at_clock_pin \
                    - [ps [[sta::find_clock [lindex $launch 0]] time [lindex $launch 1]]]}]
                if {$worst eq "" || ($check eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
                    set worst [list $value [get_name $clock_pin] [slew $clock_load $transition $check] $start]
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst value related related_slew register
            row $lane_figures $name output $check $edge [number $value] $related [number $related_slew] \
                - [number [lane_output_load $lane $pin $check] 4] $register
            incr found
        }
    }
    return $found
}

# PORTS AND LANE PINS
# Every port and lane pin is written, the ones without figures with dashes, so that the comparison
# can tell a pin without any timed path from one that the netlist lacks.
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set ports 0
foreach pattern $::env(PORTS) {
    if {![llength [get_ports -quiet $pattern]]} {
        lappend problems "no port matches $pattern"
    }
}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set found 0
    if {[matches [get_full_name $port] $::env(PORTS)]} {
        incr ports
        if {$direction eq "input"} {
            set found [input_figures $port]
        } elseif {$direction eq "output"} {
            set found [output_figures $port]
        } else {
            lappend problems "[get_full_name $port] is $direction"
            continue
        }
    }
    if {!$found} {
        row $figures [get_full_name $port] $direction - - - - - - - -
    }
}
top_insertion

set lane_pins 0
foreach lane $lanes {
    foreach pattern $::env(LANE_PINS) {
        if {![llength [get_pins -quiet $lane/$pattern]]} {
            lappend problems "no pin of $lane matches $pattern"
        }
    }
    foreach pin [get_pins $lane/*] {
        set direction [get_property $pin direction]
        set found 0
        if {[matches [get_name $pin] $::env(LANE_PINS)]} {
            incr lane_pins
            if {[catch {
                if {$direction eq "input"} {
                    set found [lane_input_figures $lane $pin]
                } elseif {$direction eq "output"} {
                    set found [lane_output_figures $lane $pin]
                    load_arrivals $lane $pin $lane_figures
                } else {
                    lappend problems "[get_full_name $pin] is $direction"
                }
            } message]} {
                lappend problems "[get_full_name $pin]: $message"
            }
        }
        if {!$found} {
            row $lane_figures [get_full_name $pin] $direction - - - - - - - -
        }
    }
    lane_insertion $lane
}
close $figures
close $lane_figures
if {[llength $problems]} {
    stop $problems
}
file rename -force $::env(FIGURES).new $::env(FIGURES)
file rename -force $::env(LANE_FIGURES).new $::env(LANE_FIGURES)
puts "$label: $ports ports written to $::env(FIGURES), $lane_pins lane pins of [join $lanes {, }] to $::env(LANE_FIGURES)"
