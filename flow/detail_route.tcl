set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set report $build/reports/detail_route.txt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/antennas.rpt

# A route that leaves violations stops the run; its database is kept beside the checkpoint.
set channel [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations > 0} {
    write_db $build/detail_route_failed.odb
    error "detail_route: $violations violations left, see $build/reports/route_drc.rpt"
}

write_db $::env(STAGE_OUT)
