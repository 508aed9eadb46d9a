set mode $::env(MODE)
set label "phy hold $mode"
set margin $::env(HOLD_MARGIN)
set port_buffer $::env(PORT_BUFFER)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
source scripts/lane_load.tcl
source flow/phy_hold.tcl

# CELLS BY PLACE
# Hold-delay cells on the PHY inputs, on the capture-to-storage paths (from a capture register's
# output to the storage entries) and elsewhere.
set on_inputs 0
set on_capture 0
set problems {}
set table [open $out_dir/phy_hold_$mode.tsv w]
puts $table "# input\tcells\thold_cells\tslow_slack\tfast_slack\tspare"
set seen [dict create]
foreach port [lsort -dictionary [lmap port [get_ports {phy_data* phy_valid}] { get_full_name $port }]] {
    lassign [phy_chain $port] cells pin
    if {$pin eq ""} {
        continue
    }
    if {![string match *capture* $pin]} {
        lappend problems "$port ends at $pin, not at a capture register"
        continue
    }
    set slacks [corner_slacks $pin]
    set hold_cells {}
    set spare {}
    foreach cell $cells {
        dict set seen [get_full_name $cell] 1
        if {![is_hold_cell $cell]} {
            continue
        }
        lappend hold_cells "[get_full_name $cell]:[get_property $cell ref_name]"
        set verdict [spare_cell $cell [expr {$cell eq [lindex $cells 0]}] $pin $margin $port_buffer]
        if {$verdict ne ""} {
            lappend spare "[get_full_name $cell] $verdict"
        }
    }
    incr on_inputs [llength $hold_cells]
    if {![meets $slacks 0]} {
        lappend problems "$port hold [dict get $slacks slow] / [dict get $slacks fast] ps"
    }
    foreach item $spare {
        lappend problems "$port: $item"
    }
    puts $table [join [list $port [llength $cells] [join $hold_cells ,] \
        [format %.1f [dict get $slacks slow]] [format %.1f [dict get $slacks fast]] [join $spare ,]] \t]
}
close $table

set all_hold 0
foreach cell [get_cells *] {
    if {![is_hold_cell $cell]} {
        continue
    }
    incr all_hold
    if {[dict exists $seen [get_full_name $cell]]} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach path [find_timing_paths -path_delay min -through $output -group_path_count 1] {
        if {[string match *capture* [get_full_name [get_property $path startpoint]]]
            && [string match *word_q* [get_full_name [get_property $path endpoint]]]} {
            incr on_capture
        }
    }
}
set elsewhere [expr {$all_hold - $on_inputs - $on_capture}]
puts "$label: hold-delay cells: $on_inputs on the PHY inputs, $on_capture on capture-to-storage paths, $elsewhere elsewhere"

# VERDICT
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "$label: $problem"
    }
    fail "[llength $problems] of the PHY inputs keep a spare hold cell or miss hold (margin $margin ps)"
}
puts "$label: PASS no PHY input keeps a hold cell that the $margin ps margin does not need, at SS and FF"
