# CLOCK NETWORK
# Leaf pins of the trees in this mode: buffers, gates, multiplexers and register or macro clock pins.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && ![get_property $pin is_hierarchical]} {
        lappend tree_pins $pin
    }
}
set sinks {}
foreach pin $tree_pins {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set driving 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        if {[sta::is_clock $output]} {
            set driving 1
        }
    }
    if {!$driving} {
        lappend sinks $pin
    }
}

proc sinks_of {clock prefix} {
    global sinks
    set found {}
    foreach pin $sinks {
        if {[string match $prefix [get_full_name $pin]] && [get_name $clock] in [lmap other [get_property $pin clocks] { get_name $other }]} {
            lappend found $pin
        }
    }
    return $found
}

# INSERTION AND SKEW
# Latest arrival of the active edge at each sink, with the SDC's derates, from the clock's source:
# the latest and earliest of them, with their pins.
proc active_arrival {pin clock} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDFL|DFFL|DLL)} $cell]} {
        return [expr {[get_property $pin arrival_max_fall] - [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
    }
    return [get_property $pin arrival_max_rise]
}

proc arrival_range {pins clock} {
    set latest -1e30
    set earliest 1e30
    set latest_pin ""
    set earliest_pin ""
    foreach pin $pins {
        set arrival [active_arrival $pin $clock]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    return [list $latest $latest_pin $earliest $earliest_pin]
}
