# Tianguis-NDP read lane (hardened, placed twice): the specification's limits
kind = "block"
kit = "asap7"
cells = 10000                      # twice its estimate

[limits]
ir_drop_pct = 1                    # the read lane's share of 3% per rail; the top has 2%

[routing]
top_layer = "M7"                   # signal layers M1 to M7

# CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "scan_clk"                  # enters on both clock pins in shift
modes = ["shift"]
period_ns = 10.0

# GOALS
[[goal]]
figure = "die_area_um2"            # read lane outline fixed at RTL freeze, 52% starting utilization
min = 1990.0
max = 2070.0
