set level $::env(LEVEL)
set def_file $::env(DEF)
set synth_file $::env(SYNTH)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$level.limits.toml"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set failures 0
set items 0

proc verdict {name pass text} {
    global failures items level
    incr items
    if {$pass} {
        puts "floorplan $level: PASS $name: $text"
    } else {
        puts "floorplan $level: FAIL $name: $text"
        incr failures
    }
}

proc finish {} {
    global failures items level
    if {$failures} {
        puts "floorplan $level: FAIL $failures of $items items"
        exit 1
    }
    puts "floorplan $level: PASS $items items"
    exit 0
}

foreach file [list $def_file $synth_file $settings_file $limits_file] {
    if {![file readable $file]} {
        verdict inputs 0 "cannot read $file"
        finish
    }
}
source $settings_file

# LIMITS FILE
set top_layer ""
set channel [open $limits_file]
set section ""
while {[gets $channel line] >= 0} {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if {$section eq "routing"} {
        regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
    }
}
close $channel
if {$top_layer eq ""} {
    verdict inputs 0 "no \[routing\] top_layer in $limits_file"
    finish
}

# LAYOUT
foreach view $block_views {
    if {![file readable $view.lef]} {
        verdict inputs 0 "cannot read $view.lef"
        finish
    }
}
source flow/kit.tcl
read_kit_lefs $platform $macro_masters $block_views
if {[catch {read_def $def_file} message]} {
    verdict inputs 0 "cannot read $def_file: $message"
    finish
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
if {[$core dx] == 0 || [$core dy] == 0} {
    verdict inputs 0 "$def_file has no rows, so no core area"
    finish
}

# OUTLINE
if {[info exists die_aspect]} {
    set outline die
    set box $die
    set aspect_target $die_aspect
} else {
    set outline core
    set box $core
    set aspect_target $core_aspect
}
set width [um [$box dx]]
set height [um [$box dy]]
set aspect [expr {$width / $height}]
set error_pct [expr {100.0 * abs($aspect - $aspect_target) / $aspect_target}]
verdict outline [expr {$error_pct <= 1.0 && $width > $height}] \
    [format "%s %.3f x %.3f um, aspect %.3f against %.2f (%.2f%%, limit 1%%), long side %s" \
        $outline $width $height $aspect $aspect_target $error_pct [expr {$width > $height ? "horizontal" : "vertical"}]]

# UTILIZATION
# At the floorplan stage the outline holds the synthesized netlist: every instance, macros and
# hardened blocks included.
set cell_area 0.0
set counted 0
set channel [open $synth_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][\w]*)\s+(\\?\S+)\s*\(} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL"} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr counted
        }
    }
}
close $channel
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_pct [expr {100.0 * $cell_area / $core_area}]
set target_pct [expr {100.0 * $utilization}]
set start_text [format "%.1f%% at the floorplan stage (%d instances, %.1f um2 in %.1f um2 of core)" \
    $start_pct $counted $cell_area $core_area]
