set corner $::env(CORNER)
set mode $::env(MODE)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tianguis_ndp"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$top.sdc"}]
set lane_cell [expr {[info exists ::env(LANE)] ? $::env(LANE) : "ndp_rdlane"}]
set lane_sdc_file [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : "constraints/$lane_cell.sdc"}]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : "u_rdlane0 u_rdlane1"}]
set lane_record [expr {[info exists ::env(LANE_RECORD)] ? $::env(LANE_RECORD) : ""}]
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
source flow/kit.tcl
read_kit_liberty $lib_dir $kit_corner
# The SRAMs have one typical view, used at every corner.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# NETLISTS
# Both levels as netlists, so that the lanes' registers are timed through their own trees. Linking
# drops the netlists that were read, so they are read again before each link.
set netlists [list $::env(TOP_NETLIST) $::env(LANE_NETLIST)]
foreach netlist $netlists {
    need $netlist
}
need $lane_sdc_file

proc read_netlists {} {
    foreach netlist $::netlists {
        read_verilog $netlist
    }
}

proc timed_checks {pin} {
    lmap property {slack_max slack_min} { expr {abs([get_property $pin $property]) < 1e20} }
}

# LANE CONSTRAINTS AS SIGN-OFF READS THEM
# The lane is linked alone and its own SDC read in the same mode. write_sdc then gives every
# constraint as the timer holds it, with the mode's branches taken and the object queries resolved.
set env(SIGNOFF_MODE) $mode
set env(SIGNOFF_CORNER) $kit_corner
set clock_tree_built 1
set lane_lines {}
set lane_registers [dict create]
set lane_checks [dict create]
if {![llength $load_problems]} {
    read_netlists
    link_design $lane_cell
    read_sdc $lane_sdc_file
    set written [file tempfile written_file]
    close $written
    write_sdc -no_timestamp -digits 4 $written_file
    set written [open $written_file]
    set lane_lines [split [string map [list "\\\n" " "] [read $written]] "\n"]
    close $written
    file delete $written_file
    foreach clock [all_clocks] {
        foreach side {from to} option {-clock_pins -data_pins} {
            dict set lane_registers [get_name $clock] $side [lmap pin [all_registers -clock $clock $option] { get_full_name $pin }]
        }
    }
    # Which register inputs the lane's SDC leaves timed for setup and for hold, to compare with each
    # instance once the flat design is timed.
    foreach pin [all_registers -data_pins] {
        dict set lane_checks [get_full_name $pin] [timed_checks $pin]
    }
    set lane_ports [dict create]
    foreach port [get_ports *] {
        dict set lane_ports [get_full_name $port] [get_property $port direction]
    }
    # The SDC helper keeps the pins of the lane's input delays, which the relink below frees, and
    # could take a new pin at a freed address for one of them.
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
}

# PARSE THE WRITTEN LANE SDC
# Each line runs in an empty interpreter whose object queries give tagged names. Clocks, port
# delays, loads and drivers only describe the lane's surroundings, which the flat design has for
# real. A command with no rule here fails the load, so that a new kind of lane constraint is seen.
set lane_exceptions {}
set lane_case_values {}
set lane_derates {}
set port_clocks [dict create input {} output {}]
set boundary_count 0

proc lane_query {kind args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "unparsed query [list $kind {*}$args]"
    }
    lmap name [lindex $args 0] { list $kind $name }
}

proc lane_objects {value} {
    set objects {}
    foreach item $value {
        if {[llength $item] == 2 && [lindex $item 0] in {clock port pin cell net}} {
            lappend objects $item
        } else {
            lappend objects {*}[lane_objects $item]
        }
    }
    return $objects
}

proc lane_exception {command args} {
    set exception [dict create command $command flags {} from {} from_edge "" throughs {} to {} to_edge "" value ""]
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -regexp -matchvar parts -- $word {
            {^-(setup|hold|rise|fall|ignore_clock_latency|start|end|reset_path)$} {
                dict lappend exception flags $word
            }
            {^-(rise_|fall_)?(from|to)$} {
                set side [lindex $parts 2]
                dict set exception $side [lane_objects [lindex $args [incr index]]]
                dict set exception ${side}_edge [string trimright [lindex $parts 1] _]
            }
            {^-(rise_|fall_)?through$} {
                dict lappend exception throughs [list [string trimright [lindex $parts 1] _] \
                    [lane_objects [lindex $args [incr index]]]]
            }
            {^-comment$} {
                incr index
            }
            {^-} {
                error "unparsed option $word of $command"
            }
            default {
                dict set exception value $word
            }
        }
    }
    lappend ::lane_exceptions $exception
}

proc lane_port_delay {command args} {
    set clock ""
    set index [lsearch -exact $args -clock]
    if {$index >= 0} {
        set clock [lindex [lane_objects [lindex $args $index+1]] 0 1]
    }
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    foreach object [lane_objects [lindex $args end]] {
        dict set ::port_clocks $direction [lindex $object 1] $clock
    }
    incr ::boundary_count
}

