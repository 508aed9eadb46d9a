create_clock -name rclk -period 1250 [get_ports rclk]
create_clock -name core_clk -period 1250 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay -clock rclk -max 450 [get_ports phy_data]
set_input_delay -clock rclk -min 70 [get_ports phy_data]
set_output_delay -clock core_clk -max 700 [get_ports lw_data]
set_output_delay -clock core_clk -min 0 [get_ports lw_data]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks core_clk]
# Clock groups have no flat equivalent on one instance.
set_clock_groups -asynchronous -group [get_clocks rclk] -group [get_clocks core_clk]
