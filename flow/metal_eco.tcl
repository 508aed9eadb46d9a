set level $::env(LEVEL)
set out $::env(ECO_OUT)
set base_def $::env(ECO_BASE)
set platform $::env(FLOW_HOME)/platforms/asap7
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "route"}]
source flow/settings/$level.tcl
source flow/kit.tcl
file mkdir $out

# LIBRARIES
# The hardened blocks' views are those of the build that made the base, not the settings' build.
set block_views $::env(ECO_BLOCK_VIEWS)
read_kit_lefs $platform $macro_masters $block_views
set_thread_count $threads

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# WHOLE-LAYOUT CHECKS, NETLIST AND PARASITICS
# Run in a session of their own from the patched DEF, because the routing session holds every
# other net as special wiring, which neither the netlist writer nor the extraction takes as signal.
if {$step eq "write"} {
    read_def $out/patched.def

    # The router does not count faults on fixed wiring, which is what the held nets were in the
    # routing session, so its checker and the wiring trace run again here over every net.
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -check_only -output_drc $out/patched_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    # A stub that the pruning left above M3 ends dead, and the checker counts each of its ends. Those
    # inside the stub boxes reported by the pruning, on the stub's own net, are let through and
    # listed. Every other fault fails the stage.
    set stub_boxes [split [string trim [read_text $out/metal_eco_stubs.txt]] \n]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set violations 0
    set stub_ends 0
    foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
            {^violation type: (\S+)\n\s*srcs: (.*)\n\s*bbox = \( ?([-0-9.]+), ([-0-9.]+) ?\) - \( ?([-0-9.]+), ([-0-9.]+) ?\) on Layer (\S+)} \
            [read_text $out/patched_drc.rpt]] {
        set at_stub 0
        foreach stub $stub_boxes {
            lassign [split $stub] net_name left bottom right top
            if {$type eq "DeadEnd" && $sources eq "net:$net_name" && $x1 * $units >= $left && $x2 * $units <= $right
                && $y1 * $units >= $bottom && $y2 * $units <= $top} {
                set at_stub 1
            }
        }
        if {$at_stub} {
            incr stub_ends
            puts "metal eco: dead end of a kept stub, $sources on $layer at ($x1, $y1)"
        } else {
            incr violations
        }
    }
    if {$violations + $stub_ends != [regexp -all -line {^violation type} [read_text $out/patched_drc.rpt]]} {
        error "metal eco: unparsed violations in $out/patched_drc.rpt"
    }
    set faults [expr {[check_wiring -verbose] - $stub_ends}]
    if {$violations > 0 || $faults != 0} {
        error "metal eco: the patched layout has $violations routing violations and $faults wiring faults,\
            see $out/patched_drc.rpt"
    }
    puts "metal eco: patched layout has no routing violation and no wiring fault besides $stub_ends dead ends of kept stubs"

    write_verilog $out/final.v
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final.spef
    exit
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}

# Start and end (past its END line) of a DEF section.
proc section_bounds {text section} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section\n" $text [expr {max($start, 0)}]]
    if {$start < 0 || $end < 0} {
        error "metal eco: the DEF has no $section section"
    }
    return [list [expr {$start + 1}] [expr {$end + [string length "\nEND $section\n"]}]]
}

# Records of a DEF section by name, backslashes taken out, each with its own lines as written.
proc section_records {text section} {
    lassign [section_bounds $text $section] start end
    set body [string range $text $start [expr {$end - [string length "END $section\n"] - 1}]]
    set records [dict create]
    set matches [regexp -all -indices -inline -line {^    - (\S+)} $body]
    set count [expr {[llength $matches] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set first [lindex $matches [expr {2 * $index}] 0]
        set last [expr {$index + 1 < $count ? [lindex $matches [expr {2 * $index + 2}] 0] - 1 : [string length $body] - 1}]
        set name [string map {\\ {}} [string range $body {*}[lindex $matches [expr {2 * $index + 1}]]]]
        dict set records $name [string range $body $first $last]
    }
    return $records
}

# A dont_touch mark is lifted for the move alone.
proc reconnect {iterm net} {
    set lifted {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $lifted {
        $object setDoNotTouch 1
    }
}

# BASE
# The patched DEF takes its final name last, so that a failed run leaves no final.def behind.
set started [clock milliseconds]
file delete $out/final.def $out/final.v $out/final.spef $out/patched.def
read_def $base_def
set block [ord::get_db_block]

# KEPT CELLS AND NETS
# DEF carries no dont_touch, so the marks of the layout database are set again from its patterns.
set kept 0
foreach pattern $::env(ECO_KEPT) {
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[string match $pattern [string map {\\ {}} [$object getName]]]} {
            $object setDoNotTouch 1
            incr kept
        }
    }
}
puts "metal eco: $kept cells and nets kept"
set cells_before [cell_states $block]

