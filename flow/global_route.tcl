set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set report $build/reports/global_route.txt

# GLOBAL ROUTE
# No overflow is accepted: a route that does not converge stops the run here.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
global_route -start_incremental
# The clock gates' test enable is held in both modes; where the settings name it, its tree is
# repaired with the hold lifted, as in the timing repair stage.
set route_case_ports [expr {[info exists route_case_ports] ? $route_case_ports : {}}]
foreach port $route_case_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_slew_margin
foreach port $route_case_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
source flow/report.tcl

write_db $::env(STAGE_OUT)
