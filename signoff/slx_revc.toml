include = ["signoff/slx_revc.limits.toml", "signoff/slx.limits.toml", "signoff/slx_common.toml"]
design = "eco/revc/design.json"

# Revision C is a metal-only flow variant made from revision B's routed
# database with its spare cells.
[vars]
variant = "revc"

[files]
synth = "build/revc/synth/slx_top.v"
def = "build/flow/results/asap7/slx/$variant/6_final.def"
gds = "build/flow/results/asap7/slx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/slx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/slx_eco_shift.sdc"]
