# LIBERTY CHECK, SHARED
# Procedures of both timing sessions of the Liberty check: the flat one (libcheck.tcl) and the top
# timed on the lane's Liberty (libcheck_used.tcl). Each sets label before it calls stop.

proc stop {problems} {
    global label
    foreach problem $problems {
        puts "$label: FAIL $problem"
    }
    exit 1
}

proc row {channel args} {
    puts $channel [join $args "\t"]
}

proc number {value {digits 3}} {
    format %.${digits}f $value
}

# One row for each edge and side: the latest or the earliest arrival over the loads of an output
# pin, with the load that has it.
proc load_rows {channel pin loads} {
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst ""
            foreach load $loads {
                set time [get_property $load arrival_${side}_$edge]
                if {abs($time) > 1e20} {
                    continue
                }
                if {$worst eq "" || ($side eq "max" ? $time > [lindex $worst 0] : $time < [lindex $worst 0])} {
                    set worst [list $time [get_full_name $load]]
                }
            }
            if {$worst ne ""} {
                row $channel [get_full_name $pin] output load_$side $edge [number [lindex $worst 0]] - 0 - - \
                    [lindex $worst 1]
            }
        }
    }
}
