set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label "write rule dry"
set report_file [open $::env(REPORT) w]
set problems {}
set items 0

proc note {text} {
    puts $text
    puts $::report_file $text
}

proc problem {text} {
    lappend ::problems $text
    note "  MISS: $text"
}

proc verdict {} {
    if {[llength $::problems]} {
        note "$::label: FAIL [llength $::problems] of $::items items: [lindex $::problems 0]"
        close $::report_file
        exit 1
    }
    note "$::label: PASS $::items items"
    close $::report_file
}

# The base must carry the spare convention before anything is planned.
foreach name {spare_cells spare_tie spare_spacing} {
    if {![info exists $name]} {
        incr items
        problem "flow/settings/$level.tcl sets no $name"
        verdict
    }
}
# The bad targets shrink the spacing or ask for margin that no path has.
if {[info exists ::env(SPARE_SPACING)]} {
    set spare_spacing $::env(SPARE_SPACING)
}
set slack_margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]

# RULE
# A write of TIMING0-3 or BANK_MASK_LO/HI is taken only while STATUS.RELEASED is 1. Each guard names
# the register that holds it and the value at which it blocks the write.
set rule "writes of TIMING0-3 and BANK_MASK_LO/HI are taken only while STATUS.RELEASED is 1"
set guards {
    released {^u_issue\.released(\$|$)} 0
}
set guard_blocking [dict create]
foreach {condition pattern blocking} $guards {
    dict set guard_blocking $condition $blocking
}

# REGISTERS AND ADDRESSES
# Each guarded register with its address name and its guard.
set guarded {
    timing0_q      TIMING0      released
    timing1_q      TIMING1      released
    timing2_q      TIMING2      released
    timing3_q      TIMING3      released
    bank_mask_lo_q BANK_MASK_LO released
    bank_mask_hi_q BANK_MASK_HI released
}
set addresses [dict create]
set rtl [open rtl/ndp_regs.sv]
foreach line [split [read $rtl] \n] {
    if {[regexp {localparam\s+logic\s+\[15:0\]\s+ADDR_(\w+)\s*=\s*16'h([0-9A-Fa-f_]+)} $line -> name value]} {
        dict set addresses $name [expr 0x[string map {_ {}} $value]]
    }
}
close $rtl

# NETLIST HELPERS
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    set master [master_of $inst]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc is_flop {inst} {
    return [[$inst getMaster] isSequential]
}

# The multi-input driver above a net through buffers and inverters, with the inverter count.
proc trace_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net $inversions ""]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $net $inversions $inst]
        }
        if {[string match INV* [master_of $inst]]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $inversions ""]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# CELL FUNCTIONS
# Each combinational output is evaluated from its Liberty function.
set functions [dict create]

