include = ["signoff/slx_eco.limits.toml", "signoff/slx.limits.toml", "signoff/slx_common.toml"]
design = "design.json"

# The ECO's layout is its own flow variant. -D variant=base reads the routed
# base under the same constraints, for the figures before the ECO.
[vars]
variant = "eco"

[files]
synth = "build/synth/slx_top.v"
def = "build/flow/results/asap7/slx/$variant/6_final.def"
gds = "build/flow/results/asap7/slx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/slx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/slx_eco_shift.sdc"]

# The routed base, copied by make eco
[frozen]
start = "build/eco/start.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# The specification's budget for the ECO: 2% of the planned 60,600 cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 1212