# EDITS
# One pin a line: INSTANCE PIN NET, with - for no net. A net that is not there yet is made.
set edits {}
foreach line [split [read_text $::env(ECO_EDITS)] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    if {[llength $fields] != 3} {
        error "metal eco: edit line is not INSTANCE PIN NET: $line"
    }
    lappend edits $fields
}
if {[llength $edits] == 0} {
    error "metal eco: no edits in $::env(ECO_EDITS)"
}

# Changed and removed nets go by their names without DEF's backslashes, as the DEF records do below.
# Each pin that leaves a net is a cut of it and each pin that joins one a tap, unless a later edit
# takes the pin back.
set changed [dict create]
set created {}
set cuts [dict create]
set taps [dict create]
foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "metal eco: $inst_name has no signal pin $pin_name"
    }
    set old_net [$iterm getNet]
    set new_net NULL
    if {$net_name ne "-"} {
        set new_net [$block findNet $net_name]
        if {$new_net eq "NULL"} {
            # Brackets escaped, as the DEF reader keeps them in the names it reads
            set new_net [odb::dbNet_create $block [string map {[ \\[ ] \\]} [string map {\\ {}} $net_name]]]
            lappend created [string map {\\ {}} [$new_net getName]]
        } elseif {[$new_net getSigType] in {POWER GROUND} || [$new_net isSpecial]} {
            error "metal eco: $net_name is a supply or special net"
        }
    }
    foreach net [list $old_net $new_net] {
        if {$net ne "NULL"} {
            dict set changed [string map {\\ {}} [$net getName]] $net
        }
    }

    set pin_key [list [$inst getName] $pin_name]
    if {$old_net ne "NULL"} {
        set old_name [string map {\\ {}} [$old_net getName]]
        set pins [expr {[dict exists $taps $old_name] ? [dict get $taps $old_name] : {}}]
        if {$pin_key in $pins} {
            dict set taps $old_name [lsearch -all -inline -not -exact $pins $pin_key]
        } else {
            dict lappend cuts $old_name $pin_key
        }
    }
    if {$new_net ne "NULL"} {
        set new_name [string map {\\ {}} [$new_net getName]]
        set pins [expr {[dict exists $cuts $new_name] ? [dict get $cuts $new_name] : {}}]
        if {$pin_key in $pins} {
            dict set cuts $new_name [lsearch -all -inline -not -exact $pins $pin_key]
        } else {
            dict lappend taps $new_name $pin_key
        }
    }
    reconnect $iterm $new_net
    puts "metal eco: $inst_name/$pin_name from [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}] to $net_name"
}

# A net that the edits leave without pins goes, with its wires.
set removed {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        lappend removed $name
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
        odb::dbNet_destroy $net
        dict unset changed $name
    }
}
puts "metal eco: [dict size $changed] nets changed ([join [dict keys $changed]]), [llength $removed] left without pins\
    ([join $removed])"

# KEPT WIRING
# A changed net of the base keeps its wiring. The branches that served only its cut pins are
# pruned on M1 to M3 and V1 to V2, and its new pins are routed as branches to it. Nets that the
# edits create are routed afresh. The DEF text work is done in flow/metal_eco_prune.py.
set tech [ord::get_db_tech]
set kept_nets {}
set fresh_nets {}
dict for {name net} $changed {
    if {$name in $created} {
        lappend fresh_nets $name
    } else {
        lappend kept_nets $name
    }
}

proc write_pin {channel net_name state iterm} {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            set rect [$box getBox]
            $transform apply $rect
            puts $channel "pin $net_name $state [[$iterm getInst] getName] [[$iterm getMTerm] getName]\
                [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
}

