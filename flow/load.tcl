set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set block_corner [dict get {SS slow FF fast TT typical} $corner]

source flow/settings/$level.tcl

# LIBRARIES
source flow/kit.tcl
read_kit_lefs $platform $macro_masters $block_views

# Stages from the clock tree on set timing_corners before this file, so that repair sees the slow
# and the fast corner together. The SRAMs have one typical view, read for every corner.
if {![info exists timing_corners]} {
    set timing_corners [list $corner]
}
set corner_names [lmap kit_corner $timing_corners { dict get {SS slow FF fast TT typical} $kit_corner }]
if {[llength $timing_corners] > 1} {
    define_corners {*}$corner_names
}
foreach kit_corner $timing_corners name $corner_names {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $name] : {}}]
    read_kit_liberty $lib_dir $kit_corner {*}$scene
    foreach macro $macro_masters {
        read_liberty {*}$scene $lib_dir/$macro.lib
    }
    foreach block $block_views {
        read_liberty {*}$scene ${block}_$name.lib
    }
}

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $build/synth.v
    link_design $level
}

read_sdc constraints/$level.sdc
source $platform/setRC.tcl
# The platform takes clock wires at 51 ohm/um; the trunks run on M5 and above.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_thread_count $threads
if {[info exists ::env(STAGE_IN)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
