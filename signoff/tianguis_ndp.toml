include = "signoff/tianguis_ndp.limits.toml"
design = "design.json"

[vars]
lane = "build/ndp_rdlane"

[files]
synth = "build/tianguis_ndp/synth.v"
def = "build/tianguis_ndp/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/tianguis_ndp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tianguis_ndp.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The placed lane's views, until the lane is routed.
[[macro]]
name = "ndp_rdlane"
lef = "$lane/ndp_rdlane.lef"
lib = { slow = "$lane/ndp_rdlane_slow.lib", typical = "$lane/ndp_rdlane_typical.lib", fast = "$lane/ndp_rdlane_fast.lib" }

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
scheme = "reset"
from = ["rst_n", "rrst0_n", "rrst1_n"]
modes = ["func"]
reason = "asynchronous resets, each into its domain's reset synchronizer"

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
