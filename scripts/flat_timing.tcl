source scripts/flat_load.tcl

set label "flat timing $mode $corner"
set failures 0
set items 0

proc verdict {name pass text} {
    global failures items label
    incr items
    puts "$label: [expr {$pass ? "PASS" : "FAIL"}] $name: $text"
    if {!$pass} {
        incr failures
    }
}

proc finish {} {
    global failures items label
    if {$failures || !$items} {
        puts "$label: FAIL $failures of $items items"
        exit 1
    }
    puts "$label: PASS $items items"
    exit 0
}

if {[llength $load_problems]} {
    foreach problem $load_problems {
        verdict inputs 0 $problem
    }
    finish
}

# PARASITICS
lassign [unannotated_drivers] unannotated partial
verdict parasitics [expr {$spef_read && $unannotated == 0 && $partial == 0}] \
    [expr {$spef_read ? "$unannotated drivers without parasitics, $partial in part" : "cannot read [join $spef_files { or }]"}]

# SLACK
# Both levels' registers are timed through their own trees, so paths into and out of each lane,
# and hold inside it against the top's clock arrival, are seen as they are.
foreach {kind option} {setup -max hold -min} {
    set path [lindex [find_timing_paths -path_delay [string trimleft $option -] -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        verdict $kind 0 "no path found"
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    verdict $kind [expr {$slack >= 0}] [format "%.1f ps, %s to %s" $slack $start $end]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

finish
