create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rclk0 -period 1250 [get_ports rclk0]
create_clock -name rclk1 -period 1250 [get_ports rclk1]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay -clock rclk0 -max 450 [get_ports rd0_data]
set_input_delay -clock rclk0 -min 100 [get_ports rd0_data]
set_input_delay -clock rclk1 -max 450 [get_ports rd1_data]
set_input_delay -clock rclk1 -min 100 [get_ports rd1_data]
set_output_delay -clock core_clk 500 [get_ports result*]
# A heavily loaded lane branch breaks this limit.
set_max_transition 60 -clock_path [all_clocks]
