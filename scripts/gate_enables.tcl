set mode func
set label "gate enables"

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
# Functional mode only: in shift mode the test enable holds every gate open, so no enable check
# can fail there.
source scripts/lane_load.tcl

# CHECKS ON EACH GATE'S ENABLE
# The setup and hold checks of each clock gate's enable against the clock at its own pin, at SS and
# FF.
set gates {}
foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    fail "no clock gate in the lane"
}
set misses 0
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set figures {}
    foreach corner $corner_names {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -to $pin -corner $corner] 0]
            if {$path eq ""} {
                fail "[get_full_name $pin] has no $check check at $corner"
            }
            set slack [get_property $path slack]
            lappend figures [format "%s %s %.1f" $corner $check $slack]
            if {$slack < 0} {
                incr misses
            }
        }
    }
    puts "$label: [get_full_name $gate] ([get_property $gate ref_name]): [join $figures {, }] ps"
}
if {$misses} {
    fail "$misses enable checks miss"
}
puts "$label: PASS the enables of [llength $gates] clock gates meet setup and hold at SS and FF in functional mode"
