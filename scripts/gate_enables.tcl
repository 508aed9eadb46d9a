set mode func
set scope [expr {[info exists ::env(GATES)] ? $::env(GATES) : "lane"}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]

# LOAD
# Functional mode only: in shift mode the test enable holds every gate open, so no enable check
# can fail there. The lane's gates are timed on the lane alone, both corners in one session. The
# top's gates are timed flat over both levels, a corner a session, because their enables and the
# clock at their pins take part of their delay inside the lanes: the lanes' outputs start on each
# lane's own core_clk tree, and the lanes' registers move the top's tree.
if {$scope eq "top"} {
    set ::env(MODE) $mode
    source scripts/flat_load.tcl
    set label "gate enables top $mode $corner"
    set corner_names [list {}]
    source scripts/flat_verdict.tcl
    proc fail {reason} {
        verdict gates 0 $reason
        finish
    }
} else {
    set label "gate enables"
    proc fail {reason} {
        puts "$::label: FAIL $reason"
        exit 1
    }
    source scripts/lane_load.tcl
}

# CLOCK GATES
# Flat, the top's own cells are those of the top netlist, outside the lane instances.
set gates {}
foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    fail "no clock gate in the [expr {$scope eq "top" ? "top" : "lane"}]"
}

# CHECKS ON EACH GATE'S ENABLE
# The setup and hold checks of each clock gate's enable against the clock at its own pin, less
# MARGIN, which the bad-input run raises to a whole period.
set misses 0
set worst {}
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set figures {}
    foreach corner_name $corner_names {
        set corner_option [expr {$corner_name eq "" ? {} : [list -corner $corner_name]}]
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -to $pin {*}$corner_option] 0]
            if {$path eq ""} {
                fail "[get_full_name $pin] has no $check check[expr {$corner_name eq "" ? "" : " at $corner_name"}]"
            }
            set slack [expr {[get_property $path slack] - $margin}]
            lappend figures [string trim [format "%s %s %.1f" $corner_name $check $slack]]
            if {$slack < 0} {
                incr misses
            }
            if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack [get_full_name $gate]]
            }
        }
    }
    puts "$label: [get_full_name $gate] ([get_property $gate ref_name]): [join $figures {, }] ps"
}

if {$scope eq "top"} {
    foreach check {setup hold} {
        lassign [dict get $worst $check] slack gate
        verdict "$check of enables" [expr {$slack >= 0}] \
            [format "worst %.1f ps at %s over %d gates (margin %s ps)" $slack $gate [llength $gates] $margin]
    }
    finish
}
if {$misses} {
    fail "$misses enable checks miss"
}
puts "$label: PASS the enables of [llength $gates] clock gates meet setup and hold at SS and FF in functional mode"
