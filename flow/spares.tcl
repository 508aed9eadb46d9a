# SPARE CELLS AND KEEP-OUT ZONES
# Procedures of the stitch stage, which adds the spare groups, and of the detailed route stage,
# which keeps decap out of the places where the ECO stage puts cells.

# Boxes in database units, each {xmin ymin xmax ymax}.
proc box_grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The band above the south edge beside and between the hardened blocks, where the PHY ports' buffers
# stand and their wires climb to the blocks' pins.
proc phy_band_boxes {block} {
    global phy_band_height phy_band_side block_masters
    if {![info exists phy_band_height]} {
        return {}
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set top [expr {[$core yMin] + round($phy_band_height * $dbu)}]
    set side [expr {round($phy_band_side * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $block_masters} {
            lassign [inst_box $inst] x0 y0 x1 y1
            lappend boxes [list [expr {$x0 - $side}] [$core yMin] $x0 $top]
            lappend boxes [list $x1 [$core yMin] [expr {$x1 + $side}] $top]
        }
    }
    return $boxes
}

# Rows of the level's capture registers along the PHY pins, which the read lane keeps for them and
# their hold-delay cells.
proc capture_boxes {block} {
    global capture_rows
    if {![info exists capture_rows]} {
        return {}
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [list [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $capture_rows * $row_height}]]]
}

# Where the ECO stage places hold-delay cells and port buffers: along the core's edges, around each
# macro and block (SRAM pins, lane pins), around each clock gate, in the PHY band and the capture rows.
proc eco_zone_boxes {block} {
    global eco_zone_edge eco_zone_macro eco_zone_gate
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set edge [expr {round($eco_zone_edge * $dbu)}]
    set boxes [list \
        [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]] \
        [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]] \
        [list [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax]] \
        [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend boxes [box_grow [inst_box $inst] [expr {round($eco_zone_macro * $dbu)}]]
        } elseif {[string match ICG* [$master getName]]} {
            lappend boxes [box_grow [inst_box $inst] [expr {round($eco_zone_gate * $dbu)}]]
        }
    }
    return [concat $boxes [phy_band_boxes $block] [capture_boxes $block]]
}

# SPARE GROUP CENTRES
# Sample points every um along the rows, every fourth row line. Centres start on a grid of spare_pitch and
# snap to the nearest sample outside the keep-out boxes; then the sample farthest from every centre
# gets one, until none lies farther than spare_reach (Manhattan).
proc row_samples {block keepout} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set samples {}
    set allowed {}
    foreach row $rows {
        set box [$row getBBox]
        if {(([$box yMin] - [[$block getCoreArea] yMin]) / $row_height) % 4} {
            continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
            lappend samples [list $x $y]
            lappend allowed [expr {![in_boxes $x $y $keepout]}]
        }
    }
    return [list $samples $allowed]
}

proc nearest_distance {x y centres} {
    set best inf
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc spare_centres {block keepout} {
    global spare_pitch spare_reach
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [row_samples $block $keepout] samples allowed
    set candidates {}
    foreach sample $samples ok $allowed {
        if {$ok} {
            lappend candidates $sample
        }
    }
    set core [$block getCoreArea]
    set pitch [expr {round($spare_pitch * $dbu)}]
    set centres {}
    for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
        for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
            set best {}
            set best_distance [expr {$pitch / 2}]
            foreach candidate $candidates {
                lassign $candidate x y
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                lappend centres $best
            }
        }
    }
    set reach [expr {round($spare_reach * $dbu)}]
    while 1 {
        set worst -1
        set worst_sample {}
        foreach sample $samples {
            set distance [nearest_distance {*}$sample $centres]
            if {$distance > $worst} {
                set worst $distance
                set worst_sample $sample
            }
        }
        if {$worst <= $reach} {
            break
        }
        # The nearest allowed sample to the one left farthest takes a group.
        lassign $worst_sample wx wy
        set best {}
        set best_distance inf
        foreach candidate $candidates {
            lassign $candidate x y
            set distance [expr {abs($x - $wx) + abs($y - $wy)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq "" || $best in $centres} {
            error "spares: no room for a group within reach of ([expr {$wx / double($dbu)}], [expr {$wy / double($dbu)}])"
        }
        lappend centres $best
    }
    puts "spares: [llength $centres] groups, every sample within [format %.1f [expr {$worst / double($dbu)}]] um of one"
    return $centres
}

# SPARE GROUPS
# Each group's cells stand side by side on the rows at its centre, a few um wide; legalization moves
# them by a site or two. Gates and the tie are dont_touch; flip-flops are left free for the tree
# builder, on the clock net of the level's ungated registers, with their scan pins stitched later.
proc create_spare_groups {block centres clock_net scan_en_net} {
    global spare_cells spare_tie spare_row_width
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set width_limit [expr {round($spare_row_width * $dbu)}]
    set tie_master [$db findMaster $spare_tie]
    set group 0
    set flops {}
    foreach centre $centres {
        lassign $centre cx cy
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
        set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
        [$tie findITerm [tie_pin $tie_master]] connect $tie_net
        set members [list $tie]
        foreach {master_name kind count} $spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        switch [[$iterm getMTerm] getName] {
                            CLK {$iterm connect $clock_net}
                            SE {$iterm connect $scan_en_net}
                            SI {}
                            default {$iterm connect $tie_net}
                        }
                    }
                }
                if {$kind eq "flop"} {
                    lappend flops $inst
                } else {
                    $inst setDoNotTouch 1
                }
                lappend members $inst
            }
        }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1

        # Rows above and below the centre in turn, each filled to the width limit.
        set row_offsets {0 1 -1 2 -2 3 -3}
        set row_index 0
        set x [expr {$cx - $width_limit / 2}]
        set y [expr {$cy - $row_height / 2}]
        foreach inst $members {
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $cx + $width_limit / 2 && $x > $cx - $width_limit / 2} {
                incr row_index
                set x [expr {$cx - $width_limit / 2}]
                set y [expr {$cy - $row_height / 2 + [lindex $row_offsets $row_index] * $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
        }
        incr group
    }
    return $flops
}

