# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well before the registers
# and costs hold buffers on every SRAM input. Their clock pins leave the net for the tree build and
# get leaf buffers of their own on the register tree afterwards.
proc hold_sram_clock_pins {block} {
    global macro_masters sram_clock_pins
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} {
            continue
        }
        foreach pin $sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend held [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "clock_tree: [llength $held] SRAM clock pins held back"
    return $held
}

# SRAM CLOCK PINS, AGAIN
# A leaf qualifies if buffers alone lead back from it to the pin's old net, so that no clock gate
# or inverter lies between.
proc root_through_buffers {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets from which an SRAM's leaf buffer can be driven: the register leaf's own input net, then each
# net above it, as long as a buffer drives it.
proc tree_levels {leaf_driver count} {
    set nets {}
    set net [[$leaf_driver findITerm A] getNet]
    while {[llength $nets] < $count} {
        lappend nets $net
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

# Worst slack in ps of the paths that the query names, at one corner.
proc worst_slack {delay corner args} {
    set path [lindex [find_timing_paths -path_delay $delay {*}$args -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e6
    }
    return [get_property $path slack]
}

# Hold and setup of an SRAM's inputs, setup of its read paths, the worst slew at its leaf buffer and
# its clock pins, and the latest clock arrival at its pins, with its leaf buffer on the net given.
proc sram_timing {sram buffer} {
    global corner_names sram_clock_pins
    set name [$sram getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clocks {}
    set data {}
    foreach pin $inputs {
        if {[get_property $pin lib_pin_name] in $sram_clock_pins} {
            lappend clocks $pin
        } else {
            lappend data $pin
        }
    }
    estimate_parasitics -placement
    set figures [dict create hold 1e6]
    foreach corner $corner_names {
        dict set figures hold [expr {min([dict get $figures hold], [worst_slack min $corner -to $data])}]
    }
    set slow [lindex $corner_names 0]
    dict set figures setup [worst_slack max $slow -to $data]
    dict set figures read [worst_slack max $slow -from $clocks]
    set slews [list [get_property [get_pins [$buffer getName]/A] slew_max]]
    foreach pin $clocks {
        lappend slews [get_property $pin slew_max]
    }
    dict set figures slew [tcl::mathfunc::max {*}$slews]
    dict set figures latency [tcl::mathfunc::max {*}[lmap pin $clocks { get_property $pin arrival_max_rise }]]
    return $figures
}

# Each SRAM gets a leaf buffer of its own. Its two clock pins load a register leaf like a hundred
# flip-flops, which broke the 60 ps clock slew on the register pins of that leaf.
#
# The buffer is driven from the nearest register leaf's input net or a net above it, chosen for the
# SRAM's input hold: each level up clocks the SRAM one buffer earlier, which its 50 ps hold time
# needs, since the registers that drive its inputs sit on the same leaves or behind clock gates. The
# level with the best hold at both corners is taken, as long as the input and read paths keep their
# setup margin, the buffer's input slew stays within the tree's limit and the SRAM's latest arrival
# stays within the core_clk skew limit of the registers' latest. The climb ends at the first level
# out of these bounds.
proc hang_sram_clock_pins {block held} {
    global macro_halo sram_clock_buffer clock_max_slew repair_setup_margin
    global sram_clock_levels sram_skew_limit
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves [list $net $driver [root_through_buffers $net]]
        }
    }

    set by_sram {}
    foreach entry $held {
        lassign $entry iterm old_name
        dict lappend by_sram [[$iterm getInst] getName] $entry
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index 0
    set hung {}
    dict for {name entries} $by_sram {
        set sram [$block findInst $name]
        lassign [lindex $entries 0] first old_name
        set box [$first getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net driver root
            if {$root ne $old_name} {
                continue
            }
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            # No register leaf under this net: the pins go back where they were.
            foreach entry $entries {
                [lindex $entry 0] connect [$block findNet $old_name]
            }
            continue
        }
        lassign $best leaf_net leaf_driver
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_leaf_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach entry $entries {
            [lindex $entry 0] connect $net
        }
        set sram_box [$sram getBBox]
        set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
        if {$x - [$sram_box xMin] < [$sram_box xMax] - $x} {
            set buffer_x [expr {[$sram_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
        } else {
            set buffer_x [expr {[$sram_box xMax] + $halo}]
        }
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        dict set hung $name [list $buffer [tree_levels $leaf_driver $sram_clock_levels]]
        incr index
    }
    if {![dict size $hung]} {
        return 0
    }

    # LEVEL OF EACH SRAM LEAF
    # The SRAMs hang on their register leaves' input nets while the registers' latest arrival is
    # read, so that the earliest SRAM does not set it.
    dict for {name item} $hung {
        lassign $item buffer levels
        [$buffer findITerm A] connect [lindex $levels 0]
    }
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    set earliest_allowed [expr {$latest - $sram_skew_limit}]
    puts [format "clock_tree: registers' latest clock %.1f ps, SRAM clocks no earlier than %.1f ps" $latest $earliest_allowed]
    dict for {name item} $hung {
        lassign $item buffer levels
        set chosen ""
        set chosen_hold -1e6
        set level 0
        foreach level_net $levels {
            set iterm [$buffer findITerm A]
            $iterm disconnect
            $iterm connect $level_net
            set figures [sram_timing [$block findInst $name] $buffer]
            dict with figures {
                set fits [expr {$setup >= $repair_setup_margin && $read >= $repair_setup_margin \
                    && $slew <= $clock_max_slew && $latency >= $earliest_allowed}]
                puts [format "clock_tree: %s level %d on %s: hold %.1f, setup %.1f, read %.1f, slew %.1f, latency %.1f ps%s" \
                    $name $level [$level_net getName] $hold $setup $read $slew $latency [expr {$fits ? "" : " (out of bounds)"}]]
            }
            if {$level == 0 || ($fits && [dict get $figures hold] > $chosen_hold)} {
                set chosen $level_net
                set chosen_hold [dict get $figures hold]
            }
            if {!$fits} {
                break
            }
            incr level
        }
        set iterm [$buffer findITerm A]
        $iterm disconnect
        $iterm connect $chosen
        puts "clock_tree: $name on [$buffer getName], driven from [$chosen getName]"
    }
    return [dict size $hung]
}
