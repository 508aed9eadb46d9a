source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# SPARE CELLS
# Added before the chains are ordered, so that the spare flip-flops take their place in them.
if {[info exists spare_cells]} {
    source flow/spares.tcl
    set centres [spare_centres $block [concat [phy_band_boxes $block] [capture_boxes $block]]]
    set clock_net [ungated_clock_net $block $spare_clock]
    set spare_flops [create_spare_groups $block $centres $clock_net [port_net scan_en]]
    puts "scan_stitch: [llength $centres] spare groups, [llength $spare_flops] spare flip-flops on [$clock_net getName]"
}
if {[info exists paired_ties]} {
    source flow/spares.tcl
    puts "scan_stitch: [place_tie_pairs $block $paired_ties] unused ties placed beside their pairs"
}

# REGISTERS BY CLOCK
# Every chain stays on the tree of one clock, so no chain needs a lockup latch.
set by_clock {}
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    if {[dict exists $by_clock $clock]} {
        continue
    }
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    dict set by_clock $clock $flops
}

# ORDER BY LOCATION
# Bands of stitch_band um from south to north, run west to east and back. The second stage of a
# synchronizer follows its first stage at once, so that no chain ends on a first stage and the
# first stage feeds nothing else outside its synchronizer.
proc chain_order {flops} {
    global stitch_band dbu
    # Registers by their RTL name, without the cell kind that synthesis appends after '$'.
    set by_base {}
    foreach inst $flops {
        dict set by_base [lindex [split [$inst getName] $] 0] $inst
    }
    set partner {}
    set seconds {}
    foreach inst $flops {
        set base [lindex [split [$inst getName] $] 0]
        if {[string match *meta_q* $base]} {
            set second_base [string map {meta_q sync_q} $base]
            if {[dict exists $by_base $second_base]} {
                set second [dict get $by_base $second_base]
                dict set partner [$inst getName] $second
                dict set seconds [$second getName] 1
            }
        }
    }
    set placed {}
    foreach inst $flops {
        if {[dict exists $seconds [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($stitch_band * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend placed [list $band $key $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
        set inst [lindex $entry 2]
        lappend order $inst
        if {[dict exists $partner [$inst getName]]} {
            lappend order [dict get $partner [$inst getName]]
        }
    }
    return $order
}

# CLOCK SUBTREES
# Where the settings name stitch_groups, the registers of each group (by name, in the order given,
# the last group taking the rest) run one after the other, each group by location. A chain then
# changes subtree only between groups, and from a later-clocked group to an earlier one. Names are
# matched without the escapes that the database keeps before brackets.
proc grouped_order {flops} {
    global stitch_groups
    if {![info exists stitch_groups]} {
        return [chain_order $flops]
    }
    set order {}
    foreach pattern $stitch_groups {
        set group {}
        set rest {}
        foreach inst $flops {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend group $inst
            } else {
                lappend rest $inst
            }
        }
        set order [concat $order [chain_order $group]]
        set flops $rest
    }
    return [concat $order [chain_order $flops]]
}

# GATE GROUPS
# Where the settings set stitch_by_gate, each clock gate's registers run one after the other by
# location, and the group goes into the location order of the ungated registers at its centre, never
# between the stages of a synchronizer. A chain then changes gate branch only on the way into and out
# of a group, which keeps the hops that the tree clocks far apart, and their hold cells, few.
# The spare flip-flops form a group of their own, so that the hops between them stay on the ungated
# leaves and only the hops into and out of the group change branch.
proc gate_of {inst} {
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc band_key {x y} {
    global stitch_band dbu
    set band [expr {int($y / ($stitch_band * $dbu))}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc key_before {first second} {
    lassign $first first_band first_x
    lassign $second second_band second_x
    return [expr {$first_band < $second_band || ($first_band == $second_band && $first_x < $second_x)}]
}

proc gate_order {flops} {
    set groups {}
    set free {}
    foreach inst $flops {
        set gate [gate_of $inst]
        if {$gate eq ""} {
            lappend free $inst
        } else {
            dict lappend groups $gate $inst
        }
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set key [band_key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        lappend keyed [list $key [chain_order $members]]
    }
    set keyed [lsort -integer -index {0 0} [lsort -real -index {0 1} $keyed]]
    set order {}
    set next 0
    set previous ""
    foreach inst [chain_order $free] {
        lassign [$inst getLocation] x y
        set key [band_key $x $y]
        while {$next < [llength $keyed] && [key_before [lindex $keyed $next 0] $key]
                && ![string match *meta_q* $previous]} {
            lappend order {*}[lindex $keyed $next 1]
            incr next
        }
        lappend order $inst
        set previous [$inst getName]
    }
    foreach entry [lrange $keyed $next end] {
        lappend order {*}[lindex $entry 1]
    }
    return $order
}

# The order cut into count chains of even length, none ending on a synchronizer's first stage.
proc chain_segments {order count} {
    set segments {}
    set start 0
    for {set part 1} {$part <= $count} {incr part} {
        set end [expr {$part * [llength $order] / $count - 1}]
        while {$end < [llength $order] - 1 && [string match *meta_q* [[lindex $order $end] getName]]} {
            incr end
        }
        lappend segments [lrange $order $start $end]
        set start [expr {$end + 1}]
    }
    return $segments
}

# Hops whose two registers sit behind different gates, or one behind a gate and one not.
proc branch_hops {segments} {
    set hops 0
    foreach segment $segments {
        set previous [gate_of [lindex $segment 0]]
        foreach inst [lrange $segment 1 end] {
            set gate [gate_of $inst]
            if {$gate ne $previous} {
                incr hops
            }
            set previous $gate
        }
    }
    return $hops
}

# STITCH
dict for {clock flops} $by_clock {
    set chains [lsearch -all -inline -index 2 $scan_chains $clock]
    set count [llength $chains]
    if {[info exists stitch_by_gate] && $stitch_by_gate} {
        set segments [chain_segments [gate_order $flops] $count]
        set gates [lsort -unique [lmap inst $flops { gate_of $inst }]]
        set gates [llength [lsearch -all -inline -not -regexp $gates {^$|^spare$}]]
        puts "scan_stitch: [branch_hops $segments] hops on $clock change gate branch, over $gates gates\
            ([branch_hops [chain_segments [chain_order $flops] $count]] in location order alone)"
    } else {
        set segments [chain_segments [grouped_order $flops] $count]
    }
    foreach chain $chains segment $segments {
        lassign $chain scan_in scan_out

        set previous [port_net $scan_in]
        foreach inst $segment {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }

        # The RTL ties the scan output low until now; its tie cell goes with the old net.
        set bterm [$block findBTerm $scan_out]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts "scan_stitch: $scan_in to $scan_out, [llength $segment] flip-flops on $clock"
    }
}

write_db $::env(STAGE_OUT)
write_verilog $build/scan_stitch.v
