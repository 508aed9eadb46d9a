patience = 3

[vars]
lane = "build/ndp_rdlane"

[[mode]]
name = "func"
sdc = ["constraints/tianguis_ndp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tianguis_ndp.sdc"]

# POWER FEED
# The block is fed where the chip's M8 straps, 40 um apart, cross its M7 straps (21 of each rail,
# 10.8 um apart): four rows of points on every strap.
[power]
sources.VDD = [
    ["M7", 4.704, 10.0], ["M7", 15.504, 10.0], ["M7", 26.304, 10.0], ["M7", 37.104, 10.0], ["M7", 47.904, 10.0], ["M7", 58.704, 10.0], ["M7", 69.504, 10.0], ["M7", 80.304, 10.0], ["M7", 91.104, 10.0], ["M7", 101.904, 10.0], ["M7", 112.704, 10.0], ["M7", 123.504, 10.0], ["M7", 134.304, 10.0], ["M7", 145.104, 10.0], ["M7", 155.904, 10.0], ["M7", 166.704, 10.0], ["M7", 177.504, 10.0], ["M7", 188.304, 10.0], ["M7", 199.104, 10.0], ["M7", 209.904, 10.0], ["M7", 220.704, 10.0],
    ["M7", 4.704, 50.0], ["M7", 15.504, 50.0], ["M7", 26.304, 50.0], ["M7", 37.104, 50.0], ["M7", 47.904, 50.0], ["M7", 58.704, 50.0], ["M7", 69.504, 50.0], ["M7", 80.304, 50.0], ["M7", 91.104, 50.0], ["M7", 101.904, 50.0], ["M7", 112.704, 50.0], ["M7", 123.504, 50.0], ["M7", 134.304, 50.0], ["M7", 145.104, 50.0], ["M7", 155.904, 50.0], ["M7", 166.704, 50.0], ["M7", 177.504, 50.0], ["M7", 188.304, 50.0], ["M7", 199.104, 50.0], ["M7", 209.904, 50.0], ["M7", 220.704, 50.0],
    ["M7", 4.704, 90.0], ["M7", 15.504, 90.0], ["M7", 26.304, 90.0], ["M7", 37.104, 90.0], ["M7", 47.904, 90.0], ["M7", 58.704, 90.0], ["M7", 69.504, 90.0], ["M7", 80.304, 90.0], ["M7", 91.104, 90.0], ["M7", 101.904, 90.0], ["M7", 112.704, 90.0], ["M7", 123.504, 90.0], ["M7", 134.304, 90.0], ["M7", 145.104, 90.0], ["M7", 155.904, 90.0], ["M7", 166.704, 90.0], ["M7", 177.504, 90.0], ["M7", 188.304, 90.0], ["M7", 199.104, 90.0], ["M7", 209.904, 90.0], ["M7", 220.704, 90.0],
    ["M7", 4.704, 130.0], ["M7", 15.504, 130.0], ["M7", 26.304, 130.0], ["M7", 37.104, 130.0], ["M7", 47.904, 130.0], ["M7", 58.704, 130.0], ["M7", 69.504, 130.0], ["M7", 80.304, 130.0], ["M7", 91.104, 130.0], ["M7", 101.904, 130.0], ["M7", 112.704, 130.0], ["M7", 123.504, 130.0], ["M7", 134.304, 130.0], ["M7", 145.104, 130.0], ["M7", 155.904, 130.0], ["M7", 166.704, 130.0], ["M7", 177.504, 130.0], ["M7", 188.304, 130.0], ["M7", 199.104, 130.0], ["M7", 209.904, 130.0], ["M7", 220.704, 130.0],
]
sources.VSS = [
    ["M7", 4.160, 10.0], ["M7", 14.960, 10.0], ["M7", 25.760, 10.0], ["M7", 36.560, 10.0], ["M7", 47.360, 10.0], ["M7", 58.160, 10.0], ["M7", 68.960, 10.0], ["M7", 79.760, 10.0], ["M7", 90.560, 10.0], ["M7", 101.360, 10.0], ["M7", 112.160, 10.0], ["M7", 122.960, 10.0], ["M7", 133.760, 10.0], ["M7", 144.560, 10.0], ["M7", 155.360, 10.0], ["M7", 166.160, 10.0], ["M7", 176.960, 10.0], ["M7", 187.760, 10.0], ["M7", 198.560, 10.0], ["M7", 209.360, 10.0], ["M7", 220.160, 10.0],
    ["M7", 4.160, 50.0], ["M7", 14.960, 50.0], ["M7", 25.760, 50.0], ["M7", 36.560, 50.0], ["M7", 47.360, 50.0], ["M7", 58.160, 50.0], ["M7", 68.960, 50.0], ["M7", 79.760, 50.0], ["M7", 90.560, 50.0], ["M7", 101.360, 50.0], ["M7", 112.160, 50.0], ["M7", 122.960, 50.0], ["M7", 133.760, 50.0], ["M7", 144.560, 50.0], ["M7", 155.360, 50.0], ["M7", 166.160, 50.0], ["M7", 176.960, 50.0], ["M7", 187.760, 50.0], ["M7", 198.560, 50.0], ["M7", 209.360, 50.0], ["M7", 220.160, 50.0],
    ["M7", 4.160, 90.0], ["M7", 14.960, 90.0], ["M7", 25.760, 90.0], ["M7", 36.560, 90.0], ["M7", 47.360, 90.0], ["M7", 58.160, 90.0], ["M7", 68.960, 90.0], ["M7", 79.760, 90.0], ["M7", 90.560, 90.0], ["M7", 101.360, 90.0], ["M7", 112.160, 90.0], ["M7", 122.960, 90.0], ["M7", 133.760, 90.0], ["M7", 144.560, 90.0], ["M7", 155.360, 90.0], ["M7", 166.160, 90.0], ["M7", 176.960, 90.0], ["M7", 187.760, 90.0], ["M7", 198.560, 90.0], ["M7", 209.360, 90.0], ["M7", 220.160, 90.0],
    ["M7", 4.160, 130.0], ["M7", 14.960, 130.0], ["M7", 25.760, 130.0], ["M7", 36.560, 130.0], ["M7", 47.360, 130.0], ["M7", 58.160, 130.0], ["M7", 68.960, 130.0], ["M7", 79.760, 130.0], ["M7", 90.560, 130.0], ["M7", 101.360, 130.0], ["M7", 112.160, 130.0], ["M7", 122.960, 130.0], ["M7", 133.760, 130.0], ["M7", 144.560, 130.0], ["M7", 155.360, 130.0], ["M7", 166.160, 130.0], ["M7", 176.960, 130.0], ["M7", 187.760, 130.0], ["M7", 198.560, 130.0], ["M7", 209.360, 130.0], ["M7", 220.160, 130.0],
]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The routed lane's views and layout.
[[macro]]
name = "ndp_rdlane"
lef = "$lane/ndp_rdlane.lef"
lib = { slow = "$lane/ndp_rdlane_slow.lib", typical = "$lane/ndp_rdlane_typical.lib", fast = "$lane/ndp_rdlane_fast.lib" }
gds = "$lane/ndp_rdlane.gds"

# PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rd*"
modes = ["shift"]
input_ns = [0.100, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "rrst0_n", "rrst1_n"]
to = ["u_rdlane0.rst_n", "u_rdlane0.rrst_n", "u_rdlane1.rst_n", "u_rdlane1.rrst_n"]
modes = ["func"]
reason = "each read lane takes its resets raw and synchronizes them in its own domains; its own run checks those chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous core reset. It enters the top's reset synchronizers and clears the cmd_claim, res_valid and reg_ack outputs directly, through gates that feed no register. rrst0_n and rrst1_n reach only the lanes"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port's request, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the host while reg_req is high, sampled after the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"
