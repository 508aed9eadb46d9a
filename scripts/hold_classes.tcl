set mode $::env(MODE)
set label "hold classes $mode"
set table_file $::env(TABLE)

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

# LOAD
# The top alone as its repair saw it: the lane's timing views, the slow and the fast corner in one
# session, the mode's own SDC.
foreach variable {NETLIST SPEF_SLOW SPEF_FAST SDC LANE_VIEWS} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
foreach file [list $::env(NETLIST) $::env(SPEF_SLOW) $::env(SPEF_FAST) $::env(SDC) \
        $::env(LANE_VIEWS)_slow.lib $::env(LANE_VIEWS)_fast.lib] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set corner_names {slow fast}
define_corners {*}$corner_names
source flow/kit.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corner_names kit_corner {SS FF} {
    read_kit_liberty $lib_dir $kit_corner -corner $corner
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $::env(LANE_VIEWS)_$corner.lib
}
read_verilog $::env(NETLIST)
link_design tianguis_ndp
set env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc to_ps {seconds} {
    expr {$seconds * 1e12}
}

# KINDS OF ENDS AND STARTS
# An SRAM pin goes by its group: address, data, write enable or mask, chip or read enable.
proc sram_group {pin} {
    set name [get_property $pin lib_pin_name]
    foreach {pattern group} {*addr* address *wd* data *wdata* data *we* "write enable" *wen* "write enable" \
            *wmask* "write enable" *ce* "chip enable" *ren* "chip enable"} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return $name
}

proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "ndp_rdlane"} {
        return "lane input"
    }
    if {![string match *_ASAP7_75t_* $master]} {
        return "sram $master [sram_group $pin]"
    }
    set pin_name [get_property $pin lib_pin_name]
    return [expr {$pin_name in {SI D} ? "register $pin_name" : "register other"}]
}

proc start_kind {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[[0-9]+\]$} [get_full_name $pin] {} bus
        return "port $bus"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "ndp_rdlane"} {
        return "lane output"
    }
    if {![string match *_ASAP7_75t_* $master]} {
        return "sram $master"
    }
    return register
}

# Delay of the cell on the path and of every hold-delay cell on it, from the arrivals at their pins.
proc hold_chain {points cell_name} {
    set own ""
    set chain 0.0
    set count 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            if {[string match HB* [get_property $cell ref_name]] && $previous ne ""} {
                set delay [expr {$arrival - $previous}]
                set chain [expr {$chain + $delay}]
                incr count
                if {[get_full_name $cell] eq $cell_name} {
                    set own $delay
                }
            }
        }
        set previous $arrival
    }
    return [list $own $chain $count]
}

# The clock gate whose branch clocks a register: the first cell on its clock pin's net, back through
# buffers and inverters, that is an integrated clock gate; none where the tree reaches the register
# without one.
proc clock_gate_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return -
    }
    set cell [get_cells -of_objects $pin]
    if {![string match *DF* [get_property $cell ref_name]]} {
        return -
    }
    set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return none
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $driver] != 1} {
            return none
        }
        set driver_cell [get_cells -of_objects $driver]
        set master [get_property $driver_cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $driver_cell]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return none
        }
        set pin [get_pins -of_objects $driver_cell -filter "direction == input"]
    }
    return none
}

# ONE ROW PER HOLD-DELAY CELL AND CORNER
# The worst hold path through the cell's output at each corner, what it ends at and starts from,
# the delay of this cell and of every hold-delay cell on that path, and the parts of the check.
set cells [get_cells -quiet -filter "ref_name =~ HB*"]
set rows {}
foreach cell $cells {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach corner $corner_names {
        set path [lindex [find_timing_paths -path_delay min -through $output -corner $corner] 0]
        if {$path eq ""} {
            lappend rows [list $name [get_property $cell ref_name] $corner - - - untimed - - - - - - - - - -]
            continue
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set points [get_property $path points]
        set slack [to_ps [$path slack]]
        set capture_clock [to_ps [$path target_clk_delay]]
        set hold_time [to_ps [$path margin]]
        set rest [expr {[to_ps [$path data_required_time]] - $capture_clock - $hold_time}]
        set late_capture [expr {-[to_ps [$path clk_skew]]}]
        set launch [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        lassign [hold_chain $points $name] own chain count
        if {$own eq ""} {
            fail "$name is not on its own worst path at $corner"
        }
        lappend rows [list $name [get_property $cell ref_name] $corner [format %.1f $slack] \
            [format %.1f [expr {$slack - $own}]] [format %.1f [expr {$slack - $chain}]] \
            [end_kind $end] [start_kind $start] [get_full_name $start] [get_full_name $end] \
            [format %.1f $launch] [format %.1f [expr {$arrival - $launch - $chain}]] [format %.1f $capture_clock] \
            [format %.1f $hold_time] [format %.1f $rest] [format %.1f $late_capture] $count]
    }
}

# GATE BRANCHES
# Read after the paths, since a pin query frees the path objects.
set table [open $table_file w]
puts $table "# cell\tmaster\tcorner\tslack_ps\twithout_cell_ps\twithout_chain_ps\tend_kind\tstart_kind\tstart\tend\tlaunch_ps\tdata_ps\tcapture_clock_ps\thold_time_ps\tuncertainty_ps\tlate_capture_ps\tchain_cells\tstart_gate\tend_gate"
foreach row $rows {
    lassign $row name master corner slack - - end_kind start_kind start end
    set start_gate -
    set end_gate -
    if {$slack ne "-"} {
        set start_gate [clock_gate_of $start]
        set end_gate [clock_gate_of $end]
    }
    puts $table [join [concat $row [list $start_gate $end_gate]] \t]
}
close $table
puts "$label: [llength $cells] hold-delay cells, [llength $rows] rows in $table_file"
