# DECOUPLING CAPACITANCE
# Decap goes into the free sites before detailed routing, so that the router sees it, and stays
# FIRM, so that the ECO stage's legalization works around it. None goes into the ECO zones, and
# elsewhere each gap between cells keeps at least decap_gap_keep of its width free.

# Switching weight of a cell by its class, from the power trace (uW a cell at TT).
proc cell_weight {inst} {
    global decap_weights
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [dict get $decap_weights gate]
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        return [dict get $decap_weights register]
    }
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output_net [$iterm getNet]
        }
    }
    if {$output_net ne "" && [$output_net getSigType] eq "CLOCK"} {
        return [dict get $decap_weights clock]
    }
    return [dict get $decap_weights other]
}

proc place_decap {block zones} {
    global decap_cells decap_cap_ff decap_target_ff decap_tile decap_gap_keep decap_macro_weight eco_zone_macro
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set tile [expr {round($decap_tile * $dbu)}]
    set columns [expr {([$core xMax] - [$core xMin] + $tile - 1) / $tile}]
    set tile_rows [expr {([$core yMax] - [$core yMin] + $tile - 1) / $tile}]

    # TILE WEIGHTS
    # Each cell's weight goes to the tile at its centre; each macro's to the tiles along its edges.
    set weights [dict create]
    set total 0.0
    set by_row [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        lassign [inst_box $inst] x0 y0 x1 y1
        if {[$master isBlock]} {
            if {[dict exists $decap_macro_weight [$master getName]]} {
                lassign [box_grow [list $x0 $y0 $x1 $y1] [expr {round($eco_zone_macro * $dbu) + $tile / 2}]] x0 y0 x1 y1
                set ring [concat [tiles_along $x0 $y0 $x1 $y0 $core $tile] [tiles_along $x0 $y1 $x1 $y1 $core $tile] \
                    [tiles_along $x0 $y0 $x0 $y1 $core $tile] [tiles_along $x1 $y0 $x1 $y1 $core $tile]]
                set ring [lsort -unique $ring]
                set share [expr {[dict get $decap_macro_weight [$master getName]] / double([llength $ring])}]
                foreach key $ring {
                    dict set weights $key [expr {[value_or $weights $key 0.0] + $share}]
                }
                set total [expr {$total + [dict get $decap_macro_weight [$master getName]]}]
            }
            continue
        }
        dict lappend by_row $y0 [list $x0 $x1]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set weight [cell_weight $inst]
        set key [tile_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $core $tile]
        dict set weights $key [expr {[value_or $weights $key 0.0] + $weight}]
        set total [expr {$total + $weight}]
    }

    # FREE GAPS
    # Gaps between cells on each row, cut at macro edges and zone edges, by tile.
    set gaps [dict create]
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_width [$site getWidth]
        set box [$row getBBox]
        set y [$box yMin]
        set taken [lsort -integer -index 0 [value_or $by_row $y {}]]
        set x [$box xMin]
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span x0 x1
            if {$x0 > $x} {
                set end [expr {min($x0, [$box xMax])}]
                foreach piece [free_pieces $x $end $y [expr {$y + [$site getHeight]}] $zones $box $site_width] {
                    lassign $piece from to
                    set key [tile_of $from $y $core $tile]
                    dict lappend gaps $key [list $from $to $y $row]
                }
            }
            set x [expr {max($x, $x1)}]
        }
    }

    # DECAP BY TILE
    # Each tile takes its share of the total where its gaps have room; what finds none goes, in a
    # second pass, to the tiles with room left, again by weight.
    set masters {}
    foreach name $decap_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL" || ![dict exists $decap_cap_ff $name]} {
            error "decap: no master or capacitance for $name"
        }
        lappend masters $master
    }
    set ::decap_index 0
    set placed_cap 0.0
    set targets [dict create]
    foreach key [dict keys $weights] {
        dict set targets $key [expr {$decap_target_ff * [dict get $weights $key] / $total}]
    }
    foreach pass {1 2} {
        set short 0.0
        set open_weight 0.0
        set next_gaps [dict create]
        foreach key [lsort [dict keys $targets]] {
            lassign [fill_tile $block $masters [value_or $gaps $key {}] [dict get $targets $key]] tile_cap left
            set placed_cap [expr {$placed_cap + $tile_cap}]
            set short [expr {$short + max(0.0, [dict get $targets $key] - $tile_cap)}]
            if {[llength $left]} {
                dict set next_gaps $key $left
                set open_weight [expr {$open_weight + [value_or $weights $key 0.0]}]
            }
        }
        puts [format "decap pass %d: %.0f fF placed in all, %.0f fF of this pass found no room in its tiles" \
            $pass $placed_cap $short]
        set gaps $next_gaps
        set targets [dict create]
        foreach key [dict keys $gaps] {
            if {$open_weight > 0} {
                dict set targets $key [expr {$short * [value_or $weights $key 0.0] / $open_weight}]
            }
        }
    }
    puts [format "decap: %d cells, %.0f fF of %.0f fF planned" $::decap_index $placed_cap $decap_target_ff]
    return $::decap_index
}

# Decap from the largest cell down into a tile's gaps, each gap keeping decap_gap_keep of its width
# free, until the tile's target is met. Returns the capacitance placed and the gaps with room left.
proc fill_tile {block masters gaps target} {
    global decap_cap_ff decap_gap_keep
    set tile_cap 0.0
    set left {}
    foreach gap $gaps {
        lassign $gap from to y row keep
        if {$keep eq ""} {
            set keep [expr {int(($to - $from) * $decap_gap_keep)}]
        }
        set x $from
        set room [expr {$to - $from - $keep}]
        foreach master $masters {
            set width [$master getWidth]
            set cap [dict get $decap_cap_ff [$master getName]]
            while {$tile_cap < $target && $width <= $room} {
                set inst [odb::dbInst_create $block $master decap_$::decap_index]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr ::decap_index
                incr x $width
                set room [expr {$room - $width}]
                set tile_cap [expr {$tile_cap + $cap}]
            }
        }
        if {$room >= [[lindex $masters end] getWidth]} {
            lappend left [list $x $to $y $row $keep]
        }
    }
    return [list $tile_cap $left]
}

proc tile_of {x y core tile} {
    set column [expr {max(0, ($x - [$core xMin]) / $tile)}]
    set row [expr {max(0, ($y - [$core yMin]) / $tile)}]
    return [format %03d_%03d $row $column]
}

proc tiles_along {x0 y0 x1 y1 core tile} {
    set keys {}
    set steps [expr {max(1, (abs($x1 - $x0) + abs($y1 - $y0)) / ($tile / 2))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        if {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]} {
            lappend keys [tile_of $x $y $core $tile]
        }
    }
    return $keys
}

# The parts of a free span outside every zone, on the row's site grid.
proc free_pieces {from to y0 y1 zones row_box site_width} {
    set pieces [list [list $from $to]]
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$zy1 <= $y0 || $zy0 >= $y1} {
            continue
        }
        set next {}
        foreach piece $pieces {
            lassign $piece a b
            if {$zx1 <= $a || $zx0 >= $b} {
                lappend next $piece
                continue
            }
            if {$zx0 > $a} {
                lappend next [list $a $zx0]
            }
            if {$zx1 < $b} {
                lappend next [list $zx1 $b]
            }
        }
        set pieces $next
    }
    set origin [$row_box xMin]
    set snapped {}
    foreach piece $pieces {
        lassign $piece a b
        set a [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
        set b [expr {$origin + (($b - $origin) / $site_width) * $site_width}]
        if {$b > $a} {
            lappend snapped [list $a $b]
        }
    }
    return $snapped
}
