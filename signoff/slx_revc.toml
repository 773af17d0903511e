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

# A metal-only change: the same cells in the same places, fill included, and
# new wiring only on M1 to M5 and their vias. Every mask above is held, and
# nothing is excepted.
[frozen]
start = "build/revc/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
