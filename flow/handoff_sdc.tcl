# The constraints of one mode (SIGNOFF_MODE), as read on the final layout with the tree built.
set ::clock_tree_built 1
source flow/load.tcl
write_sdc -no_timestamp $::env(SDC_OUT)
