source flow/load.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CLOCK MULTIPLEXERS
# Each root clock's multiplexer stands in the first row next to its pin, ahead of the tree. They are
# placed after the taps, so that the rows under them stay whole. An rclk pin lies under the west end
# of its lane, so its multiplexer goes just west of the lane's halo.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set row_y [[$first_row getBBox] yMin]
set site_width [[$first_row getSite] getWidth]
set lanes {}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend lanes $inst
    } elseif {[$inst isPlaced] && [[$inst getBBox] yMin] == $row_y} {
        lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
foreach clock [expr {[llength $lanes] ? {core_clk rclk0 rclk1} : {}}] {
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach lane $lanes {
        set lane_box [$lane getBBox]
        if {$x > [$lane_box xMin] - round($macro_halo * $dbu) && $x < [$lane_box xMax] + round($macro_halo * $dbu)} {
            set x [expr {[$lane_box xMin] - round(($macro_halo + $mux_offset) * $dbu)}]
        }
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match AO22* [[$inst getMaster] getName]]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set core_x [[$block getCoreArea] xMin]
        set x [expr {$core_x + ($x - $core_x) / $site_width * $site_width - $width}]
        set free 0
        while {!$free} {
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    set x [expr {$x - $site_width}]
                    break
                }
            }
        }
        lappend taken [list $x [expr {$x + $width}]]
        place_inst -name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]] -status FIRM
    }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    if {[dict size $strap]} {
        add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
            -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {[dict size $m7_strap]} {
    # Vias between M6 and M7 straps need a wider cut pitch than pdngen's default to meet V6 spacing.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# MACRO GRIDS
# SRAM supply pins lie on M4 and take vias from the M5 straps that cross them.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $masters] {
    define_pdn_grid -macro -cells $master -name grid_$master -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    if {$master in $block_masters} {
        # A hardened lane has its supply pins on M6; the top's M7 straps cross it.
        add_pdn_connect -grid grid_$master -layers {M6 M7} -cut_pitch {0.078 0.078}
    } else {
        add_pdn_connect -grid grid_$master -layers {M4 M5}
    }
}

pdngen

# SUPPLY CHECK
# Every strap, macro pin and block pin must reach the grid; an unconnected supply stops the flow here.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
