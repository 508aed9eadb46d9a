# Views are timed without the ports' driving cell, which would else be counted into every arc.
set ::sdc_for_views 1
source flow/load.tcl

estimate_parasitics -placement
write_timing_model -library_name ${level}_$block_corner $build/${level}_$block_corner.lib
if {$block_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