proc cell_function {master pin} {
    if {![dict exists $::functions $master/$pin]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        set function [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
        dict set ::functions $master/$pin $function
    }
    return [dict get $::functions $master/$pin]
}

proc evaluate {function values} {
    set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
    set text [string map {* && + || ' {}} [subst $text]]
    return [expr "($text) ? 1 : 0"]
}

# ADDRESS DECODE
# A net's value from the command address alone, or "" where its cone reaches anything else.
proc address_value {net address depth} {
    set key "[$net getId]/$address"
    if {[info exists ::address_memo($key)]} {
        return $::address_memo($key)
    }
    set value ""
    set driver [driver_of $net]
    if {$driver ne "" && $depth < 12} {
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        set pin [[$driver getMTerm] getName]
        if {[regexp {^u_regs\.command_addr_q\[(\d+)\]} $name -> bit] && [is_flop $inst]} {
            set value [expr {($address >> $bit) & 1}]
            if {$pin eq "QN"} {
                set value [expr {1 - $value}]
            }
        } elseif {[string match TIEHI* [master_of $inst]]} {
            set value 1
        } elseif {[string match TIELO* [master_of $inst]]} {
            set value 0
        } elseif {![is_flop $inst]} {
            set function [cell_function [master_of $inst] $pin]
            set values [dict create]
            foreach input [signal_inputs $inst] {
                set input_net [$input getNet]
                set input_value [expr {$input_net eq "NULL" ? "" : [address_value $input_net $address [expr {$depth + 1}]]}]
                if {$input_value eq ""} {
                    set function ""
                    break
                }
                dict set values [[$input getMTerm] getName] $input_value
            }
            if {$function ne ""} {
                set value [evaluate $function $values]
            }
        }
    }
    set ::address_memo($key) $value
    return $value
}

# The cells in the cone of a set of nets, back to registers and ports.
proc fanin_cone {nets depth_limit} {
    set cone [dict create]
    set frontier $nets
    for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $cone [$inst getId]] || [is_flop $inst]} {
                continue
            }
            dict set cone [$inst getId] $inst
            foreach input [signal_inputs $inst] {
                if {[$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    return $cone
}

# SELECT NETS
note "Write rule dry count on $::env(STAGE_IN)"
note "Rule: $rule"
note ""
note "SELECT NETS"

# Pins of a root's function that act only together with the decode: the write term. Each comes with
# its active value. A pin that acts with the decode inactive belongs to the reset term.
proc write_partners {inst decode_pin decode_active} {
    set pins [lmap iterm [signal_inputs $inst] { [$iterm getMTerm] getName }]
    set function [cell_function [master_of $inst] [[[output_iterm $inst] getMTerm] getName]]
    if {$function eq ""} {
        return {}
    }
    set partners {}
    foreach pin $pins {
        if {$pin eq $decode_pin} {
            continue
        }
        set others [lsearch -all -inline -not -exact $pins $pin]
        set others [lsearch -all -inline -not -exact $others $decode_pin]
        set independent 1
        set changes {}
        for {set code 0} {$code < (1 << [llength $others])} {incr code} {
            set values [dict create]
            set index 0
            foreach other $others {
                dict set values $other [expr {($code >> $index) & 1}]
                incr index
            }
            foreach x {0 1} {
                dict set values $pin $x
                dict set values $decode_pin [expr {1 - $decode_active}]
                set idle($x) [evaluate $function $values]
                dict set values $decode_pin $decode_active
                set addressed($x) [evaluate $function $values]
            }
            if {$idle(0) != $idle(1)} {
                set independent 0
            }
            foreach x {0 1} {
                if {$addressed($x) != $idle($x)} {
                    lappend changes $x
                }
            }
        }
        # Held at the other value, the pin must leave the root as if the register were not addressed.
        set changes [lsort -unique $changes]
        if {$independent && [llength $changes] == 1} {
            lappend partners [list $pin [lindex $changes 0]]
        }
    }
    return $partners
}

# Every net below a source through buffers and inverters, with its inversion against the source.
proc source_tree {source excluded} {
    set nets {}
    set frontier [list [list $source 0 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net parity depth
        set frontier [lrange $frontier 1 end]
        lappend nets [list $net $parity]
        if {$depth >= 4} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst] && [$inst getId] ni $excluded} {
                set flip [string match INV* [master_of $inst]]
                lappend frontier [list [[output_iterm $inst] getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
            }
        }
    }
    return $nets
}

set all_bits [dict create]
set decode_fixes {}
set write_pins {}
foreach {register address_name condition} $guarded {
    incr items
    set bits {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_regs\\.${register}\\\[\\d+\\\]" [plain [$inst getName]]] && [is_flop $inst]} {
            lappend bits $inst
        }
    }
    dict set all_bits $register $bits
    if {![llength $bits]} {
        problem "$register: no register bits u_regs.$register\[*\]"
        continue
    }
    if {![dict exists $addresses $address_name]} {
        problem "$register: rtl/ndp_regs.sv has no ADDR_$address_name"
        continue
    }
    set address [dict get $addresses $address_name]

    # Roots reached from every bit's input cell are the register's own selects.
    set d_nets [lmap bit $bits { [$bit findITerm D] getNet }]
    set cone [fanin_cone $d_nets 10]
    set root_bits [dict create]
    set mux_masters [dict create]
    set tree_nets [dict create]
    set tree_cells [dict create]
    foreach bit $bits d_net $d_nets {
        set mux [[driver_of $d_net] getInst]
        dict incr mux_masters [master_of $mux]
        set seen {}
        foreach input [signal_inputs $mux] {
            lassign [trace_root [$input getNet]] root_net inversions root_inst
            if {$root_inst eq "" || [is_flop $root_inst] || [$root_net getId] in $seen} {
                continue
            }
            lappend seen [$root_net getId]
            dict lappend root_bits [$root_net getId] $input
        }
    }
    set roots {}
    dict for {net_id inputs} $root_bits {
        if {[llength $inputs] * 2 >= [llength $bits]} {
            lappend roots [odb::dbNet_getNet $block $net_id]
        }
    }
    if {![llength $roots]} {
        problem "$register: no select net is shared by half of its [llength $bits] bits"
        continue
    }
    foreach root $roots {
        set frontier [list $root]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            dict set tree_nets [$net getId] [$net getName]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_repeater $inst] && [dict exists $cone [$inst getId]]} {
                    dict incr tree_cells [master_of $inst]
                    lappend frontier [[output_iterm $inst] getNet]
                }
            }
        }
    }
    set root_text [join [lmap root $roots { format "%s (%s, %d bits)" [plain [$root getName]] \
        [master_of [[driver_of $root] getInst]] [llength [dict get $root_bits [$root getId]]] }] ", "]
    note [format "%-15s %2d bits, %d select nets: roots %s; tree %s; input cells %s" $register [llength $bits] \
        [dict size $tree_nets] $root_text [expr {[dict size $tree_cells] ? $tree_cells : "none"}] $mux_masters]

    # The write term of each root: an input decoded from the command address that is active at this
    # register's address and at no other register's address, and the inputs that act with it. The
    # reset term is left alone.
    set decodes [dict create]
    foreach root $roots {
        set root_inst [[driver_of $root] getInst]
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getId]] && [$iterm getInst] ni $bits} {
                problem "$register: root [plain [$root getName]] also drives [pin_name $iterm]"
            }
        }
        set found 0
        set decoded 0
        foreach input [signal_inputs $root_inst] {
            set net [$input getNet]
            set active [address_value $net $address 0]
            if {$active eq ""} {
                continue
            }
            set decoded 1
            set unique 1
            dict for {other other_address} $addresses {
                if {$other ne $address_name && [address_value $net $other_address 0] eq $active} {
                    set unique 0
                    break
                }
            }
            if {!$unique} {
                continue
            }
            set found 1
            dict set decodes [$net getId] $active
            set partners [write_partners $root_inst [[$input getMTerm] getName] $active]
            if {![llength $partners]} {
                problem "$register: root [plain [$root getName]] has no write term beside its decode"
                continue
            }
            lassign [lindex $partners 0] pin pin_active
            lappend write_pins [dict create register $register condition $condition iterm [$root_inst findITerm $pin] \
                active $pin_active]
            note [format "%-15s write term %s/%s on %s, active %s" $register [plain [$root_inst getName]] $pin \
                [plain [[[$root_inst findITerm $pin] getNet] getName]] $pin_active]
        }
        # A root that reads no decode of this register's address, such as one that several registers
        # share for the reset, carries no write and stays as it is.
        if {!$decoded} {
            note [format "%-15s root %s reads no decode of 0x%04X: left alone" $register [plain [$root getName]] $address]
        } elseif {!$found} {
            problem "$register: root [plain [$root getName]] has no input decoded from ADDR_$address_name alone"
        }
    }

    # Each decode net's loads inside the register's cone can move behind a spare instead; every other
    # load, such as the read multiplexer, stays on the decode.
    dict for {net_id active} $decodes {
        set net [odb::dbNet_getNet $block $net_id]
        set moved {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $cone [$inst getId]]} {
                lappend moved $iterm
                foreach load [[[output_iterm $inst] getNet] getITerms] {
                    set load_inst [$load getInst]
                    if {[$load isInputSignal] && ![dict exists $cone [$load_inst getId]] && $load_inst ni $bits} {
                        problem "$register: [pin_name $iterm] also drives [pin_name $load] outside the register"
                    }
                }
            }
        }
        set kept [expr {[llength [$net getITerms]] - 1 - [llength $moved]}]
        note [format "%-15s decode %s (%s, active %s at 0x%04X), %d loads in the register, %d others: %s" $register \
            [plain [$net getName]] [master_of [[driver_of $net] getInst]] $active $address [llength $moved] $kept \
            [join [lmap iterm $moved { pin_name $iterm }] " "]]
        lappend decode_fixes [dict create name $register registers [lrepeat [llength $moved] $register] \
            condition $condition net $net \
            active $active moved $moved]
    }
}

