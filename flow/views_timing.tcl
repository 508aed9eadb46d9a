set level $::env(LEVEL)
set corner $::env(CORNER)
set mode func
set ::sdc_for_views 1

# The level's constraints without their port delays, since a delay against a reference pin can be
# neither replaced nor removed once it is set.
proc port_delays {state} {
    if {$state eq "off"} {
        rename ::set_input_delay ::views_set_input_delay
        rename ::set_output_delay ::views_set_output_delay
        proc ::set_input_delay {args} {}
        proc ::set_output_delay {args} {}
    } else {
        rename ::set_input_delay {}
        rename ::set_output_delay {}
        rename ::views_set_input_delay ::set_input_delay
        rename ::views_set_output_delay ::set_output_delay
    }
}
set level_sdc [file tempfile sdc_file .sdc]
puts $level_sdc "port_delays off"
puts $level_sdc [list source $::env(SDC)]
puts $level_sdc "port_delays on"
close $level_sdc
set env(SDC) $sdc_file

# DESIGN
# The top is timed flat, with each lane's netlist, parasitics and exceptions, so that its arcs hold
# the lanes' own trees; the lane is timed alone.
if {$level eq "tianguis_ndp"} {
    source scripts/flat_load.tcl
    if {[llength $load_problems] || !$spef_read} {
        puts "views timing $level $corner: FAIL [join [concat $load_problems [list "spef read: $spef_read"]] {; }]"
        exit 1
    }
} else {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    source flow/kit.tcl
    read_kit_liberty $lib_dir $kit_corner
    read_verilog $::env(NETLIST)
    link_design $level
    read_spef $::env(SPEF)
    set env(SIGNOFF_MODE) $mode
    set env(SIGNOFF_CORNER) $kit_corner
    set clock_tree_built 1
    read_sdc $::env(SDC)
}

# PLAN
# One line a port of the written model: name, direction and the clock pins that its arcs name.
set plan {}
set stream [open $::env(PLAN)]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend plan [split $line "\t"]
}
close $stream

set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] $clock
    }
}

# PORT CONDITIONS
# Each port is timed against its clock at the source port, with no uncertainty, so that a port's
# slack reads as its arc: setup and the latest output are the period less the late slack, hold the
# early slack negated, the earliest output the early slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set single {}
set shared {}
foreach item $plan {
    lassign $item name direction related
    set port [get_ports $name]
    if {[llength $related] == 1 && [dict exists $clock_of_port $related]} {
        set clock [dict get $clock_of_port $related]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        lappend single [list $name $direction $related $port [get_property $clock period]]
    } elseif {[llength $related]} {
        lappend shared $item
    }
}

# SWEEP
# Arcs add a term for the clock's slew and one for the port's slew or load, so one sweep holds the
# clock at its first slew and moves the ports, the other moves the clock.
set slews {0 5 10 20 40 80 160 320}
set loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set clock_ports [lmap {name clock} $clock_of_port { get_ports $name }]
set data_inputs [lmap item $single { if {[lindex $item 1] eq "input" && [lindex $item 0] ni [dict keys $clock_of_port]} { lindex $item 3 } else continue }]
set data_outputs [lmap item $single { if {[lindex $item 1] eq "output"} { lindex $item 3 } else continue }]

set figures [open $::env(FIGURES) w]
puts $figures "# sweep\tstep\tport\tfigure\tedge\tvalue_ps"

proc record {sweep step} {
    global figures single
    foreach item $single {
        lassign $item name direction related port period
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            if {$direction eq "input"} {
                set values [list setup [expr {abs($late) < 1e20 ? $period - $late : ""}] \
                    hold [expr {abs($early) < 1e20 ? -$early : ""}]]
            } else {
                set values [list max [expr {abs($late) < 1e20 ? $period - $late : ""}] \
                    min [expr {abs($early) < 1e20 ? $early : ""}] \
                    slew_max [get_property $port slew_max_$edge] slew_min [get_property $port slew_min_$edge]]
            }
            foreach {figure value} $values {
                if {$value ne ""} {
                    puts $figures [join [list $sweep $step $name $figure $edge [format %.3f $value]] "\t"]
                }
            }
        }
    }
}

# The tree's insertion, early and late, from each clock's port to the registers that it reaches.
proc record_latency {sweep step} {
    global figures clock_of_port
    dict for {name clock} $clock_of_port {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 3
        set text [sta::redirect_string_end]
        set edge ""
        set found 0
        foreach line [split $text "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
                set edge $from
            }
            if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
                puts $figures [join [list $sweep $step $name insertion_min $edge $early] "\t"]
                puts $figures [join [list $sweep $step $name insertion_max $edge $late] "\t"]
                set edge ""
                incr found
            }
        }
        if {$found != 2} {
            puts "views timing: FAIL no rise and fall latency read for $name"
            exit 1
        }
    }
}

set_input_transition 0 $clock_ports
foreach slew $slews load $loads step [lsearch -all $slews *] {
    set_input_transition $slew $data_inputs
    set_load $load $data_outputs
    record ports $step
}
set_input_transition 0 $data_inputs
set_load [lindex $loads 0] $data_outputs
foreach slew $slews step [lsearch -all $slews *] {
    set_input_transition $slew $clock_ports
    record clock $step
    record_latency clock $step
}
close $figures
file delete $sdc_file

puts "views timing $level $corner: [llength $single] ports of one clock swept at [llength $slews] points, [llength $shared] ports of several clocks left to the written model"
