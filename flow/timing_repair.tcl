set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set report $build/reports/timing_repair.txt

# PORT BUFFERS
# Every port that switches meets a buffer first; ports under case analysis stay as they are.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ELECTRICAL REPAIR
# Nets under case analysis keep all their loads in repair, so the ports that both modes hold are
# lifted while their trees are built.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
foreach port $repair_case_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_slew_margin
foreach port $repair_case_ports {
    set_case_analysis 0 [get_ports $port]
}

# SETUP, THEN HOLD
# Setup is repaired on the slow corner and hold on the fast one, in one session, so that a hold
# buffer never costs setup unseen.
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/report.tcl

write_db $::env(STAGE_OUT)
