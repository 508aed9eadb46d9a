# PHY INPUT HOLD CELLS
# Procedures on the chain of buffers between a lane input and its capture register, with the
# capture pin's hold slack at each loaded corner. The ECO stage takes out or shrinks what the
# repair margin does not need, and the lane's hold check finds whatever it left.

# Buffers from a port to its first other cell, in order, and the pin that ends the chain.
proc phy_chain {port} {
    set cells {}
    set net [get_nets -quiet -of_objects [get_ports $port]]
    while {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            return [list $cells ""]
        }
        set cell [get_cells -of_objects $loads]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            return [list $cells [get_full_name $loads]]
        }
        lappend cells $cell
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    return [list $cells ""]
}

proc is_hold_cell {cell} {
    string match HB* [get_property $cell ref_name]
}

# Hold slack of an end at each corner, in ps, as a dict.
proc corner_slacks {pin} {
    global corner_names
    set slacks {}
    foreach corner $corner_names {
        set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -corner $corner] 0]
        if {$path eq ""} {
            error "phy_hold: no hold path to $pin at $corner"
        }
        dict set slacks $corner [get_property $path slack]
    }
    return $slacks
}

proc meets {slacks margin} {
    dict for {corner slack} $slacks {
        if {$slack < $margin} {
            return 0
        }
    }
    return 1
}

# Delay of one cell of the chain on the end's hold path, at each corner.
proc cell_delays {cell pin} {
    global corner_names
    set delays {}
    set input [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
    set output [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
    foreach corner $corner_names {
        set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -corner $corner] 0]
        set arrivals {}
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} {
            error "phy_hold: [get_full_name $cell] is not on the hold path to $pin at $corner"
        }
        dict set delays $corner [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
    }
    return $delays
}

# Slack that would be left at each corner without the cell, from its delay on the path.
proc slacks_without {slacks delays} {
    set left {}
    dict for {corner slack} $slacks {
        dict set left $corner [expr {$slack - [dict get $delays $corner]}]
    }
    return $left
}

# The next smaller cell for a hold-delay cell: HB4 to HB1, then the plain port buffer for the first
# cell of a chain.
proc smaller_cell {cell first port_buffer} {
    set master [get_property $cell ref_name]
    if {![regexp {^HB([0-9])(xp67_ASAP7_75t_.*)$} $master -> size rest]} {
        return ""
    }
    if {$size > 1} {
        return HB[expr {$size - 1}]$rest
    }
    return [expr {$first ? $port_buffer : ""}]
}

# Puts the next smaller cell in place and keeps it if the end still meets the margin at every
# corner; else the cell goes back.
proc shrink {cell first pin margin port_buffer} {
    set smaller [smaller_cell $cell $first $port_buffer]
    if {$smaller eq ""} {
        return 0
    }
    set master [get_property $cell ref_name]
    replace_cell [get_full_name $cell] $smaller
    if {[meets [corner_slacks $pin] $margin]} {
        return 1
    }
    replace_cell [get_full_name $cell] $master
    return 0
}

# Whether the cell could go, or shrink, with the end still at the margin at every corner. A shrink
# that fits is taken back.
proc spare_cell {cell first pin margin port_buffer} {
    set slacks [corner_slacks $pin]
    if {!$first && [meets [slacks_without $slacks [cell_delays $cell $pin]] $margin]} {
        return removable
    }
    set master [get_property $cell ref_name]
    if {![shrink $cell $first $pin $margin $port_buffer]} {
        return ""
    }
    set smaller [get_property $cell ref_name]
    replace_cell [get_full_name $cell] $master
    return "smaller ($smaller)"
}
