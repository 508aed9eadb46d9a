source scripts/flat_load.tcl

set label "hold report $mode $corner"
set path_count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 10}]
set phy_patterns [expr {[info exists ::env(PHY_INPUTS)] ? $::env(PHY_INPUTS) : "phy_data* phy_valid"}]
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
source scripts/flat_verdict.tcl

proc to_ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# HOLD CELLS ON THE LANE'S PHY INPUTS
# From the lane's port net through every buffer to the first register or gate. HB cells are the
# kit's hold-delay cells, and the repair names each buffer that it adds holdN, whatever its size.
proc hold_kind {cell} {
    if {[string match HB* [get_property $cell ref_name]]} {
        return delay
    }
    if {[regexp {^hold[0-9]+$} [get_name $cell]]} {
        return repair
    }
    return ""
}

proc buffer_chain {net prefix} {
    set cells {}
    set ends {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
            set cell [get_cells -of_objects $pin]
            if {![string match $prefix* [get_full_name $cell]] || [dict exists $seen [get_full_name $cell]]} {
                continue
            }
            dict set seen [get_full_name $cell] 1
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend cells $cell
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend pending [get_nets -of_objects $output]
            } else {
                lappend ends "[get_full_name $pin] ([get_property $cell ref_name])"
            }
        }
    }
    return [list $cells $ends]
}

# Buffers on the top's side, from the lane pin back towards the port.
proc driver_chain {pin} {
    set cells {}
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            break
        }
        lappend cells $cell
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $cells
}

set phy_inputs {}
dict for {port direction} $lane_ports {
    foreach pattern $phy_patterns {
        if {$direction eq "input" && [string match $pattern $port]} {
            lappend phy_inputs $port
            break
        }
    }
}
set phy_inputs [lsort -dictionary $phy_inputs]
set phy_table [open $out_dir/phy_inputs.tsv w]
puts $phy_table "# lane\tinput\tbuffers\thold_delay_cells\trepair_buffers\tcells\tends\ttop_buffers\ttop_hold_cells\thold_slack_ps"
foreach lane $lanes {
    set totals [dict create delay 0 repair 0]
    set spread [dict create]
    set untraced {}
    set unused {}
    set top_hold 0
    set slacks {}
    foreach port $phy_inputs {
        set net [get_nets -quiet $lane/$port]
        if {$net eq ""} {
            lappend untraced $port
            continue
        }
        lassign [buffer_chain $net $lane/] cells ends
        if {![llength $cells] && ![llength $ends]} {
            lappend unused $port
            puts $phy_table [join [list $lane $port 0 0 0 - unused - -] "\t"]
            continue
        }
        if {![llength $ends]} {
            lappend untraced $port
        }
        set counts [dict create delay 0 repair 0]
        foreach cell $cells {
            set kind [hold_kind $cell]
            if {$kind ne ""} {
                dict incr counts $kind
                dict incr totals $kind
            }
        }
        dict incr spread [expr {[dict get $counts delay] + [dict get $counts repair]}]
        set outside [driver_chain [get_pins $lane/$port]]
        set outside_hold 0
        foreach cell $outside {
            if {[hold_kind $cell] ne ""} {
                incr outside_hold
            }
        }
        incr top_hold $outside_hold
        set slack ""
        if {[llength $ends]} {
            set slack [format %.1f [get_property [get_pins [lindex [lindex $ends 0] 0]] slack_min]]
            lappend slacks [list $slack $port]
        }
        puts $phy_table [join [list $lane $port [llength $cells] [dict get $counts delay] [dict get $counts repair] \
            [join [lmap cell $cells { format "%s(%s)" [get_name $cell] [get_property $cell ref_name] }] " "] \
            [join $ends " "] [llength $outside] $outside_hold $slack] "\t"]
    }
    set summary [join [lmap count [lsort -integer [dict keys $spread]] { format "%d on %d" $count [dict get $spread $count] }] ", "]
    verdict "phy inputs $lane" [expr {[llength $phy_inputs] && ![llength $untraced]}] [format \
        "%d inputs (%s), %d hold-delay cells and %d other repair buffers in all, hold cells on an input: %s; %d hold cells before the pins at the top%s%s" \
        [llength $phy_inputs] $phy_patterns [dict get $totals delay] [dict get $totals repair] $summary $top_hold \
        [expr {[llength $unused] ? "; unused in the lane: [join $unused { }]" : ""}] \
        [expr {[llength $untraced] ? "; not traced to a register: [join $untraced { }]" : ""}]]
    if {[llength $slacks]} {
        set sorted [lsort -real -index 0 $slacks]
        puts [format "%s: note: phy inputs %s hold slack %s ps at %s to %s ps at %s" $label $lane \
            {*}[lindex $sorted 0] {*}[lindex $sorted end]]
    }
}
close $phy_table

