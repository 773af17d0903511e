# slx_top in scan shift mode for the speed grade (ps, fF)

# The path counts from the project's root, where sign-off and the flow run,
# because the flow reads a copy of this file from its results folder.
source constraints/slx_shift.sdc

# Production rules, as in functional mode
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
