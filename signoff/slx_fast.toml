include = ["signoff/slx_fast.limits.toml", "signoff/slx.limits.toml", "signoff/slx_common.toml"]
design = "design.json"

# The grade's layout is its own flow variant. -D variant=base reads the
# released base under the grade's constraints.
[vars]
variant = "fast"

[files]
synth = "build/synth/slx_top.v"
def = "build/flow/results/asap7/slx/$variant/6_final.def"
gds = "build/flow/results/asap7/slx/$variant/6_final.gds"

# The workload's run gives the activity for power and IR drop, with clk_core
# at the grade's period. The bench takes the first period_ns it is given.
[power]
workload = "test=workload +period_ns=0.915"

[[mode]]
name = "func"
sdc = ["fast/slx_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/slx_fast_shift.sdc"]
