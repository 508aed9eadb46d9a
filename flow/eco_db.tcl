set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$level.tcl

# LAYOUT
source flow/kit.tcl
read_kit_lefs $platform $macro_masters $block_views
read_def $::env(DEF)
write_db $::env(ODB)
