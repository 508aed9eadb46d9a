set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set report $build/reports/detail_route.txt

# DECAP
if {[info exists decap_cells]} {
    source flow/spares.tcl
    source flow/decap.tcl
    set block [ord::get_db_block]
    place_decap $block [eco_zone_boxes $block]
    global_connect
    check_placement -verbose
}

# DETAILED ROUTE
# A route that leaves violations stops the run; its database is kept beside the checkpoint.
source flow/reroute.tcl
route_clean detail_route $build/reports/route_drc.rpt $build/detail_route_failed.odb $route_iterations
check_antennas -report_file $build/reports/antennas.rpt
write_def $build/routed.def

write_db $::env(STAGE_OUT)
