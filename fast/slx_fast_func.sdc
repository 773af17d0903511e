# slx_top in functional mode for the speed grade (ps, fF)

# 917 ps (1.09 GHz) is set by the workload's throughput, not by timing
# (integration notes, Speed grade).
set slx_core_period 917

# The path counts from the project's root, where sign-off and the flow run,
# because the flow reads a copy of this file from its results folder.
source constraints/slx_func.sdc

# Production rules
# The grade ships on the production stepping, so it takes the silicon
# correlation of the production ECO: 10 ps of hold uncertainty and 120 ps on
# data nets. The clock-path limit of 80 ps stays as it is.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
