set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set report $build/reports/eco.txt
set spef $build/eco.spef

# TIMING ON EXTRACTED WIRES
source flow/extract.tcl
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "eco: extracted, setup [sta::format_time $setup 3] ps, hold [sta::format_time $hold 3] ps"

if {$setup < 0 || $hold < 0 || [llength $shift_hold_ports]} {
    # CELLS BEFORE
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # REPAIR
    global_route -start_incremental

    # In shift mode scan_clk reaches the lanes' rclk chains through their multiplexers, well ahead
    # of the core_clk tree that the port budgets count from, so the scan outputs that leave those
    # chains get one delay cell each. The flow times functional mode only, where they have no
    # hold to meet.
    foreach port $shift_hold_ports {
        set bterm [$block findBTerm $port]
        set box [$bterm getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
        set name [string map {[ _ ] {}} $port]
        insert_buffer -buffer_cell $shift_hold_cell -net [[$bterm getNet] getName] -location [list $x $y] \
            -buffer_name ${name}_shift_hold -net_name ${name}_shift_hold
    }
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0

    # Ends that hold repair leaves get one delay cell each in front of the capturing pin.
    set index 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
    }
    puts "eco: $index delay cells by hand"
    detailed_placement

    # Nets of new, moved or resized cells lose their wires and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set channel [open $build/reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations > 0} {
        write_db $build/eco_failed.odb
        error "eco: $violations routing violations left, see $build/reports/eco_drc.rpt"
    }

    source flow/extract.tcl
}

# REPORTS
source flow/report.tcl

write_db $::env(STAGE_OUT)