proc lane_case {value objects} {
    foreach object [lane_objects $objects] {
        lappend ::lane_case_values [list $value {*}$object]
    }
    incr ::boundary_count
}

proc lane_derate {args} {
    lappend ::lane_derates $args
}

proc lane_boundary {args} {
    incr ::boundary_count
}

proc lane_unknown {args} {
    error "no flat equivalent for the lane's [lindex $args 0]"
}

set parser [interp create]
$parser eval {
    foreach command [info commands] {
        if {$command ni {list if foreach set expr rename proc return error uplevel lindex llength concat}} {
            rename $command {}
        }
    }
}
foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net} {
    $parser alias $command lane_query $kind
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    $parser alias $command lane_exception $command
}
foreach command {set_input_delay set_output_delay} {
    $parser alias $command lane_port_delay $command
}
$parser alias set_case_analysis lane_case
$parser alias set_timing_derate lane_derate
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_clock_latency \
        set_clock_transition set_load set_driving_cell set_input_transition set_units} {
    $parser alias $command lane_boundary
}
$parser alias unknown lane_unknown
foreach line $lane_lines {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
        continue
    }
    if {[catch {$parser eval $line} message]} {
        lappend load_problems "lane SDC line '[string range [string trim $line] 0 80]': $message"
    }
}
interp delete $parser

# FLAT DESIGN
if {![llength $load_problems]} {
    read_netlists
    link_design $top
    foreach lane $lanes {
        set instance [get_cells -quiet $lane]
        if {$instance eq "" || [get_property $instance ref_name] ne $lane_cell} {
            lappend load_problems "$lane is no instance of $lane_cell"
        }
    }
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

# TOP CONSTRAINTS
# The SDC takes its mode from SIGNOFF_MODE, and propagates its clocks once the tree is built. Every
# clock-path slew limit is recorded on the way in.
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

# LANE EXCEPTIONS ON EACH INSTANCE
# A lane clock stands for the clock pins (as a start) or data pins (as an end) of the registers that
# it clocks in the lane alone, and for the lane's ports timed against it. A path that starts or
# ends at a lane port passes the instance pin of that name, so the port becomes a -through point.
# An exception that names both kinds of start or end is written once for each pairing.
proc lane_ends {objects side lane} {
    global lane_registers port_clocks lane_ports
    set inside {}
    set pins {}
    set direction [expr {$side eq "from" ? "input" : "output"}]
    foreach object $objects {
        lassign $object kind name
        switch $kind {
            clock {
                if {![dict exists $lane_registers $name]} {
                    error "lane clock $name is not defined"
                }
                lappend inside {*}[lmap pin [dict get $lane_registers $name $side] { list pin $lane/$pin }]
                dict for {port clock} [dict get $port_clocks $direction] {
                    if {$clock eq $name} {
                        lappend pins $lane/$port
                    }
                }
            }
            port {
                if {![dict exists $lane_ports $name] || [dict get $lane_ports $name] ne $direction} {
                    error "lane port $name is no $direction"
                }
                lappend pins $lane/$name
            }
            pin - cell {
                lappend inside [list $kind $lane/$name]
            }
            default {
                error "a lane $kind cannot be a path's $side point"
            }
        }
    }
    set ends {}
    set cells [lmap object $inside { if {[lindex $object 0] eq "cell"} { lindex $object 1 } else continue }]
    set inner_pins [lmap object $inside { if {[lindex $object 0] eq "pin"} { lindex $object 1 } else continue }]
    if {[llength $cells] || [llength $inner_pins]} {
        lappend ends [list $side [concat [query get_cells $cells] [query get_pins $inner_pins]]]
    }
    if {[llength $pins]} {
        lappend ends [list through [query get_pins [lsort -unique $pins]]]
    }
    return $ends
}

# The query as the record gets it. Every name must be found in the flat design.
proc query {command names} {
    if {![llength $names]} {
        return {}
    }
    set found [llength [$command -quiet $names]]
    if {$found != [llength $names]} {
        error "[expr {[llength $names] - $found}] of [llength $names] names of '$command' not found in the flat design"
    }
    return [list "\[[list $command $names]\]"]
}

proc lane_through {objects lane} {
    set names {}
    foreach object $objects {
        lassign $object kind name
        switch $kind {
            port - pin {
                lappend names get_pins $lane/$name
            }
            cell {
                lappend names get_cells $lane/$name
            }
            net {
                lappend names get_nets $lane/$name
            }
            default {
                error "a lane clock cannot be a -through point"
            }
        }
    }
    set queries {}
    foreach command {get_pins get_cells get_nets} {
        set group [lmap {kind name} $names { if {$kind eq $command} { set name } else continue }]
        lappend queries {*}[query $command $group]
    }
    return [list "\[concat [join $queries { }]\]"]
}

proc edge_option {edge side} {
    return [expr {$edge eq "" ? "-$side" : "-${edge}_$side"}]
}

set lane_commands {}
set flat_exception_count 0
if {![llength $load_problems]} {
    foreach lane $lanes {
        if {[catch {
            foreach exception $lane_exceptions {
                set froms [expr {[llength [dict get $exception from]] \
                    ? [lane_ends [dict get $exception from] from $lane] : [list {}]}]
                set tos [expr {[llength [dict get $exception to]] \
                    ? [lane_ends [dict get $exception to] to $lane] : [list {}]}]
                set middle {}
                foreach through [dict get $exception throughs] {
                    lassign $through edge objects
                    lappend middle [edge_option $edge through] {*}[lane_through $objects $lane]
                }
                foreach start $froms {
                    foreach end $tos {
                        set words [list [dict get $exception command] {*}[dict get $exception flags]]
                        if {[llength $start]} {
                            lassign $start kind queries
                            lappend words [edge_option [dict get $exception from_edge] $kind] "\[concat [join $queries { }]\]"
                        }
                        lappend words {*}$middle
                        if {[llength $end]} {
                            lassign $end kind queries
                            lappend words [edge_option [dict get $exception to_edge] $kind] "\[concat [join $queries { }]\]"
                        }
                        if {[dict get $exception value] ne ""} {
                            lappend words [dict get $exception value]
                        }
                        lappend lane_commands [join $words " "]
                        incr flat_exception_count
                    }
                }
            }
            # A derate without objects covers the whole lane, cells and nets alike unless it names one.
            foreach derate $lane_derates {
                set value [lindex $derate end]
                set options [lrange $derate 0 end-1]
                if {![string is double -strict $value]} {
                    set targets [lane_through [lane_objects $value] $lane]
                    set value [lindex $options end]
                    set options [lrange $options 0 end-1]
                    lappend lane_commands "set_timing_derate [join $options { }] $value $targets"
                    continue
                }
                set kinds {}
                set rest {}
                foreach option $options {
                    if {$option in {-cell_delay -cell_check -net_delay}} {
                        lappend kinds $option
                    } else {
                        lappend rest $option
                    }
                }
                if {![llength $kinds]} {
                    set kinds {-cell_delay -net_delay}
                }
                foreach kind $kinds {
                    set targets [expr {$kind eq "-net_delay" ? "\[get_nets $lane/*\]" : "\[get_cells $lane/*\]"}]
                    lappend lane_commands "set_timing_derate [join $rest { }] $kind $value $targets"
                }
            }
        } message]} {
            lappend load_problems "lane exceptions on $lane: $message"
        }
    }
}

# The lane's case values on its own ports must be what the top sets there, since the flat run
# takes them from the top's case analysis.
foreach lane $lanes {
    foreach item $lane_case_values {
        if {[llength $load_problems]} {
            break
        }
        lassign $item value kind name
        if {$kind ne "port"} {
            lappend lane_commands "set_case_analysis $value \[get_pins [list $lane/$name]\]"
            continue
        }
        set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $lane/$name]] -filter "is_hierarchical == 0"]
        set seen [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
        if {$seen ne $value} {
            lappend load_problems "$lane/$name is held at '$seen' by the top, the lane's SDC sets $value"
        }
    }
}

