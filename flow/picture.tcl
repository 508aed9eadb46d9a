set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$level.tcl

source flow/kit.tcl
read_kit_lefs $platform $macro_masters $block_views
read_def $::env(PICTURE_DEF)

# Cells and macros only: the grid's straps would hide them.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
