set label "reset outputs"
set corner_names {slow fast}
set data_ports {cmd_out[*] res_data[*]}
set qualifier_ports {cmd_claim res_valid}

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# INPUTS
# SPEF_SLOW and SPEF_FAST may be "none" only for a netlist that has no layout yet; the verdict then
# says so.
foreach variable {NETLIST LANE_VIEWS SDC SPEF_SLOW SPEF_FAST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set spef [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
set files [list $::env(NETLIST) $::env(SDC) $::env(LANE_VIEWS)_slow.lib $::env(LANE_VIEWS)_fast.lib]
set wired 1
foreach corner $corner_names {
    if {[dict get $spef $corner] eq "none"} {
        set wired 0
    } else {
        lappend files [dict get $spef $corner]
    }
}
foreach file $files {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {!$wired && [dict get $spef slow] ne [dict get $spef fast]} {
    fail "SPEF_SLOW and SPEF_FAST must both be files or both be none"
}

# LOAD
define_corners {*}$corner_names
source flow/kit.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corner_names kit_corner {SS FF} {
    if {[catch {
        read_kit_liberty $lib_dir $kit_corner -corner $corner
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        read_liberty -corner $corner $::env(LANE_VIEWS)_$corner.lib
    } error]} {
        fail "cannot read the $corner libraries: $error"
    }
}
if {[catch {read_verilog $::env(NETLIST)} error]} {
    fail "cannot read $::env(NETLIST): $error"
}
if {[catch {link_design tianguis_ndp} error] || [catch {current_design} design] || $design eq ""} {
    fail "cannot link tianguis_ndp from $::env(NETLIST)"
}

# Every leaf must have a timing view, or paths through it would be missing.
set boxes {}
foreach cell [get_cells -quiet -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        lappend boxes $cell
    }
}
if {[llength $boxes]} {
    fail "[llength $boxes] cells without a timing view, such as [get_full_name [lindex $boxes 0]]"
}

set env(SIGNOFF_MODE) func
set clock_tree_built $wired
if {[catch {read_sdc $::env(SDC)} error]} {
    fail "cannot read $::env(SDC): $error"
}
# PARASITICS
# Every driver with a load must carry parasitics, or its wire would count as nothing.
if {$wired} {
    foreach corner $corner_names {
        if {[catch {read_spef -corner $corner [dict get $spef $corner]} error]} {
            fail "cannot read [dict get $spef $corner]: $error"
        }
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net ""
        if {[set pin [get_pins -quiet $name]] ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            lappend bare $name
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] drivers without parasitics, such as [join [lrange $bare 0 2] {, }]"
    }
}

# PORTS
set rst_n [get_ports -quiet rst_n]
set data [get_ports -quiet $data_ports]
if {$rst_n eq "" || [llength $data] != 320} {
    fail "expected rst_n and 320 data outputs, found [llength $rst_n] and [llength $data]"
}
foreach name $qualifier_ports {
    if {[get_ports -quiet $name] eq ""} {
        fail "no port $name"
    }
}

# DATA OUTPUTS
# Combinational reach of rst_n under the mode's case analysis, whatever the exceptions say. A path
# that passes a register ends at its D pin, so a data output found here is reached from the pin
# directly. The qualifiers must be found, or the search itself is in doubt.
set reached [dict create]
foreach pin [get_fanout -from $rst_n -flat -endpoints_only -trace_arcs enabled] {
    dict set reached [get_full_name $pin] 1
}
set direct {}
foreach port $data {
    if {[dict exists $reached [get_full_name $port]]} {
        lappend direct [get_full_name $port]
    }
}
set paths [find_timing_paths -from $rst_n -to $data -path_delay min_max -unconstrained \
    -group_path_count 1000 -endpoint_path_count 1]
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    if {$name ni $direct} {
        lappend direct $name
    }
}
if {[llength $direct]} {
    fail "rst_n reaches [llength $direct] data outputs without a register, such as [join [lrange [lsort -dictionary $direct] 0 3] {, }]"
}
foreach name $qualifier_ports {
    if {![dict exists $reached $name]} {
        fail "rst_n does not reach $name, so nothing clears it before the first core_clk edges"
    }
}

# Every path into a data output must start at the clock pin of a core_clk register. An output
# without a driver starts nothing; the netlist's own checks count it.
set data_names [lmap port $data {get_full_name $port}]
set starts [get_fanin -to $data -flat -startpoints_only -trace_arcs enabled]
set foreign {}
set undriven 0
foreach start $starts {
    if {[get_full_name $start] in $data_names} {
        incr undriven
        continue
    }
    set clocks [lmap clock [get_property $start clocks] {get_full_name $clock}]
    if {[sta::object_type $start] ne "Pin" || ![get_property $start is_register_clock] || $clocks ne "core_clk"} {
        lappend foreign [get_full_name $start]
    }
}
set driven [expr {[llength $starts] - $undriven}]
if {!$driven || [llength $foreign]} {
    fail "[llength $foreign] of $driven path starts into the data outputs are no core_clk register, such as [join [lrange [lsort -dictionary $foreign] 0 3] {, }]"
}
if {$undriven} {
    puts "$label: note: $undriven data outputs have no driver"
}
puts "$label: rst_n reaches none of [llength $data] data outputs, whose paths start at $driven core_clk registers, and reaches [join $qualifier_ports { and }]"

# QUALIFIER DELAYS
# The latest path against the SDC's bound, which the timer gives less the output budget. The SDC has
# no minimum and the hold exception drops these paths, so the earliest is timed after removing it.
proc path_figures {path} {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    list $arrival [expr {$arrival + $slack}] $slack
}

set figures [dict create]
set over {}
foreach corner $corner_names {
    foreach name $qualifier_ports {
        set path [lindex [find_timing_paths -from $rst_n -to [get_ports $name] -path_delay max \
            -scenes $corner -group_path_count 1] 0]
        if {$path eq ""} {
            fail "no bounded path from rst_n to $name at $corner"
        }
        lassign [path_figures $path] arrival required slack
        dict set figures $corner $name [list $arrival $required]
        if {$slack < 0} {
            lappend over "$name at $corner"
        }
    }
}
if {[catch {unset_path_exceptions -hold -from [get_ports {rst_n rrst0_n rrst1_n}]} error]} {
    fail "cannot lift the hold exception on the resets: $error"
}
foreach corner $corner_names {
    foreach name $qualifier_ports {
        set path [lindex [find_timing_paths -from $rst_n -to [get_ports $name] -path_delay min \
            -unconstrained -scenes $corner -group_path_count 1] 0]
        if {$path eq ""} {
            fail "no earliest path from rst_n to $name at $corner"
        }
        lassign [dict get $figures $corner $name] latest required
        set earliest [lindex [path_figures $path] 0]
        puts [format "%s: rst_n to %s at %s: %.1f to %.1f ps, bound %.1f ps" $label $name $corner \
            $earliest $latest $required]
    }
}
if {[llength $over]} {
    fail "rst_n to [join $over {, }] over the SDC's bound"
}
puts "$label: PASS rst_n reaches no data output but through a core_clk register, and reaches [join $qualifier_ports { and }] within the SDC's bound at [join $corner_names { and }][expr {$wired ? "" : ", without parasitics"}]"