if {[info exists utilization_judged] && !$utilization_judged} {
    verdict utilization_counted [expr {$counted > 0}] "$start_text, a result of the outline that the top's floorplan gives"
} else {
    verdict utilization [expr {$counted > 0 && abs($start_pct - $target_pct) <= 1.5}] \
        [format "%s, target %.0f%% within 1.5 points" $start_text $target_pct]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan %s: note: %.1f%% utilization in this layout, taps, buffers and scan included" \
    $level [expr {100.0 * $placed_area / $core_area}]]

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set placed [expr {[$macro getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set hit {}
    foreach other $macros {
        if {$other ne $macro && [overlaps $box [$other getBBox]]} {
            lappend hit [$other getName]
        }
    }
    verdict "macro $name" [expr {$placed && $inside && ![llength $hit]}] \
        [format "%s %s at (%.3f, %.3f)%s%s" [[$macro getMaster] getName] [$macro getOrient] \
            [um [$box xMin]] [um [$box yMin]] [expr {$inside ? ", inside the core" : ", crosses the core edge"}] \
            [expr {[llength $hit] ? ", overlaps $hit" : ""}]]

    # Keep-out: no row and no cell within macro_halo of the macro.
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set rows_in 0
    foreach row [$block getRows] {
        if {[overlaps $keepout [$row getBBox]]} {
            incr rows_in
        }
    }
    set cells_in 0
    foreach cell $cells {
        if {[overlaps $keepout [$cell getBBox]]} {
            incr cells_in
        }
    }
    verdict "keep-out $name" [expr {$rows_in == 0 && $cells_in == 0}] \
        [format "%d rows and %d cells within %.2f um" $rows_in $cells_in $macro_halo]
}
if {[llength $macro_masters] + [llength $block_masters] > 0} {
    verdict "macro count" [expr {[llength $macros] > 0}] "[llength $macros] macros placed"
}

# MACRO PIN EDGES
# Each SRAM's signal pins must face the cells that they connect to: mirroring the macro about its
# own centre must not shorten the wires from its pins to those cells.
foreach macro $macros {
    if {[[$macro getMaster] getName] ni $macro_masters} {
        continue
    }
    set box [$macro getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pin_dx 0.0
    set pin_dy 0.0
    set pairs {}
    foreach iterm [$macro getITerms] {
        # Clock and other wide nets would weigh their far sinks.
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] > 32} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        set pin_dx [expr {$pin_dx + $pin_x - $centre_x}]
        set pin_dy [expr {$pin_dy + $pin_y - $centre_y}]
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro && [[$inst getMaster] isCore]} {
                set cell_box [$inst getBBox]
                lappend pairs $pin_x $pin_y [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}] \
                    [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
            }
        }
    }
    set name [$macro getName]
    if {![llength $pairs]} {
        verdict "pin edge $name" 0 "no connected signal pins"
        continue
    }
    set across_x [expr {abs($pin_dx) / [$box getDX] >= abs($pin_dy) / [$box getDY]}]
    if {$across_x} {
        set edge [expr {$pin_dx < 0 ? "west" : "east"}]
    } else {
        set edge [expr {$pin_dy < 0 ? "south" : "north"}]
    }
    set actual 0.0
    set mirrored 0.0
    foreach {pin_x pin_y load_x load_y} $pairs {
        if {$across_x} {
            set actual [expr {$actual + abs($load_x - $pin_x)}]
            set mirrored [expr {$mirrored + abs($load_x - (2 * $centre_x - $pin_x))}]
        } else {
            set actual [expr {$actual + abs($load_y - $pin_y)}]
            set mirrored [expr {$mirrored + abs($load_y - (2 * $centre_y - $pin_y))}]
        }
    }
    verdict "pin edge $name" [expr {$actual <= $mirrored}] \
        [format "%s, pins on its %s edge, %.0f um to its %d loads across that axis, %.0f um if mirrored" \
            [$macro getOrient] $edge [um $actual] [expr {[llength $pairs] / 4}] [um $mirrored]]
}

# PIN SIDES
if {$level eq "tianguis_ndp"} {
    set sides {
        west {snp_* cmd_*}
        east {res_*}
        south {rd0_* rd1_* rclk0 rclk1 rrst0_n rrst1_n}
        north {reg_*}
    }
} else {
    set sides {
        south {phy_* rclk}
        north {lw_*}
    }
}
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
        return unplaced
    }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[pin_side $bterm] in {unplaced inside}} {
        lappend unplaced [$bterm getName]
    }
}
verdict "pins placed" [expr {![llength $unplaced]}] \
    "[llength $unplaced] signal ports off the die edge[expr {[llength $unplaced] ? ": [lrange $unplaced 0 9]" : ""}]"
foreach {side patterns} $sides {
    foreach pattern $patterns {
        set matched 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                incr matched
                set found [pin_side $bterm]
                if {$found ne $side} {
                    lappend wrong "[$bterm getName] ($found)"
                }
            }
        }
        verdict "pins $pattern" [expr {$matched > 0 && ![llength $wrong]}] \
            "$matched ports, [llength $wrong] off the $side edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
    }
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {setting layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set highest [lindex [split $layers -] end]
    set layer [$tech findLayer $highest]
    verdict "layers $setting" [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}] \
        "$layers, highest allowed $top_layer"
}
set pin_high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend pin_high [$bterm getName]
            }
        }
    }
}
set wires_high 0
set wired 0
set channel [open $def_file]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
            incr wired
            set found [$tech findLayer $layer]
            if {$found ne "NULL" && [$found getRoutingLevel] > $top_level} {
                incr wires_high
            }
        }
    }
}
close $channel
verdict "layers used" [expr {$wires_high == 0 && ![llength $pin_high]}] \
    "$wired wire segments, $wires_high above $top_layer, [llength $pin_high] pins above $top_layer"