# FIXES
# Two ways to block the selects: gate each register's decode, or gate the write term of the roots,
# which every register under one condition shares, so that one gated copy serves them all.
proc with_source {fix net active} {
    lassign [trace_root $net] source inversions
    return [dict merge $fix [dict create source $source source_active [expr {$active ^ ($inversions % 2)}]]]
}

set decode_fixes [lmap fix $decode_fixes { with_source $fix [dict get $fix net] [dict get $fix active] }]
set decode_fixes [lmap fix $decode_fixes { dict set fix want [dict get $fix active] }]

set groups [dict create]
foreach item $write_pins {
    set iterm [dict get $item iterm]
    lassign [trace_root [$iterm getNet]] source inversions
    set source_active [expr {[dict get $item active] ^ ($inversions % 2)}]
    set key [list [dict get $item condition] [$source getId] $source_active [dict get $item active]]
    dict lappend groups $key $item
}
set write_fixes {}
dict for {key members} $groups {
    lassign $key condition source_id source_active want
    set registers [lmap item $members { dict get $item register }]
    set moved [lmap item $members { dict get $item iterm }]
    set source [odb::dbNet_getNet $block $source_id]
    lappend write_fixes [dict create name [join $registers ,] registers $registers condition $condition \
        source $source source_active $source_active want $want moved $moved]
    note [format "write term for %s: %s from %s (%s), active %s, %d roots: %s" $condition [join $registers ,] \
        [plain [$source getName]] [master_of [[driver_of $source] getInst]] $source_active [llength $moved] \
        [join [lmap iterm $moved { pin_name $iterm }] " "]]
}


