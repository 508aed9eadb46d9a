set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set lanes $::env(LANES)
set label "libcheck used $corner"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source scripts/libcheck_common.tcl

# DESIGN
# The top with the lane's Liberty in place of its netlist, as the top's own flow and sign-off time
# it, with the same extraction and constraints as the flat session.
foreach file [list $::env(LANE_LIB) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        stop [list "cannot read '$file'"]
    }
}
source flow/kit.tcl
read_kit_liberty $lib_dir $kit_corner
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(LANE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design tianguis_ndp
read_spef $::env(TOP_SPEF)
set env(SIGNOFF_MODE) func
set env(SIGNOFF_CORNER) $kit_corner
set ::sdc_for_views 1
set clock_tree_built 1
read_sdc $::env(SDC)

# The lane's Liberty holds the lane's derates, which flat timing applies to its cells once.
set hardened [get_lib_cells */ndp_rdlane]
set_timing_derate -early -cell_delay 1.0 $hardened
set_timing_derate -late -cell_delay 1.0 $hardened

# FIGURES
# The arrival at the top's loads of each lane output, and the arrival and slew at each lane clock
# pin, from which the lane's own insertion is counted. Arrivals are read only after a full update.
with_output_to_variable worst {
    report_worst_slack -max
    report_worst_slack -min
}
set used [open $::env(USED).new w]
puts $used [join {"# port" direction check edge value_ps related_pin related_slew_ps port_slew_ps load_ff register} "\t"]
set problems {}
set outputs 0
set clock_pins 0
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || [get_property $instance ref_name] ne "ndp_rdlane"} {
        lappend problems "$lane is no instance of ndp_rdlane"
        continue
    }
    foreach pin [get_pins $lane/*] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            load_rows $used $pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
            incr outputs
        } elseif {$direction eq "input" && [sta::is_clock $pin]} {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                lappend problems "[llength $clocks] clocks reach [get_full_name $pin]"
                continue
            }
            set waveform [[lindex $clocks 0] waveform]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set time [get_property $pin arrival_${side}_$edge]
                    if {abs($time) > 1e20} {
                        lappend problems "no $side $edge clock arrival at [get_full_name $pin]"
                        continue
                    }
                    # Counted from the clock's own edge, as the flat session counts its sinks.
                    set time [expr {$time - [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]}]
                    row $used [get_full_name $pin] input pin_$side $edge [number $time] [get_name $pin] \
                        [number [get_property $pin slew_${side}_$edge]] - - -
                }
            }
            incr clock_pins
        }
    }
}
close $used
if {[llength $problems]} {
    stop $problems
}
if {!$outputs || !$clock_pins} {
    stop [list "found $outputs lane outputs and $clock_pins lane clock pins"]
}
file rename -force $::env(USED).new $::env(USED)
puts "$label: $outputs lane outputs and $clock_pins lane clock pins of [join $lanes {, }] written to $::env(USED)"
