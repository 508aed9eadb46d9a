set mode $::env(MODE)
set label "top hold $mode"
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
# The top alone as its flow timed it: the lane's timing views, the slow and the fast corner in one
# session, the mode's own SDC.
foreach variable {NETLIST SPEF_SLOW SPEF_FAST SDC LANE_VIEWS HOLD_MARGIN PORT_MARGIN PORT_BUFFER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [list $::env(NETLIST) $::env(SPEF_SLOW) $::env(SPEF_FAST) $::env(SDC) \
        $::env(LANE_VIEWS)_slow.lib $::env(LANE_VIEWS)_fast.lib] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set corner_names {slow fast}
define_corners {*}$corner_names
source flow/kit.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corner_names kit_corner {SS FF} {
    read_kit_liberty $lib_dir $kit_corner -corner $corner
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $::env(LANE_VIEWS)_$corner.lib
}
read_verilog $::env(NETLIST)
link_design tianguis_ndp
set env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
source flow/phy_hold.tcl

# Every driver with a load must carry parasitics, or the delay cells would be judged on bare pins.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {$object eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] drivers without parasitics, such as [join [lrange $bare 0 2] {, }]"
}

# EVERY HOLD-DELAY CELL
# Functional mode keeps the repair margin everywhere. Shift mode keeps the shift margin on paths from
# input ports and the repair margin elsewhere.
set margin $::env(HOLD_MARGIN)
set port_margin [expr {$mode eq "shift" ? $::env(PORT_MARGIN) : $margin}]
set hold [sta::worst_slack_cmd min]
if {$hold < 0} {
    fail "hold [sta::format_time $hold 1] ps"
}
set cells [get_cells -quiet -filter "ref_name =~ HB*"]
if {![llength $cells]} {
    puts "$label: note: no hold-delay cell"
}
set table [open $out_dir/top_hold_$mode.tsv w]
puts $table "# cell\tmaster\tport_buffer\tverdict"
set spare 0
foreach cell $cells {
    set verdict [spare_hold_cell $cell $margin $port_margin $::env(PORT_BUFFER)]
    if {$verdict ne ""} {
        incr spare
    }
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] [is_port_buffer $cell] $verdict] \t]
}
close $table
puts "$label: [llength $cells] hold-delay cells, $spare of them spare in $mode mode alone (margin $margin ps, $port_margin ps from input ports), worst hold [sta::format_time $hold 1] ps"

# VERDICT OVER BOTH MODES
# A cell is spare only where both modes could do without it, or with the next smaller one.
if {![info exists ::env(OTHER_TABLE)]} {
    exit 0
}
if {![file readable $::env(OTHER_TABLE)]} {
    fail "cannot read $::env(OTHER_TABLE)"
}
set other [dict create]
set handle [open $::env(OTHER_TABLE)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        fail "unparsed line of $::env(OTHER_TABLE): $line"
    }
    dict set other [lindex $fields 0] [lindex $fields 3]
}
close $handle
set label "top hold"
set problems {}
set handle [open $out_dir/top_hold_$mode.tsv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign [split $line \t] name master port verdict
    if {![dict exists $other $name]} {
        fail "$name is in one mode's table only"
    }
    if {$verdict ne "" && [dict get $other $name] ne ""} {
        lappend problems "$name ($master[expr {$port ? ", port buffer" : ""}]): $mode [lindex $verdict 0], other mode [lindex [dict get $other $name] 0]"
    }
}
close $handle
if {[dict size $other] != [llength $cells]} {
    fail "the two modes' tables list [dict size $other] and [llength $cells] cells"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "$label: $problem"
    }
    fail "[llength $problems] of [llength $cells] hold-delay cells can go or shrink in both modes at SS and FF"
}
puts "$label: PASS none of [llength $cells] hold-delay cells can go or shrink in both modes at SS and FF (margin $margin ps, $::env(PORT_MARGIN) ps on shift-mode paths from input ports)"