# GUARD SIGNALS
# Scan flip-flops have QN only: each signal's nets are found with their polarity through the
# buffers and inverters below the register.
proc signal_nets {inst polarity} {
    set nets {}
    set frontier [list [list [[output_iterm $inst] getNet] $polarity 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net value depth
        set frontier [lrange $frontier 1 end]
        lappend nets [list $net $value]
        if {$depth >= 3} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $load]} {
                set flip [string match INV* [master_of $load]]
                lappend frontier [list [[output_iterm $load] getNet] [expr {$flip ? 1 - $value : $value}] [expr {$depth + 1}]]
            }
        }
    }
    return $nets
}

note ""
note "GUARD SIGNALS"
set guard_nets [dict create]
foreach {condition pattern blocking} $guards {
    incr items
    set source ""
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain [$inst getName]]] && [is_flop $inst]} {
            set source $inst
        }
    }
    if {$source eq ""} {
        problem "$condition: no register matches $pattern"
        continue
    }
    set polarity [expr {[[[output_iterm $source] getMTerm] getName] eq "QN" ? 0 : 1}]
    set nets [signal_nets $source $polarity]
    dict set guard_nets $condition [dict create source $source nets $nets]
    note [format "%-9s from %s: %s" $condition [plain [$source getName]] \
        [join [lmap item $nets { format "%s%s" [expr {[lindex $item 1] ? "" : "!"}] [plain [[lindex $item 0] getName]] }] ", "]]
}

# SPARE GROUPS
note ""
note "SPARE GROUPS"
set kinds [dict create]
set group_cells [dict create]
foreach {master kind count} $spare_cells {
    dict set kinds $kind [dict create master $master count $count]
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group rest]} {
        dict lappend group_cells $group [list $rest $inst]
    }
}

proc clock_is_ungated {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match ICG* $master]} {
            return 0
        }
        if {$master eq $::clock_mux_cell} {
            return 1
        }
        if {![is_repeater $inst]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc on_port_tree {net port} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# A scan hop: the far end through buffers and delay cells is another register's scan pin or a port.
proc scan_neighbour {net direction} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match "scan_*" [$bterm getName]]} {
                return 1
            }
        }
        if {$direction eq "back"} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                return 0
            }
            set inst [$driver getInst]
            if {[is_flop $inst] && [[$driver getMTerm] getName] in {Q QN}} {
                return 1
            }
            if {![is_repeater $inst]} {
                return 0
            }
            set net [[$inst findITerm A] getNet]
        } else {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    return 1
                }
                if {[is_repeater $inst]} {
                    set next [[output_iterm $inst] getNet]
                }
            }
            set net $next
        }
    }
    return 0
}

# The reason a spare cell is not free, or "".
proc spare_fault {inst kind tie_net} {
    if {$kind eq "flop"} {
        if {[[$inst findITerm D] getNet] ne $tie_net} {
            return "D off the tie"
        }
        if {![clock_is_ungated [[$inst findITerm CLK] getNet]]} {
            return "CLK not on an ungated core_clk leaf"
        }
        if {![on_port_tree [[$inst findITerm SE] getNet] scan_en]} {
            return "SE off the scan_en tree"
        }
        if {![scan_neighbour [[$inst findITerm SI] getNet] back] || ![scan_neighbour [[$inst findITerm QN] getNet] forward]} {
            return "not on a scan chain"
        }
        return ""
    }
    if {![$inst isDoNotTouch]} {
        return "not dont_touch"
    }
    foreach input [signal_inputs $inst] {
        if {[$input getNet] ne $tie_net} {
            return "[[$input getMTerm] getName] off the tie"
        }
    }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] ne "NULL"} {
        return "output connected"
    }
    return ""
}