# WORST HOLD PATHS AT THE TOP
# Paths that end outside the lane instances, worst first, one for each endpoint. For a port the
# launch time is its input delay from the reference pin; the rest of the required time after the
# capture clock and the library hold time is uncertainty less reconvergence credit.
proc kind_of {pin {with_pin 0}} {
    global lanes
    set name [get_full_name $pin]
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            return "lane $lane"
        }
    }
    if {[get_property $pin is_port]} {
        regsub {\[[0-9]+\]$} $name {} bus
        return "port $bus"
    }
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        return "sram [get_property $cell ref_name]/[get_property $pin lib_pin_name]"
    }
    regexp {^[^.]+} [get_full_name $cell] module
    return [expr {$with_pin ? "register $module/[get_property $pin lib_pin_name]" : "register $module"}]
}


set candidates [find_timing_paths -path_delay min -group_path_count [expr {$path_count * 50}] -endpoint_path_count 1 -sort_by_slack]
set chosen {}
foreach path $candidates {
    if {[lindex [kind_of [get_property $path endpoint]] 0] eq "lane"} {
        continue
    }
    lappend chosen $path
    if {[llength $chosen] == $path_count} {
        break
    }
}
set listed {}
set rows {}
set path_table [open $out_dir/top_hold.tsv w]
puts $path_table "# slack_ps\tstart_kind\tend_kind\tstart\tend\tlaunch_clock_ps\tlaunch_ps\tdata_ps\tcapture_clock_ps\thold_time_ps\tuncertainty_less_crpr_ps\thold_cells\tpath_cells"
foreach path $chosen {
    set points [get_property $path points]
    set start [get_property $path startpoint]
    set launch_clock -
    if {![get_property $start is_port]} {
        set launch_clock [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
    }
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set capture [to_ps [$path target_clk_delay]]
    set hold_time [to_ps [$path margin]]
    set rest [format %.1f [expr {[to_ps [$path data_required_time]] - $capture - $hold_time}]]
    set hold_cells 0
    set path_cells 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr path_cells
        if {[hold_kind [get_cells -of_objects $pin]] ne ""} {
            incr hold_cells
        }
    }
    set end [get_full_name [get_property $path endpoint]]
    lappend listed [list [to_ps [$path slack]] [get_full_name $start] $end]
    lappend rows [list [to_ps [$path slack]] [kind_of $start] [kind_of [get_property $path endpoint] 1] \
        [get_full_name $start] $end $launch_clock \
        [format %.1f $launch] [format %.1f [expr {$arrival - $launch}]] $capture $hold_time $rest $hold_cells $path_cells]
}

# A pin's arrival frees the paths found before it, so the launch clocks are read last.
foreach row $rows {
    set clock_pin [lindex $row 5]
    if {$clock_pin ne "-"} {
        lset row 5 [format %.1f [get_property $clock_pin arrival_min_rise]]
    }
    puts $path_table [join $row "\t"]
}
close $path_table

if {![llength $listed]} {
    verdict "top hold" 0 "no hold path ends at the top"
} else {
    lassign [lindex $listed 0] slack start end
    verdict "top hold" [expr {$slack >= 0}] [format "worst %s ps, %s to %s; %d paths in %s/top_hold.tsv" \
        $slack $start $end [llength $listed] $out_dir]
}

# WORST HOLD BY KIND OF END
# The SRAMs' inputs, the lanes' inputs as entered from the top (to the first register inside) and
# the output ports. Macros are the leaf cells from no standard-cell library.
set macros {}
foreach cell [get_cells -quiet *] {
    if {![get_property $cell is_hierarchical] && ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend macros $cell
    }
}
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
set lane_inputs {}
foreach lane $lanes {
    lappend lane_inputs {*}[get_pins -quiet $lane/* -filter "direction == input"]
}
set ends [dict create "sram inputs" [list -to $macro_inputs] "lane inputs" [list -through $lane_inputs] \
    "output ports" [list -to [all_outputs]]]
set kind_table [open $out_dir/hold_by_kind.tsv w]
puts $kind_table "# kind\tslack_ps\tstart\tend"
dict for {kind query} $ends {
    set path ""
    if {[llength [lindex $query 1]]} {
        set path [lindex [find_timing_paths -path_delay min {*}$query -group_path_count 1 -sort_by_slack] 0]
    }
    if {$path eq ""} {
        puts $kind_table [join [list $kind - - -] "\t"]
        puts "$label: note: no hold path to the $kind"
        continue
    }
    puts $kind_table [join [list $kind [to_ps [$path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] "\t"]
}
close $kind_table

# Full clock paths of the listed ones, for the record.
set report [open $out_dir/top_hold.rpt w]
close $report
foreach item $listed {
    set end [get_pins -quiet [lindex $item 2]]
    if {$end eq ""} {
        set end [get_ports [lindex $item 2]]
    }
    with_output_to_variable text {
        report_checks -path_delay min -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    set report [open $out_dir/top_hold.rpt a]
    puts $report $text
    close $report
}

finish
