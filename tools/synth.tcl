set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set sdc $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file gives the units; macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# HIERARCHY
# Only the unit count keeps modules apart, so that their cells can be counted.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

# SOURCES
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and are neither joined nor dropped when constant from reset, so that
# the RTL comparison of sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# KEPT CELLS AND NETS
# Cells and nets named here stay as written, with no constant folded through them.
if {[info exists ::env(SYNTH_DONT_TOUCH)] && $::env(SYNTH_DONT_TOUCH) ne ""} {
    foreach pattern $::env(SYNTH_DONT_TOUCH) {
        set found [concat [get_cells -quiet $pattern] [get_nets -quiet $pattern]]
        if {[llength $found] == 0} {
            error "synthesis: nothing matches $pattern to keep"
        }
        set_dont_touch $found
    }
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
