set "::so::activity(core_clk)" {1.59974e+09 0.499918}
set "::so::activity(rst_n)" {263461 0.976647}
set "::so::activity(u_psum.add_element\[20\]\$_DFFE_PP_.CLK)" {1.59974e+09 0.499918}
set "::so::activity(u_psum.add_element\[20\]\$_DFFE_PP_.D)" {2.76898e+08}
set "::so::activity(u_psum.add_element\[20\]\$_DFFE_PP_.QN)" {2.76898e+08 0.551}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
