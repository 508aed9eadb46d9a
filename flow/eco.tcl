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
set hold_margin [expr {$mode eq "shift" ? $shift_hold_margin : 0}]
set hand_ports [expr {$mode eq "func" ? $shift_hold_ports : {}}]

# TIMING ON EXTRACTED WIRES
source flow/extract.tcl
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

    # Ends that hold repair leaves get one delay cell each in front of the capturing pin.
    set index 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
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

# REPORTS
source flow/report.tcl

write_db $::env(STAGE_OUT)
