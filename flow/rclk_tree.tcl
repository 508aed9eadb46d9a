# The read lane's rclk tree, built by hand to the stage budget of the read lane document. Every
# rclk register sits three stages below the lane's pin: a root, then a clock gate for the storage
# entries or a branch buffer for the rest, then a leaf buffer.

proc cell_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "rclk_tree: no master $name"
    }
    return $master
}

# Places an instance with its centre at x y (dbu) inside the core; legalization comes later.
proc place_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc iterm_centre {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    return [list [expr {$x + [$master getWidth] / 2.0}] [expr {$y + [$master getHeight] / 2.0}]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Splits sinks in halves across the longer side of their box until no group holds more than limit.
proc bisect {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms { lindex [iterm_centre $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [iterm_centre $iterm] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [iterm_centre $iterm] $axis] $iterm }]
    set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master_name name input_net output_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [cell_master $master_name] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $inst
}

# Hangs the sinks under leaf buffers of their own, each at its group's centroid.
proc add_leaves {prefix sinks input_net leaf_cell limit} {
    set leaves {}
    set index 0
    foreach group [bisect $sinks $limit] {
        set net [new_net ${prefix}_$index]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        set leaf [new_buffer $leaf_cell ${prefix}_leaf_$index $input_net $net]
        place_at $leaf {*}[centroid $group]
        lappend leaves $leaf
        incr index
    }
    return $leaves
}

set block [ord::get_db_block]
set pin_net [[$block findBTerm $designed_tree_clock] getNet]

# SINKS BY KIND
set gates {}
set capture_sinks {}
set other_sinks {}
foreach iterm [$pin_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[string match $tree_capture_pattern [$inst getName]]} {
        lappend capture_sinks $iterm
    } else {
        lappend other_sinks $iterm
    }
}
puts "rclk_tree: [llength $gates] gates, [llength $capture_sinks] capture and [llength $other_sinks] other sinks"

# ROOTS
# Beside the pin, since the top's multiplexer that drives it is a small cell. The gates and branches
# are dealt out among the roots, so that no root carries all of their load across the lane.
set pin_box [[lindex [[$block findBTerm $designed_tree_clock] getBPins] 0] getBBox]
set root_nets {}
for {set index 0} {$index < $tree_roots} {incr index} {
    set root_net [new_net ${designed_tree_clock}_root_$index]
    set root [new_buffer $tree_root_cell ${designed_tree_clock}_root_buffer_$index $pin_net $root_net]
    place_at $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {[$pin_box yMax] + 0.5 * [$block getDbUnitsPerMicron]}]
    lappend root_nets $root_net
}
set next_root 0
proc next_root_net {} {
    global root_nets next_root
    set net [lindex $root_nets [expr {$next_root % [llength $root_nets]}]]
    incr next_root
    return $net
}

# STORAGE GATES
# Each gate drives the leaves of its own entry from their centre. The wrapper's small gate is
# swapped for the stronger one of the budget.
foreach gate $gates {
    $gate swapMaster [cell_master $tree_gate_cell]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [next_root_net]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set name [string map {. _ [ {} ] {} \\ {}} [$gate getName]]
    set leaves [add_leaves ${name}_clk $sinks $gated_net $tree_leaf_cell $tree_leaf_sinks]
    place_at $gate {*}[centroid [lmap leaf $leaves { $leaf findITerm A }]]
}

# CAPTURE AND POINTER BRANCHES
# A branch buffer stands where a gate stands in the storage path, so that these registers see the
# same three stages.
foreach {kind sinks} [list capture $capture_sinks other $other_sinks] {
    if {![llength $sinks]} {
        continue
    }
    set branch_net [new_net ${designed_tree_clock}_${kind}]
    set branch [new_buffer [dict get $tree_branch_cells $kind] ${designed_tree_clock}_${kind}_branch [next_root_net] $branch_net]
    set leaves [add_leaves ${designed_tree_clock}_${kind} $sinks $branch_net $tree_leaf_cell [dict get $tree_branch_leaf_sinks $kind]]
    place_at $branch {*}[centroid [lmap leaf $leaves { $leaf findITerm A }]]
}