set geometry $out/metal_eco_geometry.txt
set channel [open $geometry w]
puts $channel "units [$tech getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        puts $channel "layer [$layer getName] [$layer getType] [$layer getWidth]"
    }
}
foreach via [concat [$tech getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut_layer [$layer getName]
        } else {
            puts $channel "via [$via getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    puts $channel "viacut [$via getName] $cut_layer"
}
foreach name $kept_nets {
    set net [dict get $changed $name]
    set net_name [$net getName]
    puts $channel "net $net_name"
    set tapped [expr {[dict exists $taps $name] ? [dict get $taps $name] : {}}]
    foreach iterm [$net getITerms] {
        set state [expr {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $tapped ? "added" : "kept"}]
        write_pin $channel $net_name $state $iterm
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $channel "pin $net_name kept PIN [$bterm getName] [[$box getTechLayer] getName]\
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    if {[dict exists $cuts $name]} {
        foreach pin_key [dict get $cuts $name] {
            write_pin $channel $net_name cut [[$block findInst [lindex $pin_key 0]] findITerm [lindex $pin_key 1]]
        }
    }
}
close $channel
exec python3 flow/metal_eco_prune.py prune $base_def $geometry $out >@ stdout 2>@ stderr
foreach name [split [string trim [read_text $out/metal_eco_refresh.txt]] \n] {
    set name [string map {\\ {}} $name]
    if {$name ne ""} {
        set kept_nets [lsearch -all -inline -not -exact $kept_nets $name]
        lappend fresh_nets $name
    }
}

# HELD NETS
# The router moves the wires of neighbouring nets and clock trunks on a routed database, whatever
# their wire type or marks. Every other net therefore becomes special here, its wires copied to
# special wires that the router only avoids, and only the changed nets' new wiring leaves this session.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [string map {\\ {}} [$net getName]]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
foreach name $fresh_nets {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A tapped net is routed in the session with its new pins and a pin of the session alone, drawn on
# the piece of its kept M2 or M3 wiring nearest to them, so that the router draws only the
# branches. Its kept pins are taken off for the session, with the kept wiring that lands on them,
# because the router would otherwise reroute them or count a short to a pin of no net. The rest of
# its wiring is held as its own special wiring, so that the branches may end on it.
set branch_nets [dict create]
foreach line [split [string trim [read_text $out/metal_eco_targets.txt]] \n] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line]
    set net [$block findNet [lindex $fields 0]]
    set name [string map {\\ {}} [lindex $fields 0]]
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni [dict get $taps $name]} {
            reconnect $iterm NULL
        }
    }
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set bterm [odb::dbBTerm_create $net metal_eco_branch_[dict size $branch_nets]]
    $net setDoNotTouch $touch
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer [lindex $fields 1]] {*}[lrange $fields 2 5]
    $bpin setPlacementStatus FIRM
    dict set branch_nets [lindex $fields 0] [$bterm getName]
}

