# slx_top for the grade's layout flow: functional mode with the test pins free

set slx_core_period 917
# The path counts from the project's root, where sign-off and the flow run,
# because the flow reads a copy of this file from its results folder.
source constraints/slx_flow.sdc

# Production rules, as in the grade's mode constraints
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
