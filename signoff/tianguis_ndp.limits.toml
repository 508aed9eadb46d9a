# Tianguis-NDP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 80000                      # top level's own logic, read lanes aside: twice its estimate

[limits]
ir_drop_pct = 2                    # the top's share of 3% per rail; the read lane has 1%

[routing]
top_layer = "M7"                   # signal layers M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 2.0  # two-port psum macro
macro_mw.fakeram_256x64 = 1.5      # single-port descriptor macro

# CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "rclk0"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "rclk1"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# PORT BUDGETS
[[timing.port]]
name = "snp_*"                     # command snoop, west
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "cmd_*"                     # command out, west
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "res_*"                     # result data, east
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rd0_*"                     # read lane 0, south: valid 100 to 450 ps after rclk0 at the pin
modes = ["func"]
input_ns = [0.100, 0.450]
against = "pin"

[[timing.port]]
name = "rd1_*"                     # read lane 1, south: valid 100 to 450 ps after rclk1 at the pin
modes = ["func"]
input_ns = [0.100, 0.450]
against = "pin"

# GOALS
[[goal]]
figure = "bench_burst_cycles"      # core cycles per reduced 64-byte burst, steady stream, all slots free
max = 8.0                          # the slowest accepted rate: 4 reduction lanes

[[goal]]
figure = "lane_throughput"         # every reduction lane adds one element each cycle: 32 / NUM_LANES cycles a burst
value = "bench_burst_cycles * bench_lanes"
max = 32.0

[[goal]]
figure = "outline_aspect"          # rectangular outline 1.6:1, long side south
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 227.66 x 142.29 um, 52% starting utilization
min = 32000.0
max = 32500.0
