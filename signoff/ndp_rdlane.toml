include = "signoff/ndp_rdlane.limits.toml"
design = "designs/ndp_rdlane.json"

[files]
synth = "build/ndp_rdlane/synth.v"
def = "build/ndp_rdlane/final.def"
gds = "build/ndp_rdlane/ndp_rdlane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ndp_rdlane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ndp_rdlane.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous resets, each into its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q*"]
reason = "Gray write pointer, through a two-flop synchronizer into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.word_q*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["phy_data[39]", "phy_data[79]", "phy_data[119]", "phy_data[159]"]
reason = "bit 39 of each 40-bit beat is the spare bit, which the SEC-DED decode ignores and the lane does not capture"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# CLOCKS
[[timing.clock]]
name = "scan_clk_core"             # scan_clk at the core_clk pin, one tree later than at the rclk pin
modes = ["shift"]
period_ns = 10.0

# PORT BUDGETS
# The lane's share of the top's budgets: PHY data from its rclk pin, the lane word to the read buffer.
# The earliest PHY input is the lane SDC's minimum, derived there from the top's measured paths.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.080, 0.450]
against = "pin"

[[timing.port]]
name = "lw_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.080, 2.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
