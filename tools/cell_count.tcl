# Cells of one gatesyn report (report_cell_usage), buffers and ties aside
proc logic_cells {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell]} {
            if {$cell ne "cells" && ![regexp {^(BUF|HB|TIE)} $cell]} {
                incr count $number
            }
        }
    }
    close $channel
    return $count
}

# The read lane's report comes first, then one top for each NUM_LANES; the lane counts twice.
set lane [logic_cells [lindex $argv 0]]
puts [format "%-10s %8s %8s %8s %8s" NUM_LANES top lane all distance]
foreach file [lrange $argv 1 end] {
    regexp {lanes_(\d+)} $file -> lanes
    set top [logic_cells $file]
    set all [expr {$top + 2 * $lane}]
    puts [format "%-10s %8d %8d %8d %8d" $lanes $top $lane $all [expr {abs($all - 50000)}]]
}
