source flow/load.tcl
set report $build/reports/detail_place.txt

# ELECTRICAL REPAIR
# scan_en is held by case analysis in both modes, and a net under case analysis keeps all its loads
# in repair. The case is lifted while its tree is built.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
detailed_placement
improve_placement
if {[info exists paired_ties]} {
    source flow/spares.tcl
    puts "detail_place: [fix_tie_pairs [ord::get_db_block] $paired_ties] tie pairs fixed side by side"
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report

write_db $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
write_verilog $build/placed.v
