create_clock -name core_clk -period 1.25 [get_ports clk]
