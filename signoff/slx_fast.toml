include = ["signoff/slx_fast.limits.toml", "signoff/slx.limits.toml", "signoff/slx_common.toml"]
design = "fast/design.json"

# The grade's layout is its own flow variant. -D variant=base reads the
# released base under the grade's constraints.
[vars]
variant = "fast"

[files]
synth = "build/synth/slx_top.v"
def = "build/flow/results/asap7/slx/$variant/6_final.def"
gds = "build/flow/results/asap7/slx/$variant/6_final.gds"

# The grade's design description is design.json with clk_core at the
# grade's period, so every bench run of this configuration, the workload's
# throughput included, is judged at that period. The workload's run gives
# the activity for power and IR drop.
[power]
workload = "test=workload +period_ns=0.917"

[[mode]]
name = "func"
sdc = ["fast/slx_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/slx_fast_shift.sdc"]