# The kept nets are held, each with the wiring that the pruning left.
set special_wires [dict create]
foreach name $kept_nets {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set special_wires [$net getName] [odb::dbSWire_create $net ROUTED]
    if {![dict exists $branch_nets [$net getName]]} {
        $net setSpecial
    }
}
foreach line [split [string trim [read_text $out/metal_eco_held.txt]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line] net_name place kind
    set fields [lrange [split $line] 3 end]
    set special_wire [dict get $special_wires $net_name]
    if {$place eq "pin" && [dict exists $branch_nets $net_name]} {
        # A via onto a kept pin is held by its upper metal alone, so that the metal above keeps its
        # shapes while the pin's own layer, M1 or M2, stays free for the pin.
        if {$kind eq "via"} {
            set via [$tech findVia [lindex $fields 0]]
            if {$via eq "NULL"} {
                set via [$block findVia [lindex $fields 0]]
            }
            set levels [lmap box [$via getBoxes] {
                expr {[[$box getTechLayer] getType] eq "ROUTING" ? [[$box getTechLayer] getRoutingLevel] : [continue]}
            }]
            set pin_level [tcl::mathfunc::min {*}$levels]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $pin_level} {
                    odb::dbSBox_create $special_wire $layer [expr {[lindex $fields 1] + [$box xMin]}]\
                        [expr {[lindex $fields 2] + [$box yMin]}] [expr {[lindex $fields 1] + [$box xMax]}]\
                        [expr {[lindex $fields 2] + [$box yMax]}] NONE
                }
            }
        }
    } elseif {$kind eq "via"} {
        set via [$tech findVia [lindex $fields 0]]
        if {$via eq "NULL"} {
            set via [$block findVia [lindex $fields 0]]
        }
        odb::dbSBox_create $special_wire $via [lindex $fields 1] [lindex $fields 2] NONE
    } else {
        odb::dbSBox_create $special_wire [$tech findLayer [lindex $fields 0]] {*}[lrange $fields 1 4] NONE
    }
}
set routed_nets [dict create]
foreach name $fresh_nets {
    dict set routed_nets $name [dict get $changed $name]
}
dict for {net_name branch_name} $branch_nets {
    dict set routed_nets [string map {\\ {}} $net_name] [$block findNet $net_name]
}
puts "metal eco: $held nets held as special wiring, [llength $kept_nets] changed nets keep theirs,\
    [dict size $branch_nets] with branches to route, [llength $fresh_nets] new\
    ([expr {([clock milliseconds] - $started) / 1000.0}] s)"

# ROUTE
# Only the given layers, so that the masks above them stay as they are. The kit has no antenna
# rules, and the router's antenna cure could add cells, which this stage must not.
set routed [clock milliseconds]
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
set drc_report $out/metal_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -skip_antennas -no_timing -verbose 1
if {![file exists $drc_report]} {
    error "metal eco: the router wrote no violation report"
}
set violations [regexp -all -line {^violation type} [read_text $drc_report]]
if {$violations > 0} {
    error "metal eco: $violations routing violations left, see $drc_report"
}
puts "metal eco: routed in [expr {([clock milliseconds] - $routed) / 1000.0}] s, no violations"

# CHECKS IN THE SESSION
set cells_after [cell_states $block]
set moved {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        lappend moved $name
    }
}
if {[llength $moved] || [dict size $cells_after] != [dict size $cells_before]} {
    error "metal eco: [llength $moved] cells changed master, place or orientation, or the count changed, first\
        [lindex $moved 0]"
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
dict for {name net} $routed_nets {
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $wire eq "NULL"} {
        error "metal eco: $name has no wire after routing"
    }
    set layers {}
    set length 0
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            dict incr layers [$layer getName]
            if {[$layer getRoutingLevel] > $top_level} {
                error "metal eco: $name has wire on [$layer getName], above $top_layer"
            }
        }
        set length [expr {[$wire getLength] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    }
    puts "metal eco: $name routed, [format %.2f $length] um, segments by layer: $layers"
}
write_def $out/scratch.def

# SPLICE
# The patched DEF is the base's text, with the changed nets' records and any new vias of theirs
# taken from this session.
set branch_pairs {}
dict for {net_name branch_name} $branch_nets {
    lappend branch_pairs $net_name=$net_name
}
set fresh_names {}
foreach name $fresh_nets {
    lappend fresh_names [[dict get $changed $name] getName]
}
exec python3 flow/metal_eco_prune.py splice $geometry $out/scratch.def [join $branch_pairs] [join $fresh_names] $out \
    >@ stdout 2>@ stderr
set changed_records [section_records [read_text $out/metal_eco_records.def] NETS]

set base [read_text $base_def]
set scratch [read_text $out/scratch.def]
set base_nets [section_records $base NETS]
set base_vias [section_records $base VIAS]
set scratch_vias [section_records $scratch VIAS]

set patched_nets [dict create]
dict for {name record} $base_nets {
    if {$name in $removed} {
        continue
    }
    if {[dict exists $changed $name]} {
        set record [dict get $changed_records $name]
    }
    dict set patched_nets $name $record
}
dict for {name net} $changed {
    if {![dict exists $patched_nets $name]} {
        dict set patched_nets $name [dict get $changed_records $name]
    }
}

