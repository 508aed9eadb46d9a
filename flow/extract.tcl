# Extracts the routed wires into $spef and hands them to the timer, once for each corner, since the
# extraction alone does not annotate.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
if {[llength $corner_names] > 1} {
    foreach scene $corner_names {
        read_spef -corner $scene $spef
    }
} else {
    read_spef $spef
}