# Free cells of complete groups, by kind, each with its group.
set free [dict create]
set complete 0
set incomplete {}
set group_centers [dict create]
dict for {group cells} $group_cells {
    set tie ""
    set members [dict create]
    foreach item $cells {
        lassign $item rest inst
        if {$rest eq "tie"} {
            set tie $inst
        } elseif {[regexp {^(.+)_(\d+)$} $rest -> kind index]} {
            dict set members $kind $index $inst
        }
    }
    set fault ""
    if {$tie eq "" || [master_of $tie] ne $spare_tie} {
        set fault "no $spare_tie spare_${group}_tie"
    } else {
        set tie_net [[output_iterm $tie] getNet]
        if {$tie_net eq "NULL" || [$tie_net getName] ne "spare_${group}_tie_net"} {
            set fault "tie output not on spare_${group}_tie_net"
        } elseif {![$tie isDoNotTouch]} {
            set fault "spare_${group}_tie not dont_touch"
        }
    }
    set points {}
    set group_free {}
    dict for {kind spec} $kinds {
        if {$fault ne ""} {
            break
        }
        for {set index 0} {$index < [dict get $spec count]} {incr index} {
            if {![dict exists $members $kind $index]} {
                set fault "no spare_${group}_${kind}_$index"
                break
            }
            set inst [dict get $members $kind $index]
            if {[master_of $inst] ne [dict get $spec master]} {
                set fault "spare_${group}_${kind}_$index is [master_of $inst]"
                break
            }
            set cell_fault [spare_fault $inst $kind $tie_net]
            if {$cell_fault ne ""} {
                set fault "spare_${group}_${kind}_$index $cell_fault"
                break
            }
            lappend points [center $inst]
            lappend group_free [list $kind $inst]
        }
    }
    if {$fault ne ""} {
        lappend incomplete "$group ($fault)"
        continue
    }
    lappend points [center $tie]
    incr complete
    set group_center [centroid $points]
    dict set group_centers $group $group_center
    foreach item $group_free {
        lassign $item kind inst
        dict lappend free $kind [list $group $inst]
    }
}
note "$complete complete groups, [llength $incomplete] incomplete[expr {[llength $incomplete] ? ": [join [lrange $incomplete 0 4] {, }]" : ""}]"
incr items
if {!$complete} {
    problem "no complete spare group in the database"
}