set new_vias [dict create]
dict for {name net} $changed {
    foreach {match via} [regexp -all -inline {\) (\S+)} [dict get $changed_records $name]] {
        if {![dict exists $scratch_vias $via]} {
            continue
        }
        if {![dict exists $base_vias $via]} {
            dict set new_vias $via [dict get $scratch_vias $via]
        } elseif {[dict get $base_vias $via] ne [dict get $scratch_vias $via]} {
            error "metal eco: via $via differs between the base and the routing session"
        }
    }
}

lassign [section_bounds $base VIAS] vias_start vias_end
lassign [section_bounds $base NETS] nets_start nets_end
set vias_section [string range $base $vias_start [expr {$vias_end - 1}]]
if {[dict size $new_vias]} {
    set vias_section "VIAS [expr {[dict size $base_vias] + [dict size $new_vias]}] ;\n[join [dict values $base_vias] {}][join [dict values $new_vias] {}]END VIAS\n"
}
set channel [open $out/patched.def w]
puts -nonewline $channel [string range $base 0 [expr {$vias_start - 1}]]
puts -nonewline $channel $vias_section
puts -nonewline $channel [string range $base $vias_end [expr {$nets_start - 1}]]
puts -nonewline $channel "NETS [dict size $patched_nets] ;\n[join [dict values $patched_nets] {}]END NETS\n"
puts -nonewline $channel [string range $base $nets_end end]
close $channel
unset scratch patched_nets

# CHECKS OF THE PATCHED DEF
# Read back from disk: every section but VIAS and NETS as the base's, every base via and every
# net but the changed ones byte for byte, and the session's cells as the base's.
set patched [read_text $out/patched.def]
lassign [section_bounds $patched VIAS] patched_vias_start patched_vias_end
lassign [section_bounds $patched NETS] patched_nets_start patched_nets_end
if {[string range $patched 0 [expr {$patched_vias_start - 1}]] ne [string range $base 0 [expr {$vias_start - 1}]]
    || [string range $patched $patched_vias_end [expr {$patched_nets_start - 1}]] ne [string range $base $vias_end [expr {$nets_start - 1}]]
    || [string range $patched $patched_nets_end end] ne [string range $base $nets_end end]} {
    error "metal eco: the patched DEF differs from the base outside its VIAS and NETS sections"
}
set patched_vias [section_records $patched VIAS]
dict for {name record} $base_vias {
    if {![dict exists $patched_vias $name] || [dict get $patched_vias $name] ne $record} {
        error "metal eco: via $name differs from the base"
    }
}
set patched_nets [section_records $patched NETS]
set differing {}
set same_nets 0
dict for {name record} $base_nets {
    if {[dict exists $changed $name] || $name in $removed} {
        continue
    }
    if {![dict exists $patched_nets $name] || [dict get $patched_nets $name] ne $record} {
        lappend differing $name
    } else {
        incr same_nets
    }
}
dict for {name record} $patched_nets {
    if {![dict exists $base_nets $name] && ![dict exists $changed $name]} {
        lappend differing $name
    }
    if {[dict exists $changed $name] && $record ne [dict get $changed_records $name]} {
        lappend differing $name
    }
}
if {[llength $differing]} {
    error "metal eco: [llength $differing] nets differ from the base or from their spliced records, first [lindex $differing 0]"
}

set base_cells [section_records $base COMPONENTS]
set session_cells [section_records [read_text $out/scratch.def] COMPONENTS]
set differing {}
dict for {name record} $base_cells {
    if {![dict exists $session_cells $name] || [dict get $session_cells $name] ne $record} {
        lappend differing $name
    }
}
if {[llength $differing] || [dict size $session_cells] != [dict size $base_cells]} {
    error "metal eco: [llength $differing] cells of the routing session differ from the base, first [lindex $differing 0]"
}
puts "metal eco: patched DEF holds [dict size $base_cells] cells and $same_nets nets as the base, [dict size $changed] changed,\
    [llength $removed] removed, [dict size $new_vias] new vias"
unset base patched

# NETLIST AND PARASITICS
exec env ECO_STEP=write [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
foreach written {final.v final.spef} {
    if {![file exists $out/$written]} {
        error "metal eco: $out/$written was not written"
    }
}
file rename $out/patched.def $out/final.def
file delete $out/scratch.def
puts "metal eco: done in [expr {([clock milliseconds] - $started) / 1000.0}] s"
