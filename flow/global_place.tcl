source flow/load.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max > $build/reports/global_place.txt
report_tns >> $build/reports/global_place.txt

write_db $::env(STAGE_OUT)
