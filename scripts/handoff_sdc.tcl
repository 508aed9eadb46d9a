set top $::env(TOP)
set sdc_file $::env(SDC)
set label "handoff sdc $top"
set problems {}

# The commands that a resolved SDC may hold; anything else (source, set, if, proc) would need the
# project's files or variables to read.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_units
}

proc finish {} {
    global problems label sdc_file commands
    foreach problem $problems {
        puts "$label: $problem"
    }
    if {[llength $problems]} {
        puts "$label: FAIL [llength $problems] problems in $sdc_file"
        exit 1
    }
    puts "$label: PASS $commands commands in $sdc_file"
    exit 0
}

# COMMANDS
set commands 0
if {[catch {open $sdc_file} source]} {
    lappend problems "cannot read $sdc_file"
    finish
}
set text [read $source]
close $source
set command ""
set line_number 0
set first_line 1
foreach line [split $text "\n"] {
    incr line_number
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
        continue
    }
    if {$command eq ""} {
        set first_line $line_number
    }
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} {
        continue
    }
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name ni $sdc_commands} {
        lappend problems "line $first_line: '$name' is not an SDC command"
    }
    incr commands
    set command ""
}
if {$command ne ""} {
    lappend problems "line $first_line: command not closed at the end of the file"
}
if {!$commands} {
    lappend problems "no commands"
}

# LIBRARIES AND NETLIST
foreach library $::env(LIBS) {
    if {[catch {read_liberty $library} error]} {
        lappend problems "cannot read $library: $error"
    }
}
foreach netlist $::env(NETLISTS) {
    if {[catch {read_verilog $netlist} error]} {
        lappend problems "cannot read $netlist: $error"
    }
}
if {[catch {link_design $top} error]} {
    lappend problems "cannot link $top: $error"
    finish
}

# READ
# Every warning counts, since a name that matches nothing is only a warning. The report is taken
# by hand: with_output_to_variable returns an error as its result and would hide it.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} error]
set report [sta::redirect_string_end]
if {$failed} {
    lappend problems "read_sdc stopped: $error"
}
foreach line [split $report "\n"] {
    if {[regexp -nocase {^(warning|error)} $line]} {
        lappend problems $line
    }
}
finish
