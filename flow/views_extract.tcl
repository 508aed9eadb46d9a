set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$level.tcl

# LAYOUT
source flow/kit.tcl
read_kit_lefs $platform $macro_masters $block_views
read_def $::env(DEF)

# EXTRACTION
# The views are timed with the parasitics that sign-off reads. The technology LEF gives the cuts no
# resistance, so they take the platform's via values (ohms), and the rules' first corner is used.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