# SCAN FLIP-FLOPS
set plain {}
set scan 0
set lockups 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain "[$inst getName] ($master)"
    } elseif {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DLLx1_* $master]} {
        incr lockups
    }
}
verdict "scan flip-flops" [expr {![llength $plain] && $scan > 0}] \
    "$scan scan flip-flops, [llength $plain] others[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}], $lockups DLLx1"

# CLOCK DOMAINS
# A register's domain is the port that its clock comes from, through buffers, inverters, clock
# gates and the functional input of a clock multiplexer.
set root_of {}
proc clock_root {net} {
    global root_of
    if {[dict exists $root_of $net]} {
        return [dict get $root_of $net]
    }
    set root "[$net getName] (undriven)"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through ""
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set through A
        } elseif {[regexp {^ICG} $master]} {
            set through CLK
        } elseif {[regexp {^AO22} $master]} {
            set through A1
        }
        set input [expr {$through ne "" ? [$inst findITerm $through] : "NULL"}]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
        } else {
            set root "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set root_of $net $root
    return $root
}
proc domain_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return "unclocked"
    }
    return [clock_root [$clock getNet]]
}

# SCAN CHAINS
# From a chain net, the next element is found through buffers and inverters: a scan input, a
# lockup latch, a hardened block's scan input or the scan output port.
proc chain_next {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master_name] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^DLL} $master_name] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $iterm]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && $depth < 16} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_next [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set settings_chains {}
foreach chain $scan_chains {
    dict set settings_chains [lindex $chain 0] [lindex $chain 2]
}
set on_chain {}
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chain_ports $index
    }
}
set missing {}
foreach chain $scan_chains {
    foreach port [lrange $chain 0 1] {
        if {[$block findBTerm $port] eq "NULL"} {
            lappend missing $port
        }
    }
}
verdict "scan ports" [expr {[llength $chain_ports] > 0 && ![llength $missing]}] \
    "[llength $chain_ports] scan inputs[expr {[llength $missing] ? ", missing from the settings' chains: $missing" : ""}]"
foreach index [lsort -integer $chain_ports] {
    set scan_in "scan_in\[$index\]"
    set net [[$block findBTerm $scan_in] getNet]
    set flops 0
    set blocks {}
    set problems {}
    set domains {}
    set previous_domain ""
    set latched 0
    set last ""
    set steps 0
    set ended 0
    while {$net ne "NULL" && $steps < 1000000} {
        incr steps
        set next [chain_next $net 0]
        if {[llength $next] != 1} {
            lappend problems "[llength $next] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                lappend problems "ends at [$object getName]"
            }
            set ended 1
            break
        }
        if {$kind eq "block"} {
            set inst [$object getInst]
            set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
            lappend blocks "[$inst getName]/[[$object getMTerm] getName]"
            set output [$inst findITerm $pin]
            set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            set previous_domain ""
            set last ""
            continue
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend problems "[$object getName] twice"
            break
        }
        dict set on_chain [$object getName] $index
        if {$kind eq "latch"} {
            set latched 1
        } else {
            incr flops
            set domain [domain_of $object]
            dict incr domains $domain
            if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
                lappend problems "$previous_domain to $domain without a lockup latch before [$object getName]"
            }
            set previous_domain $domain
            set latched 0
            set last [$object getName]
        }
        set net [output_net $object]
    }
    if {!$ended && ![llength $problems]} {
        lappend problems "open after $flops flip-flops"
    }
    if {[string match *meta_q* $last]} {
        lappend problems "ends on synchronizer first stage $last"
    }
    if {[dict exists $settings_chains $scan_in]} {
        set expected [dict get $settings_chains $scan_in]
        foreach domain [dict keys $domains] {
            if {$domain ne $expected} {
                lappend problems "[dict get $domains $domain] flip-flops on $domain, not $expected"
            }
        }
    }
    set through [expr {[llength $blocks] ? ", through [join $blocks {, }]" : ""}]
    verdict "chain $index" [expr {![llength $problems]}] \
        "$flops flip-flops on [expr {[dict size $domains] ? [join [dict keys $domains] {, }] : {no clock}}]$through[expr {[llength $problems] ? "; [join [lrange $problems 0 4] {; }]" : ""}]"
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
}
verdict "chain coverage" [expr {$loose == 0}] "$loose of $scan scan flip-flops on no chain"

finish