proc tie_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "spares: [$master getName] has no output"
}

# The clock net with the most scan flip-flops of the clock that no clock gate drives.
proc ungated_clock_net {block clock} {
    set counts {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set gated 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$gated} {
            dict incr counts [$net getName]
        }
    }
    if {[dict size $counts] == 0} {
        error "spares: no ungated register on $clock"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    return [$block findNet $best]
}

# PAIRED TIES
# The unused tie of each pair stands on the row of the one that drives, right beside it, so that a
# metal-only change can move the net from one to the other. Both stay dont_touch, and so does the net.
proc place_tie_pairs {block patterns} {
    set pairs 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set paired 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set paired 1
            }
        }
        if {!$paired || [read_output $inst]} {
            continue
        }
        set partner [$block findInst [string map {u_high u_low u_low u_high} [$inst getName]]]
        if {$partner eq "NULL"} {
            error "spares: no partner for the tie $name"
        }
        lassign [$partner getLocation] x y
        $inst setOrient [$partner getOrient]
        $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        $partner setDoNotTouch 1
        [[tie_output $partner] getNet] setDoNotTouch 1
        incr pairs
    }
    return $pairs
}

proc read_output {inst} {
    set net [[tie_output $inst] getNet]
    return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares: [$inst getName] has no output"
}

# After the first legalization each unused tie moves to the free sites nearest its pair, on the
# pair's row or the next, and both become FIRM, so that no later legalization parts them.
proc fix_tie_pairs {block patterns} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {2 * $dbu}]
    set taken [dict create]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] $row
    }
    foreach inst [$block getInsts] {
        lassign [inst_box $inst] x0 y0 x1 y1
        dict lappend taken $y0 [list $x0 $x1 $inst]
    }
    set fixed 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set paired 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set paired 1
            }
        }
        if {!$paired || [read_output $inst]} {
            continue
        }
        set partner [$block findInst [string map {u_high u_low u_low u_high} [$inst getName]]]
        lassign [inst_box $partner] px0 py0 px1 py1
        set width [[$inst getMaster] getWidth]
        set height [expr {$py1 - $py0}]
        set best {}
        set best_distance inf
        foreach y [list $py0 [expr {$py0 + $height}] [expr {$py0 - $height}]] {
            foreach row [value_or $rows $y {}] {
                set box [$row getBBox]
                set site [[$row getSite] getWidth]
                for {set x [expr {$px0 - $reach}]} {$x <= $px1 + $reach} {incr x $site} {
                    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                        continue
                    }
                    set free 1
                    foreach span [value_or $taken $y {}] {
                        lassign $span a b other
                        if {$other ne $inst && $a < $x + $width && $b > $x} {
                            set free 0
                            break
                        }
                    }
                    set distance [expr {abs($x - $px0) + abs($y - $py0)}]
                    if {$free && $distance < $best_distance} {
                        set best [list $x $y $row]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq ""} {
            error "spares: no free site within 2 um of [$partner getName] for its pair"
        }
        lassign $best x y row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $partner setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}] $inst]
        incr fixed
    }
    return $fixed
}

proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}
