# Worst paths and limits of each corner into $report, and one summary line into the log.
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach scene $corner_names {
    report_check_types -corner $scene -max_delay -min_delay -format slack_only -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report

set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
puts "summary $level [file rootname [file tail $::env(STAGE_OUT)]]: setup $setup, tns $tns, hold $hold"
