set corner $::env(CORNER)
set mode $::env(MODE)
set label "changed paths $mode $corner"
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
# The edited top as sign-off reads it: its netlist and extraction at one corner, the lanes' views,
# the mode's own SDC. One corner a session, so that no latency mixes two corners.
foreach variable {NETLIST SPEF SDC LANE_VIEWS EDITS REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set block_corner [dict get {SS slow FF fast TT typical} $corner]
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(EDITS) $::env(LANE_VIEWS)_$block_corner.lib] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
source flow/kit.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_kit_liberty $lib_dir $corner
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(LANE_VIEWS)_$block_corner.lib
read_verilog $::env(NETLIST)
link_design tianguis_ndp
set env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# NETS OF THE EDIT LIST
set channel [open $::env(EDITS)]
set nets {}
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 3 && [string index [lindex $fields 0] 0] ne "#" && [lindex $fields 2] ni [concat - $nets]} {
        lappend nets [lindex $fields 2]
    }
}
close $channel
if {[llength $nets] == 0} {
    fail "no nets in $::env(EDITS)"
}

# WORST PATHS
# A net whose pins reach no timed path is listed as such: the unused low tie, for one.
set report [open $::env(REPORT) w]
puts $report "net\tmode\tcorner\tcheck\tslack_ps\tstartpoint\tendpoint"
set worst {}
set misses 0
foreach net_name $nets {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    if {$net eq ""} {
        fail "no net $net_name in $::env(NETLIST)"
    }
    foreach check {max min} {
        set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $report "$net_name\t$mode\t$corner\t$check\t-\tno timed path\t-"
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack]}]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $net_name $mode $corner $check $slack $start $end]
        if {$slack < $margin} {
            incr misses
        }
        if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
            dict set worst $check $slack
        }
    }
}
close $report

set summary [join [lmap check {max min} {
    expr {[dict exists $worst $check] ? [format "%s %.1f ps" [dict get {max setup min hold} $check] [dict get $worst $check]] : "$check none"}
}] ", "]
if {$misses > 0} {
    fail "$misses paths under $margin ps ($summary), see $::env(REPORT)"
}
puts "$label: PASS [llength $nets] nets, worst $summary"
