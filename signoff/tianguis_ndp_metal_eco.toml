include = ["signoff/tianguis_ndp.limits.toml", "signoff/tianguis_ndp_common.toml"]
name = "tianguis_ndp-metal_eco"
design = "$eco/design.json"

[vars]
eco = "build/metal_eco"
release = "build/tianguis_ndp"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/tianguis_ndp.gds"

# METAL-ONLY CHANGE
# Release 1.5.1: the register file's write rule on spare cells, and the metal revision's bit 0 on its
# high tie. The new wiring lands on the cells' M1 pins through V1 and runs on M2 and M3, so V3 and
# every layer above it must keep release 1.5's shapes.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change: spares and ties are rewired on M1 to M3 and the vias between them"
