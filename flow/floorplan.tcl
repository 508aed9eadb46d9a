source flow/load.tcl

# OUTLINE
# Utilization counts standard cells, SRAMs and hardened blocks. The core is sized from it and the
# aspect, then snapped to whole rows and sites.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

if {[info exists die_size]} {
    # The outline is fixed: rows and sites must fill the core exactly.
    lassign $die_size die_width die_height
    set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
    set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
    if {abs($rows * $row_height + 2 * $core_margin - $die_height) > 1e-6 ||
        abs($sites * $site_width + 2 * $core_margin - $die_width) > 1e-6} {
        error "floorplan: die $die_width x $die_height um is not whole rows and sites inside a margin of $core_margin um"
    }
} else {
    set core_area [expr {$cell_area / $utilization}]
    set core_height [expr {sqrt($core_area / $core_aspect)}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set sites [expr {int(ceil($core_aspect * $rows * $row_height / $site_width))}]
    if {[info exists die_aspect]} {
        # Die width over height is held to die_aspect: the sites follow from the rows.
        set die_height [expr {$rows * $row_height + 2 * $core_margin}]
        set sites [expr {int(round(($die_aspect * $die_height - 2 * $core_margin) / $site_width))}]
    }
}
puts "floorplan: cell area [format %.1f $cell_area] um2, $rows rows of $sites sites"

set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
puts "floorplan: die [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um,\
      core [expr {[$core dx] / 1000.0}] x [expr {[$core dy] / 1000.0}] um,\
      utilization [format %.1f [expr {100.0 * $cell_area * 1e6 / ([$core dx] * [$core dy])}]]%"

write_db $::env(STAGE_OUT)
