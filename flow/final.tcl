set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set report $build/reports/final.txt

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
set spef $build/final.spef
source flow/extract.tcl

# REPORTS
source flow/report.tcl
