set step $::env(TRACE_STEP)
set out_dir $::env(TRACE_OUT)
set label "power trace $step"

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

proc need {file} {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read '$file'"
    }
}

file mkdir $out_dir

if {$step eq "power"} {
    # REGISTER CLOCK PINS AT TT
    # Sign-off's own power session: its libraries, layout, typical extraction, port loads and
    # workload activity, with no clock defined. Each register's data, scan and output pins then keep
    # their duty but lose their toggles, so that its internal power is what its clock pin draws.
    set power_dir $::env(SIGNOFF_POWER)
    need $power_dir/power.tcl
    set script [read [open $power_dir/power.tcl]]
    foreach {name pattern} {libs {set ::so::libs \[list ([^\n]*)\]} odb {set ::so::odb "([^"]*)"} \
            spef {set ::so::spef "([^"]*)"} activity {set ::so::annotate "([^"]*)"}} {
        if {![regexp $pattern $script -> value]} {
            fail "$power_dir/power.tcl names no $name"
        }
        set found($name) $value
    }
    set libs [eval list $found(libs)]
    foreach file [concat $libs [list $found(odb) $found(spef) $found(activity) $power_dir/ports.sdc]] {
        need $file
    }

    foreach lib $libs {
        read_liberty $lib
    }
    read_db $found(odb)
    read_spef $found(spef)
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $power_dir/ports.sdc
    namespace eval ::so {}
    source $found(activity)

    set clock_pins [all_registers -edge_triggered -clock_pins]
    set registers [all_registers -edge_triggered -cells]
    if {![llength $registers] || [llength $clock_pins] != [llength $registers]} {
        fail "[llength $registers] registers with [llength $clock_pins] clock pins"
    }
    foreach pin $clock_pins {
        set is_clock([get_full_name $pin]) 1
    }
    # Every activity is read before any is set. Reading and setting pin by pin in turn had not
    # finished after ten minutes.
    set quiet {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register] {
            lassign [get_property $pin activity] density duty origin
            if {$origin ne "user"} {
                fail "[get_full_name $pin] has no activity from the workload"
            }
            if {[info exists is_clock([get_full_name $pin])]} {
                set clock_toggles([get_full_name $register]) $density
            } else {
                lappend quiet $pin $duty
            }
        }
    }
    foreach {pin duty} $quiet {
        sta::set_power_pin_activity $pin 0 $duty
    }

    set table [open $out_dir/clock_pins.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_toggles"
    foreach pin $clock_pins {
        set register [$pin instance]
        lassign [sta::instance_power $register [sta::cmd_scene]] internal switching leakage
        puts $table [join [list [string map {\\ {}} [get_full_name $register]] [get_property $register ref_name] \
            $internal $switching $leakage $clock_toggles([get_full_name $register])] \t]
    }
    close $table
    puts "$label: PASS [llength $registers] registers"
    exit 0
}

if {$step eq "timing"} {
    # ARRIVALS AT SS
    # The flat design in functional mode at the slow corner, as the flat timing checks load it.
    source scripts/flat_load.tcl
    if {[llength $load_problems]} {
        fail [join $load_problems {; }]
    }
    if {!$spef_read} {
        fail "no parasitics"
    }

    # Every pin of the top's own cells: latest rise and fall arrival.
    set table [open $out_dir/arrivals.tsv w]
    puts $table "pin\tmax_rise_ps\tmax_fall_ps"
    set count 0
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $lane_cell} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            puts $table [join [list [string map {\\ {}} [get_full_name $pin]] $rise $fall] \t]
            incr count
        }
    }
    close $table

    # Each clock gate's enable check: slack, library setup time, uncertainty and reconvergence
    # credit, as the path report gives them.
    set table [open $out_dir/gates.tsv w]
    puts $table "gate\tcell\tslack_ps\tsetup_ps\tuncertainty_ps\tpessimism_ps\tperiod_ps"
    set gates 0
    foreach cell [get_cells *] {
        set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
        if {![string match ICG* [get_property $cell ref_name]] || $enable eq ""} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -to $enable] 0]
        if {$path eq ""} {
            fail "[get_full_name $enable] has no setup check"
        }
        with_output_to_variable text {report_checks -to $enable -path_delay max -digits 3}
        set figures {}
        foreach {name pattern} {setup {(-?[\d.]+)\s+\S+\s+library setup time} \
                uncertainty {(-?[\d.]+)\s+\S+\s+clock uncertainty} \
                pessimism {(-?[\d.]+)\s+\S+\s+clock reconvergence pessimism}} {
            if {[regexp $pattern $text -> value]} {
                lappend figures [expr {abs($value)}]
            } elseif {$name eq "pessimism"} {
                lappend figures 0.0
            } else {
                fail "no $name in the check of [get_full_name $enable]"
            }
        }
        set period [get_property [get_clocks core_clk] period]
        puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] \
            [get_property $path slack] {*}$figures $period] \t]
        incr gates
    }
    close $table
    puts "$label: PASS $count pins, $gates clock gates"
    exit 0
}

fail "unknown step '$step'"
