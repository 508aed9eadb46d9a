# ROUTING AFTER A CHANGE
# Procedures of the stages that route or change a routed database: detailed routing and the ECOs.

# Each cell's master and location, to find later what a change touched.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# The given nets, then the signal and clock nets of every cell that is new, moved or resized since
# the places in before, each once, in the order found.
proc touched_nets {block before {nets {}}} {
    set touched {}
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# Touched nets lose their wires and are routed again.
proc destroy_wires {touched} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Detailed routing; violations left stop the stage, and its database is kept as failed_db.
proc route_clean {what drc_report failed_db iterations} {
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations > 0} {
        write_db $failed_db
        error "$what: $violations routing violations left, see $drc_report"
    }
}
