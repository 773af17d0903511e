include = ["signoff/slx_revb.limits.toml", "signoff/slx.limits.toml", "signoff/slx_common.toml"]
design = "eco/revb/design.json"

# Revision B is a flow variant made from the production ECO's routed
# database. -D variant=eco reads that database under the same constraints,
# for the figures before the change.
[vars]
variant = "revb"

[files]
synth = "build/revb/synth/slx_top.v"
def = "build/flow/results/asap7/slx/$variant/6_final.def"
gds = "build/flow/results/asap7/slx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/slx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/slx_eco_shift.sdc"]

# The production ECO's routed database, copied by make revb
[frozen]
start = "build/revb/start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The specification's budget for the ECO, removals included: 2% of the
# planned 60,600 cells
[[goal]]
figure = "revb_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 1212
