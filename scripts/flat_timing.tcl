source scripts/flat_load.tcl

set label "flat timing $mode $corner"
source scripts/flat_verdict.tcl

verdict "lane constraints" 1 $lane_summary

# LANE CHECKS
# Each instance must time the same register inputs as the lane alone under its own SDC, so that no
# exception is lost or widened on the way.
foreach lane $lanes {
    lassign [lane_check_differences $lane] differences setup hold examples
    verdict "lane checks $lane" [expr {$differences == 0 && [dict size $lane_checks]}] [expr {$differences \
        ? "$differences of [dict size $lane_checks] register inputs timed otherwise than in the lane alone: [join $examples {; }]" \
        : "[dict size $lane_checks] register inputs as in the lane alone, $setup timed for setup, $hold for hold"}]
}

# SLACK BY PATH GROUP
# Every clock of the mode must have its own group, so that a clock that lost its paths shows. The
# groups that the timer adds (path delay for the bounded crossings and ports, asynchronous for
# recovery and removal, gated clock) are judged alike wherever they hold paths.
set clock_groups [dict get {func {core_clk rclk0 rclk1} shift {scan_clk}} $mode]
proc worst_path {delay args} {
    lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0
}

proc judge {name path} {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    verdict $name [expr {$slack >= 0}] [format "%.1f ps, %s to %s" $slack $start $end]
}

foreach {kind delay} {setup max hold min} {
    set path [worst_path $delay]
    if {$path eq ""} {
        verdict $kind 0 "no path found"
        continue
    }
    judge $kind $path
}
set groups [lsort -unique [concat $clock_groups [sta::path_group_names]]]
foreach group $groups {
    set found 0
    foreach {kind delay} {setup max hold min} {
        set path [worst_path $delay -path_group [list $group]]
        if {$path ne ""} {
            judge "$kind $group" $path
            incr found
        }
    }
    if {!$found && $group in $clock_groups} {
        verdict "group $group" 0 "no setup or hold path"
    } elseif {!$found} {
        puts "$label: note: group $group holds no path"
    }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

finish
