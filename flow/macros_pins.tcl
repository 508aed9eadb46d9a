source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

# Ports matching the patterns, buses in ascending bit order.
proc ports_in_order {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
                break
            }
        }
    }
    return [lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }]
}

# Spreads ports evenly from one point to another along an edge, on the layer's tracks.
proc spread_pins {names edge layer from to} {
    global die_urx die_ury dbu
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set position $from
    foreach name $names {
        if {$edge in {south north}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set target [expr {round($position * $dbu)}]
        set best [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set along [expr {$best / double($dbu)}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $die_ury] }
            west { set location [list 0 $along] }
            east { set location [list $die_urx $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Centre x or y in um of a pin of a placed instance.
proc pin_center {inst pin axis} {
    global dbu
    set box [[$inst findITerm $pin] getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

if {$level eq "ndp_rdlane"} {
    # PINS, SOUTH: PHY SIDE
    # Bits run west to east. rclk and rrst_n stand at the west end, so that the top's clock
    # multiplexer can sit in the rows beside the lane, next to both pins.
    set data [ports_in_order phy_data*]
    set south [concat rclk rrst_n $data phy_valid]
    spread_pins $south south $pin_layer_south_north \
        [expr {$core_llx + $pin_edge_keepout}] [expr {$core_urx - $pin_edge_keepout}]

    # PINS, NORTH: LANE WORD
    # Each beat's decoded word stands above its own 40 PHY bits.
    set north {}
    for {set beat 0} {$beat < 4} {incr beat} {
        set lo [expr {32 * $beat}]
        foreach bit [lrange [ports_in_order lw_data*] $lo [expr {$lo + 31}]] {
            lappend north $bit
        }
        lappend north "lw_corr\[$beat\]" "lw_uncorr\[$beat\]"
        if {$beat == 1} {
            lappend north lw_valid lw_rrst core_clk rst_n test_mode scan_en {*}[ports_in_order {scan_in* scan_out*}]
        }
    }
    spread_pins $north north $pin_layer_south_north \
        [expr {$core_llx + $pin_edge_keepout}] [expr {$core_urx - $pin_edge_keepout}]

    # CAPTURE REGISTER
    # The flip-flops that the PHY pins feed stay in the rows beside those pins, so that only the
    # budgeted hold delay lies between them.
    set site_rows [$block getRows]
    set row_height [expr {[[[lindex $site_rows 0] getSite] getHeight] / double($dbu)}]
    set region [odb::dbRegion_create $block capture]
    odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] \
        [expr {[$core yMin] + round($capture_rows * $row_height * $dbu)}]
    set group [odb::dbGroup_create $region capture]
    set captured 0
    foreach name [concat $data phy_valid] {
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $group addInst [$iterm getInst]
                incr captured
            }
        }
    }
    puts "macros_pins: $captured capture flip-flops in the bottom $capture_rows rows"
}

# An SRAM's pins are short M4 stubs on its edge. Where an M5 track crosses one, the router drops a
# via onto it whose M4 enclosure reaches the SRAM's own supply stripes beside the pins. The SRAM is
# moved by less than one track, so that every pin stub lies midway between two M5 tracks.
proc pins_between_tracks {inst} {
    global dbu core_llx core_urx
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set tracks [$grid getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set stub ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set stub [$iterm getBBox]
            break
        }
    }
    if {$stub eq ""} {
        return
    }
    set gap [expr {($pitch - [$stub dx]) / 2}]
    set shift [expr {(([$stub xMin] - [lindex $tracks 0]) - $gap) % $pitch}]
    lassign [$inst getLocation] x y
    if {$x - $shift < round($core_llx * $dbu)} {
        set shift [expr {$shift - $pitch}]
    }
    set orientation [dict get {R0 R0 MY MY MX MX R180 R180} [$inst getOrient]]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {($x - $shift) / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orientation
}

if {$level eq "tianguis_ndp"} {
    set lanes {}
    set psum_rams {}
    set desc_rams {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            ndp_rdlane { lappend lanes $inst }
            fakeregfile_128x64 { lappend psum_rams $inst }
            fakeram_256x64 { lappend desc_rams $inst }
        }
    }
    set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

    # READ LANES, SOUTH
    # Lane 0 west of the middle, lane 1 east of it, each flush with the core's south edge.
    set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
    set middle [expr {($core_llx + $core_urx) / 2.0}]
    set lane_x [list [expr {$middle - $lane_gap / 2.0 - $lane_width}] [expr {$middle + $lane_gap / 2.0}]]
    foreach lane $lanes x $lane_x {
        place_macro -macro_name [$lane getName] -location [list $x $core_lly] -orientation R0
    }

    # DESCRIPTOR SRAM, NORTH-WEST CORNER
    # Mirrored so that its pins, on the west edge of the macro, face east towards the operation queue.
    # Its bottom edge is snapped down to the row grid, so that the top edge stays inside the core.
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    foreach ram $desc_rams {
        set height [expr {[[$ram getMaster] getHeight] / double($dbu)}]
        set y [expr {$core_lly + floor(($core_ury - $height - $core_lly) / $row_height) * $row_height}]
        place_macro -macro_name [$ram getName] -location [list $core_llx $y] -orientation MY
        pins_between_tracks $ram
    }

    # PSUM SLICES, EAST HALF
    # Two rows of four, each with its reduction lane in the channel at its pin edge; the result
    # registers keep a strip along the east edge. The merge feeds the band from the west, so pins
    # face west, but the east column is mirrored to face the result strip, where most of its loads are.
    # It stands back to back with the column west of it, since a channel there would face no pins
    # and draw that column's loads away from its own pin edge.
    set ram_width [expr {[[[lindex $psum_rams 0] getMaster] getWidth] / double($dbu)}]
    set ram_height [expr {[[[lindex $psum_rams 0] getMaster] getHeight] / double($dbu)}]
    set lane_top [expr {$core_lly + [[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]
    set band_bottom [expr {$lane_top + $merge_room}]
    foreach ram $psum_rams {
        regexp {(\d+)} [$ram getName] -> index
        set row [expr {$index / $psum_columns}]
        set column [expr {$index % $psum_columns}]
        set east_x [expr {$core_urx - $result_room - $ram_width}]
        if {$column == $psum_columns - 1} {
            set x $east_x
        } else {
            set x [expr {$east_x - $psum_back_gap - $ram_width - ($psum_columns - 2 - $column) * ($ram_width + $psum_channel)}]
        }
        set y [expr {$band_bottom + $row * ($ram_height + $psum_row_gap)}]
        set orientation [expr {$column == $psum_columns - 1 ? "MY" : "R0"}]
        place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
        pins_between_tracks $ram
    }

    # PINS, SOUTH: READ LANES
    # Each lane's PHY pins stand straight below the lane's own pins.
    foreach lane $lanes number {0 1} {
        foreach {outer inner} [list rd${number}_valid phy_valid rclk${number} rclk rrst${number}_n rrst_n] {
            place_pin -pin_name $outer -layer $pin_layer_south_north \
                -location [list [pin_center $lane $inner x] 0] -force_to_die_boundary
        }
        foreach outer [ports_in_order rd${number}_data*] inner [lmap bit [ports_in_order rd${number}_data*] { regsub {^rd\d_data} $bit phy_data }] {
            place_pin -pin_name $outer -layer $pin_layer_south_north \
                -location [list [pin_center $lane $inner x] 0] -force_to_die_boundary
        }
    }

    # PINS, SOUTH: CLOCKS AND TEST, BETWEEN THE LANES
    set between [ports_in_order {core_clk scan_clk rst_n test_mode scan_en scan_in* scan_out*}]
    spread_pins $between south $pin_layer_south_north \
        [expr {$middle - $lane_gap / 2.0 + 1.0}] [expr {$middle + $lane_gap / 2.0 - 1.0}]

    # PINS, WEST: COMMAND PATH
    # Snoop in the lower half, command out above it, both clear of the descriptor SRAM.
    set desc_bottom [expr {$core_ury - [[[lindex $desc_rams 0] getMaster] getHeight] / double($dbu)}]
    set west_top [expr {$desc_bottom - $pin_edge_keepout}]
    set west_middle [expr {($core_lly + $west_top) / 2.0}]
    spread_pins [ports_in_order snp_*] west $pin_layer_east_west \
        [expr {$core_lly + $pin_edge_keepout}] [expr {$west_middle - 0.5}]
    spread_pins [ports_in_order cmd_*] west $pin_layer_east_west \
        [expr {$west_middle + 0.5}] $west_top

    # PINS, EAST: RESULT
    spread_pins [ports_in_order res_*] east $pin_layer_east_west \
        [expr {$core_lly + $pin_edge_keepout}] [expr {$core_ury - $pin_edge_keepout}]

    # PINS, NORTH: REGISTER PORT
    spread_pins [ports_in_order reg_*] north $pin_layer_south_north \
        [expr {$core_llx + $north_pin_start * ($core_urx - $core_llx)}] \
        [expr {$core_llx + $north_pin_end * ($core_urx - $core_llx)}]
}

write_db $::env(STAGE_OUT)