# PLAN
# Each fix drives the moved pins with A AND B, or its complement, where A is its source active and
# B the guard's allow signal (released high). The cheapest spare master is taken, with a spare
# inverter for a polarity that no net carries and for the output.
proc input_pins {master} {
    set pins {}
    foreach port [get_lib_pins -quiet */$master/*] {
        if {[get_property $port direction] eq "input"} {
            lappend pins [get_property $port name]
        }
    }
    return [lsort -unique $pins]
}

proc output_pin {master} {
    foreach port [get_lib_pins -quiet */$master/*] {
        if {[get_property $port direction] eq "output"} {
            return [get_property $port name]
        }
    }
    return ""
}

# Input assignments of a master over {a !a b !b 0} that give a AND b, or its complement.
proc gate_options {master} {
    set pins [input_pins $master]
    set function [cell_function $master [output_pin $master]]
    if {$function eq "" || ![llength $pins] || [llength $pins] > 5} {
        return {}
    }
    set sources {a !a b !b 0}
    set options {}
    set total [expr {int(pow(5, [llength $pins]))}]
    for {set code 0} {$code < $total} {incr code} {
        set assignment {}
        set rest $code
        foreach pin $pins {
            lappend assignment $pin [lindex $sources [expr {$rest % 5}]]
            set rest [expr {$rest / 5}]
        }
        set used [lsort -unique [lmap {pin source} $assignment { string trimleft $source ! }]]
        if {"a" ni $used || "b" ni $used} {
            continue
        }
        set table {}
        foreach {a b} {0 0 0 1 1 0 1 1} {
            set values [dict create]
            foreach {pin source} $assignment {
                dict set values $pin [dict get [dict create a $a !a [expr {1 - $a}] b $b !b [expr {1 - $b}] 0 0] $source]
            }
            lappend table [evaluate $function $values]
        }
        if {$table eq {0 0 0 1}} {
            lappend options [list $assignment 1]
        } elseif {$table eq {1 1 1 0}} {
            lappend options [list $assignment 0]
        }
    }
    return $options
}

set gate_kinds {}
dict for {kind spec} $kinds {
    if {$kind ni {flop}} {
        set options [gate_options [dict get $spec master]]
        if {[llength $options]} {
            lappend gate_kinds $kind $options
        }
    }
}
set inverter_kind ""
dict for {kind spec} $kinds {
    if {[string match INV* [dict get $spec master]] && $inverter_kind eq ""} {
        set inverter_kind $kind
    }
}

# The nets that carry A and B in either polarity. A source net's tree, less the moved cells, and the
# condition register's outputs.
proc fix_carriers {fix guard_nets} {
    set excluded [lmap iterm [dict get $fix moved] { [$iterm getInst] getId }]
    set carriers [dict create a {} !a {} b {} !b {}]
    foreach item [source_tree [dict get $fix source] $excluded] {
        lassign $item net parity
        dict lappend carriers [expr {([dict get $fix source_active] ^ $parity) ? "a" : "!a"}] $net
    }
    set allow_high [expr {[dict get $::guard_blocking [dict get $fix condition]] == 0}]
    foreach item [dict get $guard_nets [dict get $fix condition] nets] {
        lassign $item net value
        dict lappend carriers [expr {$value == $allow_high ? "b" : "!b"}] $net
    }
    return $carriers
}

proc plan_fix {fix carriers} {
    set best ""
    foreach {kind options} $::gate_kinds {
        foreach option $options {
            lassign $option assignment polarity
            set inverters {}
            foreach {pin source} $assignment {
                if {$source ne "0" && ![llength [dict get $carriers $source]]} {
                    lappend inverters $source
                }
            }
            set inverters [lsort -unique $inverters]
            set output_inverter [expr {$polarity != [dict get $fix want]}]
            set cost [expr {1 + [llength $inverters] + $output_inverter}]
            if {($cost > 1 && $::inverter_kind eq "") || ($best ne "" && $cost >= [dict get $best cost])} {
                continue
            }
            set needed [list $kind]
            foreach source $inverters {
                lappend needed $::inverter_kind
            }
            if {$output_inverter} {
                lappend needed $::inverter_kind
            }
            set best [dict create kind $kind assignment $assignment inverters $inverters \
                output_inverter $output_inverter cost $cost needed $needed]
        }
    }
    return $best
}

note ""
note "PLAN"
set costs [dict create]
foreach approach {decode write} {
    set total 0
    set planned {}
    foreach fix [set ${approach}_fixes] {
        if {![dict exists $guard_nets [dict get $fix condition]]} {
            set total ""
            break
        }
        set carriers [fix_carriers $fix $guard_nets]
        set best [plan_fix $fix $carriers]
        if {$best eq ""} {
            set total ""
            break
        }
        incr total [dict get $best cost]
        lappend planned [dict merge $fix $best [dict create carriers $carriers]]
    }
    dict set costs $approach $total
    set ${approach}_plan $planned
    note [format "%-6s fixes: %d, spare cells %s%s" $approach [llength [set ${approach}_fixes]] \
        [expr {$total eq "" ? "not plannable" : $total}] \
        [expr {$total eq "" ? "" : " ([join [lmap step $planned { join [dict get $step needed] + }] {, }])"}]]
}

# WRITE GATE ALTERNATIVE
# The same rule on u_write_gate's enable must leave its reset term alone and drop the write term
# whenever a guarded register is addressed and its condition holds. That needs the guarded
# addresses combined: an existing net decoded to a whole group (the four timing registers, the two
# bank mask halves) saves the gates that would combine the group's own decodes.
proc address_pattern {net names} {
    set pattern {}
    foreach name $names {
        set value [address_value $net [dict get $::addresses $name] 0]
        if {$value eq ""} {
            return ""
        }
        lappend pattern $value
    }
    return $pattern
}

set address_names [dict keys $addresses]
set decoded_nets {}
set frontier {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.command_addr_q\[} [plain [$inst getName]]] && [is_flop $inst]} {
        lappend frontier [[output_iterm $inst] getNet]
    }
}
set visited [dict create]
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_flop $inst] || [dict exists $visited [$inst getId]]} {
                continue
            }
            dict set visited [$inst getId] 1
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
                lappend decoded_nets [$output getNet]
            }
        }
    }
    set frontier $next
}
set group_gates 0
foreach {group names} {timing {TIMING0 TIMING1 TIMING2 TIMING3} bank {BANK_MASK_LO BANK_MASK_HI}} {
    set want {}
    foreach name $address_names {
        lappend want [expr {$name in $names}]
    }
    set inverse [lmap value $want { expr {1 - $value} }]
    set shared ""
    foreach net $decoded_nets {
        set pattern [address_pattern $net $address_names]
        if {$pattern eq $want || $pattern eq $inverse} {
            set shared $net
            break
        }
    }
    if {$shared eq ""} {
        incr group_gates [expr {[llength $names] - 1}]
        note "write gate alternative: no net decodes the $group group alone, [expr {[llength $names] - 1}] gates combine its decodes"
    } else {
        note "write gate alternative: [plain [$shared getName]] ([master_of [[driver_of $shared] getInst]]) decodes the $group group"
    }
}
# The two groups' decodes together, the guard, and the write term.
set gate_alternative [expr {$group_gates + 1 + 1 + 1}]
note "write gate alternative: $gate_alternative two-input gates at least, against [llength $decode_fixes] for the decodes and [llength $write_fixes] for the write terms"

# CHOICE AND SPARES
# The form with fewer spare cells is planned; on a tie, the one with fewer fixes.
set approach ""
foreach candidate {write decode} {
    set total [dict get $costs $candidate]
    if {$total eq ""} {
        continue
    }
    if {$approach eq "" || $total < [dict get $costs $approach] || ($total == [dict get $costs $approach] && \
            [llength [set ${candidate}_fixes]] < [llength [set ${approach}_fixes]])} {
        set approach $candidate
    }
}
incr items
if {$approach eq ""} {
    problem "neither form of the fix can be built from the kinds in spare_cells"
    set chosen {}
} else {
    note "planned: the $approach form, [dict get $costs $approach] spare cells"
    note "not planned: STATUS.REFUSED, set by a dropped write, and its read path"
    set chosen [set ${approach}_plan]
}

# Spares are taken nearest the pins that they join; the source's driver is reported beside.
set used [dict create]
set plan {}
foreach fix $chosen {
    incr items
    set name [dict get $fix name]
    set driver [[driver_of [dict get $fix source]] getInst]
    set driver_point [center $driver]
    set loads_point [centroid [lmap iterm [dict get $fix moved] { center [$iterm getInst] }]]
    set cells {}
    foreach kind [dict get $fix needed] {
        set choice ""
        foreach item [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
            lassign $item group inst
            if {[dict exists $used [$inst getId]]} {
                continue
            }
            set distance [manhattan [center $inst] $loads_point]
            if {$choice eq "" || $distance < $choice_distance} {
                set choice $inst
                set choice_distance $distance
                set choice_group $group
            }
        }
        if {$choice eq "" || $choice_distance > $spare_spacing} {
            set nearest [expr {$choice eq "" ? "none free" : [format "nearest free %s at %.1f um" [$choice getName] $choice_distance]}]
            problem [format "%s: no free %s within %.1f um of the pins that it joins (%s)" $name $kind $spare_spacing $nearest]
            continue
        }
        dict set used [$choice getId] 1
        lappend cells [list $kind $choice]
        note [format "%-30s %-6s %-20s group %-4s %6.1f um from driver %s, %6.1f um from the centroid of its %d loads" \
            $name $kind [$choice getName] $choice_group [manhattan [center $choice] $driver_point] [plain [$driver getName]] \
            $choice_distance [llength [dict get $fix moved]]]
    }
    if {[llength $cells] == [llength [dict get $fix needed]]} {
        lappend plan [dict merge $fix [dict create cells $cells]]
    }
}
set counts [dict create]
foreach step $plan {
    foreach cell [dict get $step cells] {
        dict incr counts [lindex $cell 0]
    }
}
note "spares taken: [expr {[dict size $counts] ? $counts : "none"}]"

# SLACK BEFORE
# Both sessions time the placement's wire estimate, so that the difference is the fix alone.
proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc path_text {path} {
    if {$path eq ""} {
        return "no path"
    }
    set slack [get_property $path slack]
    return [format "%.1f ps to %s" $slack [get_full_name [get_property $path endpoint]]]
}

estimate_parasitics -placement
note ""
note "SLACK, SS, placement estimate"
set write_gate ""
foreach inst [$block getInsts] {
    if {[string match {u_regs.u_write_gate*} [plain [$inst getName]]] && [string match ICG* [master_of $inst]]} {
        set write_gate $inst
    }
}
incr items
if {$write_gate eq ""} {
    problem "no clock gate u_regs.u_write_gate*"
    set gate_before ""
} else {
    set gate_before [worst_path -to [sta_pin [$write_gate findITerm ENA]]]
    note "write gate enable [plain [$write_gate getName]]/ENA before: [path_text $gate_before]"
}
# Every select's budget is reported, planned or not, for both forms.
set before [dict create]
note [format "%-15s %-6s %-16s %-8s %s" register form pin budget "worst path before"]
foreach form {write decode} {
    foreach fix [set ${form}_fixes] {
        foreach iterm [dict get $fix moved] register [dict get $fix registers] {
            set path [worst_path -through [sta_pin $iterm]]
            dict set before [pin_name $iterm] $path
            if {$path ne ""} {
                note [format "%-15s %-6s %-16s %-8.1f %s to %s" $register $form [pin_name $iterm] [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

# SCRATCH EDIT
# The session is never written back. Each spare's inputs leave the tie for the fix's source and the
# guard signal, and the moved pins take the spare's output. dont_touch is cleared on the spares and
# their tie nets only.
proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        set driver [driver_of $net]
        set distance [expr {$driver eq "" ? 1e9 : [manhattan [center [$driver getInst]] $point]}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc join_inverter {inst input_net output_net} {
    foreach input [signal_inputs $inst] {
        $input disconnect
        $input connect $input_net
    }
    [output_iterm $inst] connect $output_net
}

set edited {}
set index 0
foreach step $plan {
    set name [dict get $step name]
    set prefix write_rule_$index
    incr index
    set cells [lmap item [dict get $step cells] { lindex $item 1 }]
    foreach cell $cells {
        $cell setDoNotTouch 0
        foreach iterm [signal_inputs $cell] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
    set gate [lindex $cells 0]
    set spare_inverters [lrange $cells 1 end]
    set point [center $gate]
    set carriers [dict get $step carriers]
    set sources [dict create]
    foreach source {a !a b !b} {
        if {[llength [dict get $carriers $source]]} {
            dict set sources $source [nearest_net [dict get $carriers $source] $point]
        }
    }
    foreach source [dict get $step inverters] {
        set opposite [expr {[string index $source 0] eq "!" ? [string range $source 1 end] : "!$source"}]
        set net [odb::dbNet_create $block "${prefix}_[string map {! n} $source]"]
        join_inverter [lindex $spare_inverters 0] [dict get $sources $opposite] $net
        set spare_inverters [lrange $spare_inverters 1 end]
        dict set sources $source $net
    }
    set gate_pins [dict create]
    foreach {pin source} [dict get $step assignment] {
        if {$source eq "0"} {
            continue
        }
        set iterm [$gate findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $sources $source]
        dict set gate_pins [string trimleft $source !] $iterm
    }
    set output_net [odb::dbNet_create $block $prefix]
    [output_iterm $gate] connect $output_net
    if {[dict get $step output_inverter]} {
        set inverted [odb::dbNet_create $block ${prefix}_out]
        join_inverter [lindex $spare_inverters 0] $output_net $inverted
        set output_net $inverted
    }
    foreach iterm [dict get $step moved] {
        $iterm disconnect
        $iterm connect $output_net
    }
    lappend edited [dict create name $name gate $gate pins $gate_pins]
}

# SLACK AFTER
estimate_parasitics -placement
note [format "%-15s %-16s %-8s %-8s %-8s %s" register pin budget after added "worst path after"]
foreach step $plan {
    foreach iterm [dict get $step moved] register [dict get $step registers] {
        set budget_path [dict get $before [pin_name $iterm]]
        set after_path [worst_path -through [sta_pin $iterm]]
        if {$budget_path eq "" || $after_path eq ""} {
            problem "$register: no timed path through [pin_name $iterm] before or after the edit"
            continue
        }
        set budget [get_property $budget_path slack]
        set after [get_property $after_path slack]
        note [format "%-15s %-16s %-8.1f %-8.1f %-8.1f %s to %s" $register [pin_name $iterm] $budget $after \
            [expr {$budget - $after}] [get_full_name [get_property $after_path startpoint]] \
            [get_full_name [get_property $after_path endpoint]]]
        if {$after < $slack_margin} {
            problem [format "%s: slack %.1f ps after the fix, under %s ps" $register $after $slack_margin]
        }
    }
}
foreach step $edited {
    foreach input {a b} text {source guard} {
        set path [worst_path -through [sta_pin [dict get $step pins $input]]]
        note "[dict get $step name]: worst through the spare's $text input: [path_text $path]"
        if {$path eq ""} {
            problem "[dict get $step name]: no timed path through the spare's $text input"
        }
    }
}
if {$write_gate ne ""} {
    set gate_after [worst_path -to [sta_pin [$write_gate findITerm ENA]]]
    note "write gate enable [plain [$write_gate getName]]/ENA after: [path_text $gate_after] (not touched by the fix)"
}

# BLOCKING
# With the condition held by case analysis on the guard register's output, every moved pin must
# settle at the value that leaves its root unaddressed, and must stay free with the condition clear.
foreach step $plan {
    set condition [dict get $step condition]
    set source [dict get $guard_nets $condition source]
    set guard_pin [sta_pin [output_iterm $source]]
    set guard_polarity [expr {[[[output_iterm $source] getMTerm] getName] eq "QN" ? 0 : 1}]
    set blocking [dict get $guard_blocking $condition]
    foreach held [list $blocking [expr {1 - $blocking}]] {
        set_case_analysis [expr {$held == $guard_polarity}] $guard_pin
        set active [dict get $step want]
        foreach iterm [dict get $step moved] {
            incr items
            set value [sta::pin_sim_logic_value [sta_pin $iterm]]
            set expected [expr {$held == $blocking ? 1 - $active : "X"}]
            if {($held == $blocking && $value ne $expected) || ($held != $blocking && $value in {0 1})} {
                problem "[dict get $step name]: [pin_name $iterm] is $value with $condition at $held"
            }
        }
        unset_case_analysis $guard_pin
    }
}
note "blocking: [llength $plan] fixes checked by case analysis on the guard registers, writes blocked at [join [lmap {name pattern value} $guards { format "%s %d" $name $value }] {, }]"

verdict
