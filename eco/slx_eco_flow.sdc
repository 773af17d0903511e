# slx_top for the ECO's repair: functional mode with the test pins free

source [file join [file dirname [info script]] .. constraints slx_flow.sdc]

# Silicon correlation, as in the ECO's mode constraints
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
