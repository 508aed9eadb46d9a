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

# HOLD CELLS ANYWHERE
# The same questions for a hold-delay cell on any path of the top. Every path through the cell is
# judged by the worst one at each corner: its slack, the cell's delay on it, whether it starts at an
# input port, where the margin can differ, and whether it runs between two standard-cell registers.
proc cell_hold {cell} {
    global corner_names
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input_name [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
    set output_name [get_full_name $output]
    set figures {}
    foreach corner $corner_names {
        set path [lindex [find_timing_paths -path_delay min -through $output -corner $corner] 0]
        if {$path eq ""} {
            return ""
        }
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set from_port [get_property $start is_port]
        set registers [expr {[is_register_pin $start] && [is_register_pin $end]}]
        set arrivals {}
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        dict set figures $corner [list $slack [expr {[dict get $arrivals $output_name] - [dict get $arrivals $input_name]}] \
            $from_port $registers]
    }
    return $figures
}

proc is_register_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    expr {[string match *DF*_ASAP7_75t_* $master]}
}

# Whether every worst path through the cell runs between two standard-cell registers, where both
# modes time the same clock tree and the same data.
proc between_registers {cell} {
    set figures [cell_hold $cell]
    if {$figures eq ""} {
        return 0
    }
    dict for {corner item} $figures {
        if {![lindex $item 3]} {
            return 0
        }
    }
    return 1
}

proc is_port_buffer {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
            return 1
        }
    }
    return 0
}

# Whether the slacks keep the margin, or the port margin on a path from an input port.
proc keeps_margin {figures margin port_margin removed} {
    dict for {corner item} $figures {
        lassign $item slack delay from_port registers
        set left [expr {$removed ? $slack - $delay : $slack}]
        if {$left < ($from_port ? $port_margin : $margin)} {
            return 0
        }
    }
    return 1
}

# removable, "smaller (MASTER)" or empty. A cell with no hold path through it buys nothing. A port
# buffer is never taken out, only brought back down to the plain port buffer. A shrink is tried in
# place and taken back.
proc spare_hold_cell {cell margin port_margin port_buffer} {
    set figures [cell_hold $cell]
    if {$figures eq ""} {
        return removable
    }
    set first [is_port_buffer $cell]
    if {!$first && [keeps_margin $figures $margin $port_margin 1]} {
        return removable
    }
    set smaller [smaller_cell $cell $first $port_buffer]
    if {$smaller eq ""} {
        return ""
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    replace_cell $name $smaller
    set after [cell_hold [get_cells $name]]
    replace_cell $name $master
    if {$after ne "" && [keeps_margin $after $margin $port_margin 0]} {
        return "smaller ($smaller)"
    }
    return ""
}