if {![llength $load_problems]} {
    if {$lane_record eq ""} {
        set record [file tempfile record_file]
    } else {
        file mkdir [file dirname $lane_record]
        set record_file $lane_record
        set record [open $record_file w]
    }
    foreach command $lane_commands {
        puts $record $command
    }
    close $record
    if {[catch {read_sdc $record_file} message]} {
        lappend load_problems "lane exceptions: $message"
    }
    if {$lane_record eq ""} {
        file delete $record_file
    }
}
set lane_summary [format "%d exceptions and %d derates from %s on each of %s, %d flat exceptions; %d boundary lines (clocks, port delays, loads) left to the flat design" \
    [llength $lane_exceptions] [llength $lane_derates] $lane_sdc_file [join $lanes {, }] $flat_exception_count $boundary_count]

# LANE CHECKS AGAINST THE LANE ALONE
# Register inputs of one instance whose setup or hold is timed in the flat run but not in the lane
# alone, or the other way round: {count of those, setup and hold counts timed, a few examples}.
proc lane_check_differences {lane} {
    global lane_checks
    set differences 0
    set examples {}
    set timed {0 0}
    dict for {name alone} $lane_checks {
        set pin [get_pins -quiet $lane/$name]
        if {$pin eq ""} {
            set flat missing
        } else {
            set flat [timed_checks $pin]
            set timed [lmap count $timed check $flat { expr {$count + $check} }]
        }
        if {$flat ne $alone} {
            incr differences
            if {[llength $examples] < 3} {
                lappend examples "$lane/$name (setup, hold timed: alone $alone, flat $flat)"
            }
        }
    }
    return [list $differences {*}$timed $examples]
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
