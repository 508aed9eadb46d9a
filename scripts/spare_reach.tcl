# Delay that a spare gate adds when a fix takes it into a path from the spacing's distance: for each
# sample, a register's output net and one of its loads near a spare NOR2, the gate put between them
# with its other input left on the tie, and the load's arrival compared at SS on placement
# parasitics. A scratch session: nothing is written back.
set timing_corners {SS}
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set samples [expr {[info exists ::env(SAMPLES)] ? $::env(SAMPLES) : 8}]
set report [open $::env(REPORT) w]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# SAMPLES
# Registers whose output net has one load, the load and the register each about the spacing from the
# spare, on opposite sides, so that the fix's wire runs twice the spacing.
set reach [expr {round($spare_spacing * $dbu)}]
set spares [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spare_*_nor2_0 [$inst getName]] ? $inst : [continue]}
}]]
set rows {}
set taken 0
estimate_parasitics -placement
foreach spare $spares {
    if {$taken >= $samples} {
        break
    }
    set spare_at [centre $spare]
    set found ""
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set near [distance [centre $inst] $spare_at]
        if {$near < 0.8 * $reach || $near > $reach} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
            continue
        }
        set load [lindex $loads 0]
        if {[string match SI [[$load getMTerm] getName]]} {
            continue
        }
        set far [distance [centre [$load getInst]] $spare_at]
        if {$far < 0.8 * $reach || $far > $reach} {
            continue
        }
        set found [list $inst $net $load]
        break
    }
    if {$found eq ""} {
        continue
    }
    lassign $found register net load
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set before [get_property [get_pins $pin] arrival_max]

    # The spare between the register and its load.
    set input [$spare findITerm A]
    set output [$spare findITerm Y]
    set tie [$input getNet]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    $load disconnect
    set spare_net [odb::dbNet_create $block spare_reach_$taken]
    $output connect $spare_net
    $load connect $spare_net
    estimate_parasitics -placement
    set after [get_property [get_pins $pin] arrival_max]
    lappend rows [list [$spare getName] [$register getName] $pin \
        [format %.1f [expr {[distance [centre $register] [centre $spare]] / double($dbu)}]] \
        [format %.1f [expr {[distance [centre [$load getInst]] [centre $spare]] / double($dbu)}]] \
        [format %.1f [expr {$after - $before}]]]

    # Back as it was.
    $load disconnect
    $output disconnect
    odb::dbNet_destroy $spare_net
    $load connect $net
    $input disconnect
    $input connect $tie
    $tie setDoNotTouch 1
    $spare setDoNotTouch 1
    estimate_parasitics -placement
    incr taken
}

puts $report "spare\tregister\tload\tregister_um\tload_um\tadded_ps"
set worst 0.0
foreach row $rows {
    puts $report [join $row \t]
    set worst [expr {max($worst, [lindex $row end])}]
}
close $report
if {[llength $rows] == 0} {
    puts "spare reach: FAIL no sample found"
    exit 1
}
puts "spare reach: [llength $rows] samples, worst [format %.1f $worst] ps added at SS with the register and its load\
    each [expr {round(0.8 * $spare_spacing)}] to $spare_spacing um from the spare"
