include = ["signoff/slx.limits.toml", "signoff/slx_common.toml"]
design = "design.json"

[files]
synth = "build/synth/slx_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slx_shift.sdc"]
