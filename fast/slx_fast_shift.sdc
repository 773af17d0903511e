# slx_top in scan shift mode for the 1.1 GHz speed grade (ps, fF)

source [file join [file dirname [info script]] .. constraints slx_shift.sdc]

# Production rules, as in functional mode
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
