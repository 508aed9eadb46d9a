set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
source flow/reroute.tcl
set block [ord::get_db_block]

# The stage runs once a mode. Functional mode mends what is left and pads the listed scan outputs;
# shift mode pads the hold that the functional repair cannot see.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set report $build/reports/eco$suffix.txt
set spef $build/eco$suffix.spef
# Shift mode repairs to the functional margin and pads only the paths from input ports to the shift
# margin by hand, since the two modes time every register-to-register path alike.
set hold_margin [expr {$mode eq "shift" ? $repair_hold_margin : 0}]
set hand_ports [expr {$mode eq "func" ? $shift_hold_ports : {}}]

# TIMING ON EXTRACTED WIRES
source flow/extract.tcl
set earlier_hold_cells [dict create]   ;# hold cells from before this mode's repair
foreach cell [get_cells -quiet -filter "ref_name =~ HB*"] {
    dict set earlier_hold_cells [get_full_name $cell] 1
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "eco $mode: extracted, setup [sta::format_time $setup 3] ps, hold [sta::format_time $hold 3] ps"

if {$setup < 0 || [sta::format_time $hold 3] < $hold_margin || [llength $hand_ports]} {
    # CELLS BEFORE
    set before [cell_places $block]

    # REPAIR
    global_route -start_incremental

    # In shift mode scan_clk reaches the lanes' rclk chains through their multiplexers, well ahead
    # of the core_clk tree that the port budgets count from, so the scan outputs that leave those
    # chains get one delay cell each in the functional run, where they have no hold to meet.
    foreach port $hand_ports {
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
    repair_timing -hold -hold_margin $hold_margin

    # Ends that hold repair leaves get one delay cell each in front of the capturing pin, and so do
    # the ends of shift-mode paths from input ports under the shift margin.
    set short_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    if {$mode eq "shift"} {
        lappend short_ends {*}[find_timing_paths -path_delay min -from [all_inputs] -slack_max $shift_hold_margin \
            -group_path_count 200 -endpoint_path_count 1]
    }
    set pins [lsort -unique [lmap path_end $short_ends { get_full_name [get_property $path_end endpoint] }]]
    set index 0
    foreach pin $pins {
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
            -buffer_name eco_hold${suffix}_$index -net_name eco_hold${suffix}_net_$index
        incr index
    }
    puts "eco $mode: $index delay cells by hand"

    # A delay cell that drives a long net can break the slew limit; electrical repair mends that
    # last, and its buffers stand behind the delay cells.
    repair_design -slew_margin 0
    detailed_placement

    # Nets of new, moved or resized cells lose their wires and are routed again.
    set touched [touched_nets $block $before]
    destroy_wires $touched
    puts "eco $mode: [dict size $touched] nets to route again"
    global_route -end_incremental
    route_clean "eco $mode" $build/reports/eco${suffix}_drc.rpt $build/eco${suffix}_failed.odb $route_iterations

    source flow/extract.tcl
}

# PHY INPUT HOLD RECOVERY
# Repair pads hold in several stages, each on its own estimate of the wires. On the extracted wires,
# each hold-delay cell between a PHY input and its capture register is taken out, or made smaller,
# where the capture pin keeps the repair margin at both corners, and the touched nets are routed
# again. A second round sees the new wires.
if {$mode eq "func" && [info exists recovery_inputs]} {
    source flow/phy_hold.tcl
    for {set round 1} {$round <= 2} {incr round} {
        set before [cell_places $block]
        global_route -start_incremental
        set removed 0
        set shrunk 0
        foreach port [lsort -dictionary [lmap port [get_ports $recovery_inputs] { get_full_name $port }]] {
            lassign [phy_chain $port] cells pin
            if {$pin eq ""} {
                continue
            }
            foreach cell [lreverse [lrange $cells 1 end]] {
                if {[is_hold_cell $cell] && [spare_cell $cell 0 $pin $repair_hold_margin $port_buffer] eq "removable"} {
                    remove_buffers [get_full_name $cell]
                    incr removed
                }
            }
            lassign [phy_chain $port] cells pin
            foreach cell $cells {
                set first [expr {$cell eq [lindex $cells 0]}]
                while {[is_hold_cell $cell] && [shrink $cell $first $pin $repair_hold_margin $port_buffer]} {
                    incr shrunk
                }
            }
        }
        puts "eco recovery round $round: $removed hold cells taken out, $shrunk made smaller"
        detailed_placement
        set touched [touched_nets $block $before]
        destroy_wires $touched
        global_route -end_incremental
        route_clean "eco recovery" $build/reports/eco_recovery_drc.rpt $build/eco_recovery_failed.odb $route_iterations
        source flow/extract.tcl
        if {$removed + $shrunk == 0} {
            break
        }
    }
    set hold [sta::worst_slack_cmd min]
    if {$hold < 0} {
        error "eco recovery: hold [sta::format_time $hold 3] ps after recovery"
    }
}

# HOLD CELL RECOVERY
# Each stage of repair pads hold on its own estimate of the wires. On the extracted wires each
# hold-delay cell is taken out, or made smaller, where every path through it keeps the margin at
# both corners (the shift margin on shift-mode paths from input ports), and the touched nets are
# routed again. Functional mode has kept only what it needs, so shift mode judges the cells that its
# own repair added and, of the others, only those between two registers: there both modes time the
# same paths, and a cell that shift mode's new cells make spare is spare in functional mode too.
# Cells are judged against the margins less the extraction allowance, so that none stays that
# sign-off's extraction would find spare.
if {[info exists recover_hold_cells] && $recover_hold_cells} {
    source flow/phy_hold.tcl
    set recovery_margin [expr {$repair_hold_margin - $hold_recovery_allowance}]
    set recovery_shift_margin [expr {$shift_hold_margin - $hold_recovery_allowance}]
    set port_margin [expr {$mode eq "shift" ? $recovery_shift_margin : $recovery_margin}]
    for {set round 1} {$round <= 2} {incr round} {
        set before [cell_places $block]
        global_route -start_incremental
        set removed 0
        set shrunk 0
        foreach name [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ HB*"] { get_full_name $cell }]] {
            if {$mode eq "shift" && [dict exists $earlier_hold_cells $name] && ![between_registers [get_cells $name]]} {
                continue
            }
            set verdict [spare_hold_cell [get_cells $name] $recovery_margin $port_margin $port_buffer]
            if {$verdict eq "removable"} {
                remove_buffers $name
                incr removed
                continue
            }
            while {[regexp {^smaller \((.*)\)$} $verdict -> smaller]} {
                replace_cell $name $smaller
                incr shrunk
                if {![string match HB* $smaller]} {
                    break
                }
                set verdict [spare_hold_cell [get_cells $name] $recovery_margin $port_margin $port_buffer]
                if {$verdict eq "removable"} {
                    break
                }
            }
        }
        puts "eco $mode hold recovery round $round: $removed hold cells taken out, $shrunk made smaller"
        detailed_placement
        set touched [touched_nets $block $before]
        destroy_wires $touched
        global_route -end_incremental
        route_clean "eco hold recovery" $build/reports/eco${suffix}_recovery_drc.rpt $build/eco${suffix}_recovery_failed.odb \
            $route_iterations
        source flow/extract.tcl
        if {$removed + $shrunk == 0} {
            break
        }
    }
    # BOTH MODES
    # A functional cell on a path from or to a port can be made spare by the cells that shift mode
    # added after it. A functional-mode session on this layout and extraction judges every cell, and
    # where both modes could do without one it goes, or shrinks, once on each path.
    if {$mode eq "shift"} {
        set check_dir $build/eco_modes
        file mkdir $check_dir
        write_verilog $check_dir/eco_shift.v
        set check_env [list MODE=func NETLIST=$check_dir/eco_shift.v SPEF_SLOW=$spef SPEF_FAST=$spef \
            SDC=constraints/$level.sdc LANE_VIEWS=[lindex $block_views 0] HOLD_MARGIN=$recovery_margin \
            PORT_MARGIN=$recovery_shift_margin PORT_BUFFER=$port_buffer HOLD_OUT=$check_dir]
        exec env {*}$check_env [info nameofexecutable] -exit scripts/top_hold_check.tcl > $check_dir/func.log 2>@1
        set func_verdicts [dict create]
        set table [open $check_dir/top_hold_func.tsv]
        foreach line [lrange [split [read $table] \n] 1 end] {
            lassign [split $line \t] name master port verdict
            if {$verdict ne ""} {
                dict set func_verdicts $name $verdict
            }
        }
        close $table
        set before [cell_places $block]
        global_route -start_incremental
        set ends {}
        set changed 0
        dict for {name func_verdict} $func_verdicts {
            set cell [get_cells -quiet $name]
            if {$cell eq ""} {
                continue
            }
            set path [lindex [find_timing_paths -path_delay min -through [get_pins -of_objects $cell -filter "direction == output"]] 0]
            set end [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
            if {$end ne "" && $end in $ends} {
                continue
            }
            set shift_verdict [spare_hold_cell $cell $recovery_margin $port_margin $port_buffer]
            if {$shift_verdict eq ""} {
                continue
            }
            lappend ends $end
            incr changed
            if {$shift_verdict eq "removable" && $func_verdict eq "removable"} {
                remove_buffers $name
            } else {
                replace_cell $name [smaller_cell $cell [is_port_buffer $cell] $port_buffer]
            }
        }
        puts "eco $mode: [dict size $func_verdicts] cells spare in functional mode, $changed of them taken out or made smaller"
        detailed_placement
        set touched [touched_nets $block $before]
        destroy_wires $touched
        global_route -end_incremental
        route_clean "eco modes" $build/reports/eco_modes_drc.rpt $build/eco_modes_failed.odb $route_iterations
        source flow/extract.tcl
    }
    set hold [sta::worst_slack_cmd min]
    puts "eco $mode: hold [sta::format_time $hold 3] ps after recovery"

    # A path that the new wires of the last round leave short gets one more repair to the recovery
    # margin, on those wires.
    if {$hold < 0} {
        report_checks -path_delay min -group_path_count 5 -digits 3
        set before [cell_places $block]
        global_route -start_incremental
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $recovery_margin
        detailed_placement
        set touched [touched_nets $block $before]
        destroy_wires $touched
        global_route -end_incremental
        route_clean "eco hold recovery" $build/reports/eco${suffix}_recovery_drc.rpt $build/eco${suffix}_recovery_failed.odb \
            $route_iterations
        source flow/extract.tcl
        set hold [sta::worst_slack_cmd min]
        puts "eco $mode: hold [sta::format_time $hold 3] ps after a last repair of [dict size $touched] nets"
    }
    if {$hold < 0} {
        error "eco hold recovery: hold [sta::format_time $hold 3] ps after recovery"
    }
}

# REPORTS
source flow/report.tcl

write_db $::env(STAGE_OUT)
