# FUNCTIONAL ECO
# The routed release database takes the RTL change of eco/prepb_seq.patch: the sweep's PREpb
# candidate carries the active operation's sequence instead of 0. Only the two sequence bits of
# the candidate register change. In the release netlist a PREpb candidate has sequence 0, and bit 1
# of its kind is 1 for a PREpb only (KIND_PRE = 2'b10; 0 under reset), so that
#   D(claim_q.seq[i]) = D_release(claim_q.seq[i]) | (D(claim_q.kind[1]) & active_seq[i])
#   active_seq[i]     = op_q[0].valid ? op_q[0].seq[i] : next_seq_q[i]
# is the changed RTL's next state. The registers keep their names; the flip-flops give QN only:
#   active_seq[i] = AOI22(valid, !seq[i], !valid, !next_seq[i])
# Bit positions in the packed structures: claim_q is cand_t (seq 14:13, kind 50:49), op_q[0] is
# op_t (valid 28, seq 26:25). The layout's equivalence with the changed RTL is proved afterwards.
set eco_inverter INVx1_ASAP7_75t_R
set eco_select AOI22x1_ASAP7_75t_R
set eco_merge AO21x1_ASAP7_75t_R
set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
source flow/reroute.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build/reports/function_eco.txt
set spef $build/function_eco.spef

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "function eco: register $name not found"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "function eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

set kind1 [register {u_issue.claim_q[50]$_DFF_P_}]
set valid [register {u_opq.op_q[28]$_DFFE_PP_}]
set targets {}
foreach bit {0 1} {
    lappend targets [list $bit [register "u_issue.claim_q\[[expr {13 + $bit}]\]\$_DFF_P_"] \
        [register "u_opq.op_q\[[expr {25 + $bit}]\]\$_DFFE_PP_"] [register "u_opq.next_seq_q\[$bit\]\$_DFFE_PP_"]]
}

# The release layout as DEF, the start that sign-off compares the changed layout with.
write_def $build/release_final.def

# TIMING BEFORE, on the release's extraction
source flow/extract.tcl
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts "function eco: release, setup [sta::format_time $setup_before 3] ps, hold [sta::format_time $hold_before 3] ps"

set before [cell_places $block]

# NEW CELLS
# Each goes first to the register that it feeds; legalising moves it to the nearest free sites.
global_route -start_incremental
set new_cells {}
proc new_cell {master name near} {
    global new_cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "function eco: $name ($master) not created"
    }
    set location [$near getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set changed_nets {}
set valid_n [pin_net $valid QN]
set pre_next [pin_net $kind1 D]
lappend changed_nets $valid_n $pre_next
set valid_true [new_net eco_prepb_seq_valid]
set inverter [new_cell $eco_inverter eco_prepb_seq_inv $valid]
[$inverter findITerm A] connect $valid_n
[$inverter findITerm Y] connect $valid_true
lappend changed_nets $valid_true
foreach target $targets {
    lassign $target bit claim seq next
    set seq_n [pin_net $seq QN]
    set next_n [pin_net $next QN]
    set release_d [pin_net $claim D]
    set active [new_net eco_prepb_seq_active_$bit]
    set new_d [new_net eco_prepb_seq_d_$bit]
    set pick [new_cell $eco_select eco_prepb_seq_pick_$bit $claim]
    [$pick findITerm A1] connect $valid_true
    [$pick findITerm A2] connect $seq_n
    [$pick findITerm B1] connect $valid_n
    [$pick findITerm B2] connect $next_n
    [$pick findITerm Y] connect $active
    set merge [new_cell $eco_merge eco_prepb_seq_merge_$bit $claim]
    [$merge findITerm A1] connect $pre_next
    [$merge findITerm A2] connect $active
    [$merge findITerm B] connect $release_d
    [$merge findITerm Y] connect $new_d
    [$claim findITerm D] disconnect
    [$claim findITerm D] connect $new_d
    lappend changed_nets $seq_n $next_n $release_d $active $new_d
}
global_connect

# PLACEMENT
# Fillers give way around the new cells only; every other cell is locked while they are legalised.
set x_window [expr {int(3.0 * $dbu)}]
set y_window [expr {int(0.6 * $dbu)}]
set spots [lmap cell $new_cells {$cell getLocation}]
set fillers {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] fx fy
    foreach spot $spots {
        lassign $spot x y
        if {abs($fx - $x) <= $x_window && abs($fy - $y) <= $y_window} {
            lappend fillers $inst
            break
        }
    }
}
foreach inst $fillers {
    odb::dbInst_destroy $inst
}
set freed [llength $fillers]
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "function eco: [llength $new_cells] cells added, $freed fillers taken out and the gaps filled again"

# ROUTING
# Nets of new cells and nets whose pins changed lose their wires and are routed again.
set touched [touched_nets $block $before $changed_nets]
destroy_wires $touched
puts "function eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
route_clean "function eco" $build/reports/function_eco_drc.rpt $build/function_eco_failed.odb $route_iterations

# Cells that the router's legalisation or the fill moved, for the record.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}

# TIMING AFTER
source flow/extract.tcl
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "function eco: changed, setup [sta::format_time $setup 3] ps, hold [sta::format_time $hold 3] ps"
set channel [open $build/reports/function_eco_summary.txt w]
puts $channel "cells added: [llength $new_cells] ([lsort [lmap cell $new_cells {$cell getName}]])"
puts $channel "fillers taken out and placed again: $freed"
puts $channel "start cells moved: $moved"
puts $channel "nets routed again: [dict size $touched]"
puts $channel "setup: release [sta::format_time $setup_before 3] ps, changed [sta::format_time $setup 3] ps"
puts $channel "hold: release [sta::format_time $hold_before 3] ps, changed [sta::format_time $hold 3] ps"
foreach target $targets {
    set claim [lindex $target 1]
    foreach path_delay {max min} {
        set path [find_timing_paths -to [sta::find_pin "[$claim getName]/D"] -path_delay $path_delay]
        if {[llength $path] != 1} {
            error "function eco: no $path_delay path to [$claim getName]/D"
        }
        # the path's slack property is in the constraints' unit, ps
        puts $channel "[$claim getName]/D $path_delay slack: [format %.3f [get_property $path slack]] ps"
    }
}
close $channel
if {$setup < 0 || $hold < 0} {
    write_db $build/function_eco_failed.odb
    error "function eco: negative slack after the change, see $report"
}

# REPORTS
source flow/report.tcl

write_db $::env(STAGE_OUT)
