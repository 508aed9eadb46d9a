source flow/load.tcl
set block [ord::get_db_block]
set label "scan hops"

proc single_input {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate above a register, through the tree's buffers, or "" for the ungated tree.
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        if {![string match BUF* [[$cell getMaster] getName]]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# HOPS
# Each scan input traced back through buffers and delay cells to the register or port that drives it.
set totals [dict create]
foreach kind {branch same} {
    dict set totals $kind [dict create hops 0 padded 0 cells 0]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    set delay_cells 0
    set launch ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[single_input $cell]} {
            set master [[$cell getMaster] getName]
            if {$master in $hold_cells || [string match hold* [$cell getName]]} {
                incr delay_cells
            }
            set net [[$cell findITerm A] getNet]
            continue
        }
        if {[string match SDF* [[$cell getMaster] getName]]} {
            set launch $cell
        }
        break
    }
    if {$launch eq ""} {
        continue
    }
    set kind [expr {[branch_of $launch] eq [branch_of $inst] ? "same" : "branch"}]
    dict with totals $kind {
        incr hops
        incr cells $delay_cells
        if {$delay_cells} {
            incr padded
        }
    }
}

if {!$scan_flops} {
    puts "$label: FAIL no scan flip-flop in $::env(STAGE_IN)"
    exit 1
}
foreach kind {branch same} text {"change gate branch" "stay on one branch"} {
    dict with totals $kind {
        puts "$label: $hops hops $text, $padded of them with hold-delay cells, $cells cells in all"
    }
}
