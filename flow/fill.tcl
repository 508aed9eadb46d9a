source flow/load.tcl

# FILLERS
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
