include = ["signoff/tianguis_ndp.limits.toml", "signoff/tianguis_ndp_common.toml"]
design = "design.json"

[files]
synth = "build/tianguis_ndp/synth.v"
def = "build/tianguis_ndp/final.def"
gds = "build/tianguis_ndp/tianguis_ndp.gds"
