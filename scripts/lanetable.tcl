source scripts/flat_load.tcl

set figures_file $::env(FIGURES)
file mkdir [file dirname $figures_file]
set figures [open $figures_file w]
puts $figures "# lane\tcorner\tinsertion_ps\tskew_ps\tsetup_slack_ps\thold_slack_ps\tsinks\tnote"

if {[llength $load_problems]} {
    foreach lane $lanes {
        puts $figures "$lane\t$corner\t-\t-\t-\t-\t0\t[join $load_problems {, }]"
    }
    close $figures
    puts "lanetable $corner: FAIL [join $load_problems {, }]"
    exit 1
}

lassign [unannotated_drivers] unannotated partial
set note ""
if {!$spef_read} {
    set note "no parasitics"
} elseif {$unannotated != 0 || $partial != 0} {
    set note "$unannotated drivers without parasitics, $partial in part"
}

source scripts/clock_sinks.tcl

# WORST SLACK FROM THE LANE'S PINS
proc worst_slack {ports delay} {
    set worst ""
    foreach path_end [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach lane $lanes {
    set index [string index $lane end]
    set clock [get_clocks rclk$index]
    set pins [sinks_of $clock $lane/*]
    set row_note $note
    if {![$clock is_propagated]} {
        set row_note [string trim "$row_note ideal clock" ", "]
    }
    if {[llength $pins]} {
        lassign [arrival_range $pins $clock] latest latest_pin earliest earliest_pin
        set insertion [format %.1f $latest]
        set skew [format %.1f [expr {$latest - $earliest}]]
    } else {
        set insertion -
        set skew -
    }
    set inputs [get_ports -quiet [list rd${index}_data* rd${index}_valid]]
    set setup [worst_slack $inputs max]
    set hold [worst_slack $inputs min]
    puts $figures [join [list $lane $corner $insertion $skew \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
        [llength $pins] $row_note] "\t"]
    puts "lanetable $corner: $lane insertion $insertion ps, skew $skew ps, setup slack $setup ps, hold slack $hold ps, [llength $pins] sinks $row_note"
}
close $figures
