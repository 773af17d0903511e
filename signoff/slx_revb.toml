include = ["signoff/slx_revb.limits.toml", "signoff/slx.limits.toml", "signoff/slx_common.toml",
           "signoff/slx_revb_frozen.toml"]
design = "eco/revb/design.json"

# Revision B is a flow variant made from the production ECO's routed
# database. Its [frozen] table, with the patch's new registers and removed
# cells, is generated into signoff/slx_revb_frozen.toml.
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

# The specification's budget for the ECO, removals included: 2% of the
# planned 60,600 cells
[[goal]]
figure = "revb_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 1212
