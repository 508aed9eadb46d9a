set corner $::env(CORNER)
set mode $::env(MODE)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tianguis_ndp"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$top.sdc"}]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : "u_rdlane0 u_rdlane1"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set load_problems {}

proc need {file} {
    global load_problems
    if {$file eq "" || ![file readable $file]} {
        lappend load_problems "cannot read '$file'"
        return 0
    }
    return 1
}

# LIBRARIES
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
}
# The SRAMs have one typical view, used at every corner.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# NETLISTS
# Both levels as netlists, so that the lanes' registers are timed through their own trees.
set netlists [list $::env(TOP_NETLIST) $::env(LANE_NETLIST)]
foreach netlist $netlists {
    if {[need $netlist]} {
        read_verilog $netlist
    }
}
if {![llength $load_problems]} {
    link_design $top
}

# PARASITICS
# The top's own extraction, then the lane's once for each copy.
set spef_read 0
set spef_files [list $::env(TOP_SPEF) $::env(LANE_SPEF)]
if {![llength $load_problems] && [file readable $::env(TOP_SPEF)] && [file readable $::env(LANE_SPEF)]} {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
    set spef_read 1
}

# CONSTRAINTS
# The SDC takes its mode from SIGNOFF_MODE, and propagates its clocks once the tree is built. Every
# clock-path slew limit is recorded on the way in.
set env(SIGNOFF_MODE) $mode
set clock_tree_built 1
set clock_slew_limits {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        set objects [lindex [lsearch -all -inline -not -glob $args -*] 1]
        lappend clock_slew_limits [list $value [lmap clock $objects { get_name $clock }]]
    }
    uplevel 1 [list set_max_transition_sdc {*}$args]
}
if {![llength $load_problems] && [need $sdc_file]} {
    read_sdc $sdc_file
}

# UNANNOTATED DRIVERS
# Output pins that the netlist leaves open (an adder's unused carry, say) drive no net and carry no
# parasitics; they are left out. A listed name that is neither pin nor port counts as missing.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts [dict create full 0 partial 0]
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {Found \d+ partially unannotated drivers} $line]} {
            set section partial
            continue
        }
        if {[regexp {Found \d+ unannotated drivers} $line]} {
            set section full
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        set net ""
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            set pin missing
        }
        if {$pin ne "missing"} {
            if {$net eq ""} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {![llength $loads] && ![llength $outputs]} {
                continue
            }
        }
        dict incr counts $section
    }
    return [list [dict get $counts full] [dict get $counts partial]]
}
