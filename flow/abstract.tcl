# Views are timed without the ports' driving cell, which would else be counted into every arc.
# Each corner is written in a session of its own, since with several loaded every view gets the
# slow clock-to-output.
set ::sdc_for_views 1
set ::clock_tree_built 1
source flow/load.tcl

# The model is written with sign-off's extraction; its port and clock-tree tables are timed again
# after it (flow/views_timing.tcl).
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name ${level}_$block_corner $::env(VIEWS_LIB)
if {$block_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
