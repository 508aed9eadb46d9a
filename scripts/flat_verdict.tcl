# VERDICTS
# Shared by the flat checks, which set label before sourcing this file.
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
